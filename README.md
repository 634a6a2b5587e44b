# Andradite-TCR

Andradite-TCR (`tcr`) is the texture coordinate resolver of one GPU shader cluster.
It takes quad requests from the cluster's dispatcher, reads the plane equations of up
to four varying slots from a coefficient store of eight banks (16 SRAM macros),
evaluates s, t, r and q at the four pixels, divides projectively or maps the
direction onto a cube face, computes the quad's level of detail and sends the result
to the texture unit pair. It is one flat ASAP7 block at 1.1 GHz with two pixel lanes,
so one quad leaves every two clocks.

![Routed layout](doc/images/tcr_routed.png)

The picture shows the routed layout of run signoff-2 (commit 363f507): the two macro
rows against the north and south edges with their pin channels, the logic in the
central channel and the east region, and the signal wires on M2 to M7.

## Status

A clean rebuild of commit 20d40c3 by `make signoff` gave **SIGNOFF PASS** in both
modes at SS, TT and FF, with every figure within 2% of the recorded ones, and all 32
project checks passed (run signoff-3, recorded with signoff-2). Later commits change
only the documents and the run records. The RTL is
frozen at commit fd3979b with the outline below (runs/freeze.rst). Figures come
from signoff-2 unless a row says otherwise.

| Target (specification) | Bound | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS/TT/FF | slack ≥ 0 at 909 ps | +34.8 ps (func, SS) | signoff-2 |
| Hold, both modes, SS/TT/FF | slack ≥ 0 | +1.4 ps (shift, FF), +2.2 ps (func, FF) | signoff-2 |
| Clock insertion delay, clk, SS | ≤ 350 ps | 248.7 to 270.6 ps | signoff-2, clock report |
| Clock skew, clk, SS | ≤ 80 ps | 21.9 ps | signoff-2, clock report |
| Port registers from the mean arrival | ≤ 30 ps (plan) | 7.1 ps at SS, 6.6 ps at FF | signoff-2, clock report |
| Coefficient read latency, every bank | ≤ 6 cycles | 5 cycles | latency test |
| Throughput, clocks per quad × lanes | ≤ 4 | 2.000 × 2 = 4 | bench workload |
| Spanning cube quad, clocks × lanes | ≤ 8 | 4.000 × 2 = 8 | bench workload |
| SLVT share of cells | ≤ 32% | 7.5% | signoff-2, design report |
| Utilization at RTL freeze, 1.6:1 | 52% | 52.02%, aspect 1.600 | place-1 |
| Signal layers | M1 to M7 | M2 to M7 used, none above | signoff-2 |
| Static IR drop per rail | ≤ 2% | 1.11% | signoff-2 |
| Cells | about 50,000 (ceiling 100,000) | 47,522 synthesized | synth-1 |

The outline, frozen with the RTL: core 225.504 × 140.940 um, die 227.664 × 143.100 um
(32,579 um2). Power on the sustained workload is 58.2 mW at TT, 31.0 mW of it in the
macros, whose figures are the specification's assumption. Every path through a
macro rests on the kit's typical-only SRAM view with a 10% derate, so those figures
are estimates.

Notes on the checks:

- Sign-off's `clock_skew_ns` figure reads 139.7 ps because it spans the clk and pclk
  trees; clk's own sinks spread 27.3 ps in sign-off's arrivals.
- The equivalence of the RTL with the routed netlist (`make equiv-final`) is proved
  from both resets in functional mode, with X values of the RTL taken as free
  choices, the two clocks' crossings and glitches unchecked and the macros compared
  at their pins. The routed netlist is proved equal to the stitched one register by
  register. The details are in `tools/README.rst`.
- The hold slack at FF is thin (1.4 ps). The two mutants that survive the default
  draw change no port in any cycle.
- Each bank's SRAM clock gate has its own branch of the tree, which shares only the
  upper levels with the bank's stations; a shared branch put the SRAMs 40 ps late and
  was reverted (run route-1).
- Placement's repair leaves most cells RVT (73%), which the plan allows for leakage.

Open items would stand in `signoff/pending`, which is empty; sign-off takes one list of open items, so there is no `tb/pending`. Run
records are in `runs/`.

Open outside sign-off: the reciprocal's relative error is below 2^-17 and `rcp(1.0)` is
0x3F7FFFC0, so a projective quad with q = 1 does not return s and t unchanged.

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
`tools/README.rst`, OpenROAD (pictures), KLayout's Python module (GDS merge),
Verilator, Python 3, GNU make and the ASAP7 platform under `$FLOW_HOME`. The test
command is

    make test

which runs the model self-check, the latency test, every testbench run again with a
random extra edge in each synchronizer (`make sim-jitter`, seeds 1 to 3), the
testbench runs with coverage and mutants through `signoff run signoff/tcr.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement and scan stitching, the floorplan and scan target
check, equivalence of the placed netlist with the RTL, and `signoff run --early` on
the placed design. It ends with a line `N passed, M failed`. `.ci/run` installs what
these need and calls it.

| Target | What it does |
|---|---|
| `make gds` | synthesis and the layout flow to the merged GDS, with post-route timing |
| `make views` | LEF, Liberty per corner, netlists, SPEF, SDC and pin order, read back |
| `make checks` | scan shift, four-state reset, latency, clock, Vt and utilization checks |
| `make equiv-final` | equivalence of the routed netlist |
| `make signoff` | a clean rebuild of all of the above, then `signoff run` and `make checks` |
| `make picture`, `make picture-routed` | layout pictures |

Build products go to `build/`. Only SIGNOFF PASS from `signoff run signoff/tcr.toml`
on a clean rebuild signs the block off.
