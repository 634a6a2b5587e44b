# Andradite-TCR

Andradite-TCR (`tcr`) is the texture coordinate resolver of one GPU shader cluster.
It takes quad requests from the cluster's dispatcher, reads the plane equations of up
to four varying slots from a coefficient store of eight banks (16 SRAM macros),
evaluates s, t, r and q at the four pixels, divides projectively or maps the
direction onto a cube face, computes the quad's level of detail and sends the result
to the texture unit pair. It is one flat ASAP7 block at 1.1 GHz with two pixel lanes,
so one quad leaves every two clocks.

![Routed layout](doc/images/tcr_routed.png)

The picture shows the routed layout of run release-1.0 (commit 6fe75b7): the two macro rows
against the north and south edges with their pin channels, the logic in the central
channel and the east region, and the signal wires on M2 to M7.

## Status

Release 1.0 is commit 6fe75b7, tagged `v1.0`. A clean rebuild of it by `make signoff`
gave **SIGNOFF PASS** in both modes at SS, TT and FF, with the committed hand-off views
rebuilt equal and the outline goal met, and all 32 project checks passed (run
release-1.0). runs/release-1.0.rst holds the whole sign-off summary, the clock report,
the latency of every bank and the checksums of the GDS, SPEF and netlists. The layout
and every figure equal those of run signoff-4 (commit 07d7fbc). The RTL is frozen at
commit fd3979b with the outline below (runs/freeze.rst); the synchronizer wrapper has
since gained a simulation-only option that synthesis never reads. Every figure in the
table comes from run release-1.0 unless the row names another.

Commit 1624e53, which adds the proof of mutant 20 and the crossing checker to the
project's tests and changes nothing that sign-off reads, was rebuilt clean and signed
off again in run signoff-5: SIGNOFF PASS with the same figures, SPEF and netlists
(runs/signoff-5.rst).

| Target (specification) | Bound | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS/TT/FF | slack ≥ 0 at 909 ps | +34.8 ps (func, SS) | release-1.0 |
| Hold, both modes, SS/TT/FF | slack ≥ 0 | +7.9 ps (func and shift, FF) | release-1.0 |
| Setup margin kept (plan) | ≥ 20 ps at SS | +34.8 ps | release-1.0 |
| Hold margin kept (plan) | ≥ 5 ps at FF | +7.9 ps | release-1.0 |
| Clock insertion delay, clk, SS | ≤ 350 ps | 248.7 to 270.6 ps | release-1.0, clock report |
| Clock skew, clk, SS | ≤ 80 ps | 21.9 ps | release-1.0, clock report |
| Port registers from the mean arrival | ≤ 30 ps (plan) | 7.1 ps at SS, 6.6 ps at FF | release-1.0, clock report |
| Coefficient read latency, every bank | ≤ 6 cycles | 5 cycles | release-1.0, latency test |
| Throughput, clocks per quad × lanes | ≤ 4 | 2.000 × 2 = 4 | release-1.0, bench workload |
| Spanning cube quad, clocks × lanes | ≤ 8 | 4.000 × 2 = 8 | release-1.0, bench workload |
| SLVT share of cells | ≤ 32% | 7.5% | release-1.0, design report |
| Utilization at RTL freeze, 1.6:1 | 52% | 52.02%, aspect 1.600 | place-1 |
| Die area, fixed at RTL freeze | 32,578.0 to 32,579.5 um2 | 32,578.72 um2 | release-1.0 |
| Signal layers | M1 to M7 | M2 to M7 used, none above | release-1.0 |
| Static IR drop per rail | ≤ 2% | 1.11% | release-1.0 |
| Cells | about 50,000 (ceiling 100,000) | 47,522 synthesized, 57,874 after layout | release-1.0 |

The outline, frozen with the RTL: core 225.504 × 140.940 um, die 227.664 × 143.100 um.
Power on the sustained workload is 58.4 mW at TT, 31.0 mW of it in the macros, whose
figures are the specification's assumption. Every path through a macro rests on the
kit's typical-only SRAM view with a 10% derate, so those figures are estimates.

### Closed

- Timing in both modes at SS, TT and FF after extraction, with 5 ps of hold at FF
  and 20 ps of setup at SS kept by the ECO stage (runs/route-2.rst, doc/plan.rst).
- The hand-off views: GDS, abstract LEF with M8 open between the block's straps and
  the M9 supply pins clear, Liberty models at SS and FF with the port budgets in their
  header, netlists, SPEF, SDC and the pin order. The small ones are committed in
  `views/` and sign-off compares them with the clean rebuild. The integration notes
  (doc/integration.rst) carry the figures of run release-1.0.

### Open

Nothing stands in `signoff/pending`. These are known and not changed in this release:

- The specification's reciprocal has a relative error below 2^-17 and gives
  `rcp(1.0)` = 0x3F7FFFC0, so a projective quad with q = 1 does not return s and t
  unchanged; at 16,384 texels the error is up to 1/8 texel (doc/integration.rst).
- The four lowest bits of `lod_bias` never change a result.
- The global route is fullest (99 to 100% of the horizontal capacity) over the north
  bank under the coefficient pins; both routers end without a violation
  (runs/route-2.rst, doc/images/tcr_congestion.png).
- Mutants 20 and 27 of the default draw survive sign-off's mutant check, and both are
  proved to change no port: 27 unit by unit with the equivalence checker, 20 by a
  model check of a miter of the datapath and its mutant (`make prove-mutant20`, in
  CI), where the equivalence checker gave no answer. Survivor 103 of the second draw,
  the snapshot take that ignores its acknowledge, passes the testbench but is caught
  by the crossing checker that the project's own simulations bind to the register
  blocks (`make sim-crossing-mutants`, in CI). The checker is not part of sign-off's
  testbench, so sign-off still counts 103 as a survivor (doc/design_review.rst).
- In the RTL of release 1.0 a snapshot read that overlaps a core reset shorter than
  about two `pclk` periods can load a copy that the core took again after the reset,
  as little as 0.8 ns before the APB side loads it, because the take does not wait
  for the reset report (`x_core_down`). Commit 11ec232 changes the RTL after the
  release so that the core neither takes nor acknowledges a snapshot while the report
  is up, and testbench run `snapshot_reset` covers it (design review, row F1).
  No layout, netlist or sign-off run above contains that change yet.
- An `ERR` write that is in progress when `rst_n` falls can complete without an error
  up to 32 ns after the fall, when the APB side sees the core's acknowledge of the
  clear before the reset report. The clear has then taken effect before the reset,
  but the interface specification says that such a write completes as if it had
  started in reset. A copy of run `snapshot_reset` with `ERR` writes in place of the
  reads showed it in 77 of 244 writes; no testbench run covers it.
- Sign-off ran its DRC deck on 69 of the die's 345 windows, and 808 of the 35,342
  compare points of its RTL-to-netlist check rest on random simulation.

Notes on the checks:

- Sign-off's `clock_skew_ns` figure reads 139.7 ps because it spans the clk and pclk
  trees; clk's own sinks spread 27.3 ps in sign-off's arrivals.
- The equivalence of the RTL with the routed netlist (`make equiv-final`) is proved
  from both resets in functional mode, with X values of the RTL taken as free
  choices, the two clocks' crossings and glitches unchecked and the macros compared
  at their pins. The routed netlist is proved equal to the stitched one register by
  register. The details are in `tools/README.rst`.
- Each bank's SRAM clock gate has its own branch of the tree, which shares only the
  upper levels with the bank's stations; a shared branch put the SRAMs 40 ps late and
  was reverted (run route-1).
- Placement's repair leaves most cells RVT (73%), which the plan allows for leakage,
  and the 1,313 hold buffers of the ECO are RVT too. The SLVT share is read after the
  clock tree, before them.

Sign-off takes one list of open items, `signoff/pending`, so there is no `tb/pending`.
Run records are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tcr` |
| `tb/` | top-level testbench, reference model, simulation models of the macros and the clock gate |
| `tests/` | model self-check, check scripts and the CI driver; `tests/cases/` holds generated test inputs |
| `constraints/` | timing constraints for the `func` and `shift` modes |
| `flow/` | floorplan, pins, taps, power grid, scan, placement, clock tree, routing, ECO, views and report stages |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `doc/` | interface specification, microarchitecture, plan, design review, integration notes |
| `runs/` | run table and records |
| `views/` | the small hand-off views (LEF, Liberty, SDC, pin order), generated by `make views-commit` |

## Building and testing

The tools needed are the sign-off command `signoff`, the four tools named in
`tools/README.rst`, OpenROAD (pictures), KLayout's Python module (GDS merge),
Verilator, Yosys, SymbiYosys and Yices (the proof of mutant 20), Python 3, GNU make
and the ASAP7 platform under `$FLOW_HOME`. The test
command is

    make test

which runs the model self-check, the latency test, every testbench run again with a
random extra edge in each synchronizer (`make sim-jitter`, seeds 1 to 3) and without
it (`make sim`), both with the crossing checker of `tests/crossings` bound, mutant 103
against that checker, the proof of mutant 20 (`make prove-mutant20`), the
testbench runs with coverage and mutants through `signoff run signoff/tcr.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement and scan stitching, the floorplan and scan target
check, equivalence of the placed netlist with the RTL, and `signoff run --early` on
the placed design. It ends with a line `N passed, M failed`. `.ci/run` installs what
these need and calls it.

| Target | What it does |
|---|---|
| `make gds` | synthesis and the layout flow to the merged GDS, with post-route timing |
| `make views` | LEF, Liberty per corner, netlists, SPEF, SDC and pin order, read back and held to the port budgets |
| `make views-commit` | copies the small views into `views/` after a new layout |
| `make checks` | scan shift, four-state reset, latency, clock, Vt and utilization checks |
| `make equiv-final` | equivalence of the routed netlist |
| `make prove-mutant20` | model check that mutant 20 of the cube front changes no port of the datapath |
| `make sim-crossing-mutants` | the crossing checker on changed copies of the RTL (`tests/cases/crossing_mutants.tsv`), each of which must fail the assertions named for it |
| `make signoff` | a clean rebuild of all of the above, then `signoff run` and `make checks` |
| `make picture`, `make picture-routed`, `make picture-congestion` | layout pictures and the congestion map at global route |

Build products go to `build/`. Only SIGNOFF PASS from `signoff run signoff/tcr.toml`
on a clean rebuild signs the block off.
