# Andradite-TCR

Andradite-TCR (`tcr`) is the texture coordinate resolver of one GPU shader cluster.
It takes quad requests from the cluster's dispatcher, reads the plane equations of up
to four varying slots from a coefficient store of eight banks (16 SRAM macros),
evaluates s, t, r and q at the four pixels, divides projectively or maps the
direction onto a cube face, computes the quad's level of detail and sends the result
to the texture unit pair. It is one flat ASAP7 block at 1.1 GHz with two pixel lanes,
so one quad leaves every two clocks.

![Routed layout](doc/images/tcr_routed.png)

The picture shows the routed and filled layout of release 1.3 (run release-1.3): the
two macro rows against the north and south edges with their pin channels, the logic in
the central channel and the east region, the signal wires on M2 to M7 and the fill
cells.

## Status

Release 1.4 moves the test enable of every clock gate from `test_mode` to `scan_en`, so
that in the capture cycle of a scan test each gate follows its own enable. `rtl/` stays
release 1.3's, so that make rebuilds its database; `eco/` holds the change: the RTL
patch that make applies to a copy (`eco/scan_enable.patch`) and the metal-only ECO
stage on the routed release 1.3 database (`eco/scan_enable.tcl`), signed off by its own
configuration, `signoff/tcr_eco.toml`. A whole run of that configuration on the ECO's
layout gave **SIGNOFF PASS** (30 passed) with the locked testbench on the patched RTL
and the frozen check judged against release 1.3: no cell added, removed, resized or
moved, 45 nets rerouted, base layers, clock tree, pins and outline kept, and V7 to M9
unchanged (run eco-2, runs/eco-2.rst). Release 1.4 is not released yet: the release
run from a clean checkout (`make signoff SIGNOFF_FLAGS=--release`, both
configurations) has not been run, and the capture coverage target of its enable pins
stands in `signoff/pending` (below, Open).

Release 1.3 is commit d47e555. A clean rebuild of it by
`make signoff SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS** in both modes at SS, TT
and FF, with the testbench held by the lock, the frozen check judged against the
rebuilt release 1.0 layout, the committed views rebuilt equal and all project checks
passed (run release-1.3, runs/release-1.3.rst). The record (runs/signoff.csv) was
written from the same layout beforehand by a whole run with `--record`, because
sign-off refuses `--record` in a release run.

Release 1.3 cuts the block's power with function, pins, pin order, outline and
abstract unchanged:

- Register groups that do not load at every edge, and the datapath's stage groups,
  sit behind clock gates that open only for a load or while a beat is in the group:
  70 gates, every one off in idle (microarchitecture, section Clock gating; plan,
  section Power). Results, latency in clocks, throughput and every register read are
  those of release 1.2, which a comparison of the two RTLs over 7.06 million clocks of
  random traffic and resets confirmed (design review, G1 to G3).
- The logic draws 18.5 mW on the sustained workload at TT, against 29.2 mW, and
  1.2 mW in idle, against 16.9 mW. The layout carries 2,023 hold buffers, against
  4,187: scan chains are put in order by clock leaf after the tree, with lockup
  latches between leaves, the SRAMs are clocked 40 ps ahead of the registers, and
  hold is repaired on the extracted routed database alone (run hold-1).
- Spare cells for a metal-only fix as in release 1.2: 42 clusters of twelve cells
  (504, 1.01% of the logic cells), each listed with its place in
  `reports/spares.rpt` of the layout build (integration notes, section Release 1.3).
- The testbench (`tb/`) is held fixed from release 1.2 on: sign-off's lock check
  compares it with a locked copy. New checks stand under `tests/`: the idle testbench
  (`make sim-idle`), the status run (`make sim-status`), the test-mode gate run
  (`make sim-test-gates`), the reset of a full datapath (`make sim-reset-full`) and
  the gating mutants (`make sim-gating-mutants`), all in `make test`.

### Releases

Tags do not travel with this repository, so releases are named by commits. Each is
rebuilt from a clean checkout of its own commit by `make signoff SIGNOFF_FLAGS=--release`.
A sign-off of a commit older than 1.2 now fails the lock item against today's locked
testbench, while its own record and release run stand. This tree rebuilds release
1.0's layout (`make release-1.0`) only as the start of the frozen check.

| Release | Commit | Run | What it changed |
|---|---|---|---|
| 1.0 | 6fe75b7 | release-1.0 | first release |
| 1.1 | 4c2ce36 | release-1.1 | functional ECO of the snapshot crossing on the 1.0 layout |
| 1.2 | b4efc52 | release-1.2 | reciprocal within one unit in the last place; new layout at the 1.0 pins and outline |
| 1.3 | d47e555 | release-1.3 | clock gating and hold buffers at their causes; new layout at the same pins and outline |
| 1.4 | not released | eco-2 (whole sign-off run, not a release run) | clock gates' test enables from `scan_en`, as a metal-only ECO on the 1.3 layout (`eco/`, `make eco-layout`) |

| Target | Bound | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|---|
| Setup, both modes, SS/TT/FF | slack ≥ 0 at 909 ps | +33.7 ps (func, SS) | +35.1 ps (func, SS) | release-1.3 |
| Hold, both modes, SS/TT/FF | slack ≥ 0 | +5.6 ps (func, FF), +6.7 ps (shift, FF) | +6.4 ps (func, FF), +7.3 ps (shift, FF) | release-1.3 |
| Setup margin kept (plan) | ≥ 20 ps at SS | +33.7 ps | +35.1 ps | release-1.3 |
| Hold margin kept (plan) | ≥ 5 ps at FF | +5.6 ps | +6.4 ps | release-1.3 |
| Clock insertion delay, clk, SS | ≤ 350 ps | 253.0 to 273.5 ps | 248.8 to 297.8 ps | release-1.3, clock report |
| Clock skew, clk, SS | ≤ 80 ps | 20.4 ps | 49.0 ps, the SRAMs 40 ps early by design | release-1.3, clock report |
| Port registers from the mean arrival | ≤ 30 ps (plan) | 7.0 ps at SS, 12.4 ps at FF | 13.9 ps at SS, 13.5 ps at FF | release-1.3, clock report |
| Coefficient read latency, every bank | ≤ 6 cycles | 5 cycles | 5 cycles | release-1.3, latency test |
| Throughput, clocks per quad × lanes | ≤ 4 | 2.000 × 2 = 4 | 2.000 × 2 = 4 | release-1.3, bench workload |
| Spanning cube quad, clocks × lanes | ≤ 8 | 4.000 × 2 = 8 | 4.000 × 2 = 8 | release-1.3, bench workload |
| SLVT share of cells | ≤ 32% | 9.96% of 60,487 | 11.17% of 54,412 | release-1.3, design report |
| Utilization at RTL freeze, 1.6:1 | 52% | 52.02%, aspect 1.600 (place-1) | outline unchanged | place-1 |
| Die area, fixed at RTL freeze | 32,578.0 to 32,579.5 um2 | 32,578.72 um2 | 32,578.72 um2 | release-1.3 |
| Signal layers | M1 to M7 | M2 to M7 used | M2 to M7 used | release-1.3 |
| Static IR drop per rail | ≤ 2% | 1.26% (8.79 mV) | 0.91% (6.37 mV) | release-1.3 |
| Cells | about 50,000 (ceiling 100,000) | 51,195 synthesized, 60,487 in the layout | 46,761 synthesized, 54,412 in the layout | release-1.3 |
| Power on the workload at TT, `power_mw` (release 1.3) | ≤ 57.2 mW (logic at least 10% below 1.2's) | 60.2 mW (logic 29.2) | 49.5 mW (logic 18.5) | release-1.3 |
| Register clock pins behind a gate that is off in idle (release 1.3) | ≥ 90% | 14.7% | 98.2% | release-1.3, `make power-idle` |
| Hold buffers (release 1.3) | ≤ 2,093 | 4,187 | 2,023 | release-1.3, `make hold-report` |
| Cell area (release 1.3) | ≤ 9,469.2 um2 | 9,469.2 um2 | 8,886.5 um2 | release-1.3 |
| Power on the workload at TT, `power_mw` (release 1.4) | ≤ 49.96 mW (1.3's within 1%) | n/a | 49.465 mW (1.4: 49.465 mW) | eco-2 |
| Cell area (release 1.4) | equal to 1.3's | n/a | 8,886.54 um2 (1.4: 8,886.54 um2, no cell changed) | eco-2 |
| Hold buffers (release 1.4) | 2,023 as in 1.3 | n/a | 2,023 (1.4: 2,023, no cell added) | eco-2, `make eco-checks` |
| Enable pin faults seen in capture (release 1.4) | ≥ 95% | n/a | 0 of 140 (1.4: 102 of 140, 72.9%; best 119 of 140 over three attempts; pending) | eco-2, `make capture-check` |
| Setup, hold, insertion, skew, SLVT, drop, latency, throughput (release 1.4) | as above | n/a | 1.4 equal to 1.3 within 0.1 ps and 0.001 mW | eco-2 |
| Reciprocal (interface specification) | one of the two nearest values | 85,596,179 of 85,596,179 normal results | unchanged, reciprocal unit run in `make test` | CI |

The outline, frozen with the RTL: core 225.504 × 140.940 um, die 227.664 × 143.100 um.
Sign-off's power figure counts 31.0 mW to the macros: the 11.0 mW that their
typical-only views state, and the specification's assumption of 20.0 mW at full rate,
which sign-off adds on top. The logic figures leave both out. In idle the block draws
3.3 mW at TT, 1.2 mW of it in the logic and 2.1 mW of leakage in the SRAM views (run
release-1.3, `make power-idle`). Every path through a macro rests on the kit's
typical-only SRAM view with a 10% derate, so those figures are estimates.

### Closed

- The observability of the clock gates' enables in scan test (release 1.3's open item).
  Release 1.4 takes every gate's test enable from `scan_en`, so a gate is open while the
  chains shift and follows its own enable in capture. The capture fault run
  (`make capture-check`, run eco-2) sees 102 of the 140 stuck-at faults on the gates'
  enable pins and 921 of the 998 of their cones on the ECO's netlist, against 0 and 793
  on release 1.3's. The scan gates run (`make sim-scan-gates`) checks every gate in
  shift, capture and functional use on the patched RTL and fails on release 1.3's
  (`make eco-against-release`); the 129 mutants of the changed lines are each caught
  (`make sim-scan-enable-mutants`). The review of the change found no fault in it and
  eight in the documents and checks, T1 to T8 of doc/design_review.rst, each fixed.
- DRC of the 1.3 layout over nine in ten windows. Sign-off's DRC drawn with seeds 1 to
  111 in order on the release layout (run drc-4) and the release run's own draw
  checked 316 of the 345 windows (91.6%, against the 311 that nine in ten needs), and
  every draw passed with no judged marker, so there was nothing to fix. The count
  reached 311 at seed 98; seeds 99 to 111 were already running and are recorded too.
  `runs/drc_draws_1.3.txt` records the draws, and
  `python3 flow/drc_drawn.py --draws runs/drc_draws_1.3.txt` lists the 29 windows that
  no draw checked (column from the west, row from the south, 9.9 by 9.54 um each),
  mostly under or beside the macros, which sign-off draws seldom:

  | Share under macros | Windows |
  |---|---|
  | 90% or more (11) | (5, 1), (8, 1), (12, 1), (1, 3), (12, 11), (1, 12), (4, 12), (5, 12), (12, 12), (1, 13), (13, 13) |
  | 10% to 90% (6) | (0, 0), (16, 2), (16, 13), (4, 14), (12, 14), (16, 14) |
  | under 10% (12) | (20, 2), (20, 3), (0, 5), (1, 5), (1, 6), (0, 9), (1, 9), (2, 9), (19, 13), (17, 14), (20, 14), (22, 14) |

- Logic power on the workload at least 10% below release 1.2's: 18.5 mW against
  29.2 mW at TT (sign-off's `power_mw` 49.5 mW against the goal of 57.2 mW), and
  release 1.2's open item of 16.9 mW in idle, now 1.2 mW with 98.2% of the register
  clock pins behind a gate that is off. The causes are in the plan (section Power),
  the gates in the microarchitecture (section Clock gating), the figures in runs
  power-1 (release 1.2) and release-1.3. Every one of the 141 mutants of the gating
  lines is caught: 131 by the simulations (`tests/cases/gating_mutants.tsv`,
  `make sim-gating-mutants`), and the ten that move a register group back onto the
  free-running clock, which changes no result and no gate pulse, by the check of the
  synthesized netlist's free-running registers against
  `tests/cases/free_clock_registers.tsv` (`make sim-free-clocks`, with the mutants in
  `tests/cases/free_clock_mutants.tsv` and `make sim-free-clock-mutants`). All run in
  `make test`.
- Hold buffers at most half of release 1.2's: 2,023 against 4,187, none on a scan
  input between two flops (run hold-1, `make hold-report`).
- The reciprocal of releases 1.0 and 1.1, whose relative error was below 2^-17 and
  which gave `rcp(1.0)` = 0x3F7FFFC0, so that a projective quad with q = 1 did not
  return s and t unchanged (up to 1/8 texel at 16,384 texels). The reciprocal unit run
  (`make sim-recip`) checks every fraction of the exponents 0, 1, 2, 126, 127, 128, 253,
  254 and 255 in both signs, and 4,096 of every other exponent, against the model and
  against exact division (`rcp_within_ulp`, `rcp_power_of_two`); testbench run
  `projective_exact` sends quads with q = 1 and q a power of two and checks that s and
  t come back unchanged or exactly scaled. Both failed on the 1.1 RTL (commit
  99c1e03: `rcp_model`, `rcp_within_ulp`, `rcp_power_of_two`, and 3,784 of 3,840
  coordinates) and pass on 1.2 in `make test`. The 25 mutants of the changed lines in
  `tests/cases/recip_mutants.tsv` are each caught (`make sim-recip-mutants`, in
  `make test`), 24 of them by the top-level testbench, after run `special` gained the
  33 divisors whose reciprocal turns on an exact floor; sign-off's mutant check passes.
  The design review of the change found five faults of low severity in the
  documents, C1 to C5, each fixed (doc/design_review.rst).
- Release 1.1's `ERR` write race: an `ERR` write during which `rst_n` falls can end
  without an error up to the fourth `pclk` edge after the fall (32.7 ns, the fifth
  with a synchronizer's extra edge), when the APB side sees the core's acknowledge of
  the clear before the reset report. The interface specification asked for an error.
  An APB side that learns of the reset through a synchronizer cannot see a fall in
  the last few `pclk` periods of a write in time, so the specification now gives a
  write to `ERR` or `CTRL` over a core reset two outcomes: as if it had started in
  reset, or without an error by that fifth edge. The core reset clears `ERR` in both.
  Testbench run `snapshot_reset`, after its reads, sweeps 284 `ERR` writes the same
  way and then 64 `CTRL` writes. Its check `err_in_reset` failed the old rule in 112
  of 244 writes on commit 99c1e03 and passes the restated one in `make test`; two
  changed copies of the APB side fail it in `make sim-crossing-mutants` (design
  review, row F2).
- DRC of the 1.2 layout over nine in ten windows. Sign-off's DRC drawn with seeds 1 to
  108 in order (run drc-3) checked 315 of the 345 windows (91.3%, against the 311 that
  nine in ten needs), and every draw passed with no judged marker, so there was nothing
  to fix. Seed 101 reached 312; seeds 102 to 108 were already running and are
  recorded too. The release run's own draw added no window. `runs/drc_draws_1.2.txt`
  records the draws, and `python3 flow/drc_drawn.py --draws runs/drc_draws_1.2.txt`
  lists the 30 windows that no draw checked (column from the west, row from the south,
  9.9 by 9.54 um each), mostly under the macros, which sign-off draws seldom:

  | Share under macros | Windows |
  |---|---|
  | 90% or more (13) | (5, 1), (8, 1), (9, 1), (12, 1), (1, 3), (12, 11), (1, 12), (4, 12), (5, 12), (12, 12), (13, 12), (1, 13), (13, 13) |
  | 10% to 90% (7) | (0, 0), (9, 0), (16, 2), (16, 12), (16, 13), (4, 14), (12, 14) |
  | under 10% (10) | (17, 0), (0, 5), (1, 5), (1, 6), (0, 8), (0, 9), (1, 9), (2, 9), (20, 14), (22, 14) |

- The project's own DRC of the windows that sign-off's draws left (`make
  drc-windows`) was a copy of a sign-off check and has been removed.
- Timing in both modes at SS, TT and FF after extraction, with 5 ps of hold at FF
  and 20 ps of setup at SS kept by the ECO stage (doc/plan.rst, runs/route-2.rst).
- The hand-off views: GDS, abstract LEF with M8 open between the block's straps and
  the M9 supply pins clear, Liberty models at SS and FF with the port budgets in their
  header, netlists, SPEF, SDC and the pin order. The small ones are committed in
  `views/` and sign-off compares them with the clean rebuild. The integration notes
  (doc/integration.rst) carry the figures of run release-1.0 and, in their section on
  release 1.2, those that 1.2 changes, from run release-1.2.
- Release 1.0's crossing fault (design review, row F1), fixed in release 1.1 and kept.
- `STATUS.IDLE` while a quad is in the reciprocal array, which no run read before. The
  status run (`make sim-status`) reads `STATUS` against one quad at a time, with the
  core's snapshot on every clock from before acceptance to after delivery, and checks
  `IDLE` against what the ports show. A copy of the datapath whose `busy` leaves out
  `recip_valid` fails its check `status_idle_in_array` (`make sim-status-mutants`),
  and one whose `IDLE` leaves out the East port fails `status_idle_inside`. Both
  copies pass every testbench run. The clock gating leaves `busy` as it was.

### Open

Every sign-off check passes. `signoff/pending` holds one row, `capture-enable-pins`,
a project check of release 1.4 (below). These are known and not changed in this
release:

- Release 1.4's release run: `make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout, which rebuilds release 1.3's layout and the ECO and runs both
  configurations, has not been run. The whole run of `signoff/tcr_eco.toml` with
  `--record` (run eco-2) passed, and wrote the record's `tcr_eco` rows.
- Release 1.4's enable pin faults seen in capture: 102 of 140 (72.9%) against at least
  95% (`signoff/pending`, row `capture-enable-pins`). Three attempts (256 random
  patterns; 2,048 of another seed; a functional write and read of every bank ahead of
  the patterns) reach 119 of 140 together. 21 faults cannot be seen in any capture: the
  eight SRAM-only gates, whose macros take no access while `test_mode` holds their chip
  enables low, and the stuck-at-1 faults of the five core register gates, whose
  registers repeat their load condition in their data. The preload is not part of the
  documented test procedure. The first two attempts leave the read register gates' 16
  faults, whose registers load only unknown SRAM outputs.
- DRC of the ECO's changes: sign-off's DRC drawn with seeds in order from 1 on a copy
  of the ECO's layout (run eco-2, `runs/drc_draws_1.4.txt`) and the whole run's draw
  checked 48 (seeds 1 to 20, no judged marker; windows never drawn: (4, 0), (5, 0), (4, 4), (2, 14), (4, 14), (5, 14)) of the 54 windows that the changed wires cross, short of nine in
  ten; no draw found a judged marker. `python3 flow/drc_drawn.py --draws
  runs/drc_draws_1.4.txt --within runs/eco_windows_1.4.txt` lists the rest.
- With `test_mode` at 1 and `scan_en` at 0 (capture), a register group whose load
  condition moved into its gate loads only with its enable, as in functional use; a
  queued write that waits across a test-mode window can still come out changed. The
  interface specification has `test_mode` at 0 in functional use.
- In a capture edge given to both clock ports at once, a `clk` register fed from a
  `pclk` register may take the new value, since no hold check covers those paths; the
  integration notes tell a pattern generator to treat them as unknown. This is reasoned
  from the constraints, not simulated.
- The ECO stage's own check that every gate ends on `scan_en` has not been seen to fail;
  the capture run's test enable check, which judges the routed netlist the same way,
  has (0 of 70 on release 1.3's netlist).
- Sign-off's mutant check on the patched RTL leaves mutants 19 and 27, on the lines of
  release 1.3's survivors. Their proofs (`make prove-mutant20`, `make equiv-mutant`)
  were run on release 1.3's RTL; that they hold for the patched copy, whose gates differ
  only in their test enable, is argued, not run again.
- The clock tree is built from BUFx4 to BUFx16f as in release 1.2. With BUFx4 and
  BUFx8 alone it drew 0.9 mW less clock power on release 1.2's RTL, but on the gated
  RTL, with the SRAMs' early clock, its insertion reached 354 ps at SS, over the 350 ps
  cap, and a
  tighter skew bound cost 1.6 mW for no fewer hold buffers (run hold-1, trials T4, T5
  and T11). Power recovery after the tree and on the routed database changed no cell.
- The status run and the idle, test gates and reset full runs are the project's own and
  not part of sign-off's testbench, so sign-off's mutant check does not count them.
- DRC of the 1.3 layout in the 29 windows and of the 1.2 layout in the 30 windows that
  no draw of sign-off checked (listed under Closed, above): the platform's DRC deck
  has not been run on them, since sign-off's draws reach the windows under the macros
  seldom, and the project runs no DRC of its own. The router's own checks found no
  violation there or elsewhere (runs route-3 and release-1.3).
- DRC of the 1.1 layout: 315 of its 345 windows were checked by sign-off's recorded
  draws (runs drc-1 and drc-2, `runs/drc_draws.txt`), and 30 were never checked by any
  of them; runs/release-1.1.rst lists them.

- The four lowest bits of `lod_bias` never change a result.
- The global route over the north bank under the coefficient pins: the coefficient
  port nets no longer cross it (M6 use 70%, against 76% in releases 1.0 and 1.1, run
  route-3), but the banks' write data and address still fill single M6 gcells at the
  far ends of the macro rows, and the fullest tiles of the die lie over the pin edge
  of bank 2's 256x32 macro. Both routers end without a violation
  (doc/images/tcr_congestion.png).
- Mutants 20 and 27 of the default draw survive sign-off's mutant check (numbered 19
  and 27 in the draw of release 1.3, the same two lines), and both are proved to
  change no port: 27 unit by unit with the equivalence checker, 20 by a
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
- The reciprocal is faithful, not correctly rounded: 1,605 of the 2^23 fractions give
  the value below the nearest one, and ties round upward (design review, row C1). A
  cube coordinate on a face edge comes out as exactly 0.0 or 1.0 only for about half
  of the values of the major axis, and one step inside the edge for the rest (row C5).
- Mutant `underflow_bound` of the reciprocal (a result with a biased exponent of 0
  keeps its fraction) is caught only by the reciprocal unit run. It cannot show at the
  ports, because the multipliers read an exponent field of 0 as a zero whatever the
  fraction; that is argued from the RTL, not proved.
- The kit's own layout of DFFASRHQNx1, the flop of the two reset synchronizers, breaks
  LIG.SDT.S.8 and V1.S.4 of the platform's deck when checked alone. Sign-off counts both
  among the rules that stock blocks break and does not judge them (run drc-1).
- 868 of the 36,517 compare points of sign-off's RTL-to-netlist check rest on random
  simulation (806 to 808 of 35,342 in releases 1.0 to 1.2).
- Sign-off 1.6d refuses `--record` in a release run, so the release was run with
  `--release` alone after the record had been written from the same layout.

Notes on the checks:

- Sign-off's clock skew figure spans the clk and pclk trees; clk's own sinks spread
  49.0 ps at SS in the project's clock report, 40 ps of it the SRAMs' early clock.
- The equivalence of the RTL with the routed netlist (`make equiv-final`) is proved
  from both resets in functional mode, with X values of the RTL taken as free
  choices, the two clocks' crossings and glitches unchecked and the macros compared
  at their pins. The details are in `tools/README.rst`.
- Each bank's SRAM clock gate has its own branch of the tree, which shares only the
  upper levels with the bank's stations; a shared branch put the SRAMs 40 ps late and
  was reverted (run route-1).
- Placement's repair leaves most cells RVT (65.6% of the routed layout), which the plan
  allows for leakage. Power recovery after the tree and on the routed database changed
  no cell (run hold-1); at TT the cells' leakage is under 0.1 mW.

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
| `eco/` | release 1.4: the RTL patch, its make rules, and the metal-only ECO stage on the release 1.3 database |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `doc/` | interface specification, microarchitecture, plan, design review, integration notes |
| `runs/` | run table and records |
| `views/` | the small hand-off views (LEF, Liberty, SDC, pin order) of release 1.3, generated by `make views-commit`; release 1.4 keeps the LEF and pin order and has its Liberty and SDC in `views/1.4` (`make eco-views-commit`) |

## Building and testing

The tools needed are the sign-off command `signoff`, the four tools named in
`tools/README.rst`, OpenROAD (pictures), KLayout's Python module (GDS merge),
Verilator, Yosys, SymbiYosys and Yices (the proof of mutant 20), Python 3, GNU make
and the ASAP7 platform under `$FLOW_HOME`. The test
command is

    make test

which runs the model self-check, the latency test, the reciprocal unit run and its
mutants, the status run in four states and in Verilator and its mutants, the idle
testbench with every clock gate watched, the test-mode gate run, the reset of a full
datapath, the gating mutants, the free clock check and its mutants, every testbench
run again with a
random extra edge in each synchronizer (`make sim-jitter`, seeds 1 to 3) and without
it (`make sim`), both with the crossing checker of `tests/crossings` bound, mutant 103
against that checker, the proof of mutant 20 (`make prove-mutant20`), the
testbench runs with coverage and mutants through `signoff run signoff/tcr.toml --only lock,design,bench,coverage,mutants`,
release 1.4's patched RTL through the project's RTL runs (`make eco-test`), the scan
gates run against release 1.3 (`make eco-against-release`), its mutants and
`signoff run signoff/tcr_eco.toml --only lock,design,bench`,
the flow through global placement and scan stitching, the floorplan and scan target
check, equivalence of the placed netlist with the RTL, and `signoff run --early` on
the placed design. It ends with a line `N passed, M failed`. `.ci/run` installs what
these need and calls it.

| Target | What it does |
|---|---|
| `make gds` | synthesis, the layout from floorplan to fill, extraction and the merged GDS, with post-route timing |
| `make release-1.0` | rebuilds release 1.0 (commit 6fe75b7) from its own commit into `build/release-1.0`: the start of the frozen check |
| `make hold-report`, `make chain-report` | hold buffers by region and by the pin they serve; worst paths of the reciprocal chain and the replay path |
| `make views` | LEF, Liberty per corner, netlists, SPEF, SDC and pin order, read back and held to the port budgets |
| `make views-commit` | copies the small views into `views/` after a new layout |
| `make checks` | scan shift, four-state reset, latency, clock, Vt and outline checks; `make layout-checks` runs them on the routed layout |
| `make equiv-final` | equivalence of the routed netlist |
| `make prove-mutant20` | model check that mutant 20 of the cube front changes no port of the datapath |
| `make sim-recip` | the reciprocal alone against the model and exact division |
| `make sim-idle` | the idle testbench on the RTL, which fails for any clock gate that pulses in idle unless `tests/cases/idle_gates.tsv` lists it with its reason |
| `make power-report`, `make power-idle` | power at TT by group, unit and register from a gate-level run of the layout's netlist on the workload or in idle; `POWER_LAYOUT` names a folder with another layout's `final.odb`, `final.v` and `final.spef` |
| `make sim-recip-mutants` | the testbench and the reciprocal unit run on changed copies of the RTL (`tests/cases/recip_mutants.tsv`), each of which must fail the runs named for it |
| `make sim-status` | `STATUS` read against one quad at a time, the core's snapshot swept over the quad's path; `make sim-status-verilator` runs it in Verilator |
| `make sim-free-clocks` | the registers that a synthesis of the RTL leaves on a free-running clock, against `tests/cases/free_clock_registers.tsv`; `make sim-free-clock-mutants` runs it on the changed copies of `tests/cases/free_clock_mutants.tsv` |
| `make sim-status-mutants` | the status run on changed copies of the RTL (`tests/cases/status_mutants.tsv`), each of which must fail the checks named for it |
| `make sim-crossing-mutants` | the crossing checker and the testbench on changed copies of the RTL (`tests/cases/crossing_mutants.tsv`), each of which must fail the assertions or testbench checks named for it |
| `make eco-layout`, `make eco-gds`, `make eco-views`, `make eco-checks` | release 1.4: the ECO stage on the rebuilt release 1.3 database, then fill, extraction, GDS, views and the project checks with the capture fault run, in `build/eco` |
| `make eco-rtl`, `make eco-synth`, `make eco-test` | release 1.4's patched RTL in `build/eco/rtl`, its synthesis, and the project's RTL runs on it |
| `make capture-check` | the test enable check and the capture fault run of the layout's netlist, with release 1.3's figures beside |
| `make scan-en-timing` | `scan_en` timed under the shift constraints with its case analysis lifted |
| `make signoff` | a clean rebuild of all of the above, then `signoff run` and `make checks`; `SIGNOFF_FLAGS=--release` for a release |
| `make picture`, `make picture-routed`, `make picture-congestion` | layout pictures and the congestion map at global route |

Build products go to `build/`. Only SIGNOFF PASS from `signoff run signoff/tcr.toml`
on a clean rebuild signs release 1.3 off, and from `signoff/tcr_eco.toml` release 1.4;
`make signoff` runs both, then the project checks of both layouts.
