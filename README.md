# Andradite-TCR

Andradite-TCR (`tcr`) is the texture coordinate resolver of one GPU shader cluster.
It takes quad requests from the cluster's dispatcher, reads the plane equations of up
to four varying slots from a coefficient store of eight banks (16 SRAM macros),
evaluates s, t, r and q at the four pixels, divides projectively or maps the
direction onto a cube face, computes the quad's level of detail and sends the result
to the texture unit pair. It is one flat ASAP7 block at 1.1 GHz with two pixel lanes,
so one quad leaves every two clocks.

![Placed layout](doc/images/tcr_placed.png)

The picture shows the detailed placement of commit d140193 (run place-1): the two
macro rows against the north and south edges with their pin channels, and the logic
in the central channel and the east region.

## Status

This is the trial netlist: the full design, synthesized and placed on its designed
floorplan. The clock tree, routing, GDS and the full sign-off are not done, so the
block is **not signed off**. Figures below come from commit d140193 unless a row
says otherwise.

| Target (specification) | Bound | Measured | Run |
|---|---|---|---|
| Clock period, setup at SS | 909 ps, slack ≥ 0 | +37.8 ps at placement, ideal clocks | place-1 |
| Hold at SS and FF, both modes | slack ≥ 0 | not measured after a clock tree | pending |
| Clock insertion delay | ≤ 350 ps | not measured, no clock tree yet | pending |
| Clock skew | ≤ 80 ps | not measured, no clock tree yet | pending |
| Coefficient read latency | ≤ 6 cycles | PENDING_LATENCY | latency test |
| Throughput, clocks per quad × lanes | ≤ 4 | PENDING_WORKLOAD | bench workload |
| Spanning cube quad, clocks × lanes | ≤ 8 | PENDING_SPAN | bench workload |
| SLVT share of cells | ≤ 32% | 7.2% at synthesis | synth-1 |
| Utilization at 1.6:1 | 52% | 52.02%, aspect 1.600 | place-1 |
| Cells | about 50,000 (ceiling 100,000) | 47,522 | synth-1 |
| Signal layers | M1 to M7 | set in the flow; not routed yet | pending |
| Static IR drop per rail | ≤ 2% | not measured | pending |

Open items and their figures are listed in `signoff/pending` and `tb/pending`. Run
records are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tcr` |
| `tb/` | top-level testbench, reference model, simulation models of the macros and the clock gate |
| `tests/` | model self-check, check scripts and the CI driver; `tests/cases/` holds generated test inputs |
| `constraints/` | timing constraints for the `func` and `shift` modes |
| `flow/` | floorplan, pins, taps, power grid, scan, placement and report stages |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `doc/` | interface specification, microarchitecture, plan, design review, integration notes |
| `runs/` | run table and records |

## Building and testing

The tools needed are the sign-off command `signoff`, the four tools named in
`tools/README.rst`, OpenROAD (pictures), Verilator, Python 3, GNU make and the ASAP7
platform under `$FLOW_HOME`. The test command is

    make test

which runs the model self-check, the latency test, the testbench runs through
`signoff run signoff/tcr.toml --only lock,design,bench,mutants`, the flow through
global placement and scan stitching, the floorplan and scan target check,
equivalence of the placed netlist with the RTL, and `signoff run --early` on the
placed design. It ends with a line `N passed, M failed`. `.ci/run` installs what
these need and calls it. `make place` runs the flow through detailed placement and
`make picture` draws the layout. Build products go to `build/`.

Only SIGNOFF PASS from `signoff run signoff/tcr.toml` on a clean rebuild signs the
block off.
