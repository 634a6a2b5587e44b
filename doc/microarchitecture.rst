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
     - table lookup and one Newton-Raphson step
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
East port that is 1 while the skid buffer can take every result that may arrive. The
stage groups are clocked through ``tcr_clock_gate`` with the enable ``adv | rst``,
where ``rst`` is the core logic reset, so that a reset clears every gated register.
The cube front's hold additionally stops the groups ahead of it.

Datapath
--------

A quad occupies the iterator operand register for 4/``LANES`` clocks, one beat per
clock, with pixels 0 and 1 in the first beat and 2 and 3 in the second. Each beat
passes through the iterators, the cube front, the replay stage, the reciprocal array,
the projection multipliers and the cube back, and the quad collector gathers the
beats of a quad. The LOD unit then finishes the quad and pushes it to the East port.

The replay stage holds the beat that left the cube front, with a flag for each pixel
whose face differs from the reference face. If any flag is set and ``CTRL.SEAMLESS``
of the quad is 1, the beat passes to the reciprocal array with its own values at the
next edge, stays in the hold register for one more clock while the groups ahead of it
stop, and then passes again with the reference face's operands for the flagged
pixels. The flags are masked during that second clock, so a pixel is replayed once.
The path from the face comparison to the array's input register is registered at
both ends.

Reset control
-------------

``rst_n`` and ``presetn`` each pass through ``tcr_reset_sync``: a two-flop synchronizer
whose flops clear asynchronously, followed by two plain flops, so that the domain's
logic reset (``rst`` in the core, ``prst`` on APB) asserts and releases on clock
edges. The logic reset drives every synchronous reset, every clock-gate enable term
and the gates on the port handshakes. The bank stations' chip and write enables are
reset, and their address and data registers are not. Under ``test_mode`` the
synchronizer is bypassed and the logic reset follows the pin.
