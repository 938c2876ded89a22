Launceston-BWE interface
========================

The expander takes beamspace weight vectors on a 64-bit input from the fronthaul
processor and returns element weights on two 32-bit outputs to the digital
beamformer. Software programs the beam codebook, the panel map and the
calibration tables over a request/acknowledge register port on its own clock.
This document gives everything that can be seen at those ports, in enough detail
to check the design against it. The reference model in ``model/`` follows it bit
for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - Datapath clock, 1.0 GHz
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Reset of the core domain, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Reset of the register domain, active low
   * - ``weight_in_data``
     - in
     - 64
     - core
     - Input word (header or beam)
   * - ``weight_in_valid``
     - in
     - 1
     - core
     - Input word valid
   * - ``weight_in_ready``
     - out
     - 1
     - core
     - The expander takes the word in this cycle
   * - ``weight_out0_data``
     - out
     - 32
     - core
     - Output 0 weight word (array row 0)
   * - ``weight_out0_valid``
     - out
     - 1
     - core
     - Output 0 word valid
   * - ``weight_out0_ready``
     - in
     - 1
     - core
     - The beamformer takes the output 0 word
   * - ``weight_out1_data``, ``_valid``, ``_ready``
     - out, out, in
     - 32, 1, 1
     - core
     - Output 1 (array row 1), as output 0
   * - ``reg_req``
     - in
     - 1
     - reg
     - Access request
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - Access complete
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 17
     - 
     - Scan chain inputs (16 on ``core_clk``, bit 16 on ``reg_clk``)
   * - ``scan_out``
     - out
     - 17
     - 
     - Scan chain outputs

A transfer on a valid/ready port happens at a rising ``core_clk`` edge at which
both valid and ready are high. The expander never lowers ``weight_outN_valid``
or changes ``weight_outN_data`` while the word waits for ``weight_outN_ready``.
The input side may raise and lower ``weight_in_valid`` freely.

Number formats
--------------

Both sides use block floating point. A mantissa is a 12-bit two's complement
integer (-2048 to 2047), and a value is its mantissa times 2 to the power of an
unsigned 4-bit exponent. One exponent is shared by all beams of an input vector
and by the 16 weights of one panel in an output vector.

Input words
-----------

Bits 63 and 62 give the kind of an input word. Bits not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Kind (63:62)
     - Word
     - Fields
   * - ``01``
     - Header
     - exponent 3:0, beam count 8:4 (1 to 16), frequency bin 15:12
   * - ``10``
     - Beam
     - coefficient I 11:0, coefficient Q 23:12, codebook index 27:24
   * - ``00``, ``11``
     - Invalid
     - none

A vector is one header followed by exactly its count of beam words. The beams
of a vector are numbered 0 to count-1 in arrival order. Gaps between words of a
vector, and between vectors, are allowed.

Malformed input
~~~~~~~~~~~~~~~

Each of the following words is malformed. It adds one to ``INPUT_ERRORS``,
starts nothing, and aborts the vector that is open, if any. An aborted vector
produces no output, and it frees its resources, so any number of malformed
vectors in any order leaves the expander ready for the next good vector.

* a header with a count of 0 or over 16,
* a beam word while no vector is open,
* an invalid word (kind ``00`` or ``11``).

A good header that arrives while a vector is still open aborts the open vector
and adds one to ``INPUT_ERRORS``. It then opens its own vector as usual if
``ENABLE`` is 1, and opens nothing if ``ENABLE`` is 0, in which case
``weight_in_ready`` falls behind it as between vectors. The aborted vector's beam
slot serves the new one, so this header never waits for a free slot.

Flow control
~~~~~~~~~~~~

``weight_in_ready`` is high for every word of an open vector, so a vector whose
header was taken is never held up part-way. Between vectors, ready is high only
while the expander is enabled (``CONTROL.ENABLE``) and every panel has a free
beam slot. A word that is not part of an open vector is taken under the same
condition, whether it is a good header or malformed. The input holds at least
four vectors ahead of the outputs: with ``ENABLE`` at 1, ready is high between
vectors while fewer than five vectors taken have still to leave both outputs,
from at most 13 cycles after the last beam of a vector, or a word that aborted
one, was taken.

A vector taken in full leaves both outputs whatever the input does after it. A
later vector that stays open, or a gap in the input, does not hold it back.
While both readys are high, its last word has left each output within 250
cycles of its last beam, plus 64 cycles for each vector taken before it that
has not yet left.

Expansion
---------

The array has 16 columns and 8 rows of elements, in eight panels of 4 by 4. A
panel position ``p`` (0 to 7) has column ``col = p mod 4`` and row
``row = p div 4``. Element ``e`` (0 to 15) of a panel has ``ex = e mod 4`` and
``ey = e div 4``, so its array coordinates are ``x = 4 col + ex`` and
``y = 4 row + ey``.

Twiddles
~~~~~~~~

Codebook entry ``k`` holds ``kx`` (0 to 31) and ``ky`` (0 to 15). For a beam
with index ``k``, the twiddle angle at element (x, y), in 1/32 of a turn, is

    a = (kx x + 2 ky y) mod 32

and the twiddle is ``C + jS`` with ``C = COS[a]`` and ``S = COS[(a + 24) mod 32]``,
from this table of ``round(2047 cos(2 pi a / 32))``:

.. list-table::
   :header-rows: 1

   * - a
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - COS[a]
     - 2047
     - 2008
     - 1891
     - 1702
     - 1447
     - 1137
     - 783
     - 399
     - 0

with ``COS[16 - a] = -COS[a]`` and ``COS[32 - a] = COS[a]`` for the other angles
(so ``S = 2047 sin(2 pi a / 32)`` rounded, for example ``S = 399`` at a = 1).

Element value
~~~~~~~~~~~~~

For each element, with beams ``b`` of coefficient ``(I_b, Q_b)`` and twiddle
``(C_b, S_b)``, all arithmetic on exact integers and ``>>`` an arithmetic
(floor) right shift:

    A_I = sum over b of (I_b C_b - Q_b S_b)
    A_Q = sum over b of (I_b S_b + Q_b C_b)
    B_I = A_I >> 11,   B_Q = A_Q >> 11

``B`` is the beamspace sum at the input's scale and fits in 17 bits. It is then
calibrated with the entry of this element and the vector's bin, holding
``CAL_I``, ``CAL_Q`` (signed, 2047 is about 1.0) and ``TAPER`` (unsigned 0 to 1023,
1024 would be 1.0):

    K_I = (B_I CAL_I - B_Q CAL_Q) >> 11
    K_Q = (B_I CAL_Q + B_Q CAL_I) >> 11
    V_I = (K_I TAPER) >> 10,   V_Q = (K_Q TAPER) >> 10

``V`` fits in 18 bits and carries the vector's input exponent ``E_in``.

Renormalization
~~~~~~~~~~~~~~~

For each panel and vector, the shift ``s`` is the smallest value from 0 to 6
for which every ``V_I >> s`` and ``V_Q >> s`` of the panel's 16 elements lies in
-2048 to 2047. The output exponent is ``E_out = E_in + s``, and each mantissa is
``V / 2^s`` rounded to the nearest integer, ties to even, as `Rounding`_ gives
it.

Where ``E_in + s`` exceeds 15, ``E_out`` is 15, the shift becomes ``15 - E_in``,
and each mantissa is ``V / 2^(15 - E_in)`` rounded the same way and clamped to
-2048 to 2047.

Output words
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - mantissa I
   * - 23:12
     - mantissa Q
   * - 27:24
     - exponent ``E_out`` of the panel
   * - 28
     - first: the first weight of a vector on this output
   * - 29
     - last: the last weight of a vector on this output
   * - 31:30
     - zero

Output 0 carries positions 0 to 3 (array row 0) and output 1 positions 4 to 7
(array row 1). Each output sends 64 words a vector: position ``4r``, then
``4r + 1``, ``4r + 2`` and ``4r + 3``, each as elements 0 to 15 in order.
Vectors leave each output in the order in which their headers were taken, and
an aborted vector leaves nothing. The two outputs are independent: one may run
ahead of the other while the other is held by its ready.

With both readys high and vectors offered back to back, each output sends one
word every cycle, which is one vector every 64 cycles.

Panel map
---------

``MAP[p]`` names the panel (``panel_id`` 0 to 7) that sits at position ``p``.
The panel at position ``p`` computes its elements with that position's column and
row, and the outputs read position ``p`` from that panel. At reset the map is the
identity (``MAP[p] = p``).

Register map
------------

Addresses are word addresses. A read of an address not listed returns 0, and a
write to one has no effect. Both are acknowledged. Bits not listed in a register
read as 0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``CONTROL``
     - RW
     - bit 0 ``ENABLE``. Reset value 1.
   * - 0x0001
     - ``STATUS``
     - RO, W1C
     - bit 0 ``ENABLED`` (copy of ``ENABLE``), bit 1 ``DRAINED``, bit 8
       ``REFUSED_WRITE``, bit 9 ``REFUSED_ENABLE``, bit 10 ``CAL_HALF_ERROR``.
       Writing 1 to bits 8 to 10 clears them.
   * - 0x0002
     - ``INPUT_ERRORS``
     - RW
     - bits 15:0, malformed input words, saturating at 65535. Any write clears it.
       A malformed word that meets a write is counted either before the clear
       or after it.
   * - 0x0010 + k
     - ``CODEBOOK[k]``
     - RW
     - ``kx`` in bits 4:0, ``ky`` in bits 11:8, for k = 0 to 15. Reset value 0.
   * - 0x0020 + p
     - ``MAP[p]``
     - RW
     - panel at position p in bits 2:0, for p = 0 to 7. Reset value p.
   * - 0x1000 + 512 n + 2 i
     - ``CAL_LO[n][i]``
     - RW
     - panel n, entry i: ``CAL_I`` in bits 11:0, ``CAL_Q`` in bits 23:12
   * - 0x1000 + 512 n + 2 i + 1
     - ``CAL_HI[n][i]``
     - RW
     - panel n, entry i: ``TAPER`` in bits 9:0

The panel number ``n`` is the physical panel (its ``panel_id``, 0 to 3 in the
south row from west to east and 4 to 7 in the north row), not its position. The
calibration entry ``i`` of a panel is ``16 e + bin`` for element ``e`` and
frequency bin ``bin``. The table is not reset, and a core reset leaves it as it
was. Scan shift does not keep it (see `Scan shift`_).

Stopped and running
~~~~~~~~~~~~~~~~~~~

The expander is stopped when ``ENABLE`` is 0 and ``DRAINED`` is 1. ``DRAINED``
is 1 when no vector is open at the input and every vector taken has left both
outputs in full. A malformed word taken between vectors holds ``DRAINED`` at 0
for one cycle. Clearing ``ENABLE`` stops new vectors. The open vector, if any,
is still taken in full, and the vectors in flight still leave the outputs.

``CODEBOOK`` and ``MAP`` can be written only while the expander is stopped. A
write at any other time is refused: it changes nothing, sets ``REFUSED_WRITE``
and is acknowledged as usual. Writing ``ENABLE`` with 1 while ``MAP`` is not a
permutation of 0 to 7 is refused the same way: ``ENABLE`` stays 0 and
``REFUSED_ENABLE`` is set.

Calibration writes
~~~~~~~~~~~~~~~~~~

A calibration entry is written in two accesses. A write to ``CAL_LO`` is held
in the panel, together with the entry it belongs to. A following write to the
matching ``CAL_HI`` writes the whole entry to the table at once and clears the
held half. A write to ``CAL_HI`` with no held half for that same entry is
refused: the table is unchanged, ``CAL_HALF_ERROR`` is set, and the access is
acknowledged as usual. A half held for another entry stays held. A second ``CAL_LO`` before the ``CAL_HI`` replaces the
held half. A core reset clears it. A read of either half returns the table's
entry, never the held half.

Calibration entries can be written while vectors flow. A completed write (its
``reg_ack`` seen) applies to every vector whose header is taken afterwards. For a
vector whose header was taken before, each element uses either the whole old
entry or the whole new one.

Register handshake
~~~~~~~~~~~~~~~~~~

The port uses a four-phase handshake on ``reg_clk``:

1. The master sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them until it sees ``reg_ack`` high.
2. The expander performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from then on while ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The expander lowers ``reg_ack``. The master may raise ``reg_req`` again once
   it sees ``reg_ack`` low.

Once raised, ``reg_ack`` stays high until ``reg_req`` falls. A read returns, and
a ``CODEBOOK`` or ``MAP`` write is judged against, the state of one ``core_clk``
cycle between ``reg_req`` rising and ``reg_ack`` rising.

For a master on ``reg_clk`` at the rated clocks, an access takes 5 to 8
``reg_clk`` cycles from ``reg_req`` rising to ``reg_ack`` rising: 5 or 6 for
``CONTROL``, ``STATUS``, ``INPUT_ERRORS`` and reads of ``MAP``, and up to 8 for
the others, which go to the panels. At lower clock frequencies an access takes
at most 8 ``reg_clk`` cycles plus 23 ``core_clk`` cycles. Both bounds hold for
every access but the first after a register reset, one during which
``core_rst_n`` falls, and one that starts during a core reset or within 4
``reg_clk`` cycles of ``weight_in_ready`` rising at its end.

Resets
------

Each reset is asserted and released asynchronously at the pin and acted on
through a synchronizer in its own domain, so both its edges reach the logic a
few cycles later on that domain's clock. A reset pulse must last at least two
periods of its clock: 2 ns for ``core_rst_n`` and 10 ns for ``reg_rst_n`` at the
rated clocks. Where ``core_clk`` runs below four times the frequency of
``reg_clk``, ``reg_rst_n`` must stay low for three ``core_clk`` periods more.
Every output changes only on its own clock.

Core reset
~~~~~~~~~~

``core_rst_n`` low resets the whole core domain for at least 16 ``core_clk``
cycles, however short the pulse.

* ``weight_in_ready`` falls within 3 cycles of ``core_rst_n`` falling, and before
  the logic behind it is reset. A word taken in those cycles is lost with the
  vectors in flight.
* Every vector open or in flight is discarded. Words can still leave the
  outputs until the reset reaches the logic, at most 10 cycles after
  ``core_rst_n`` falls. From then on the outputs send nothing from before the
  reset.
* ``CONTROL``, ``STATUS``, ``INPUT_ERRORS``, ``CODEBOOK`` and ``MAP`` return to
  their reset values, and a held ``CAL_LO`` is cleared. The calibration tables
  keep their contents.
* Once the reset has ended, ``weight_in_ready`` rises with the first cycle in
  which every panel is out of reset, and a word offered in that cycle is taken.
  The first output word afterwards is the first word of a vector taken after the
  reset, with its first bit set.
* The register port stays usable. An access that the core domain performed
  before the reset reached it may still be acknowledged, up to 6 ``reg_clk``
  cycles after ``core_rst_n`` falls at the rated clocks, and the reset then
  clears its effect, apart from a table write. Any other access not yet
  acknowledged is performed once the core domain leaves reset, and only then
  acknowledged. It may also have been performed before the reset, whose effect
  the reset then clears. A replayed ``CAL_HI`` finds no held half, since the
  reset cleared it, so it is refused and sets ``CAL_HALF_ERROR`` whether or not
  the entry was written before the reset. Software that sees a core reset during
  a calibration write writes the entry again. A ``reg_ack`` already high stays
  high until ``reg_req`` falls.

Register reset
~~~~~~~~~~~~~~

``reg_rst_n`` low resets the register domain alone. ``core_clk`` must run while
``reg_rst_n`` is low and for 3 ``reg_clk`` cycles after it rises: the register
side waits for the reset to come back from the core side before it sends the
next request, and a register reset that the core side never saw leaves the port
unanswered until the next register reset.

* ``reg_ack`` is low from within 3 ``reg_clk`` cycles of ``reg_rst_n`` falling
  until the first access after the reset completes.
* An access in progress when the reset starts is performed once or not at all.
  Its ``reg_ack`` may still rise in those first 3 cycles, and never rises later
  or for a later access.
* A request that is high when the reset ends, whether held through it or raised
  during it, is a new access, performed and acknowledged as usual, and so is a
  request raised in the first ``reg_clk`` cycle after the reset has ended. None
  is answered with the data or acknowledge of an access from before the reset.
* The core domain, its registers and the vectors in flight are not affected.

Scan shift
----------

With ``scan_en`` at 1 the scan chains shift on ``core_clk`` and ``reg_clk``.
The chains hold the registers of both domains except the synchronizer stages,
so ``CODEBOOK``, ``MAP`` and the other registers hold whatever was shifted in.
The memories are on no chain, but their chip enables come from registers that
shift, so the shifting data can read and write them at any address. The
calibration tables are therefore not kept across scan shift, and software must
write every entry it uses again afterwards, as after power-up. The beam buffers
and output banks hold only vectors in flight.

Each memory is clocked only in cycles in which it is read or written, in scan
shift as in functional operation. No memory is accessed while the core domain is
in reset, so the memory clocks stop for the whole reset.

Rounding
--------

Renormalization rounds half to even. The shift ``s`` and the output exponent are
chosen from the truncated values ``V >> s``, so rounding never changes them.
With ``s = 0`` nothing is rounded and the mantissa is ``V``. For ``s`` of 1 or
more, the truncated mantissa ``T = V >> s`` is rounded with the bits that the
shift drops, taken from ``V`` in two's complement:

    G = bit s - 1 of V  (guard bit)
    R = OR of bits s - 2 to 0 of V  (sticky bit, 0 when s = 1)
    M = T + 1 where G = 1 and R = 1, or G = 1 and T is odd, else M = T

``M`` is then clamped to -2048 to 2047. This is ``V / 2^s`` rounded to the
nearest integer with ties to the even integer, for negative values too, since
``T`` is the floor. The design frozen before release 1.0 truncated instead,
with ``M = T``.

.. list-table::
   :header-rows: 1

   * - ``V``
     - ``s``
     - ``V / 2^s``
     - ``T``
     - ``M``
   * - 20
     - 3
     - 2.5
     - 2
     - 2
   * - 28
     - 3
     - 3.5
     - 3
     - 4
   * - 21
     - 3
     - 2.625
     - 2
     - 3
   * - -20
     - 3
     - -2.5
     - -3
     - -2
   * - -4
     - 3
     - -0.5
     - -1
     - 0
   * - 4095
     - 1
     - 2047.5
     - 2047
     - 2047 (2048 clamped)
   * - -4095
     - 1
     - -2047.5
     - -2048
     - -2048

Because ``s`` is chosen so that every ``T`` of the panel lies in -2048 to 2047,
only ``T = 2047`` can round out of range. Values from 2047.5 up round to 2048,
which is clamped to 2047, and the block exponent is not raised for it. Rounding
only ever adds, so at the negative end ``M`` is never below ``T``. A tie at
-2047.5 goes to its even neighbour -2048, and anything above -2047.5 rounds to
-2047 or more. No mantissa would fall below -2048 without the clamp, except where
the exponent saturates. There the shift ``15 - E_in`` is smaller than the block
shift, the same rule applies with it, and the clamp can act at both ends. For
example, with ``E_in = 14`` and the shift 1, -4097 (-2048.5) rounds to -2048,
and -4099 (-2049.5) rounds to -2050, which is clamped to -2048.

No element value reaches 2\ :sup:`16` in magnitude. Sixteen beams of magnitude
2048 sqrt(2) give ``|B|`` at most 46,320, an entry of that magnitude gives ``|K|``
at most 65,508, and so ``|V|`` stays below 65,445 (65,440 is reached). The shift
``s`` therefore never exceeds 5, and rounding happens at shifts 1 to 5 only.
