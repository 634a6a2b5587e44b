gating-1: clock gating by load condition and stage occupancy
=============================================================

Release 1.2 spent 29.2 mW of logic power on the sustained workload at TT, 15.0 mW of
it in the scan flops and about 5.4 mW in the clock tree. Two causes stood out. Register
groups written with a load condition on the free clock (operand buffer entries, bank
write data, crossbar, write path, request port, core registers, quad collector)
clocked at every edge through a feedback multiplexer. The datapath's stage gates were
enabled by ``adv`` alone, so every stage clocked whenever the East port was not
stalled, in idle too, where the idle run found 7 gates pulsing.

Each of those groups now stands behind its own gate, whose enable is the old load
condition, and each stage group's gate opens only while the group holds a beat or one
enters it. The bank stations' address and data gates take the head request and the
eligible head write as their enables, ahead of the issue decision, which first gave
only 119.1 ps of synthesized slack into the address gate. The microarchitecture
document, section Clock gating, lists the 70 gates. The layout was built by the
project's flow from the RTL of commit 4811691, which later commits leave unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (b4efc52)
     - This run (4811691)
   * - synthesized cells
     - 51,195
     - 46,761
   * - synthesized cell area
     - 7,791.3 um2
     - 7,199.5 um2
   * - flops, and flops on a free clock
     - 11,726, 4,372
     - 11,726, 190
   * - clock gates
     - 26
     - 70
   * - gates pulsing in idle (idle run)
     - 7
     - 0
   * - worst synthesized slack into a gate enable
     - not reported
     - +190.3 ps (``u_bank[6].u_address_gate``)
   * - cells in the layout, without taps and fill
     - 60,487
     - 55,881
   * - cell area in the layout
     - 9,469.2 um2
     - 8,920.0 um2
   * - setup WNS at SS, routed
     - +33.7 ps
     - +30.1 ps (setup ECO: nothing to repair)
   * - hold WNS at FF, routed
     - +5.6 ps
     - +6.3 ps
   * - clock insertion and skew at SS
     - 253.0 to 273.5 ps, 20.4 ps
     - 247.7 to 265.2 ps, 17.6 ps
   * - power on the workload at TT, all
     - 60.2 mW
     - 48.9 mW
   * - of which logic
     - 29.2 mW
     - 17.9 mW
   * - flops, clock tree, other logic
     - 15.0, about 5.4, about 9 mW
     - 8.4, 3.1, 6.3 mW (gates 0.08 mW)
   * - synthesis power estimate, workload ports, no clock tree
     - 32.4 mW (registers 13.1)
     - 26.1 mW (registers 7.3)

The power figures of this run come from sign-off's power check alone
(``--only power``) on the routed layout, in which the macros keep the assumed 31.0 mW.
The synthesis estimate is ``make power-estimate`` on both commits, with the same port
activity. The router reported no violation and one track of overflow. The clock
figures are ``make clock-report`` on the clock tree stage.

Not run on this layout: the rest of sign-off (extracted timing at every corner, DRC,
LVS, IR drop, the frozen check, gate-level simulation), the timing reports of the
routed layout and the hand-off views. The layout is not released, and ``views/`` is
unchanged. Of the 141 gating mutants, 10 move a gated register back onto the free clock;
they change neither a result nor a gate's pulses and no run catches them.
