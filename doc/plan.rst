Launceston-BWE design plan
==========================

Launceston-BWE is the beamspace weight expander of the 128-transceiver radio
unit ASIC. It takes beamspace weight vectors from the fronthaul processor on
its west edge and hands element weights to the digital beamformer on its east
edge, one vector of 128 element weights every 64 cycles of the 1.0 GHz
``core_clk``. It is built in ASAP7 as the top level ``expander``, which holds
the input, the broadcast, the crossbar and the register port in a spine across
the middle of the die, and the hardened partition ``panel``, which is placed
eight times (``u_panel0`` to ``u_panel7``). Each panel computes the 16 weights
of one 4 by 4 panel of the array.

What can be seen at the ports and registers is fixed in the *Launceston-BWE
interface* specification. This plan describes how the design meets it, and
derives the sizes, budgets and margins that the layout must hold. Figures
marked *estimate* rest on cell counts, the abstract SRAM views or wire lengths
on paper, and the first synthesis and layout will replace them.

Data flow
---------

A vector arrives as one header word and 1 to 16 beam words on the 64-bit
input. The header carries the frequency bin, the beam count and the exponent
that all beams of the vector share. The weight parser checks each word and
passes the vector on one beam per cycle, and the broadcast carries each word
along the spine through relay registers, so that it reaches all eight panels in
the same cycle. Beams are forwarded as they arrive. A vector that turns out to
be malformed part-way is therefore closed with an abort marker, and the panels
drop it.

Inside a panel the vector is written into the beam buffer. When its turn comes
it is loaded into the beam register, and the MAC lanes expand it over the
panel's 16 elements. The twiddle of each beam and element comes from the
codebook entry named by the beam, with the panel's array position folded in as
a phase offset per entry. The calibrate unit then multiplies each element
by its complex calibration for the vector's bin and by its real taper, and
renormalize finds one block exponent for the 16 results, shifts and rounds
them, and writes them into an output bank.

The panel crossbar reads the output banks in array order through the panel
map. Output 0 carries array positions 0 to 3 and output 1 positions 4 to 7,
64 weights a vector each, one weight a cycle. Because the map may put any
panel at any position, each output's merge selects among all eight panels. The
crossbar also sets the first and last bits of each output word, so that the
beamformer can find a vector boundary after a reset.

The register port runs on a separate 200 MHz ``reg_clk``. It holds the control
and status registers and the top's copy of the panel map, and it reaches the
codebook, the panels' copies of the map and the calibration tables through a
table access bus to the panels.

Units
-----

The cell counts are estimates. Their sum, 14,000 for the top and 26,000 for a
panel, gives about 222,000 placed cells. ``LANES`` is a parameter of ``panel``,
planned at 4 and allowed from 3 to 5. It is fixed after the first synthesis,
using the growth from synthesis to placement on the trial layout, to bring the
design nearest that total. The trial layout set it to 5: a panel then places at
about 22,100 cells before scan, against 19,550 at 4 lanes, and throughput stays
at 64 cycles a vector (the run record on LANES has the figures).

.. list-table::
   :header-rows: 1
   :widths: 12 26 50 12

   * - Level
     - Unit
     - Job
     - Cells
   * - expander
     - ``weight_parser``
     - Valid/ready input, word checks, vector framing, error count
     - 1,500
   * - expander
     - ``beam_broadcast``
     - Relay registers of equal depth to all panels, credit counters
     - 1,500
   * - expander
     - ``panel_crossbar``
     - Bank reads in array order through the map, column captures, merge to
       two outputs, east-end buffers, framing bits
     - 4,000
   * - expander
     - ``register_port``
     - Handshake on ``reg_clk``, crossing to ``core_clk``, control and status,
       map copy, table access to the panels
     - 3,500
   * - expander
     - Reset, clock gate and synchronizer wrappers, reset relays, scan
     - Reset sequencing and test
     - 3,500
   * - panel
     - ``beam_buffer``
     - Two 64x28 banks with writer and reader sides, slot fields, credits
     - 1,500
   * - panel
     - Beam register
     - The current vector's 16 beam words, loaded once a vector
     - 2,000
   * - panel
     - Twiddle and ``mac_lane`` (``LANES`` of each)
     - Angle, cosine and sine look-up, complex multiply, accumulation over the
       beams
     - 4 x 3,000
   * - panel
     - ``calibrate``
     - Calibration table with staging buffer, complex calibration multiply,
       taper multiply
     - 4,000
   * - panel
     - ``renormalize``
     - Block exponent over 16 weights, then shift and rounding one weight a
       cycle
     - 3,500
   * - panel
     - ``output_bank``
     - Two 128x64 banks, written by renormalize and read by the crossbar
     - 1,000
   * - panel
     - Panel configuration and sequencing
     - Codebook and map copies, position and phase offsets, table arbitration
     - 2,000

A vector is 256 element-beam products. Each lane reads its beam from the beam
register, so lanes can work on different beams in the same cycle, and the
schedule spreads the products so that a vector takes max(64, ceil(256/LANES))
cycles. With 4 lanes each lane takes one element at a time and the lanes walk
the beams together, which gives 64 cycles. With 5 the crossbar still sets 64.
With 3, five passes of three elements take 80 cycles, and the sixteenth
element's beams are split 6, 5 and 5 over the lanes and the partial sums added,
86 cycles in all.

The MAC lane with its twiddle path is the critical unit and is pipelined for
1 GHz at the slow corner from its first version.

Measured sizes
~~~~~~~~~~~~~~

Synthesis of the frozen RTL gives the top 5,811 standard cells, besides the
eight panels, against the estimate of about 14,000. The estimates were made before the units were designed, and each
unit came out smaller for a reason that we can name:

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Unit
     - Estimate
     - Synthesized
     - Reason for the difference
   * - ``weight_parser``
     - 1,500
     - 637
     - Holds at most one word between its two stages and has no input FIFO.
       The checks are comparisons on header fields.
   * - ``beam_broadcast``
     - 1,500
     - 695
     - The relays carry the 30-bit beam word and its valid bit, not the
       64-bit input word, over three stages in each of four columns.
   * - ``panel_crossbar`` with its two output buffers
     - 4,000
     - 2,808 (1,050 and 1,758)
     - One capture and one merge register for each output, and east-end
       buffers of ten 32-bit weights. The merge needs no storage of its own.
   * - ``register_port`` with its crossing
     - 3,500
     - 1,121 (757 and 364)
     - Table accesses travel over one request and one answer stage a column
       and are not buffered. The map copy is eight 3-bit entries.
   * - Reset control, wrappers and the top module's own cells
     - 3,500
     - 550
     - Reset relays are six flops a column. The top module's own cells are
       mostly inverters (429) that synthesis leaves between the units and the
       panels. Scan reuses the flops as scan flops and adds no cells in
       synthesis.

Placement adds scan, input and output buffers, the clock tree, taps and repair
buffers. At commit ``8ac895c`` a panel placed 23,238 cells and the top 11,754
(3,293 of them buffers added by repair on global routes), so the design held
8 x 23,238 + 11,754 = 197,658 placed cells against the specification's estimate
of about 222,000. With the column captures over their columns the top places
11,861, and the rounding ECO adds 214 cells to each panel, so the design as
handed off holds 8 x 23,452 + 11,861 = 199,477 placed cells (run
``make-signoff-2``). The 10% shortfall comes from the top, and no logic was
added to close it. Release 1.2, laid out anew, places 8 x 23,479 +
12,355 = 200,187 cells (run ``make-signoff-6``).

Memories
--------

Each panel holds five SRAMs, 40 in all, and the top holds none. Each macro
sits behind a project wrapper, and its read data goes straight into a register,
because the Liberty clock-to-output of 218 ps is typical only and is timed with
a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 16 40

   * - Memory
     - Macro
     - Count
     - Wrapper
     - Word
   * - Calibration and taper
     - ``fakeram7_256x34``
     - 1
     - ``sram_256x34``
     - ``{TAPER[9:0], CAL_Q[11:0], CAL_I[11:0]}`` at address
       ``16 element + bin``
   * - Beam buffer
     - ``fakeram7_64x28``
     - 2
     - ``sram_64x28``
     - ``{index[3:0], Q[11:0], I[11:0]}``, four 16-beam slots a bank
   * - Output bank
     - ``fakeram7_128x64``
     - 2
     - ``sram_128x64``
     - Two output weights (even element low, odd element high), 8 words a
       vector, 16 vector slots a bank

No bank of a pair is ever written and read in the same cycle. Simulation
asserts this on all four banks of each panel.

Beam buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~

The writer fills the four slots of one bank in order, and the reader copies
vectors into the beam register in the order they were written. Once the
reader has copied every vector of its own bank, it moves on to the writer's
bank and copies the complete vectors there, even while the writer still has a
later vector open in it. The writer leaves for the other, now empty, bank in
the first cycle in which no vector is open, after the open vector closes or is
aborted. When the reader is still busy in its own bank at that point, the
writer stays, and the two trade banks at the moment the reader is done, as a
plain ping-pong would. Bin, count and exponent of each slot are kept in
flops beside the bank, since the 28-bit word has no room for them.

A copy from the bank that the writer is still filling must share the bank's
single port with the beam writes, which cannot wait. Such a copy gives way to
every beam write, so its words can come with gaps, and it copies beam 0 last.
The lanes start on a vector once its beam 0 is in the register, so they never
read a beam that has not arrived. Ordinary copies run one beam a cycle in order
from beam 0, and the lanes can start three cycles after the copy does. Shared
copies happen only while the reader has caught up with the writer, and all of
them together give way to at most the 16 beams of the one open vector, since
the writer leaves the bank once that vector closes or is aborted. The lanes
therefore start at most 35 cycles after a shared copy begins. At full rate the
writer has closed its last vector long before the reader needs it (four
vectors take 68 cycles to arrive and 256 to expand), so the banks trade
without a shared copy and the throughput stays at one vector in 64 cycles.

For example, take vectors A and B sent back to back and then the header and
first beam of C, followed by a long gap. After reset the reader's bank is
empty, so it already waits in the writer's bank and copies A from slot 0 as
soon as A is complete. The writer leaves for the other bank after A, so B and C
go into slots 0 and 1 there. Once A is copied, the reader moves on to B, whose
bank still holds the open C. It copies B, giving way to any beam of C that
arrives, and B leaves the outputs in its usual time however long C stays open.

The interface specification bounds this: while both readys are high, a vector
taken in full has left both outputs within 250 cycles of its last beam, plus 64
for each earlier vector that has not yet left. In the example B leaves 226
cycles after its last beam, of which 64 are A's turn on the outputs. A shared
copy adds at most 32 cycles to that, and every vector ahead adds one vector's
64 cycles on the outputs, which set the pace. With five vectors in a row, the
last leaves 384 cycles after its last beam (run ``make-signoff-6``).

The broadcast has no ready, so a panel cannot refuse a beam word. Flow control
is by credits instead, one credit for each writable slot in the writer's bank.
The top keeps one counter for each panel, starting at 4 after reset, spends one
on each panel for each header, and forwards a header only while all eight
counters are above zero. When the writer leaves a bank, the panel returns one
credit for each vector it wrote there. When a panel sees an abort marker it
rewinds the writer to the start of the aborted slot and returns that slot's
credit 3 cycles after the marker reaches its input, or up to 3 cycles later
while the credits of a bank change are still going out, since a panel sends one
credit a cycle and never holds more than four (simulation asserts it). Any run
of malformed vectors therefore leaves the credits where they were.

Because credits come back only when the writer leaves a bank, ready follows the
beam slots and not the vectors at the outputs. A counter at 0 with no vector
open and no credit on its way still means that five vectors taken have to
leave: the writer leaves a shared bank as soon as no vector is open, so the
reader must be busy in its own bank, which holds at least one more vector
besides the writer's four. With
fewer than five waiting, ready is therefore high once the credits on their way
are back. The slowest is the one of a bank change that the last beam of a
vector starts. The beam reaches the beam buffer 5 cycles after the input took it
(parser, forward register, three relay stages and the panel's input flop), the
writer leaves in the cycle after that, the credit leaves the panel's output
flop 2 cycles later and reaches the counter over three relay stages and the
counter's flop, and ready follows a cycle later: 13 cycles in all. An abort
marker's credit is a cycle quicker, and a credit queued behind others does not
count, because the one ahead of it arrives first. This is the flow-control rule
of the interface specification. ``make check-port-rules`` judges it in every
bench run, where the ``open_vector`` run reaches the 13 cycles (run
``port-rules-1``).

A good header inside an open vector needs two broadcast words, the abort marker
and the header itself. It is forwarded without a credit check right behind the
marker, which frees the slot it will use, so its counter can run one below zero
until that credit comes back. The parser holds one word for this, and a held
beam of a vector that is then aborted is dropped instead of sent, so the
broadcast lags the input by at most one word however such headers follow each
other.

Calibration table
~~~~~~~~~~~~~~~~~

The table is read 16 times a vector. A small staging buffer fetches the 16
entries of a vector ahead of use, so the reads stay spread out even when short
vectors come back to back, and register-port accesses take the cycles that are
left. At one vector per 64 cycles that is 48 free cycles a vector.

An entry has 34 bits and a register 32, so a write comes in two halves. The
``CAL_LO`` half is held in the panel with a valid bit and the entry it belongs
to, and answered at once. A ``CAL_HI`` write whose entry matches the held half
writes the whole 34-bit word into the SRAM in one cycle and clears the held
half. The panel answers it only after the SRAM write, so a write whose
``reg_ack`` has been seen applies to every vector whose header is taken later.
A vector already in flight sees, for each element, either the whole old word or
the whole new one. A ``CAL_HI`` without a matching held half is refused and
flagged, and a core reset clears the held half.

Output banks
~~~~~~~~~~~~

Vector ``n`` of a panel goes to output bank ``n mod 2``, so the banks alternate
by vector. Renormalize writes one word every two weights. When the crossbar is
reading the bank it needs in that cycle, the write waits one cycle. The
crossbar reads a word for each even element, and the odd element of the same
word follows from a register.

Partition interface
-------------------

All signals between ``expander`` and ``panel`` are on ``core_clk`` and are
registered on both sides. The panel has a flop right at each input and drives
each output straight from a flop, and the top does the same on its side, so
each crossing is flop to flop.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Panel port
     - Dir
     - Bits
     - Use
   * - ``core_clk``
     - in
     - 1
     - Clock, pin at the middle of the spine edge
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's relay flops. The panel
       registers it at its input, so it ignores its other inputs at the first
       edge that samples ``rst_n`` high.
   * - ``panel_id``
     - in
     - 3
     - Tied off at the top, 0 to 3 in the south row and 4 to 7 in the north
       row, each from west to east
   * - ``beam_valid``
     - in
     - 1
     - Broadcast word valid
   * - ``beam_data``
     - in
     - 30
     - Broadcast word, kind in bits 29:28
   * - ``beam_credit``
     - out
     - 1
     - One-cycle pulse for each freed beam slot
   * - ``cfg_valid``
     - in
     - 1
     - One-cycle pulse, table access request
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 11
     - Table address
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_done``
     - out
     - 1
     - One-cycle pulse when the access is complete
   * - ``cfg_rdata``
     - out
     - 32
     - Read data or refusal flag, valid with ``cfg_done``
   * - ``bank_ready``
     - out
     - 1
     - Level, at least one whole vector whose first weight has not been
       requested. It may still count a vector for up to 3 cycles after the
       ``bank_read`` of that vector's first weight.
   * - ``bank_read``
     - in
     - 1
     - One-cycle pulse, request for the next weight
   * - ``bank_valid``
     - out
     - 1
     - Weight valid
   * - ``bank_data``
     - out
     - 32
     - Weight in the output word format, first and last bits 0
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 2
     - Two chains
   * - ``scan_out``
     - out
     - 2
     - Two chains, stitched after placement

Broadcast
~~~~~~~~~

The top forwards a header as soon as the parser takes it, then each beam as it
arrives, and an abort marker when the parser aborts the open vector. A
malformed header or a stray beam is never forwarded. Kind ``00`` is not used.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - ``beam_data[29:28]``
     - Word
     - Payload ``beam_data[27:0]``
   * - ``01``
     - Header
     - Exponent 3:0, count 8:4 (1 to 16), bin 15:12
   * - ``10``
     - Beam
     - I 11:0, Q 23:12, codebook index 27:24, the same 28 bits as a beam
       buffer word
   * - ``11``
     - Abort
     - None. The panel drops the open vector and returns its credit.

Table access
~~~~~~~~~~~~

The register port sends an access as a ``cfg_valid`` pulse with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``. The panel answers with a ``cfg_done`` pulse any
number of cycles later, with ``cfg_rdata`` valid in that cycle. The top issues
no second access to a panel before its ``cfg_done``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 26 46

   * - ``cfg_addr[10:9]``
     - Target
     - Address bits
     - Data
   * - ``00``
     - Codebook
     - Entry in 3:0
     - ``kx`` in 4:0, ``ky`` in 11:8
   * - ``01``
     - Map
     - Position in 2:0
     - Panel id in 2:0
   * - ``10``
     - Calibration
     - Entry ``16 element + bin`` in 8:1, half in 0
     - Half 0 (``CAL_LO``): ``CAL_Q`` in 23:12, ``CAL_I`` in 11:0. Half 1
       (``CAL_HI``): ``TAPER`` in 9:0.

Codebook and map writes are sent to all eight panels at once, and only while the
expander is stopped, which the top checks before it issues them. The access is
complete when all eight have answered. Each panel keeps its own copy of the
codebook and of the whole map, finds its position as the ``p`` for which
``MAP[p]`` equals its ``panel_id``, and folds its column and row into one phase
offset per codebook entry. Codebook reads are answered by the panel with
``panel_id`` 0, and map reads by the top's copy without a table access.

A calibration access goes to the one panel named by the register address. A
refused ``CAL_HI`` is answered with ``cfg_rdata[0]`` set, and the top then sets
``CAL_HALF_ERROR``. Otherwise ``cfg_rdata[0]`` of a write answer is 0. A read
returns the requested half of the SRAM word, never the held half.

Output bank reads
~~~~~~~~~~~~~~~~~

The crossbar pulls weights one at a time. Each ``bank_read`` pulse asks for the
next weight of the panel's oldest vector, elements 0 to 15 in order, with gaps
allowed. ``bank_valid`` and ``bank_data`` come exactly 3 cycles after the cycle
in which ``bank_read`` is high.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - 0
     - The crossbar drives ``bank_read`` high from its flop
   * - 1
     - The panel input flop takes ``bank_read``
   * - 2
     - The SRAM samples the read address (even elements only, an odd element
       comes from the word already read)
   * - 3
     - The panel output flop takes the weight and raises ``bank_valid``

Timing budget
~~~~~~~~~~~~~

A port path between the levels is flop to flop, so its 1000 ps period is
shared out as 40% to the panel and 60% to the top, each less the 30 ps setup
uncertainty. The panel has 400 - 30 = 370 ps from its pin to its input flop, or
from its output flop to its pin. The top has 600 - 30 = 570 ps for its own flop
and the spine wire. The panel's constraints therefore put 600 ps outside each
port, counted from the mean clock arrival. Flat, the two shares use 940 ps, so
30 ps are left on each crossing. For hold, each side assumes that the other
adds no delay, and hold is checked again flat.

Return path and latency
-----------------------

The latency limit of five cycles is counted from the output bank's clock
edge that samples the read address to the edge that puts the weight into the
output register. A word carries two weights, and the second leaves one cycle
after the first, so the first weight has four register stages after the read.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Register
     - Place
   * - 0
     - SRAM read (address sampled)
     - Output banks, at the spine edge of the panel
   * - 1
     - Panel output register, first weight
     - Panel, at the spine edge
   * - 2
     - Column capture
     - Spine, beside the panel's column
   * - 3
     - Merge, eight panels to one output
     - Spine, middle
   * - 4
     - Output register
     - Spine, east end

The second weight of the word reaches the output register at edge 5. The
column captures sit over their column's bank pins, so the hop from a panel to
its capture is short and the long hops start from a register: from the outer
columns' captures to the merge (about 140 um from column 0 and 185 um from
column 3) and from the merge to the east end (about 200 um), all well within one
cycle on repeated wire.

Ready from the beamformer is registered at the east end. The crossbar issues a
read only when the east-end buffer has room for every weight in flight, so a
stall never drops or repeats a weight. The read loop (issue, panel input flop,
SRAM, panel output flop, column capture, merge, output register and the free
count back) is about eight cycles, so each output buffer holds at least ten
weights to keep one weight a cycle flowing. A buffer of two would cut the
throughput to about one vector per 256 cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 24 30

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Pin
     - Reaches
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - West edge, southwest corner
     - Top and all panels
   * - ``reg_clk``
     - 5.0 ns
     - 10 ns
     - West edge
     - Register side of ``register_port``

The two clocks are asynchronous in both modes, and the only paths between them
are the register crossing and the reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Domain
     - Action
   * - ``core_rst_n``
     - ``core_clk``
     - Asynchronous at the pin, active low. Synchronized on both edges, held
       for at least 16 cycles, and sent through relay flops of equal depth to
       the panels and to the core flops of the top.
   * - ``reg_rst_n``
     - ``reg_clk``
     - Asynchronous at the pin, active low. Synchronized on both edges. Resets
       the register side of the port and returns the crossing to idle.
   * - ``rst_n``
     - ``core_clk``
     - Panel port. Synchronous, active low, from the end of the relays.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Setting
   * - ``func``
     - ``scan_en`` at 0, ``core_clk`` at 1.0 GHz and ``reg_clk`` at 200 MHz
   * - ``shift``
     - ``scan_en`` at 1 by case analysis, both clocks at 100 MHz

Reset sequencing
~~~~~~~~~~~~~~~~

Both edges of each reset pass through a synchronizer on the clock of its
domain, so the logic enters and leaves reset on a clock edge and no output
moves between edges. Registers other than the synchronizer stages use
synchronous resets, so each of them can be a scan flop.

For ``core_rst_n``, a counter behind the synchronizer holds the reset for at
least 16 cycles, so a short pulse still clears everything in flight. The
stretched reset then passes through relay flops of the same depth to all eight
panels and to the top's core flops, so the top and the panels enter and leave
reset in the same cycle. ``weight_in_ready`` is a flop that is cleared straight
from the synchronizer output, ahead of the relays. It therefore falls within
three cycles of the pin (two synchronizer stages and the flop), before the
logic behind it is reset. It is released from the end of the relays, so it
rises in the first cycle in which every panel is out of reset.

For ``reg_rst_n``, ``reg_ack`` is a flop that is cleared from the synchronizer
output and falls within three ``reg_clk`` cycles of the pin. Each side of the
crossing sees the other domain's reset through a synchronizer, so a reset of
either domain returns the crossing to idle on both sides.

Register crossing
~~~~~~~~~~~~~~~~~

When ``reg_req`` rises, the register side takes the address, write flag and
data into ``reg_clk`` flops, where they stay until the access is over, and
toggles a sequence bit. The core side sees the new sequence bit through a
synchronizer, takes the held fields, and performs the access on a local
register or over the table access bus. It then returns the sequence bit as its
acknowledge, with the read data held in ``core_clk`` flops. The register side
raises ``reg_ack`` only when the returned bit matches its current access, so an
acknowledge from before a ``reg_clk`` reset is never taken for a later request.

``reg_ack`` and ``reg_rdata`` come from ``reg_clk`` flops and stay until
``reg_req`` falls, whatever the core domain does meanwhile. The core side does
not acknowledge while it is in reset. An access that has not been acknowledged
when a core reset starts is sent again once the core leaves reset, and an
access that has already been acknowledged is not repeated.

At the rated clocks the times of the interface specification follow from the
stages. The register side sends the request at the first ``reg_clk`` edge that
sees ``reg_req``, and the core side takes it at most 4 ``core_clk`` cycles later
(two synchronizer stages, the phase between the clocks, and one more cycle should
the first stage miss it). The top's own registers answer in the next cycle. A
table access of the farthest panel takes up to 15 cycles: four request relay
stages, the panel's input flop, the table request, one cycle waiting for the
staging buffer, the SRAM read and one read register, the panel's output flop,
four answer relay stages and the acknowledge flop. The acknowledge
is thus up at most 19 ns after the request went out, before the fourth
``reg_clk`` edge after it (20 ns), and ``reg_ack`` rises three edges after the
one that samples it. Counted from the edge at which the master raised
``reg_req``, that is at most 8 cycles, and 5 or 6 for the top's own registers.
After a core reset the register side sends nothing until it has seen
``core_running`` rise, at the same edge as ``weight_in_ready``, two or three
``reg_clk`` edges later, so an access that starts within 4 ``reg_clk``
cycles of ``weight_in_ready`` rising may take longer.
At lower frequencies the first stages may each miss by a cycle and the
handshake of the access before may still be settling, which gives at most 8
``reg_clk`` cycles plus 23 ``core_clk`` cycles. Neither bound holds for an
access during which ``core_rst_n`` falls: one that the core side has not
acknowledged before the reset reaches it is sent again only once the core
leaves reset, and the core reset alone lasts at least 16 ``core_clk`` cycles.
Both bounds therefore hold for every access but the first after a register
reset, one during which ``core_rst_n`` falls, and one that starts during a core
reset or within 4 ``reg_clk`` cycles of ``weight_in_ready`` rising at its end.
``make check-port-rules`` times
every access of the bench runs that the rule covers: 5 to 8 cycles for the 4,583
panel accesses and 5 for the 224 others (run ``port-rules-1``).

An acknowledge raised just before a core reset reaches the crossing's early
reset (at most 4 cycles after the pin) still becomes ``reg_ack`` if the register
side samples it at least one edge before it samples ``core_running`` low. That
puts ``reg_ack`` at most 25 ns after ``core_rst_n`` falls, within 6 ``reg_clk``
cycles, while the core domain is in reset.

Both clocks may run slower than rated, within two limits of the crossing. A
core reset holds ``core_running`` low for at least 19 ``core_clk`` cycles (the
synchronizer, the 16-cycle stretch and the relays), and the register side must
sample it to withdraw an access in progress; otherwise the core side waits for
that request to fall and the register side for its acknowledge. ``reg_clk``
must therefore run faster than a nineteenth of ``core_clk``. A register reset
must reach the core side and come back: a pulse of two ``reg_clk`` periods
leaves the synchronized reset low for at least one period, the core side's copy
follows up to 3 ``core_clk`` cycles later, and the register side samples that
copy low at its next edge only while 3 ``core_clk`` periods are shorter than one
``reg_clk`` period. With ``core_clk`` below four times the frequency of
``reg_clk`` the pulse must be three ``core_clk`` periods longer, and
``core_clk`` must run throughout.

Scan
----

Each panel has two chains, so the eight panels have 16. The top has 16
``core_clk`` chains (``scan_in[15:0]``), each made of a segment of top flops
followed by one panel chain, and one ``reg_clk`` chain (``scan_in[16]``). The
chains are stitched after placement, and the RTL ties ``scan_out`` low.

No chain mixes clocks. The synchronizer stages are kept out of the chains, so
no chain ends on the first stage of a synchronizer. ``scan_en`` reaches the
scan flops through a buffer tree and not through a register, because a
registered enable would make the first shift cycle a capture. The clock gates
in front of flops take ``scan_en`` on their test enable, so all scan flops are
clocked during shift. The SRAM clock gates have their test enable tied low
instead.

Floorplan
---------

The die is a near 2:1 rectangle with the panels in two rows of four. The north
row is mirrored about the x axis (``MX``), so the pin edge of each panel faces
the spine that runs east to west between the rows. The spine holds all of the
top logic: the parser and register port at its west end, the broadcast relays
and column captures along it, the merge in the middle and the output stage at
the east end. A panel's bank pins lie about 72 um in from its west edge, and
each column's captures are fenced into the stretch of spine over them. The
west, middle and east stretches take columns 0, 1 and 3, and column 2 has a
stretch of its own (0.64 to 0.72 of the core width). Channels between the
panels of a row are plain routing channels, with no cells placed in them. Panel
outlines and the die are fixed at RTL freeze.

Sizes
~~~~~

The first sizing uses 0.13 um\ :sup:`2` a cell and the macro outlines of the
kit (estimate).

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Panel content
     - Calculation
     - Area (um\ :sup:`2`)
   * - Standard cells
     - 26,000 x 0.13
     - 3,380
   * - ``fakeram7_256x34``
     - 1 x 8.93 x 42.0
     - 375
   * - ``fakeram7_64x28``
     - 2 x 14.63 x 6.0
     - 176
   * - ``fakeram7_128x64``
     - 2 x 16.72 x 21.6
     - 722
   * - Total
     -
     - 4,653
   * - Outline at 53% utilization
     - 4,653 / 0.53
     - 8,779

A square outline of 94 by 94 um (8,836 um\ :sup:`2`) holds that at 52.7%. With
10 um channels (the limit is 12 um), a 20 um spine and a 4 um margin on each
side, the die is 4 x 94 + 3 x 10 + 2 x 4 = 414 um wide and
2 x 94 + 20 + 2 x 4 = 216 um high, a ratio of 1.92 to 1. The top's 14,000 cells
need about 1,820 um\ :sup:`2`, about 22% of the 406 by 20 um spine, which leaves
room for relay buffers and the repeaters of the long nets. Utilization is
counted as standard cells and macros over the core area, on the scan netlist at
global placement.

The first synthesis replaced these estimates. At LANES = 5 the panel's scan
netlist holds about 3,520 um\ :sup:`2` of cells (each flop counted at its scan
twin's area), so the outline for 53% is 95.202 by 95.040 um of core inside a
1.08 um margin, a die of 97.362 by 97.200 um, which placed at 53.7% with scan
and repair. The top then comes to 428.976 by 223.560 um (1.92:1), with
10.206 um channels (10 um rounded up to the 0.432 um column step) and a
20.52 um spine. The top itself synthesized at 5,819 cells, well below the
estimate, so its spine is about 7% full. These outlines are fixed at RTL freeze.

.. code-block:: text

             west                                              east
           +--------------------------------------------------+
           | +--------+  +--------+  +--------+  +--------+   |
           | |   P4   |  |   P5   |  |   P6   |  |   P7   |   |  north row, MX
           | +---c----+  +---c----+  +---c----+  +---c----+   |
   in, reg > parser      relays   merge    relays     output  >  out0, out1
           | +---c----+  +---c----+  +---c----+  +---c----+   |
           | |   P0   |  |   P1   |  |   P2   |  |   P3   |   |  south row, R0
           | +--------+  +--------+  +--------+  +--------+   |
  core_clk +--------------------------------------------------+

   c: panel clock pin, at the middle of the spine edge

Pins
~~~~

The weight input, the register port, both clocks, both resets and the scan
ports are on the west edge, with ``core_clk`` at its south end. The weight
outputs are on the east edge. A panel has all its signal pins on its spine
edge, which is its north edge in the panel's frame. The clock pin sits in the
middle of that edge, the broadcast and table access pins west of it and the
bank pins toward its east end. The panel has 155 pins besides its supplies on a 94 um
edge, about 0.6 um apart, and the die has 188 pins on the 216 um west edge and
68 on the east edge.

Inside a panel
~~~~~~~~~~~~~~

The SRAMs stand at the panel edges with their pin edge (the left edge, on M4)
toward the logic. The two output banks sit at the east end of the spine edge,
beside the bank pins, and the two beam banks at its west end, beside the
broadcast pins and mirrored about the y axis so their pins face east. The
calibration SRAM stands in the west corner of the far edge, mirrored in the
same way. The MAC lanes fill the middle.
Renormalize lies between the calibration SRAM and the output banks, and a
cluster of spare cells, flops included, with some free space is placed beside
its rounding module from the first layout.

.. code-block:: text

   north (spine edge):  beam and table pins   clock pin   bank pins
   +-----------------------------------------------------------+
   | beam bank 0 |                                |  output    |
   | beam bank 1 |                                |  bank 0    |
   +-------------+     twiddle and MAC lanes      |            |
   |                                              |  output    |
   |  beam register                               |  bank 1    |
   +-------+                                      +------------+
   |       |                                                   |
   |  cal  |   calibrate         renormalize, rounding         |
   | table |                     spare cells                   |
   |       |                                                   |
   +-------+---------------------------------------------------+
   south (far edge)

Clock tree
----------

``core_clk`` enters at the southwest corner, and most loads lie far from it.
The top builds the trunk. It runs north from the pin to the spine, east
along the spine to the middle, and from there through a balanced tree to the
two quarter points, the four column centres and each panel's clock pin. A
column centre feeds the north and south panel of its column, whose pins face
each other across the spine. The spine flops hang on the same last level
through local clusters, so they reach the same insertion as the panel flops.
The SRAM clock gates are hung on the register tree one level above a leaf, so
that the SRAM clock pins share its insertion (`SRAM clock gating`_). The
``reg_clk`` tree serves only the west end of the spine and is short.

From the pin, the trunk to any panel pin is about 108 um north, 207 um east,
104 um to a quarter point, 52 um to a column centre and 10 um to the pin,
about 480 um of wire. With a repeater about every 60 um and about 30 ps a stage
at the slow corner, the top's share comes to about 280 ps (estimate). Inside a
panel the farthest flop is about 140 um from the clock pin, and five levels
including the clock gate fit in about 250 ps (estimate).

Skew is the latest late-derated arrival less the earliest early-derated arrival
over all register and SRAM clock pins of both levels. It gives no credit for
a common path, so the 5% derates act on the whole insertion and not only on the
part below a branch. The earliest arrival is the latest one less the spreads,
scaled by 0.95/1.05. The derate alone then costs
530 x (1 - 0.95/1.05) = 50.5 ps, and the spreads count at 0.905 of their
size.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget (slow corner, late-derated arrivals)
     - Value
   * - Top, ``core_clk`` pin to panel clock pin
     - 280 ps (estimate)
   * - Panel, clock pin to any register or SRAM
     - 250 ps (estimate)
   * - Insertion, latest arrival
     - 530 ps, limit 595 ps
   * - Spread inside a panel
     - 28 ps
   * - Spread among panel pins and spine registers
     - 22 ps
   * - Earliest arrival, (530 - 50) x 0.95/1.05
     - 434.3 ps
   * - Skew, both levels, 530 - 434.3
     - 95.7 ps, limit 100 ps

That leaves 4.3 ps. The two spreads together may grow to (100 - 50.5) / 0.905 =
54.7 ps at most. Note that every picosecond of insertion adds 0.095 ps of skew
through the derate, so with 50 ps of spread the skew limit caps the insertion
at 575 ps, below the 595 ps limit. Insertion and skew are measured flat at
every corner. The panel's timing views are written one corner a session from
constraints without ``set_driving_cell``, so that the 25 ps of the clock port's
driver is not counted into each arc at the top. Hold between spine flops and
panel flops is checked flat with the derates in both directions.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 12 18

   * - Level
     - Rails and straps
     - Supply pins
     - IR share
     - At 0.7 V
   * - panel
     - M1 and M2 rails, straps on M3, M5 and M6
     - VDD and VSS on M6
     - 1.0%
     - 7 mV
   * - expander
     - Same in the spine, M7, M8 and M9 straps over the whole die
     - VDD and VSS on M9
     - 2.0%
     - 14 mV

The top reaches the panels' M6 pins through its M7 straps. The top carries the
current of all eight panels down from M9, while the current of a panel travels
less than 100 um, so the top takes the larger share of the 3% static drop. The
panel share counts from its M6 pins, the top share from its M9 pins to the
panel pins and the spine cells, and the two add to 3% (21 mV). The top is fed
along its M9 straps, where the chip grid lands on them. The specification
gives the SRAMs 2.0 mW for each 256x34 or 128x64 and 1.0 mW for each 64x28 for
the analysis, 8.0 mW a panel and 64 mW in all. The sign-off drop analysis
takes the SRAMs' power from their own Liberty views at the activity of the
workload run. Each SRAM is clocked only when it is accessed, and its Liberty
figure is about 3.3 mW a panel, below the estimates. The drop is therefore
also computed with the estimates added to each SRAM, as described under `SRAM
clock gating`_, so it is checked on a basis no lower than the specification's.
The
SRAM views are typical only, so these figures, and the drops computed from
them, are estimates. Logic power comes from the same workload run.

Layers and threshold voltages
-----------------------------

Signals use M1 to M6 in a panel and M1 to M7 in the top, and M8 and M9 carry
power only. LVT is the base library for logic and for the clock tree. SLVT is
used only where timing needs it, at most 28% of the cells of each level, counted
by the project's own script. RVT may be used where it saves leakage.

Rounding
--------

Renormalize rounds half to even. It first finds the block exponent over the 16
weights, then shifts and rounds one complex weight a cycle in a separate
module between two register stages, with the full-precision value registered at
its input. The change touches only that module's fan-in cone (guard and sticky
bits, two 12-bit incrementers and a clamp), about 10 um\ :sup:`2`
(estimate). The budget is 2% of the panel's cell area, 0.02 x 3,380 =
68 um\ :sup:`2` on the first figures. Rounding all 16 weights at once would cost
130 to 160 um\ :sup:`2` and miss it.

Rounding can carry a mantissa past 2047. For example, 4095 shifted by one is
2047.5, which rounds to 2048 and would wrap to -2048 in 12 bits. The block
exponent is chosen earlier and cannot be raised at that point, so the module
saturates the mantissa at 2047 in the same stage, as the interface
specification states. At the negative end rounding only adds to the truncated
mantissa, which the block shift already keeps at -2048 or above, so the lower
clamp still acts only where the exponent saturates.

Release 1.0 made this change as an ECO on the closed panel, with spare cells
beside the module, for 26.21 um\ :sup:`2` of changed cells (0.71% of the
panel). Since release 1.2 it is part of the RTL and is laid out with the rest.

The testbench reads data that the model writes for round half to even, kept in
``tests/cases/half_even``, and has one directed run, ``rounding``. That run
programs its own calibration entries so that the element values fall on exact
ties at every shift the design can apply (1 to 5, since the element values stay
below 2\ :sup:`16` in magnitude), one LSB either side of them, at the carry
into 2048 and at the -2048 end, in I and in Q, and it repeats vectors with a
saturated exponent. The model counts these cases when it writes the run and
stops if any is missing. The truncation data of the frozen design stays in the
other folders of ``tests/cases``.

SRAM clock gating
-----------------

Without gating every SRAM is clocked on every cycle, and the SRAM clocks take
most of the power. At the workload run a panel of release 1.0 drew 16.78 mW and
the block 138.35 mW (run ``make-signoff-3``). The Liberty view of each SRAM
charges 1.345 pJ for each clock edge, 2.69 pJ a cycle, so five SRAMs at 1 GHz
draw 5 x 2.69 pJ x 1 GHz = 13.45 mW. With 0.65 mW of leakage (129 uW a macro)
the SRAMs take 14.1 mW of the panel's 16.78 mW. Each SRAM's clock therefore
passes a clock gate that its chip enable opens, so that an SRAM is clocked only
in cycles in which it is read or written.

The accesses follow from the 64-cycle vector. The calibration table is read 16
times, once for each element. The writer's beam bank takes 16 beam writes, and
the reader's bank gives 16 reads, because the beam register is loaded once a
vector. The output banks take 8 writes and give 8 reads between them, one word
for two weights. That makes 64 accesses a vector, and the five SRAMs draw
64 x 2.69 pJ / 64 ns = 2.69 mW of clock power, 3.3 mW with leakage.

.. list-table::
   :header-rows: 1
   :widths: 30 8 18 22 22

   * - SRAM
     - Count
     - Accesses a vector
     - Ungated (mW)
     - Gated (mW)
   * - ``fakeram7_256x34``, calibration table
     - 1
     - 16
     - 2.82
     - 0.80
   * - ``fakeram7_64x28``, beam banks
     - 2
     - 32
     - 5.64
     - 1.60
   * - ``fakeram7_128x64``, output banks
     - 2
     - 16
     - 5.64
     - 0.93
   * - All five
     - 5
     - 64
     - 14.1
     - 3.3

The rest of the panel draws 16.78 - 14.1 = 2.68 mW, so a gated panel comes to
about 6.0 mW. The top's own logic draws 138.35 - 8 x 16.78 = 4.1 mW, and the
block comes to about 8 x 6.0 + 4.1 = 52 mW. The power goals are 8.0 mW a panel
and 70.0 mW for the block at the workload run. The figures rest on
typical-only SRAM views and on the activity of a zero-delay simulation, so they
are estimates.

The estimate of about 6.0 mW counts the SRAMs at full rate but the rest of the
panel at its average over the workload run, most of which is register setup
with the datapath idle. Measured over the steady traffic of that run alone (31
vectors, one in 64 cycles; run ``power-traffic``), the SRAMs of a panel draw
3.19 mW, as estimated, but the rest of the panel draws 10.5 mW, since its
datapath switches in every cycle at full rate: the five MAC lanes alone draw
6.8 mW. In release 1.2 a panel draws 13.62 mW and the block 114.6 mW at that
traffic (run ``make-signoff-6``), above the goals of 8.0 and 70.0 mW, which are
stated for the workload run and met there at 3.41 and 31.48 mW
(``runs/power.rst``, Power at full rate).

Gate and its place
~~~~~~~~~~~~~~~~~~

Each SRAM wrapper passes its clock through the project's clock-gate wrapper, an
ICG cell whose enable is the SRAM's chip enable and whose test enable is tied
low. The macro still sees the chip enable. A cycle with the enable low is a
cycle without a clock edge, and the macro model holds its read data in both
cases, so the function at the ports is the same as without the gate.

Each SRAM clock pin is driven by a buffer of its own, ``clkbuf_sram``, a copy of
the nearest ungated leaf buffer of the register tree, so that the pin reaches
the registers' insertion. The gate goes ahead of ``clkbuf_sram`` and takes its
clock one level higher, from the net that feeds that leaf buffer, and it is
placed beside the leaf's driver. The gate's delay then stands in for the
driver's. The gate cannot drive the SRAM pin itself, because an ICGx1 driving
the 25 fF SRAM clock pin takes about 154 ps at SS with a 314 ps slew, over the
SRAM's 227 ps maximum transition.

The clock stage sizes each gate from ICGx1 to ICGx5 so that its SRAM pin lands
nearest the arrival at a register of the same leaf at SS. The ICG cells with
the DC suffix are not used. Their clock pin is 5.7 fF at SS against 2.1 fF, and
the extra load slows the tap net, which the gate shares with other sinks of the
tree.

Clock budget
~~~~~~~~~~~~

The SRAM clock pins sit near the late end of the flat tree, so delay in front
of an SRAM goes almost straight into insertion and skew. Because the gate takes
its clock one level higher, its clock pin arrives about 70 to 80 ps before its
SRAM's clock pin at SS. The chip-enable paths are timed to the gate's clock pin,
by the setup check of the ICG cell on its enable input, and so have those 70 to
80 ps less than a path to the SRAM pin. The insertion and skew budgets of the
`Clock tree`_ section stand, and both are measured flat.

Reset and scan
~~~~~~~~~~~~~~

No SRAM is accessed while the core is in reset, so the SRAM clocks stop for the
whole reset. With the test enable tied low, the gate follows the chip enable
alone in scan shift too. No SRAM is on a chain, but the chip enables come from
scan flops, and the shifting data can enable and write an SRAM. SRAM contents are therefore not kept across scan shift. Only the
calibration table holds configuration, since the beam and output banks hold
vectors in flight, and the interface specification asks software to write the
table again after scan shift.

Drop analysis
~~~~~~~~~~~~~

Gated, the SRAMs' Liberty power at the workload run falls below the
specification's estimates for the drop analysis, 3.3 against 8.0 mW a panel.
Each level therefore has a second sign-off configuration for the drop. It
includes only that level's limits and adds the estimate to each SRAM (2.0 mW for
each 256x34 or 128x64 and 1.0 mW for each 64x28), so the SRAM power there is the
gated Liberty power plus the estimate and never lower than the estimate. The
top's second configuration counts each panel at the figure of the panel's
second configuration, which therefore runs whole, since the top takes a
panel's power only from a whole run. The summed drop check takes both the
plain and the second runs, and checks that each top counted its panels at the
power of the panel run beside it. The limits stay 1.0% for the panel, 2.0% for the top and 3% in
all.

The power goals are judged only on the plain configurations. The estimates are
power that the panel does not draw, and with them a panel would come to at least
2.68 + 8.0 = 10.68 mW, over its goal.

Checks
~~~~~~

The project's flat clock check reads every SRAM clock pin with the registers at
SS, TT and FF, and flat timing reads the gating check of each enable at SS and
the hold at the SRAM inputs at FF. The summed drop check takes both the plain and
the drop configurations.

Verification
------------

A bit-exact reference model, written from the interface specification before
the RTL, gives the expected outputs. The self-checking top-level testbench is
written from the same specification independently of the RTL, and tests each
panel where it stands. Each finding of the design review has a run or a script
that covers it (see *Launceston-BWE design review*).

The testbench reads the design's outputs as they stood at the falling edge
before each rising edge, and drives its inputs at the falling edge, so that
every simulator sees the same cycles whatever order it gives the processes
woken by a clock edge. Before it starts, it counts the words of each data
file against ``sizes.hex`` and stops with ``BENCH FAIL`` on a missing or short
file.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - ``workload``
     - Sustained traffic with both readys high, exponents varying from vector
       to vector, a non-identity map and full-scale beams. Prints
       ``cycles_per_vector`` and gives the activity for power.
   * - ``stalls``
     - One output held not-ready until every bank fills, then released. Each
       vector comes out once, in order.
   * - ``calwrite``
     - Calibration writes during traffic, back-to-back vectors of one beam, a
       ``CAL_HI`` without its ``CAL_LO``
   * - ``refused``
     - Codebook and map writes during traffic, enable with a map that is not a
       permutation
   * - ``core_reset``
     - Core reset alone in mid-traffic, a one-cycle pulse, a reset during a
       register access and between the two halves of a calibration write, with
       valid held high, and an access in the first cycle after the reset ends
   * - ``reg_reset``
     - Register reset alone during a table write, then a write in the first
       cycle after it ends
   * - ``malformed``
     - Each kind of malformed word, a header cutting a vector short, more than
       four aborted vectors in a row followed by good vectors, and a good header
       inside an open vector with ``ENABLE`` at 0, which aborts it and opens
       nothing
   * - ``saturation``
     - ``INPUT_ERRORS`` held at its maximum by a flood of invalid words
   * - ``rounding``
     - Element values on rounding ties at every shift, their neighbours and
       both clamps
   * - ``open_vector``
     - Complete vectors leave within the interface's bound while a later
       vector stays open for thousands of cycles, with ``ENABLE`` cleared and
       left set, a shared copy that gives way to the open vector's beams, and
       one-beam vectors offered in each cycle around the fall of ``ENABLE``
   * - ``scan_shift``
     - 2,200 shift cycles at 100 MHz with vectors in flight, then both resets,
       the tables written again and correct vectors; no assertion may fire

Scripts of the project cover what the sign-off command does not measure: a
flat clock check of insertion and skew across both levels at every corner, a
return-path latency check from the SRAM read to the output register for the
farthest panel and both weights of a word, a scan shift simulation through all
17 chains, a four-state simulation in which no control output is unknown after
reset, and the SLVT share of each level. The sign-off
command checks the static IR drop of each level against its share.
