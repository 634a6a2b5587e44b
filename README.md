# Andradite-TCR

Andradite-TCR (`tcr`) is the texture coordinate resolver of one GPU shader cluster.
It takes quad requests from the cluster's dispatcher, reads the plane equations of up
to four varying slots from a coefficient store of eight banks (16 SRAM macros),
evaluates s, t, r and q at the four pixels, divides projectively or maps the
direction onto a cube face, computes the quad's level of detail and sends the result
to the texture unit pair. It is one flat ASAP7 block at 1.1 GHz with two pixel lanes,
so one quad leaves every two clocks.

![Routed layout](doc/images/tcr_routed.png)

The picture shows the routed and filled layout of release 1.1 (run release-1.1, drawn
from the patched layout of run eco-1, whose DEF equals the release rebuild's): the two
macro rows against the north and south edges with their pin channels, the logic in the
central channel and the east region, the signal wires on M2 to M7 and the fill cells.

## Status

Release 1.1 is commit 4c2ce36, a functional ECO on the routed database of release 1.0
(commit 6fe75b7). Tags do not travel with this repository, so both releases are named
by their commits. A clean rebuild of commit 4c2ce36 by `make signoff SIGNOFF_FLAGS=--release`
gave **SIGNOFF PASS** in both modes at SS, TT and FF, with the frozen check judged
against the rebuilt release 1.0 layout, the committed hand-off views rebuilt equal and
the 32 project checks of release 1.0 passed (run release-1.1, runs/release-1.1.rst).
That run also passed 113 items of a project DRC of the windows that sign-off's draws
had left, which has since been removed as a copy of sign-off's check and no longer
counts (see Open). The figures
of the record (runs/signoff.csv) were written from the same layout beforehand by
`--only` runs, because sign-off refuses `--record` in a release run.

What 1.1 changes: the core neither takes nor acknowledges a snapshot while a core reset
is reported, so a snapshot read that overlaps a short core reset can no longer load a
copy that the core took again after the reset (design review, row F1). The RTL change
is commit 11ec232; `make release-1.0` rebuilds release 1.0 from its commit, and the ECO
stage (`eco/`, run eco-1) puts the changed logic into that routed database: 2 cells
added, 2 removed, none moved or resized, 6 nets rerouted. Pins, outline, placement of
every other cell and the clock tree are those of release 1.0; sign-off's frozen check
holds them.

Release 1.0 is commit 6fe75b7, signed off by a clean rebuild in run release-1.0
(runs/release-1.0.rst); its figures are in that record and in run signoff-5.

| Target (specification) | Bound | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS/TT/FF | slack ≥ 0 at 909 ps | +34.8 ps (func, SS) | release-1.1 |
| Hold, both modes, SS/TT/FF | slack ≥ 0 | +7.9 ps (func and shift, FF) | release-1.1 |
| Setup margin kept (plan) | ≥ 20 ps at SS | +34.8 ps | release-1.1 |
| Hold margin kept (plan) | ≥ 5 ps at FF | +7.9 ps | release-1.1 |
| Clock insertion delay, clk, SS | ≤ 350 ps | 248.7 to 270.6 ps | release-1.1, clock report (the clock tree is release 1.0's) |
| Clock skew, clk, SS | ≤ 80 ps | 21.9 ps | release-1.1, clock report |
| Port registers from the mean arrival | ≤ 30 ps (plan) | 7.1 ps at SS, 6.6 ps at FF | release-1.1, clock report |
| Coefficient read latency, every bank | ≤ 6 cycles | 5 cycles | release-1.1, latency test |
| Throughput, clocks per quad × lanes | ≤ 4 | 2.000 × 2 = 4 | release-1.1, bench workload |
| Spanning cube quad, clocks × lanes | ≤ 8 | 4.000 × 2 = 8 | release-1.1, bench workload |
| SLVT share of cells | ≤ 32% | 8.81% of the routed layout's 57,874 logic cells | release-1.1, design report |
| Utilization at RTL freeze, 1.6:1 | 52% | 52.02%, aspect 1.600 | place-1 |
| Die area, fixed at RTL freeze | 32,578.0 to 32,579.5 um2 | 32,578.72 um2 | release-1.1 |
| Signal layers | M1 to M7 | M2 to M7 used, none above | release-1.1 |
| Static IR drop per rail | ≤ 2% | 1.11% (7.80 mV) | release-1.1 |
| Cells | about 50,000 (ceiling 100,000) | 48,991 synthesized from the 1.1 RTL, 57,874 in the layout | release-1.1 |

The outline, frozen with the RTL: core 225.504 × 140.940 um, die 227.664 × 143.100 um.
Power on the sustained workload is 58.4 mW at TT, 31.0 mW of it in the macros, whose
figures are the specification's assumption. Every path through a macro rests on the
kit's typical-only SRAM view with a 10% derate, so those figures are estimates. The
synthesized cell count is that of a fresh synthesis of the 1.1 RTL, which maps some
units differently; the layout keeps release 1.0's cells but for the ECO's two.

### Closed

- Timing in both modes at SS, TT and FF after extraction, with 5 ps of hold at FF
  and 20 ps of setup at SS kept by the ECO stage (runs/route-2.rst, doc/plan.rst), and
  kept by the functional ECO of 1.1 (run eco-1: the flow's slack before and after the
  patch is the same in every mode and corner).
- The hand-off views: GDS, abstract LEF with M8 open between the block's straps and
  the M9 supply pins clear, Liberty models at SS and FF with the port budgets in their
  header, netlists, SPEF, SDC and the pin order. The small ones are committed in
  `views/` and sign-off compares them with the clean rebuild. The integration notes
  (doc/integration.rst) carry the figures of run release-1.0, and those that 1.1
  changes with the figures of run release-1.1.
- Release 1.0's crossing fault: a snapshot read that overlaps a core reset shorter than
  about two `pclk` periods could load a copy that the core took again after the reset,
  as little as 0.8 ns before the APB side loaded it, because the take did not wait for
  the reset report (`x_core_down`). Testbench run `snapshot_reset` (284 reads with
  `rst_n` falling at many phases, resets shorter and longer than two `pclk` periods,
  with and without the synchronizers' extra edge) fails on the release 1.0 RTL
  (`snapshot_acknowledged`, `snapshot_steady`) and passes on 1.1 in `make test`; the
  changed lines' mutants are in `make sim-crossing-mutants` (design review, row F1).
- Release 1.1's `ERR` write race: an `ERR` write during which `rst_n` falls can end
  without an error up to the fourth `pclk` edge after the fall (32.7 ns, the fifth
  with a synchronizer's extra edge), when the APB side sees the core's acknowledge of
  the clear before the reset report. The interface specification asked for an error.
  An APB side that learns of the reset through a synchronizer cannot see a fall in
  the last few `pclk` periods of a write in time, so the specification now gives a
  write to `ERR` or `CTRL` over a core reset two outcomes: as if it had started in
  reset, or without an error by that fifth edge. The core reset clears `ERR` in both,
  and the RTL and layout of 1.1 are unchanged.
  Testbench run `snapshot_reset`, after its reads, sweeps 284 `ERR` writes the same
  way and then 64 `CTRL` writes. Its check `err_in_reset` failed the old rule in 112
  of 244 writes on commit 99c1e03 and passes the restated one in `make test`; two
  changed copies of the APB side fail it in `make sim-crossing-mutants` (design
  review, row F2).

### Open

Nothing stands in `signoff/pending`, since every sign-off check passes. These are known
and not changed in this release:

- DRC of the 1.1 layout: 315 of its 345 windows were checked by sign-off's recorded
  draws, and these 30 were never checked by any of them. Forty seeded draws of
  sign-off's DRC (16 in run drc-1, 24 more in run drc-2, whose seeds were picked for
  the windows they add) found no judged marker, and `runs/drc_draws.txt` records their
  windows. The release run's own draw of 69 windows is not in the record. The windows
  never checked, by column from the west and row from the south (9.9 by 9.54 um each):

  | Share under macros | Windows |
  |---|---|
  | 90% or more (12) | (4, 1), (5, 1), (8, 1), (5, 2), (1, 3), (4, 12), (9, 12), (12, 12), (13, 12), (1, 13), (8, 13), (13, 13) |
  | 10% to 90% (10) | (0, 0), (9, 0), (13, 0), (0, 2), (16, 2), (3, 11), (16, 13), (12, 14), (13, 14), (16, 14) |
  | under 10% (8) | (17, 0), (20, 3), (0, 5), (1, 5), (0, 9), (2, 9), (18, 14), (20, 14) |

  `python3 flow/drc_drawn.py --draws runs/drc_draws.txt` lists them from the record,
  and the shares are those of the map in run drc-2.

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
- Of the 1.1 change's mutants, the one that drops the reset report from the
  acknowledge (`snap_ack_in_reset_report`) is caught only by the crossing checker's
  assertion `snap_ack_taken`; no testbench read comes out wrong with it. A second core
  reset that the APB side never sees reported is harmless only while a `pclk` period
  is longer than about three `clk` periods (design review, row F1).
- The kit's own layout of DFFASRHQNx1, the flop of the two reset synchronizers, breaks
  LIG.SDT.S.8 and V1.S.4 of the platform's deck when checked alone. Sign-off counts both
  among the rules that stock blocks break and does not judge them (run drc-1).
- 808 of the 35,342 compare points of sign-off's RTL-to-netlist check rest on random
  simulation.
- Sign-off 1.6d refuses `--record` in a release run, so the release was run with
  `--release` alone after the record had been written from the same layout.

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
- Placement's repair leaves most cells RVT (74% of the routed layout), which the plan
  allows for leakage, and the 1,313 hold buffers of the ECO are RVT too. The SLVT share
  is now read on the routed layout (8.81%); release 1.0 read it after the clock tree
  (7.5%).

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
| `make gds` | synthesis, the rebuild of release 1.0, the functional ECO on it, fill, extraction and the merged GDS of release 1.1, with post-route timing |
| `make release-1.0` | rebuilds release 1.0 (commit 6fe75b7) from its own commit into `build/release-1.0`: the start of the ECO |
| `make eco-patch`, `make eco-final`, `make eco-route-timing`, `make eco-patch-timing` | the ECO's stages on their own: the patch from the two netlists, the patched and filled layout, its timing, and the slack at the re-driven nets before and after |
| `make views` | LEF, Liberty per corner, netlists, SPEF, SDC and pin order, read back and held to the port budgets |
| `make views-commit` | copies the small views into `views/` after a new layout |
| `make checks` | scan shift, four-state reset, latency, clock, Vt and utilization checks; `make eco-checks` runs them on the patched layout |
| `make equiv-final` | equivalence of the routed netlist |
| `make prove-mutant20` | model check that mutant 20 of the cube front changes no port of the datapath |
| `make sim-crossing-mutants` | the crossing checker and the testbench on changed copies of the RTL (`tests/cases/crossing_mutants.tsv`), each of which must fail the assertions or testbench checks named for it |
| `make signoff` | a clean rebuild of all of the above, then `signoff run` and `make checks`; `SIGNOFF_FLAGS=--release` for a release |
| `make picture`, `make picture-routed`, `make picture-congestion` | layout pictures and the congestion map at global route |

Build products go to `build/`. Only SIGNOFF PASS from `signoff run signoff/tcr.toml`
on a clean rebuild signs the block off.
