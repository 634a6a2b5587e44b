eco-1: functional ECO of release 1.1 on the release 1.0 layout
===============================================================

The RTL change of commit 11ec232 (no snapshot take or acknowledge while a core reset
is reported) went into the routed and filled database of release 1.0 as an ECO. The
start was rebuilt by ``make release-1.0`` from commit 6fe75b7 with that commit's own
RTL and scripts. Its netlist equals the released one byte for byte (SHA-256
``be3662148dce...``), and the flow's timer reads the released slack on it.

Patch
-----

``eco/patch_cones.py`` evaluated every net of the start's synthesized netlist and of
the new one on the same 4,096 random values of the registers, macro outputs and ports.
Synthesis had mapped logic differently in other units too (7,367 register inputs differ
in structure), but only 101 registers differ in function: ``x_snap_ack`` and the 100
bits of the snapshot copy (``x_snap_idle``, ``x_snap_wq_empty``, ``x_snap_err``,
``x_snap_quads``, ``x_snap_replays``, ``x_snap_stalls``). Two start nets, driven anew,
make all 101 right, and their new drivers read only nets that the start already has:

.. list-table:: Cells of the patch (run eco-1, ``build/eco/reports/functional_cells.rpt``)
   :header-rows: 1

   * - Change
     - Cell
     - Master
     - Place (um)
     - Net driven
     - Function
   * - added
     - ``eco_0``
     - NOR2x1_ASAP7_75t_L
     - (186.570, 7.020)
     - ``u_core_regs._0664_``
     - next state of ``x_snap_ack``, now held low while ``rst`` or ``x_core_down`` is 1
   * - added
     - ``eco_1``
     - OR3x4_ASAP7_75t_SL
     - (187.110, 7.020)
     - ``u_core_regs._0129_``
     - ``snap_take`` (inverted), read by the 100 copy registers' input gates through the
       start's buffers
   * - removed
     - ``u_core_regs._1228_``
     - NOR2x1_ASAP7_75t_R
     - (186.624, 6.750)
     - ``u_core_regs._0664_``
     - old next state of ``x_snap_ack``
   * - removed
     - ``u_core_regs._0694_``
     - OR3x2_ASAP7_75t_R
     - (187.110, 7.020)
     - ``u_core_regs._0129_``
     - old ``snap_take``

Both new cells read ``u_core_regs._0667_``, the start's OR of the logic reset and
``x_core_down``, which the reset-report logic already used. They sit in the south-east
corner of the core, next to the core register block and below the APB pins, where the
gates that they replace stood. The ECO stage took out 16 fill cells in their rows,
placed the two cells with every other cell locked, and rerouted the six nets that they
touch. The router ended with 0 violations, and fill closed the gaps again.

Frozen check
------------

``signoff run signoff/tcr.toml --only frozen`` against the start's DEF:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 281 s
           note: placement: frozen.except allows 2 changes

.. list-table:: Frozen figures (run eco-1)
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 2
     - 2
     - 0
     - 0
     - 6

Before the two removed gates were listed under ``except``, the placement item failed
with exactly those two names. Fill cells are not counted.

Slack
-----

The flow's timer, one mode and corner a session with each layout's own extraction
(``make eco-route-timing`` and the start's route timing):

.. list-table:: Worst slack in ps before and after the patch (run eco-1, flow timer)
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, SS
     - +27.3
     - +27.3
     - +24.7
     - +24.7
   * - func, FF
     - +242.0
     - +242.0
     - +8.1
     - +8.1
   * - shift, SS
     - +3,834.4
     - +3,833.8
     - +24.7
     - +24.7
   * - shift, FF
     - +4,406.6
     - +4,406.3
     - +8.1
     - +8.1

At the two re-driven nets (``make eco-patch-timing``) the tightest figure is hold at
FF in func on the next state of ``x_snap_ack``, +32.2 ps before and +29.8 ps after;
the copy registers' enable keeps +66.6 ps of hold at FF and +332.8 ps of setup at SS.
The flow's timer reads setup about 7.5 ps below sign-off, whose figures for the
release are in the record of run release-1.1.

Equivalence
-----------

``signoff run --only equiv`` proved the patched netlist equal, register by register,
to the synthesized netlist of the new RTL (6 of 6 items, 272 s), and the structure and
crossings checks pass on it.
