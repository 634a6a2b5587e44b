Andradite-TCR interface specification
======================================

Andradite-TCR (``tcr``) resolves texture coordinates for one shader cluster. A quad
request names up to four varying slots, whose plane equations are read from the
coefficient store. The block evaluates s, t, r and q at the four pixels of the quad,
divides projectively or maps the direction onto a cube face, computes the level of
detail, and sends one result for the quad to the texture unit pair. This document
states everything that can be seen at the ports and the APB registers. The parameter
``LANES`` is 2.

Ports
-----

All core ports are sampled and driven on the rising edge of ``clk``. The APB ports
are on ``pclk``. Every output is driven from a register, possibly through a gate with
the domain's own reset register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous
   * - ``pclk``
     - in
     - 1
     - south
     - APB clock, 10 ns or slower, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - south
     - APB reset, active low, asynchronous
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - west
     - quad request handshake
   * - ``req_data``
     - in
     - 64
     - west
     - quad request
   * - ``coef_valid``, ``coef_ready``
     - in, out
     - 1, 1
     - north
     - coefficient write handshake
   * - ``coef_data``
     - in
     - 128
     - north
     - coefficient write
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - east
     - result handshake
   * - ``res_data``
     - out
     - 288
     - east
     - resolved quad
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - south
     - byte address
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - south
     - write data, byte strobes, protection (ignored)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - south
     - read data, ready, error
   * - ``test_mode``
     - in
     - 1
     - south
     - test mode, which bypasses the reset synchronizers and holds the SRAM chip
       enables low, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - south
     - scan enable, which selects the scan input of every scan flop and opens every
       clock gate, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - scan chains; ``scan_out`` is 0 until the chains are stitched

A transfer on a valid/ready port takes place at a rising edge where both signals are
1. Once the sender raises ``valid`` it holds ``valid`` and the data until the transfer.
The block never lowers ``res_valid`` or changes ``res_data`` before the transfer,
except when the core reset asserts.

``test_mode`` and ``scan_en`` are held at 0 in functional use, and the rest of this
document assumes so. With ``test_mode`` at 1 each reset pin bypasses its synchronizer
and reaches the logic reset through the two further flops alone (section Resets), and
the SRAMs are neither read nor written. ``scan_en`` is the test enable of every clock
gate. With ``scan_en`` at 1 every gate is open and the chains shift. With ``test_mode``
at 1 and ``scan_en`` at 0 (capture) the scan flops select their functional inputs and
each clock gate follows its own enable, so a gated register group loads only when its
load condition holds and otherwise keeps the value shifted into it. Release 1.3 took
the test enable from ``test_mode``, which also held every gate open in capture. The pin
values of a scan test are given in the integration notes, section Test mode and scan.

Quad request (``req_data``)
---------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``tag``
     - returned unchanged with the result
   * - 12
     - ``buffer``
     - tile buffer to read
   * - 19:13
     - ``primitive``
     - entry within the buffer
   * - 21:20
     - ``mode``
     - 0 2D, 1 projective, 2 cube, 3 reserved (processed as 2D, sets ``ERR.MODE``)
   * - 24:22
     - ``slot_s``
     - varying slot of s
   * - 27:25
     - ``slot_t``
     - varying slot of t
   * - 30:28
     - ``slot_r``
     - varying slot of r (read in cube mode only)
   * - 33:31
     - ``slot_q``
     - varying slot of q (read in projective mode only)
   * - 37:34
     - ``quad_x``
     - quad column in the 32 x 32 pixel tile
   * - 41:38
     - ``quad_y``
     - quad row in the tile
   * - 45:42
     - ``log2_width``
     - log2 of the texture width in texels
   * - 49:46
     - ``log2_height``
     - log2 of the texture height in texels
   * - 63:50
     - ``lod_bias``
     - signed, two's complement, 8 fraction bits

Pixel ``p`` (0 to 3) of the quad lies at tile column ``x = 2 quad_x + (p mod 2)`` and
row ``y = 2 quad_y + (p div 2)``, so pixels 0 and 1 form the upper row.

Coefficient write (``coef_data``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``offset``
     - signed plane offset
   * - 59:32
     - ``slope_x``
     - signed slope along x
   * - 87:60
     - ``slope_y``
     - signed slope along y
   * - 95:88
     - ``exponent``
     - shared exponent, unsigned
   * - 102:96
     - ``primitive``
     - entry within the buffer
   * - 103
     - ``buffer``
     - tile buffer
   * - 106:104
     - ``bank``
     - varying slot, which is the bank number
   * - 127:107
     - reserved
     - ignored

Bits 95:0 are the stored entry. The write replaces the whole entry of
(``bank``, ``buffer``, ``primitive``). An entry that has not been written since power-up
reads an undefined value, so setup must write every entry that a request names.

Result (``res_data``)
---------------------

Pixel ``p`` occupies bits ``67p + 66`` down to ``67p``.

.. list-table::
   :header-rows: 1

   * - Bits (pixel 0)
     - Field
     - Meaning
   * - 31:0
     - ``s``
     - FP32 coordinate
   * - 63:32
     - ``t``
     - FP32 coordinate
   * - 66:64
     - ``face``
     - face code
   * - 275:268
     - ``lod``
     - level of detail of the quad, signed, 3 fraction bits
   * - 287:276
     - ``tag``
     - the request's tag

.. list-table:: Face codes
   :header-rows: 1

   * - Code
     - Face
     - ``sc``
     - ``tc``
     - ``ma``
   * - 0
     - +X
     - -z
     - -y
     - x
   * - 1
     - -X
     - +z
     - -y
     - x
   * - 2
     - +Y
     - +x
     - +z
     - y
   * - 3
     - -Y
     - +x
     - -z
     - y
   * - 4
     - +Z
     - +x
     - -y
     - z
   * - 5
     - -Z
     - -x
     - -y
     - z
   * - 7
     - none (2D and projective requests)
     -
     -
     -

Code 6 is never produced. In the table the direction is (x, y, z) = (s, t, r).

Arithmetic
----------

FP32 is IEEE 754 single precision. Every rounding in the block is toward zero, except
the last step of the reciprocal. That step rounds the 28-bit estimate A to 24 bits, to
the nearer value and upward from a tie (A mod 16 = 8), not to even. Because A itself
can fall short of the exact quotient, the result is one of the two FP32 values nearest
1/x (a faithful rounding) and not always the nearest one. For example, x = 0x3F8009CD
gives 0x3F7FEC67, where 0x3F7FEC68 is nearer to 1/x. No step produces a denormal: a
result whose biased exponent would be 0 or less becomes a zero with the sign that the
exact result has. A value whose biased exponent would be 255 or more becomes an
infinity of that sign, also in steps that round toward zero, where IEEE 754 would give
the largest finite value. The only NaN that the block produces is 0x7FC00000. The
magnitude of an FP32 value means its bits 30:0 read as an unsigned integer, which
orders every non-NaN value by size. A value with exponent field 0 is a zero.

Plane evaluation
~~~~~~~~~~~~~~~~

For an entry (``exponent`` e, ``offset`` o, ``slope_x`` a, ``slope_y`` b) and a pixel at
(x, y), the block forms the exact integer

    V = 2 o + a (2x + 1) + b (2y + 1)

and the value of the varying is V 2^(e - 152), which is the plane at the pixel centre
(x + 1/2, y + 1/2) with 24 fraction bits in the offset at e = 127. V is converted to
FP32 as follows. V = 0 gives +0. Otherwise let M = ``|V|`` and let k be the index of its
most significant 1. The biased exponent is E = k + e - 25, the fraction is the 23
bits of M below bit k (padded with zeros on the right where k < 23, truncated where
k > 23), and the sign is that of V. E of 255 or more gives an infinity and E of 0 or
less gives a zero, both with the sign of V. ``|V|`` is below 2^35.

Reciprocal
~~~~~~~~~~

``rcp(x)`` of an FP32 value x is defined bit by bit. A zero gives an infinity and an
infinity gives a zero, with the sign of x. A NaN never reaches the reciprocal, and an
exponent field of 255 is taken as an infinity. Otherwise let e be the exponent field,
f the fraction field and M = 2^23 + f. A table lookup and a Newton-Raphson step give
the estimate R:

    T = floor(2^21 / (513 + 2 i)), where i = f[22:15]

    D' = floor((2^36 - M T) / 2^11)

    R = floor(T D' / 2^12)

A second step from the residual E refines R, and the result is rounded to nearest:

    E = 2^47 - M R

    K = floor(R floor(E / 2^12) / 2^31)

    A = 16 R + K

    N = floor((A + 8) / 16)

T lies from 2050 to 4088 and R is below 2^24. E lies from 0 to 2^30 - 1, so it equals
the low 30 bits of -M R. K is below 2^11, and N lies from 2^23 to 2^24. If N = 2^24,
which happens only for f = 0, the fraction is 0 and the biased exponent is 254 - e.
Otherwise the fraction is N[22:0] and the biased exponent is 253 - e. A biased
exponent of 0 or less gives a zero with the sign of x. The sign of the result is that
of x.

For every finite nonzero x whose reciprocal is a normal number, the result is one of
the two FP32 values nearest 1/x. A power of two gives its reciprocal exactly, so
``rcp(1.0)`` is 1.0 (0x3F800000) and a projective quad with q = 1 returns s and t
unchanged.

Multiplication
~~~~~~~~~~~~~~

``mul(a, b)`` is the FP32 product rounded toward zero. A NaN operand, or a zero times
an infinity, gives the NaN. An infinity times a nonzero value gives an infinity. A
zero times a finite value gives a zero. Otherwise the 48-bit product of the two
24-bit significands is normalized and truncated to 24 bits, the biased exponent is
ea + eb - 127 (plus 1 if the product is 2 or more), and the overflow and underflow
rules above apply. The sign of every result but the NaN is the exclusive OR of the
signs.

Cube mapping
~~~~~~~~~~~~

The direction is (x, y, z) = (s, t, r) as evaluated. The major axis is z if
``|z| >= |x|`` and ``|z| >= |y|``, else y if ``|y| >= |x|``, else x, with magnitudes
compared as above. The face is the positive one of that axis if the component's sign
bit is 0, else the negative one. ``sc``, ``tc`` and ``ma`` follow the face table, where
a minus sign inverts the sign bit and ``ma`` is the component with its sign bit
cleared. A direction of zero length selects +Z or -Z by the sign bit of z.

The face-local coordinates are computed as follows, for ``sc`` and ``tc`` alike.

1. ``u = mul(sc, rcp(ma))``.
2. ``u`` is clamped to [-1, +1]. The NaN becomes +0.
3. ``U`` is ``u`` in two's complement with 30 fraction bits, truncated toward zero.
4. ``W = U + 2^30``, an integer from 0 to 2^31, and the coordinate is W 2^-31
   converted to FP32 by truncation (W = 0 gives +0).

Reference face and replay
~~~~~~~~~~~~~~~~~~~~~~~~~

In cube mode the face of pixel 0 is the quad's reference face. With ``CTRL.SEAMLESS``
at 1, each pixel whose own face differs from the reference face is replayed: its
coordinates on the plane of the reference face are computed for the level of detail
only. Its result fields keep its own face and coordinates. For the reference face
with axis A and sign bit σ, let c be the pixel's component on axis A. If c is a zero
or its sign bit differs from σ, the pixel has no finite projection, and its replayed
values are u' = +1 where ``sc`` (taken from the reference face's table) is positive and
nonzero, -1 where it is negative and nonzero, and +0 where it is a zero, and v' alike
from ``tc``. Otherwise ``u' = mul(sc, rcp(|c|))`` and ``v' = mul(tc, rcp(|c|))``, with
``sc`` and ``tc`` from the reference face's table and no clamping. Each replayed pixel
counts once in ``REPLAYS``. Pixel 3 is replayed like the others, although the level of
detail does not use it.

Result coordinates
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``s``, ``t`` of pixel p
     - ``face``
     - LOD inputs (a, b) of pixel p
   * - 2D (and reserved)
     - s, t
     - 7
     - s, t
   * - projective
     - ``mul(s, rcp(q))``, ``mul(t, rcp(q))``
     - 7
     - the result coordinates
   * - cube
     - face-local coordinates on the pixel's own face
     - own face
     - u, v before clamping on the reference face, or u', v' of a replayed pixel

With ``CTRL.SEAMLESS`` at 0, no pixel is replayed and every pixel's own u and v before
clamping are its LOD inputs.

Level of detail
~~~~~~~~~~~~~~~

The LOD uses pixels 0, 1 and 2 only. If any of their six LOD inputs has exponent field
255 (an infinity or the NaN), the result is ``lod`` = 127 (+15.875). Otherwise, for the
a inputs:

1. ``Ea`` is the largest exponent field of a0, a1 and a2.
2. Each input becomes a signed integer ``A = ±((2^23 + f) >> (Ea - e))``, where a zero
   gives 0 and a shift of 24 or more gives 0.
3. The differences are ``dax = A1 - A0`` and ``day = A2 - A0``.

The b inputs give ``dbx`` and ``dby`` alike, with their own ``Eb``. Each nonzero
difference d gives the value, in sixteenths,

    L = 16 (k + E - 150 + n - c) + g

where k is the index of the most significant 1 of ``|d|``, E is ``Ea`` or ``Eb``, n is
``log2_width`` for a differences and ``log2_height`` for b differences, c is 1 in
cube mode and 0 otherwise, and g is the 4 bits of ``|d|`` below bit k (padded with zeros
on the right where k < 4). If every difference is zero, ``lod`` is -128 (-16.0), whatever the bias.
A cube direction of zero length has ``ma`` = 0, so its u is the NaN and its quad's
``lod`` is 127.
Otherwise, with Lmax the largest L,

    λ = 16 Lmax + lod_bias + 32 CTRL.LOD_OFFSET   (in units of 2^-8)

and ``lod`` is floor(λ / 32), saturated to the range -128 to 127. The other terms of
λ are multiples of 16, so the four lowest bits of ``lod_bias`` never change ``lod``.

Ordering and throughput
-----------------------

Results leave in the order in which their requests were accepted. A request reads
every write to its buffer that was accepted before it or in the same cycle, and no
write accepted after it, however long it waits. Writes to one entry take effect in
the order of acceptance. Two iterators that name one slot take the same read.

A request names the banks of ``slot_s`` and ``slot_t``, and also ``slot_q`` in projective
mode and ``slot_r`` in cube mode. Banks that a request does not name are not read.

With ``res_ready`` held at 1, the block accepts a request every 4/``LANES`` = 2 clocks
and sends results at the same rate, while setup writes the other tile buffer at the
rate that ``coef_ready`` allows. A cube quad with pixels off the reference face takes
up to 8/``LANES`` = 4 clocks. The coefficient read, from the request register to the
iterator operand register, takes 5 clocks without contention, for every bank.

Resets
------

Each domain has its own reset, asserted by its pin at any time and released
synchronously inside the block. The pin is passed through a two-flop synchronizer and
two further flops, whose output is the domain's logic reset. The logic reset asserts
at the second or third rising edge of the domain's clock after the pin falls, and
releases at the fourth or fifth rising edge after the pin rises. The port handshakes
(``req_ready``, ``coef_ready``, ``res_valid``, ``apb_pready``) are gated by the logic
reset, so no port takes part in a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - core reset alone
     - Requests, writes and quads inside the core are discarded, and a result on the
       East port is withdrawn. A write accepted before the logic reset asserted is
       either performed whole or lost. A write waits in the queue while an older
       request to its buffer waits to issue, however long, so after a core reset, setup
       must rewrite every entry written since ``STATUS`` last read ``IDLE`` = 1. The
       SRAM contents are otherwise kept. Counters and ``ERR`` clear. APB registers are
       kept. After release, ``req_ready`` stays 0 until the core has fetched the
       configuration from the APB registers, at most 16 ``pclk`` periods after the
       later rise of ``rst_n`` and ``presetn``.
   * - APB reset alone
     - ``CTRL`` returns to its default and an APB transfer in progress is abandoned.
       ``ERR`` and the counters, which the core holds, are kept. The core keeps
       running, but accepts no request from at most four ``pclk`` periods after
       ``presetn`` falls until it has fetched the configuration again, at most 16
       ``pclk`` periods after ``presetn`` rises. That fetch starts only after the APB
       logic's reset releases, so it never ends while ``presetn`` is low, and it takes
       the default or a value written since. Requests accepted earlier complete with
       the configuration that they carried.
   * - both
     - both of the above, so ``ERR`` and the counters clear

Each request takes the configuration (``CTRL.SEAMLESS`` and ``CTRL.LOD_OFFSET``) that
the core holds when the request is accepted. A write to ``CTRL`` completes on the APB
only after the core has taken the new value, or with one wait state while the core is
in reset, so a request accepted after the write has completed uses the new value. For
a request accepted while such a write is in progress the old or the new value may
apply.

APB registers
-------------

Reads and writes follow APB4. Any number of wait states may be inserted. ``paddr``
bits 1:0 are ignored, so an address is unmapped when bits 11:2 exceed 6. ``pprot`` is
ignored, and ``pstrb`` selects the bytes written. Reads have no side effect. A write
to ``CTRL`` or ``ERR`` completes once the core has taken it. A flag that is set in
the cycle in which a write clears it stays set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54435201
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``SEAMLESS``, bits 15:8 ``LOD_OFFSET`` (signed, 3 fraction bits); others read 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000004
     - bit 0 ``IDLE``, bit 1 ``WQ_EMPTY``, bit 2 ``CORE_RESET``
   * - 0x00C
     - ``ERR``
     - RW1C
     - 0
     - bit 0 ``MODE`` (a reserved mode was accepted), bit 1 ``NONFINITE`` (a result
       coordinate was an infinity or the NaN)
   * - 0x010
     - ``QUADS``
     - RO
     - 0
     - results sent
   * - 0x014
     - ``REPLAYS``
     - RO
     - 0
     - pixels replayed
   * - 0x018
     - ``STALLS``
     - RO
     - 0
     - cycles with ``res_valid`` 1 and ``res_ready`` 0

``STATUS``, ``ERR`` and the counters are held in the core. A read of one of them
takes a snapshot of all of them in the core, so the value is one that the core held
during the access. ``IDLE`` is 1 when no request, write or quad is inside the core and
no result waits at the East port. ``WQ_EMPTY`` is 1 when no write is queued. The
counters wrap at 2^32. An APB reset sets ``CTRL`` to the value in the reset column.
``ERR`` and the counters take theirs at a core reset, and ``STATUS`` reads its value
while the core is in reset.

.. list-table:: Completion with ``apb_pslverr``
   :header-rows: 1

   * - Access
     - Outcome
   * - an address above 0x01B
     - error, no effect, read data 0
   * - a write to ``ID``, ``STATUS`` or a counter
     - error, no effect
   * - a read of ``ERR`` or a counter, or a write to ``ERR``, while the core is in reset
     - error, no effect, read data 0
   * - a read of ``STATUS`` while the core is in reset
     - no error, value 0x00000004
   * - a write to ``CTRL`` while the core is in reset
     - no error; the value is kept and the core takes it after its reset

The APB side learns of a core reset by a handshake, so it treats the core as in reset
from shortly after the reset asserts until after it ends, and ``CORE_RESET`` reads 1
for that time. ``CORE_RESET`` returns to 0 at most 12 ``pclk`` periods after the later
rise of ``rst_n`` and ``presetn``. The APB logic acknowledges a core reset only while
it is out of reset itself, so when an APB reset overlaps the end of a core reset,
``CORE_RESET`` can still read 1 after the APB logic's reset has released.

An access whose setup phase falls while the APB logic is in reset counts, for these
rules, from the release of that reset. A read of ``STATUS``, ``ERR`` or a counter, or
a write to ``ERR`` or ``CTRL``, that overlaps the time from the fall of ``rst_n`` until
``CORE_RESET`` returns to 0 completes in one of two ways, however short the reset. A
read completes

- as if it had started in reset, or
- with a value that the core held between the setup phase of the access and the fall
  of ``rst_n``.

A write completes

- as if it had started in reset, or
- without an error, in a transfer that ends at the latest at the fifth rising edge of
  ``pclk`` after the fall of ``rst_n``.

The second outcome of each requires a setup phase that began before the fall, and a
read never returns a value that the core held after the fall of ``rst_n``. The core
reset clears ``ERR``, so ``ERR`` reads 0 after the reset whichever way a write to it
completed. For ``CTRL`` both outcomes are the same, since the core takes the
register's value again after its reset.
