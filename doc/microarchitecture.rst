Andradite-TCR microarchitecture
===============================

The block is one flat level, ``tcr``, written as one module per file under ``rtl/``.
The interface specification fixes what is seen at the ports. This document fixes how
the units divide the work, the registers between them and the names that tests and
the flow rely on.

Units and modules
-----------------

.. list-table::
   :header-rows: 1

   * - Module
     - Instance in ``tcr``
     - Contents
   * - ``tcr``
     - top
     - reset control, unit instances, scan ports
   * - ``tcr_pkg``
     - package
     - ``LANES``, field positions, widths
   * - ``tcr_reset_sync``
     - ``u_core_reset``, ``u_apb_reset``
     - two-flop synchronizer with asynchronous assertion, then two plain flops, with
       the ``test_mode`` bypass
   * - ``tcr_sync``
     - several
     - two-flop synchronizer for a level. With ``TCR_SYNC_JITTER`` defined, which only
       simulation does, each change takes two or three edges at random.
   * - ``tcr_clock_gate``
     - several
     - wrapper of the kit's ICG cell
   * - ``tcr_sram_256x64``, ``tcr_sram_256x32``
     - in each bank station
     - wrappers of ``fakeram_256x64`` and ``fakeram7_256x32``
   * - ``tcr_req_port``
     - ``u_req_port``
     - request register and two-entry queue
   * - ``tcr_sequencer``
     - ``u_sequencer``
     - issue spacing, credits, ordering against queued writes
   * - ``tcr_write_path``
     - ``u_write_path``
     - north register, four-entry write queue, ordering against queued requests, bank
       selection
   * - ``tcr_bank_station``
     - ``u_bank[0..7]``
     - address, enable and write registers, SRAM clock gate, the two macros, read
       register
   * - ``tcr_crossbar``
     - ``u_crossbar``
     - four 96-bit 8:1 selects and their output registers
   * - ``tcr_operand_buffer``
     - ``u_operand_buffer``
     - four entries of 384 coefficient bits and the request fields, with bypass
   * - ``tcr_datapath``
     - ``u_datapath``
     - iterators to LOD, in stage groups
   * - ``tcr_plane_iter``
     - 3 x ``LANES`` in ``u_datapath``
     - products, sum, normalization to FP32; the third component evaluates r in cube
       mode and q otherwise, since no request needs both
   * - ``tcr_cube_front``
     - ``LANES`` in ``u_datapath``
     - major axis, face, ``sc``, ``tc``, ``ma``
   * - ``tcr_replay``
     - ``u_replay`` in ``u_datapath``
     - face comparison, hold register, replay select
   * - ``tcr_recip``
     - ``LANES`` in ``u_datapath``
     - table lookup, two Newton-Raphson steps and rounding to nearest
   * - ``tcr_fp_mul``
     - 2 x ``LANES`` in ``u_datapath``
     - FP32 multiply in three stages
   * - ``tcr_cube_back``
     - 2 x ``LANES`` in ``u_datapath``
     - clamp and (u + 1)/2
   * - ``tcr_quad_collect``
     - ``u_collect`` in ``u_datapath``
     - gathers a quad's pixels, results and LOD inputs
   * - ``tcr_lod``
     - ``u_lod`` in ``u_datapath``
     - differences, log2, maximum, bias
   * - ``tcr_east_port``
     - ``u_east_port``
     - output register, skid buffer, stage-group enable
   * - ``tcr_apb_regs``
     - ``u_apb_regs``
     - APB registers, configuration send, snapshot requests (``pclk``)
   * - ``tcr_core_regs``
     - ``u_core_regs``
     - core copy of the configuration, error flags, counters, snapshot (``clk``)

Core pipeline
-------------

The request path runs at a fixed latency from the request register to the iterator
operand register, with no stall inside it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Module
   * - 0
     - request register (transfer at the West port)
     - ``tcr_req_port``
   * - 1
     - bank station: address, chip enable, write enable, write data
     - ``tcr_bank_station``
   * - 2
     - SRAM captures the address
     - macro
   * - 3
     - read register
     - ``tcr_bank_station``
   * - 4
     - crossbar output register
     - ``tcr_crossbar``
   * - 5
     - iterator operand register
     - ``tcr_datapath``

A request issues from the head of the request queue, or straight from the request
register when the queue is empty, at the earliest one edge after it was accepted.
The sequencer issues when it holds a credit, at least 4/``LANES`` clocks after the
previous issue, and when no write to the request's buffer accepted before it is still
queued. The request fields travel beside the read in a delay line and join the
coefficients in the crossbar output register. The operand buffer is written from the
crossbar output register when the datapath does not take the quad at once, and the
datapath takes from the buffer's head, or from the crossbar output register when the
buffer is empty. A credit returns when the datapath takes a quad.

A write leaves the head of the write queue for its bank station when no write to its
buffer waits for an older request to issue and the bank is not read at that edge. A
write and a request accepted at one edge count the write as the older.

Downstream of the operand buffer the datapath advances on ``adv``, a register in the
East port that is 1 while the skid buffer can take every result that may arrive. Each
stage group is clocked through its own clock gate, which is open while ``adv`` is 1
and the group holds a beat or one enters it, and while the core logic reset ``rst``
is held (section Clock gating). The cube front's hold additionally stops the groups
ahead of it.

Datapath
--------

A quad occupies the iterator operand register for 4/``LANES`` clocks, one beat per
clock, with pixels 0 and 1 in the first beat and 2 and 3 in the second. Each beat
passes through the iterators, the cube front, the replay stage, the reciprocal array,
the projection multipliers and the cube back, and the quad collector gathers the
beats of a quad. The LOD unit then finishes the quad and pushes it to the East port.

The table gives the register groups of the result path at ``LANES`` = 2. Edges are
counted from the edge at which the iterator operand register takes a quad's first
beat, and each row gives the edge at which its registers take the second beat, one
edge behind the first. From edge 15 the cube back and the LOD unit run side by side.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
     - Module
   * - 0
     - iterator operand register, first beat
     - ``tcr_datapath``
   * - 1
     - iterator operand register, second beat
     - ``tcr_datapath``
   * - 2
     - slope products
     - ``tcr_plane_iter``
   * - 3
     - three-term sum and magnitude
     - ``tcr_plane_iter``
   * - 4
     - FP32 values of s, t and r or q
     - ``tcr_plane_iter``
   * - 5
     - hold register, with the cube front's faces and flags
     - ``tcr_replay``
   * - 6
     - reciprocal array input register
     - ``tcr_replay``
   * - 7 to 11
     - reciprocal stages 1 to 5
     - ``tcr_recip``
   * - 12
     - partial products
     - ``tcr_fp_mul``
   * - 13
     - final add
     - ``tcr_fp_mul``
   * - 14
     - normalized products, which are the LOD inputs
     - ``tcr_fp_mul``
   * - 15
     - clamp and fixed point, and the quad's LOD inputs
     - ``tcr_cube_back``, ``tcr_quad_collect``
   * - 16
     - W = U + 2^30, and the LOD's exponent alignment
     - ``tcr_cube_back``, ``tcr_lod``
   * - 17
     - face-local coordinates, and the LOD's differences
     - ``tcr_cube_back``, ``tcr_lod``
   * - 18
     - the quad's result fields, and the larger level of each pair
     - ``tcr_quad_collect``, ``tcr_lod``
   * - 19
     - ``lod``, with the result fields and tag beside it
     - ``tcr_lod``, ``tcr_datapath``
   * - 20
     - output register (``res_valid``)
     - ``tcr_east_port``

With ``res_ready`` high, ``res_valid`` therefore rises 20 clocks after the iterator
operand register takes the quad's first beat. Release 1.1, with four reciprocal
stages, took 19.

The replay stage holds the beat that left the cube front, with a flag for each pixel
whose face differs from the reference face. If any flag is set and ``CTRL.SEAMLESS``
of the quad is 1, the beat passes to the reciprocal array with its own values at the
next edge, stays in the hold register for one more clock while the groups ahead of it
stop, and then passes again with the reference face's operands for the flagged
pixels. The flags are masked during that second clock, so a pixel is replayed once.
The path from the face comparison to the array's input register is registered at
both ends.

Each replayed beat adds one clock to its quad's result path, because the beat passes
the array twice and the beats behind it wait. With ``CTRL.SEAMLESS`` at 1, a quad
replays its first beat when pixel 1 leaves the reference face and its second when
pixel 2 or 3 does. A quad that spans faces with three pixels off the reference face
passes both of its beats through the array twice, and with ``res_ready`` high its
``res_valid`` rises 22 clocks after its first beat was taken, against 20 for a quad
with no replay. The groups ahead of the replay stage, and the quads in them, also stop
for each replayed beat of an earlier quad, and every group stops while ``adv`` is 0,
so these figures hold for a quad that meets neither.

Reciprocal array
----------------

Each lane has one ``tcr_recip``, which computes ``rcp`` as the interface
specification defines it (section Reciprocal). The seed table and the first
Newton-Raphson step give the estimate R, whose relative error is below 2^-17. The
second step does not form the usual y (2 - m y) again. It starts from the residual
E = 2^47 - M R, which is below 2^30, multiplies R by the upper 18 bits of E and adds
the product K below R. The sum A carries four bits below the result's last place,
and the final add rounds it to nearest.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Values over every fraction
   * - i = f[22:15]
     - 8
     - table index
   * - T
     - 12
     - 2,050 to 4,088, with the top bit always 1, so the table holds 11 bits
   * - M = 2^23 + f
     - 24
     - 2^23 to 2^24 - 1
   * - P = M T
     - 36
     - within 2^27 of 2^35, of which the low 28 bits are formed
   * - D' - 2^24
     - 17, signed
     - -32,639 to 35,632
   * - R
     - 24
     - 8,388,600 to 16,777,152
   * - E
     - 30
     - 32 to 648,590,961
   * - floor(E / 2^12)
     - 18
     - 0 to 158,347
   * - K
     - 11
     - 0 to 1,213
   * - A = 16 R + K
     - 28
     - not formed
   * - N
     - 25
     - 2^23 to 2^24

Three identities keep the products small. Because P lies within 2^27 of 2^35, bits
11 to 27 of P, inverted and read as a signed number d, give D' = 2^24 + d + z, where
z is set when bits 0 to 10 of P are all zero. R = floor((2^24 T + T d + z T) / 2^12)
then needs T times a 17-bit number instead of a 25-bit one. Because E lies from 1 to
2^30 - 1, the low 30 bits S of M R equal 2^30 - E, and floor(E / 2^12) is bits 12 to
29 of S inverted, plus one when bits 0 to 11 of S are all zero. In both places the
added one enters the next product as one more row of partial products. Finally,
floor((A + 8) / 16) equals floor((2^35 R + 2^34 + R floor(E / 2^12)) / 2^35), so
2^35 R and 2^34 join the rows of the last product and neither K nor A is formed.

N reaches 2^24 only for f = 0. The sign, the biased exponent and the special cases
(a zero, an infinity, an underflow, a lane with ``pass`` set) are therefore decided
in the first stage from the operand alone, and the last stage only inserts N[22:0]
as the fraction of a normal result.

Error bound
~~~~~~~~~~~

Let m = M / 2^23, v = 1/m, y1 = R / 2^24 and e = 1 - m y1 = E / 2^47. Over every
fraction 0 < e < 2^-17.72. The exact second step y2 = y1 (2 - m y1) leaves
v - y2 = v e^2, which lies from 0 to 0.36 x 2^-34. A / 2^28 falls short of y2 by the
low 12 bits of E, which cost less than R 2^12 / 2^71 < 2^-35, and by the floor in K,
which costs less than 2^-28. So

    0 <= v - A / 2^28 < 2^-34 + 2^-35 + 2^-28 < 2^-27.9

Rounding to the 2^-24 grid adds at most 2^-25, so N / 2^24 lies within 2^-24 of v.
That is one unit in the last place of every value in [1/2, 1), and the result is one
of the two FP32 values nearest 1/x. Because A never lies above v, a result that is
not the nearest value is always the one below it. For f = 0 the steps give
T = 4,088, R = 2^24 - 64, E = 2^29, K = 1,023, A = 2^28 - 1 and N = 2^24, so a power
of two gives its reciprocal exactly.

A run over all 2^23 fractions gives the extremes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Fraction f
   * - Largest E and K
     - 648,590,961 (2^29.27) and 1,213
     - 0x028013
   * - Largest v - A / 2^28
     - 1.0112 x 2^-28 (2^-27.98)
     - 0x0180F8
   * - Largest \|N M - 2^47\| / M, in units of the last place
     - 0.500587
     - 0x0783B6
   * - Results that are the nearest FP32 value
     - 8,387,003 of 8,388,608 (99.981%)
     -
   * - Results that are the value below the nearest
     - 1,605
     -
   * - N = 2^24
     - 1
     - 0x000000

Stages
~~~~~~

The array has five stages. Each holds at most one product with its final add.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Content
   * - 1
     - ``seed_1``, ``fraction_1``, ``head_1``, ``normal_1``
     - table lookup of T, sign and biased exponent of the result, special cases
   * - 2
     - ``deviation_2``, ``low_zero_2``
     - the low 28 bits of M T, then d and z
   * - 3
     - ``refined_3``
     - R from T d and z T
   * - 4
     - ``residual_4``, ``residual_zero_4``, ``refined_4``, ``refined_copy_4``
     - the low 30 bits of M R, then floor(E / 2^12) as inverted bits and a flag
   * - 5
     - ``result``
     - R floor(E / 2^12) with 2^35 R and 2^34 in one sum, N and the packed result

T, f and R are carried to the stages that read them, and R is held twice in stage 4
so that each copy drives half of the last product's partial products. The datapath
carries the control fields and the multipliers' operands beside the array in
``recip_valid``, ``recip_control`` and ``recip_operands``, ``RECIP_DEPTH`` = 5 stages
deep. Release 1.1 had four stages, with the whole of M T and of T D' in one stage
each.

A result leaves the array five clocks after its operand is taken into the array input
register, which makes the result path one clock longer than in release 1.1 (section
Datapath). Throughput and the coefficient read latency are unchanged.

A sixth stage, with the last product and its rounding add apart, adds 182 flops of
control and operand pipe and about 40 flops in each lane. With it the fixed outline
reaches 54.1% utilization after scan replacement, beyond the 52% +- 2 that the
floorplan check allows, so the array has five stages.

Clock gating
------------

Every register group that does not load at every edge is clocked through
``tcr_clock_gate``, whose test enable is ``scan_en``. A gate's enable is the load
condition of its group, so the group's registers have no feedback multiplexer. The
logic reset joins the enable of every gate that clocks a register with a synchronous
reset, so that the reset clears it whatever the traffic. Two gates of registers without
a reset also take it (``u_datapath.u_gate_operand`` and ``u_east_port.u_skid_gate``),
which only adds edges while the reset is held, and so does each bank's SRAM gate,
which clocks only the macros.

A datapath stage group clocks while ``adv`` is 1 (``adv`` without the hold, ahead of
the replay stage) and a beat is in the group or in the stage that feeds it. A bubble
therefore still clocks the group once, which clears its valid bits, and a group with
no beat in or before it stays off. The valid and control logic does not depend on
the gating, so latency, replay, back-pressure and ``busy`` are those of a design
clocked by ``adv`` alone. The
quad collector's gates take ``adv`` into their enables on the core clock, not the
clock of a stage group, so that every gate of the block is off in idle.

Enables are taken from registers through shallow logic, because the gate latches its
enable while the clock is low. Five gates are the exceptions: the request register's
gate takes ``req_valid`` and the North register's ``coef_valid`` straight from their
ports (plan, section East port, gives their budgets), the East output register's gate
takes ``res_ready`` from its port through ``out_free`` and ``out_load``, the first
crossbar stage's gate takes the issue decision, and the operand buffer's entry gates
take ``push``, which passes through ``op_take``. The bank stations' address and data gates
open for the head request or the eligible head write of their bank, ahead of the issue
decision, and the deepest enable is the eligible head write, through the write
queue's head select and the comparison of tickets. A load without an access changes
nothing, since the macros take address and data only at the edge after an access.

In idle, with both clocks running and no traffic, every gate is off. Of the 11,726
flops of the synthesized netlist, 190 are on the free clocks: valid bits, pointers,
counters of the queues and the sequencer, the bank stations' enables, the East port's
control, the synchronizers, the reset registers and the APB registers.

While the chains shift, ``scan_en`` holds every gate open and each flop takes the
scan input from its neighbour at every edge. In the capture cycle (``test_mode`` at 1,
``scan_en`` at 0) each group follows its own enable, as in functional use. A group
whose enable is low keeps the value shifted into it, and one whose enable is high
takes its functional input, so a fault in the enable logic changes what the chains
unload. Release 1.3 took the test enable from ``test_mode``, which held every gate
open in capture too, so each of these groups loaded at every edge and its enable was
never observed.

The core registers (configuration copy, counters and snapshot) keep their load
conditions in their data as well as in their gates. A gate enable of these registers
that is stuck at 1 therefore changes nothing that capture can see.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Clocks
     - Flops
   * - ``u_bank[b].u_sram_gate``
     - ``enable_q``, or ``rst``
     - both macros of the bank
     -
   * - ``u_bank[b].u_read_gate``
     - ``pending_q``
     - read register
     - 96
   * - ``u_bank[b].u_address_gate``
     - head request or eligible head write names bank b
     - address register
     - 8
   * - ``u_bank[b].u_data_gate``
     - eligible head write names bank b
     - write data register
     - 96
   * - ``u_req_port.u_reg_gate``
     - West transfer
     - request register
     - 80
   * - ``u_req_port.g_entry[i].u_gate``
     - request register valid, queue not full, tail at i
     - request queue entry i
     - 82
   * - ``u_write_path.u_north_gate``
     - North transfer
     - north register
     - 107
   * - ``u_write_path.g_entry[i].u_gate``
     - write moves into the queue, tail at i
     - write queue entry i
     - 110
   * - ``u_crossbar.g_stage[0].u_gate``
     - issue
     - first stage of the request field delay line
     - 63
   * - ``u_crossbar.g_stage[s].u_gate``, s = 1, 2
     - ``stage_valid[s-1]``
     - stage s + 1 of the delay line
     - 63
   * - ``u_crossbar.g_stage[3].u_gate``
     - ``stage_valid[2]``
     - crossbar output register
     - 433
   * - ``u_operand_buffer.g_entry[i].u_gate``
     - push, tail at i
     - operand buffer entry i
     - 433
   * - ``u_datapath.u_gate_operand``
     - ``op_take``, or ``rst``
     - iterator operand register, quad fields, quad position copies
     - 377
   * - ``u_datapath.u_gate_ahead``
     - ``adv`` without hold, and a quad offered or a beat in the operand register,
       iterators or hold register; or ``rst``
     - beat counters, iterators and their control pipe, cube front, hold register
     - 1,501
   * - ``u_datapath.u_gate_array``
     - ``adv``, and a beat in the hold register or array input register; or ``rst``
     - second-pass flag, reciprocal array input register
     - 246
   * - ``u_datapath.u_gate_recip``
     - ``adv``, and a beat in the array input register or a reciprocal stage; or
       ``rst``
     - reciprocal array, control and operand pipes beside it
     - 1,439
   * - ``u_datapath.u_gate_multiply``
     - ``adv``, and a beat in the last reciprocal stage or a multiplier stage; or
       ``rst``
     - projection multipliers, their control pipe
     - 841
   * - ``u_datapath.u_gate_back``
     - ``adv``, and a beat in the last multiplier stage or a cube back stage; or
       ``rst``
     - cube back, its control pipe
     - 455
   * - ``u_datapath.u_collect.u_valid_gate``
     - ``adv``, and a beat in the last multiplier stage or ``quad_valid``; or ``rst``
     - ``quad_valid``
     - 1
   * - ``u_datapath.u_collect.u_fields_gate``
     - ``adv``, a beat in the last multiplier stage
     - quad fields
     - 27
   * - ``u_datapath.u_collect.g_lod[p].u_gate``
     - ``adv``, the beat of pixel p, first pass or pixel p flagged
     - LOD inputs of pixel p (p = 0 to 2)
     - 64
   * - ``u_datapath.u_collect.u_tag_gate``
     - ``adv``, a first-pass beat from the cube back
     - quad tag
     - 12
   * - ``u_datapath.u_collect.g_beat[k].u_gate``
     - ``adv``, first-pass beat k from the cube back
     - result fields of the pixels of beat k
     - 134
   * - ``u_datapath.u_gate_lod``
     - ``adv``, and ``quad_valid`` or a quad in the LOD unit; or ``rst``
     - LOD unit, tag, result fields and non-finite flag beside it
     - 651
   * - ``u_east_port.u_out_gate``
     - output register loads, or ``rst``
     - output data register
     - 288
   * - ``u_east_port.u_skid_gate``
     - push, or ``rst``
     - skid entry
     - 288
   * - ``u_core_regs.u_cfg_gate``
     - configuration take, or ``rst``
     - core copy of ``CTRL``
     - 9
   * - ``u_core_regs.u_quads_gate``, ``u_replays_gate``, ``u_stalls_gate``
     - the counter counts, or ``rst``
     - ``QUADS``, ``REPLAYS``, ``STALLS``
     - 32 each
   * - ``u_core_regs.u_snap_gate``
     - snapshot take
     - snapshot copy
     - 100

Flop counts are those of the synthesized netlist, per gate, where synthesis has
removed constant bits.

Reset control
-------------

``rst_n`` and ``presetn`` each pass through ``tcr_reset_sync``: a two-flop synchronizer
whose flops clear asynchronously, followed by two plain flops, so that the domain's
logic reset (``rst`` in the core, ``prst`` on APB) asserts and releases on clock
edges. The logic reset drives every synchronous reset, the reset term of the clock
gate enables and the gates on the port handshakes. The bank stations' chip and write enables are
reset, and their address and data registers are not. Under ``test_mode`` the
synchronizer is bypassed and the logic reset follows the pin.
