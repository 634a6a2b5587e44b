Andradite-TCR design review
===========================

The plan was reviewed before design work by reviewers who had no part in it. They
worked concrete cases through it and reported only faults that they could show,
R1 to R11. A second review of the plan as fixed found S1 to S3. Every fix below is in
the plan, the interface specification or the microarchitecture. F1 is a clock-crossing
fault of release 1.0 that a stimulus outside the testbench showed, fixed in the RTL
after that release and in the layout of release 1.1 by a functional ECO. F2 is a
difference between release 1.1 and its specification, settled by restating the rule.
C1 to C5 are the findings of the review of the release 1.2 reciprocal change, which
worked the error bound at every fraction, the stages against 909 ps, the replay path
through the deeper array and the spanning quad's clocks, and found no fault above low. G1 to
G3 are the findings of the review of the release 1.3 clock gating, which ran the gated
RTL beside release 1.2 on the same random traffic (all four modes, spanning cube quads,
writes, back-pressure of 1 to 30 clocks, APB accesses, core resets at any phase and APB
resets alone) for 7.06 million clocks over 40 seeds, compared every port, ``STATUS``,
``ERR`` and the counters at every clock, and found no difference and no fault above
low. That comparison testbench is not kept in the repository. T1 to T8 are the findings
of the review of release 1.4, which moves every clock gate's test enable from
``test_mode`` to ``scan_en``. It worked shift, capture and shift again across a closed
gate, ``scan_en`` changing while a gate's latch is transparent, the gates whose enables
come from ports or from the issue decision, the SRAM gates with their chip enables held
low, the reset bypass with ``rst_n`` low in capture and the functional mode through the
patch, with a one-gate simulation of the clock gate model, and found no fault in the
change itself. Every finding lies in the documents or in how the change is verified.

That review found no fault in the bound or in any identity over all 2^23 fractions, at
the exponent edges, in the stage-by-stage synthesis estimates (stage 5 the tightest,
with about 67 ps of margin to the 690 ps budget before layout), in the replay through
the five-stage array with ``adv`` low in mid-replay, or in the 2 and 4 clocks per
quad.

Tests named +test=NAME are runs of the top-level testbench, and every one of them
checks each result against the reference model. The model's own self-check runs
before them. The latency testbench (``tcr_latency_tb``) reads every bank and checks
the fixed read latency. The last column gives the outcome of that test or run at
commit 363f507, or at the commit that the row names.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Outcome
   * - R1
     - high
     - With ``res_ready`` low across a tile swap, the last requests of tile T wait
       unissued while setup starts tile T+2 in the same buffer. When they finally
       issue they read tile T+2's plane equations.
     - Requests and writes are ordered by acceptance within each tile buffer, so a
       request reads exactly the writes accepted before it or in the same cycle.
     - +test=ordering
     - passes
   * - R2
     - medium
     - After an idle period, requests naming the same slots issued on consecutive
       cycles. A waiting write took bank 0 and delayed only that bank's read, and the
       quad took its s operand from the previous quad's read register.
     - Quads issue at least 4/``LANES`` clocks apart, every read of a quad stays in
       one issue cycle, and a write never takes a read's cycle.
     - +test=ordering, ``tcr_latency_tb``
     - passes
   * - R3
     - high
     - At four lanes every bank that a quad names is read in every cycle. Setup
       writes to the next tile never finish or take cycles from reads, and clocks per
       quad times lanes reaches 6 to 8 against 4.
     - ``LANES`` is 1 or 2 with this store. The sustained workload runs setup writes
       into the other buffer at the North port's full rate.
     - +test=workload (``clocks_per_quad``, held to the specification's goal of at
       most 4 clocks times lanes)
     - passes
   * - R4
     - high
     - With ``res_ready`` registered and the last stage group's enable a register,
       two quads are pushed after ready falls. A two-entry buffer then loses a quad
       at one result per clock, or the rate falls to two in three clocks.
     - The skid buffer's depth is derived from the round trip at the highest result
       rate, two entries at two lanes (plan, section East port).
     - +test=backpressure, +test=stall_random
     - passes
   * - R5
     - medium
     - With the face comparison after the reciprocal array, a divergence was found
       after three later quads had entered. Their results overtook the replays, and
       the array had no \|ma\| at its input.
     - The cube front stands directly ahead of the array. A replay enters one edge
       after its pixel, and the comparison is masked while the stage is held.
     - +test=cube (back-to-back spanning quads under back-pressure), +test=workload
       (``span_clocks_per_quad``)
     - passes
   * - R6
     - high
     - A toggle-qualified configuration crossing sees no edge after two writes. After
       an APB reset alone the core keeps the old values, and after a core reset alone
       it runs with defaults while the registers hold written values.
     - After either reset alone the core's copy equals the APB registers before its
       first request. The APB side sends its registers again after its reset, and the
       core asks again after its own.
     - +test=core_reset, +test=apb_reset (each after one and after two configuration
       writes)
     - passes
   * - R7
     - high
     - A core reset held with ``res_ready`` low left the stage-group clock gates
       closed. Their valid bits were never cleared and stale quads left after the
       reset. At power-up the gated registers stayed unknown.
     - The logic reset is ORed into every clock gate's enable.
     - +test=core_reset (pipeline full, ``res_ready`` low), four-state reset
       simulation
     - passes; the four-state reset simulation (``make xprop``) finds no unknown
       control output and no stale result
   * - R8
     - medium
     - The synchronizer's output reached thousands of registers over about 100 ps
       untimed. ``req_ready`` could accept a request after the reset asserted, and a
       station's address could clear an edge before its enables and write entry 0.
     - The logic reset comes from registers after the synchronizer and is timed as
       data. Station enables are reset and their address and data registers are not.
     - +test=core_reset (resets at varied phases in mid-traffic, entries unchanged,
       an access in the first cycle after release)
     - passes
   * - R9
     - medium
     - The plan allowed 740 ps of logic a stage, which assumes a 50 ps
       clock-to-output and no derate. The kit's scan flop at the slow corner leaves
       50 to 110 ps less.
     - Stages are cut to about 630 ps between distant registers and 690 ps within a
       unit, and port budgets are stated for inputs and outputs (plan, section Timing
       budgets).
     - first synthesis, placed timing at the slow corner (slack by stage)
     - met: +37.8 ps after placement (place-1), +31.0 ps routed (route-1)
   * - R10
     - medium
     - With West port registers at 270 ps, North at 300 and East at 340, the tree
       meets the 80 ps skew target, but the West registers sit 50 ps from the mean of
       about 320 ps, outside sign-off's 45 ps window.
     - The port registers of all four edges are held within 30 ps of the mean arrival
       at every corner (plan, section Clock tree).
     - clock report after clock tree synthesis, sign-off clock check
     - passes; port registers within 8.3 ps of the mean at SS and 6.6 ps at FF
       (route-1)
   * - R11
     - medium
     - The operand buffer of four 384-bit entries, about 1,540 flops or 2,500 cells,
       was in no row of the cell budget.
     - The row is in the table and the other units are rebalanced to 50,000 (plan,
       section Units and planned cells).
     - first synthesis (cells by unit, ``LANES`` rule)
     - 3,535 cells in the operand buffer, 47,522 in all, ``LANES`` stays 2 (synth-1)
   * - S1
     - high
     - With ``res_ready`` registered at the port, the skid buffer learns of a
       transfer one clock late. ``res_valid`` and the same quad stay on the port for a
       second edge, and a valid/ready texture unit takes the quad twice. A deeper
       buffer does not help.
     - ``res_ready`` drives the output register's valid and load enable unregistered,
       through its clock gate, within the East input budget of about 490 ps. Only the
       copy that stops the stage groups is registered (``adv``).
     - +test=backpressure (a plain valid/ready consumer, every transfer counted
       once), +test=stall_random
     - passes
   * - S2
     - high
     - With ``rst_n`` falling a few picoseconds before an edge, ``req_ready``,
       ``coef_ready`` and ``res_valid`` changed inside the neighbours' setup window,
       and the register after the synchronizer could go metastable and drive every
       reset, clock-gate enable and SRAM enable.
     - The synchronizer's output passes through two plain flops, so assertion is
       synchronized too. Port gates, clock gates and logic resets are driven only
       from the second. Transfers accepted before it asserts are discarded.
     - +test=core_reset (``rst_n`` falling a few picoseconds before a ``clk`` edge,
       with an assertion that the handshake outputs change only just after a rising
       edge), placed timing with the reset path timed as data
     - passes
   * - S3
     - high
     - The ports opened one clock before the logic left reset. A write held valid
       through the reset was counted as accepted by setup and then cleared by the
       queue, which was still in reset. An APB write across an APB reset was lost
       the same way.
     - Each handshake gate opens only after the logic's own reset register has
       released, so the first possible transfer falls one edge later and is kept.
     - +test=core_reset (``coef_valid`` held through the reset, the first write
       accepted after it read back), +test=apb_reset
     - passes
   * - F1
     - high
     - A read of ``STATUS``, ``ERR`` or a counter overlaps a core reset shorter than
       about two ``pclk`` periods. After the reset the core still sees the request and
       takes the snapshot again, while the APB side loads on the acknowledge that it
       saw before the reset, as little as 0.8 ns after the new take. The read returns
       the cleared counters, and in silicon the load has no settling time.
     - The take and the acknowledge wait while ``x_core_down`` is high. It rises at
       the first ``clk`` edge of the logic reset and falls only after the APB side has
       seen the reset, which ends the read in its in-reset outcome. A load on the old
       acknowledge takes the copy made before the reset, which the reset does not
       change. The interface specification gives the two outcomes (section APB
       registers). A second reset that ends while the APB side still acknowledges the
       first leaves ``x_core_down`` low with the reset unreported. No request is seen
       then, because the APB side raises ``x_snap_req`` at least a ``pclk`` period
       after its acknowledge falls and ``x_core_down`` rises within four ``clk``
       periods of that. The margin rests on ``pclk`` being more than about three
       ``clk`` periods.
     - +test=snapshot_reset (284 reads with ``rst_n`` falling in steps of 0.37 ns and
       1.27 ns from before the setup phase to after completion, resets of 0.2 to
       66 ns), crossing checks ``snapshot_acknowledged``, ``snapshot_steady`` and
       ``snap_ack_taken``, which judge loads while ``x_core_down`` is high. With the
       acknowledge's new term removed no read returns a wrong value, and only these
       checks fail. The synchronizer option gives every synchronizer on one clock the
       same random sequence, so the APB side never sees that acknowledge before the
       reset report.
     - passes from commit 11ec232, and in release 1.1 (commit 4c2ce36, ECO run eco-1).
       The release 1.0 RTL returns a copy taken after the reset in 20 reads, 26 with
       the synchronizer option.
   * - F2
     - low
     - ``rst_n`` falls while an ``ERR`` write is in progress, less than about 33 ns
       before it ends. The core took the clear before its logic reset asserted, and
       the APB side sees the acknowledge (``x_cfg_ack``) at an earlier ``pclk`` edge
       than the reset report (``x_core_down``), or had seen it before the fall. The
       write ends without an error, where the specification asked for the in-reset
       outcome (error, no effect).
     - The rule is restated, and the RTL of release 1.1 is kept. A write to ``ERR`` or
       ``CTRL`` that overlaps the fall of ``rst_n`` completes as if it had started in
       reset, or without an error by the fifth rising ``pclk`` edge after the fall if
       its setup phase began before the fall (interface specification, section APB
       registers). The outcomes differ only in ``apb_pslverr``, since the reset clears
       ``ERR`` in both, and are equal for ``CTRL``. No APB side that learns of the
       reset through a synchronizer meets the old rule: a fall in the last three
       ``pclk`` periods or so of a write is seen only after ``apb_pready`` has been
       set, however many wait states come before, and an RTL change would need a
       further ECO of the layout. The bound: ``x_core_down`` rises at most four ``clk``
       edges (3.6 ns) after the fall, so the APB side samples it at the first or second
       ``pclk`` edge and sees it at the next, or one later with the synchronizer's extra
       edge. A write whose acknowledge is seen first ends at the latest one edge after
       that, the fourth or the fifth.
     - +test=snapshot_reset, after its reads: 284 ``ERR`` writes with ``rst_n``
       falling as for the reads, then 64 ``CTRL`` writes over resets, each used by the
       next requests. Check ``err_in_reset``. It fails in every run of ``make
       sim-crossing-mutants`` on two changed copies of the APB side: one that ends
       such a write only after the reset report, with the clear taken after the reset
       (``err_done_after_report``, up to the twelfth edge), and one that drops the
       error of a write that the report ends (``err_error_dropped``).
     - passes with the restated rule: 132 writes in reset, 112 without an error (the
       latest at the fourth edge, 32.7 ns after the fall), 18 done before the fall;
       with the synchronizer option 139, 116 (fifth edge, 40.9 ns) and 7. Under the
       old rule the check failed in those 112 writes on commit 99c1e03, every one
       with the fall less than 32.8 ns before the end.
   * - C1
     - low
     - The interface specification (section Arithmetic) said that the last step of the
       reciprocal rounds to nearest. For x = 0x3F8009CD it gives 0x3F7FEC67, while the
       FP32 value nearest 1/x is 0x3F7FEC68, 0.5004 units in the last place away. 1,605
       of the 2^23 fractions give the value below the nearest, and the 525,447 with
       A mod 16 = 8 round upward, not to even. Section Reciprocal, which defines the
       bits, was right.
     - Section Arithmetic says that the last step rounds the 28-bit estimate A to 24
       bits, upward from a tie, and that the result is one of the two FP32 values
       nearest 1/x (faithful) and not always the nearest, with this x as its example.
     - reciprocal unit run (``make sim-recip``, checks ``rcp_model`` and
       ``rcp_within_ulp``)
     - passes on the release 1.2 RTL (commit d44b29d): 152,831,264 results equal the
       model's and 85,596,179 lie within one unit in the last place
   * - C2
     - low
     - The table of extremes in the microarchitecture (section Error bound) gave the
       largest \|N M - 2^47\| / M as 0.5006 x 2^-24. That quantity is 0.500587 at
       f = 0x0783B6, with no factor 2^-24. 0.5006 x 2^-24 is the largest
       \|N / 2^24 - v\|.
     - The row gives 0.500587 and says that it is in units of the last place.
     - the steps of the interface specification recomputed over all 2^23 fractions, by
       a program that is not kept in the repository
     - 0.500587 at f = 0x0783B6. The other rows of the table agree, and so do the
       ranges of T, D', R, E and K.
   * - C3
     - low
     - The 20-clock result latency (19 in release 1.1) could not be derived from the
       documents. No table gave the datapath's register groups from the iterator
       operand register to ``res_valid``, and the figure holds only for a quad that
       does not span faces. At two lanes a spanning quad sends both of its beats
       through the array twice, so its result comes two clocks later.
     - The microarchitecture (section Datapath) gives the register groups with their
       edges, from the iterator operand register (edge 0) to the East port's output
       register (edge 20). It states one more clock for each replayed beat, so 22 for
       a quad that spans faces with three pixels off the reference face.
     - the table, derived from the RTL, and bench runs cube, special and workload with
       a probe bound to the datapath that printed the edge of each quad at each
       register group (not kept in the repository)
     - The probe gave the table's edges for the array input register (6), the
       reciprocal's last stage (11), the products (14), ``lod`` (19) and ``res_valid``
       (20). Of the quads that entered an empty datapath with ``adv`` high throughout,
       21 without replay took 20 clocks and 6 with both beats replayed took 22. No
       quad with one replayed beat entered an empty datapath in these runs.
   * - C4
     - low
     - The plan's table of units and cells marked the datapath stage registers at the
       top level as not scaling with ``LANES``, though they hold the pipes beside the
       array, whose operands (2 x 32 bits a lane in each stage) scale. The text called
       the 3,295 cells by which the reciprocal grew "each lane's", while they are the
       growth over both lanes.
     - The row scales in part, and the text gives the share that scales, about 390
       flops a lane (the operands beside the array, the lane fields of the control
       pipes and the iterators' copies of the quad position), and the 3,295 cells as
       the growth over both lanes.
     - the register widths of ``tcr_datapath`` against ``LANES``, with no new synthesis
     - fixed in the plan. The share is counted from the RTL, not from a netlist.
   * - C5
     - low
     - Face-local cube coordinates can now be exactly 1.0 and +0. The direction
       (s, t, r) = (1.0, 1.0, 0.5) selects +Y with sc = ma = 1.0, and its s coordinate
       went from 0x3F7FFFE0 in release 1.1 to 0x3F800000, and with sc = -ma from
       0x36000000 to +0. The specification allows it, but no document said so and no
       test aimed at it.
     - The integration notes (section Known limits) state that at a face edge
       (\|sc\| = \|ma\|) the coordinate is exactly 1.0 or +0 where ma times rcp(ma)
       comes to 1 or more, which holds for every power of two and for 4,192,094 of the
       2^23 fractions, and one step inside the edge otherwise (0x3F7FFFFF, 0x33000000
       or 0x33800000). Run special gains 192 quads on face edges: x = y on the Y faces,
       and x = z, y = z or all three equal on the Z faces, with all eight signs, in two
       rounds with ma a power of two and four with ramps.
     - +test=special (960 edge coordinates, each checked against the model and, from
       the specification alone, for its face and for exactly 1.0 or +0 where ma is a
       power of two, else for the edge or one step inside it)
     - passes at commit 2a02b35 on the release 1.2 RTL, with 649 of 960 coordinates
       on the edge (all 320 with a power-of-two ma) and 311 one step inside. With the
       reciprocal and datapath of release 1.1 (commit 99c1e03) none is on the edge and
       874 lie further in (0x3F7FFFE0 and 0x36000000 for the direction above). With the
       expected edge of the Y faces inverted in a copy of the testbench, exactly those
       192 coordinates fail.
   * - G1
     - low
     - The plan said that a gate opens only for its group's load. With ``res_ready``
       held at 0 and requests arriving, the credits run out and the head request
       waits, and the address gates of the banks that it names open at every clock of
       the stall: in one run ``u_bank[1].u_address_gate`` pulsed 995 times in 2,964
       stalled clocks, against 8 pulses of that bank's SRAM gate. The address
       register then loads the same address again, which changes nothing.
     - The plan (section Clocks) says that the address gates open for the head
       request of their bank ahead of the issue decision, and so also while it waits.
       The microarchitecture already said so.
     - the comparison with release 1.2 above, with a counter of gate pulses bound to
       the bank stations
     - no difference at any port or register read. The cost is 8 flops a bank clocked
       while the head request waits.
   * - G2
     - low
     - The microarchitecture said that every enable comes from registers through at
       most the head selects and the issue spacing. Four gates take more: the request
       register's from ``req_valid`` and the North register's from ``coef_valid``,
       straight from their ports, the first crossbar stage's from the whole issue
       decision, and the operand buffer entries' from ``push`` through ``op_take``.
       The plan derived a port-to-gate budget for the East port alone.
     - The microarchitecture (section Clock gating) names the four gates. The plan
       (section East port) gives the budgets from ``req_valid`` (562 ps) and
       ``coef_valid`` (427 ps) to the gate, before its setup.
     - synthesis report of the worst slacks into gate enables (``make synth``), and
       sign-off's timing of the layout, whose gating checks time every gate enable
     - worst synthesized slack into a gate enable +190.3 ps
       (``u_bank[6].u_address_gate``); every setup and gating check met at SS after
       extraction, worst setup +35.1 ps (run release-1.3)
   * - G3
     - low
     - The microarchitecture said that gates of registers without a reset have no
       reset term, but ``u_datapath.u_gate_operand`` (``op_take`` or ``rst``) and
       ``u_east_port.u_skid_gate`` (``push`` or ``rst``) clock only such registers and
       take the reset. They only add edges while the reset is held.
     - The paragraph names the two gates. The RTL is unchanged.
     - the gate table of the microarchitecture against the RTL
     - fixed in the document
   * - T1
     - high
     - The documents gave the scan chains of release 1.0: 11,351 flops in chains of
       1,418 and 1,419 with lockup latches on three chains. The layout that release
       1.4 keeps has 11,722 flops in chains of 1,465 and 1,466 and lockup latches at
       every step between leaves. A test program that shifts 1,419 cycles misaligns
       every load and unload.
     - The plan (section Scan) and the integration notes (section Test mode and scan)
       give the chains of run release-1.3, which the ECO keeps.
     - scan shift simulation through all eight chains of the ECO's routed netlist
       (``make eco-checks``, part ``scan-sim``)
     - all eight chains pass at their lengths of 1,465 and 1,466 on the ECO's routed
       netlist (run eco-2)
   * - T2
     - medium
     - A metal-only change that leaves one gate's test enable on the ``test_mode`` net
       passes the scan shift simulation, whose shift holds both controls at 1, and any
       equivalence run that holds both at 0. In capture that group would load at
       every edge.
     - The ECO stage stops unless every clock gate of the layout, found by its master,
       takes its test enable from the ``scan_en`` tree without inversion and none from
       ``test_mode``. The capture fault run checks the same on the routed netlist by
       tracing each gate's test enable to its port, and sign-off's equivalence checks
       of the ECO configuration hold only ``scan_en`` at 0, so ``test_mode`` stays free.
     - the test enable check of the capture fault run on the release 1.3 and the ECO
       netlists; the ECO stage's own check
     - 70 of 70 gates from ``scan_en`` on the ECO's netlist, 0 of 70 on release 1.3's,
       and FAIL on copies with one gate on ``test_mode`` or on an inverted ``scan_en``
       net (run eco-2). The stage's own check has not been seen to fail.
   * - T3
     - medium
     - ``scan_en`` is held constant in both timed modes, so no figure tells a test
       program when it may change. Lowered 50 ps after the last shift edge at the pins,
       it could close a gate near the south edge before that gate's clock rises
       (insertion 248.8 to 297.8 ps at SS).
     - The integration notes require ``scan_en`` to change within the budget of the
       other shift inputs and give its timing with its case analysis lifted
       (``make scan-en-timing``, one corner a session).
     - ``make scan-en-timing`` on the ECO's routed database
     - +2,665.5 ps of setup at SS and +34.8 ps of hold at FF from ``scan_en`` under the
       shift budgets (run eco-2)
   * - T4
     - medium
     - No release note told the chip that patterns written for release 1.3 no longer
       hold: a 1.3 pattern with the issue decision at 0 in capture expects the first
       crossbar stage to load, and release 1.4 unloads the shifted value instead.
     - The integration notes' section Release 1.4 says that the patterns and the test
       model must be made again with the gates' test enable on ``scan_en``, and that
       function, timing, pins, outline and abstract are unchanged.
     - reading of the section against the change
     - fixed in the document
   * - T5
     - low
     - The documents said that a pattern tests every gate's enable with the registers
       behind it. The eight bank read register gates take ``pending_q``, and with it
       at 1 the correct capture is the unknown macro output, so neither stuck-at
       fault on their enables can be seen.
     - The integration notes list the read gates among what capture does not test.
     - capture fault run on the ECO netlist, whose report gives the reason of every
       undetected enable pin fault
     - the 16 faults of the read gates undetected with that reason, 102 of 140 enable
       pin faults detected (run eco-2)
   * - T6
     - low
     - The interface specification said that in capture every flop takes its
       functional input, while a flop behind a closed gate keeps its shifted value.
     - The section Ports says that the scan flops select their functional inputs and a
       gated group loads only when its enable holds.
     - reading against the RTL
     - fixed in the document
   * - T7
     - low
     - The microarchitecture named four gates whose enables come from ports or the
       issue decision, and two gates of registers without a reset that take the reset.
       ``u_east_port.u_out_gate`` takes ``res_ready`` through ``out_free`` and
       ``out_load``, and each bank's SRAM gate also takes the reset.
     - The section Clock gating names five gates and the SRAM gates.
     - the gate table of the microarchitecture against the RTL
     - fixed in the document
   * - T8
     - low
     - The plan said that a gate clocks every register group that does not load at
       every edge, while the tickets, ``ERR`` and the APB registers load on a
       condition and stay on the free clocks.
     - The plan (section Clock tree) refers to the microarchitecture's list and names
       the groups that stay on the free clocks.
     - the free clock check (``make sim-free-clocks``) against its list
     - fixed in the document

Surviving mutants
-----------------

Sign-off's mutant check leaves two survivors in its default draw, and a second draw
with another seed left a clock-crossing case. Each is to be caught by a test or, where
no port can differ, proved equal to the RTL at the ports from reset. The design and
the draw stay as they are. Where the equivalence checker gives no answer, the proof
is a model check of a miter of the two designs.

.. list-table::
   :header-rows: 1
   :widths: 8 30 40 22

   * - Mutant
     - Change
     - What was run
     - Outcome
   * - 20 (default draw)
     - ``valid`` stuck at 1 in ``valid && cube`` (``tcr_cube_front``, the logic of
       ``flag``)
     - The equivalence checker found neither a difference nor a relation, for the
       whole block (7,200 s) and for ``tcr_datapath`` with its inputs free, also with
       the arithmetic as black boxes (``make equiv-mutant MUTANT=20``). The flag is
       carried beside each beat, so it differs only in stages that hold none.
       ``make prove-mutant20`` proves a miter of ``tcr_datapath`` and its mutant by
       k-induction (``test_mode`` low, inputs free, equal power-up, two edges of
       reset). In every cycle after reset the ports and all registers but the 18 flag
       bits are equal, a flag differs only where its stage's valid bit is low, and a
       second pass has a held beat. The mutant copy takes the original's arithmetic
       results and asserts that its inputs and clocks to each unit are the same.
       With ``valid || cube`` in place of the mutant, the proof fails.
     - proved, no port can differ (3 min)
   * - 27 (default draw)
     - ``rst`` stuck at 0 in ``!rst`` (``tcr_datapath``, the logic of ``op_take``)
     - Proof from reset of the changed line with each reader of ``op_take``, with
       ``op_valid`` free: the operand buffer with the operand clock gate's enable,
       and the sequencer (``make equiv-mutant MUTANT=27``, under four minutes). Both
       units are equivalent. With ``op_valid`` dropped from the line instead, both
       are found not equivalent. The whole block ran out of its budget without an
       answer (1,323 s of search).
     - proved, no port can differ
   * - 103 (second draw)
     - ``~x_snap_ack`` stuck at 1 (``tcr_core_regs``, the logic of ``snap_take``)
     - On a copy with the mutant all 110 testbench runs of seeds 1 to 10 pass, with
       ``TCR_SYNC_JITTER`` defined (each synchronizer takes two or three destination
       edges at random) and without it, because the word that the APB side loads is
       still one that the core held during the access. A protocol check of the
       crossings is therefore bound to ``tcr_core_regs`` and ``tcr_apb_regs`` in the
       project's own simulations (``make sim`` and ``make sim-jitter``, both in CI).
       It is a white-box check that reads the synchronized requests and the takes
       inside the registers, so it is not part of sign-off's testbench, and
       sign-off's own mutant count does not change. It asserts that every
       ``x_snap_*`` register holds at each edge after one with ``x_snap_ack`` high,
       that the core takes one copy per request, and the same for the configuration
       word. On the mutant (``make sim-crossing-mutants``, in CI) all 36 runs of
       seeds 1 to 3 with the option fail with ``snapshot_taken_once``, and those of
       +test=apb and +test=random also with ``snapshot_held``. The RTL passes every
       run. Since the fix of F1 loads are judged while ``x_core_down`` is high too.
     - caught by the crossing check in every run, and still a survivor of sign-off's
       mutant check
