#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

for port in ports:
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: no port {port}")
    names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ", ".join(names) + text[end:]
    text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
