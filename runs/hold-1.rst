hold-1: hold buffers at their causes
====================================

Release 1.2 carried 4,187 hold buffers (run route-3). Release 1.3 must carry at most
half of that, 2,093. This run traced where they stand and why, and tried a fix for
each cause in full layouts, from synthesis to the extracted routed database
(``make gds hold-report``, about four minutes each, four threads). Each trial changed
one setting against the one before it. Figures are from the flow's own reports: hold
buffers by ``make hold-report``, setup at SS from ``make route-timing``, power by
sign-off's power check alone (``signoff run ... --only power``, each with its own
folder). No trial was signed off.

Causes
------

A probe of the release 1.2 flow after the tree and before any hold repair timed every
scan input at the fast corner in ``shift``. Of the 6,514 scan steps between two flops
on one leaf net none had less than 5 ps of hold slack. Of the 5,195 steps between
leaves 382 did, some by 20 ps, because two branches of the tree differ by their skew
and by the 5% derates on the part that they do not share. The stitch by location
after the first placement knows nothing of the leaves, so chains changed leaf at
almost every other step.

The chains of buffers that served logic pins in the macro rows ended on an inverter
in front of an SRAM's ``wd_in`` or ``addr_in``: the SRAMs' inputs need 50 ps of hold
at every corner, and a bank's write data register sat on a leaf about 25 ps earlier
than the SRAM behind its gate. One such path at FF: data at 217.9 ps, required 218.2
ps, slack -0.3 ps before any wire of routing.

About 300 of the rest were added before routing by repair on estimated wires and
proved unneeded on the extracted layout, which the ECO stage repairs to 5 ps anyway.

Trials
------

T1 to T5 ran on the release 1.2 RTL (commit 518f1f8), T6 to T12 on the gated RTL of
commit dddc831, whose clock gates create many more leaves.

.. list-table::
   :header-rows: 1
   :widths: 6 52 12 12 18

   * - Trial
     - Change
     - Hold buffers
     - Setup at SS
     - Note
   * - T0
     - release 1.2 (run route-3)
     - 4,187
     - +33.7 ps
     - 60.2 mW
   * - T1
     - chains in order by leaf after the tree, to the nearest leaf no more than 10 ps
       later
     - 3,061
     - +21.4 ps
     - scan inputs 192
   * - T2
     - T1 with the SRAMs' clock 40 ps early (latency set on their pins, built as skew)
     - 2,356
     - +29.1 ps
     - 61.0 mW, clock 6.88 mW
   * - T3
     - T2 with power recovery after the tree
     - 2,123
     - +30.3 ps
     - 61.0 mW. The repair took its changes back
   * - T4
     - T3 with the tree's skew bound at 20 ps, not 50
     - 2,180
     - +19.7 ps
     - 62.7 mW, clock 8.53 mW
   * - T5
     - T3 with BUFx4 and BUFx8 alone in the tree
     - 2,377
     - +27.7 ps
     - 60.0 mW, clock 5.97 mW
   * - T6
     - T3 on the gated RTL
     - 2,556
     - +21.4 ps
     - 49.6 mW. Scan inputs 459, central channel logic 1,122
   * - T7
     - T6 with the tree's padding between each SRAM gate and its SRAMs taken out, in
       place of the early clock
     - 2,698
     - +27.4 ps
     - the SRAMs came no earlier than the registers' mean
   * - T8
     - T6 with the kit's delay cells (HB1 to HB4) free to hold repair
     - 2,606
     - +25.8 ps
     - one delay cell an endpoint, as one buffer before
   * - T9
     - T6 with hold repaired only on the routed database
     - 2,223
     - +27.5 ps
     - 
   * - T10
     - T6 with the SRAMs 60 ps early
     - 2,447
     - +31.6 ps
     - 
   * - T11
     - T6 with BUFx4 and BUFx8 alone in the tree
     - stopped
     - 
     - insertion 354 ps at SS, over 350
   * - T12
     - T9 with a lockup latch at every step to a leaf whose clock is not 20 ps earlier
     - 2,046
     - +30.6 ps
     - 868 latches. No scan input needs a hold cell
   * - T13
     - T12 with the two faults that sign-off found in it mended (below) and slew
       repaired on the routed database
     - 1,958
     - +28.2 ps
     - 866 latches

In T1 every one of the remaining scan inputs that needed a hold cell stood at a change
of leaf, none between flops of one leaf. The order cannot avoid changes of leaf, since
a chain passes through some 50 to 110 leaves, and a chain that only ever steps to an
earlier leaf runs out of earlier leaves within a few steps. A lockup latch on the
launching leaf, open while its clock is low, gives the step half a shift period of hold
instead (T12). T4 and T5 cost power or insertion for no fewer buffers. The delay cells
of T8 did not lower the count, because most endpoints miss by a few picoseconds and
take one cell either way, and they stay barred with the platform's other fractional
cells.

Faults found on the way
-----------------------

Sign-off's checks on T12 (``--only slack,clocks,electrical,structure,crossings,power``)
passed setup and hold in every mode and corner, and failed three items, and a fourth
fault showed on a later layout:

- ``crossings``: a lockup latch hung on the first stage of two synchronizers
  (``u_core_regs.u_snap_req_sync``, ``u_apb_regs.u_cfg_need_sync``), which must drive
  their second stage alone. No latch now follows a first stage.
- ``electrical``, port buffers: the new order connected the first element of five
  chains straight to its ``scan_in`` port, past the port buffer. The first element now
  takes what drove the old first.
- ``electrical``, slew: 19 pins of the ``scan_en`` tree at 355 ps against 320 ps at SS.
  The repairs before routing see that tree as constant under case analysis and had
  shrunk its inverters for area. The first ECO stage now repairs slew and load on the
  extracted routes with the case analysis on ``test_mode`` and ``scan_en`` lifted.

- ``crossings``, on the layout of the gated RTL with packed arrays: the lockup latch
  between a chain's ``pclk`` and ``clk`` flops hung on
  ``u_apb_regs.u_core_down_sync.first_stage``, the last ``pclk`` flop of the stitch.
  A run that ends on a first stage before a latch now ends on the nearest other flop.

The first three passed on T13, the fourth on the layout of commit faa3b7b.

Kept
----

The flow of commit 3f95867: the order by leaf with lockup latches
(``flow/scan_order.tcl``, settings ``SCAN_LEAF_STEP`` and ``SCAN_LOCKUP_MARGIN``), the
SRAMs' clock 40 ps early (``SRAM_CLOCK_ADVANCE``), hold repaired to 5 ps on the routed
database alone (``HOLD_MARGIN`` 0 before routing), the ECO stage ``eco_power`` with
repair of slew and power recovery. The power recovery changed no cell in any trial:
the repair found nothing within the setup margin that saved power. Not tried: a tree
built for the lowest capacitance at a given insertion, beyond T5.
