Froghopper-JTX specification
============================

Froghopper-JTX turns protobuf field records into JSON text for the RPC
gateway of our SmartNIC. One block serves one 400GbE port. Four record
streams enter on the west edge from the packet parser, and four AXI4-Stream
text streams leave on the east edge toward the DMA queues. The block is
built in ASAP7 at 1.0625 GHz (941 ps) as eight placements of one hardened
lane partition, ``jtx_lane``, around a spine of shared logic in ``jtx_top``.

What can be seen at the ports (record, descriptor and text formats, ordering
and reset rules) is given in ``doc/interface.rst``, and this document does
not repeat it. The failing cases found when the plan was reviewed are
listed in ``doc/design_review.rst`` and are referred to by their Id (R1 to
R14, C1 to C5).

.. list-table:: Levels
   :header-rows: 1
   :widths: 14 34 16 16

   * - Level
     - Contents
     - Planned cells
     - SRAMs
   * - ``jtx_lane``
     - one transcoder lane, hardened once and placed eight times
     - 24,000
     - 6 ``fakeram_256x128``
   * - ``jtx_top``
     - spine logic and eight ``jtx_lane``
     - 14,000 of its own
     - 48, all inside lanes

The planned size is about 206,000 cells in all. Review R10 showed that it
leaves out the top's edge and FIFO registers and the hold buffers at the
SRAM inputs, so the figures from the first synthesis replace it (see
`Estimates`_).


Data flow
---------

A stream's records go to two lanes. Message k of stream s goes to lane
2s + (k mod 2), counting from reset and leaving config messages out. Each
lane turns its records into JSON tokens, packs the text into its own 16 KB
ring, and reads it back 32 bytes a cycle. The station of column s merges the
text of lanes 2s and 2s+1 by taking whole messages in turn, passing the turn
at each ``tlast``, so egress order equals ingress order without sequence
numbers. A lane whose turn it is not waits, however much text it holds.

Config messages arrive in band on stream 0, as pairs of CONFIG records that
each write one descriptor entry. The west edge copies every config record
onto a broadcast bus along the spine to stations 1 to 3. Each station
inserts a pair into the record streams of both its lanes, back to back, only
once both halves have arrived, and on streams 1 to 3 only at a message
boundary of its own stream. Station 0 takes its pairs in band from its own
record FIFO, so on stream 0 a write takes effect exactly at the config
message's place. Inside a lane, config records travel in the record stream,
so every lookup sees exactly the writes that came before it (R6, C1).

The pairing gives each stream two front ends and two rings, so a lane can
format one message while its partner's text for the message before still
drains. The merge passes the turn in the cycle after the ``tlast`` beat, so
no egress cycle is lost at a message boundary.


Rates and workload
------------------

Each stream sustains one record and 32 text bytes a cycle. At 1.0625 GHz
that is 34 GB/s a stream and 136 GB/s for the four.

The rate depends on message length because of beat framing. Every message
starts on a fresh beat and a beat never holds bytes of two messages, so a
message of n bytes costs ceil(n / 32) beats. A 257-byte message takes 9
beats, which is 257 / 288 = 89% of 32 bytes a cycle. A message of about
1 KB whose length falls anywhere within a block wastes 15.5 bytes on average,
so framing alone costs about 1.5%. The rate goals of the lane and the top
are therefore stated on defined workloads, which are given with the goals in
the interface document (Froghopper-JTX interface, Latency and rate).

The top testbench's ``workload`` run (cases from ``model/gen_top_cases.py``)
runs the top workload and prints ``FIGURE egress_bytes_per_cycle``. The
lane testbench's ``workload`` run (cases from ``model/gen_lane_cases.py``)
runs the lane workload and prints ``FIGURE text_bytes_per_cycle``, and
on the lane as built (eight formatter stages) it measures 31.20. The back
half of the lane alone (``tests/unit/back``) reaches 31.07, 31.53 and 31.10
bytes a cycle on 1 KB messages of 24/40, 36 and 41-byte tokens, and 32.00 on
one endless message.


Lane
----

A lane is one pipeline from ``rec_`` to ``text_``. All stages from decode to
token assembly move together on ``advance``, which is computed from registers
and freezes every stage while the byte packer cannot take a token piece. The
front half (ingress, descriptor table, formatters and token assembly) runs at
one record a cycle. The back half (packer, scatter, ring and egress) runs at
32 bytes a cycle.

Token assembly forms seven copies of ``advance``, one for each group of loads
(ingress, descriptor table, each of the three formatters, the side stages and
the nesting state). Each copy is a few gates on its own copies of the
registers behind it, and synthesis keeps them apart, so that no copy needs a
fanout tree in front of a clock gate or an SRAM pin.

.. list-table:: Lane stages, counted from the edge at which ``rec_`` takes a record (edge a)
   :header-rows: 1
   :widths: 22 22 10 46

   * - Stage
     - Unit
     - Loads at
     - Holds
   * - input register
     - ``jtx_lane_ingress``
     - a
     - the record, reserved bits dropped
   * - queue
     - ``jtx_lane_ingress``
     - a+1
     - two records behind the input register
   * - D, decode
     - ``jtx_lane_ingress``
     - a+2
     - decoded slot and formatter inputs, hex image of a float
   * - F1 to F4
     - ``jtx_token_asm``, formatters
     - a+3 to a+6
     - record flags beside the formatters
   * - F5
     - ``jtx_token_asm``
     - a+7
     - descriptor address, read at the next edge
   * - F6
     - ``jtx_token_asm``
     - a+8
     - SRAM output, token rules and nesting state
   * - F7
     - ``jtx_desc_table``, ``jtx_token_asm``
     - a+9
     - entry register, head build
   * - F8
     - ``jtx_token_asm``, formatters
     - a+10
     - head text and lengths, formatter outputs
   * - T1
     - ``jtx_token_asm``
     - a+11
     - value placed after the head
   * - T2
     - ``jtx_token_asm``
     - a+12
     - closers appended, drives ``tok_``
   * - packer
     - ``jtx_text_packer``
     - a+13
     - piece taken, head block sent if complete
   * - write slot
     - ``jtx_text_scatter``
     - a+13
     - block waiting for its write turn
   * - bank write
     - ``jtx_text_ring``
     - a+14 or a+15
     - block in its bank pair
   * - bank read
     - ``jtx_lane_egress``
     - a+15 or a+16
     - read of the committed block
   * - output register
     - ``jtx_lane_egress``
     - a+16 or a+17
     - ``text_`` beat, taken at the next edge

So a one-piece token that ends a message in the block where it starts is
taken at ``text_`` 17 or 18 cycles after its record was taken at ``rec_``.
The front unit testbench (``tests/unit/front``) requires exactly
``FMT_STAGES`` + 5 = 13 cycles from ``rec_`` to ``tok_`` when nothing stalls.
The back unit testbench (``tests/unit/back``) measures 4 or 5 cycles from the
``tok_`` handshake to the ``text_`` handshake for a message end.

Ingress and decode
~~~~~~~~~~~~~~~~~~

The lane holds at most three records: the input register and a two-entry
queue. ``rec_ready`` is a flop that assumes a record arrives whenever it is
high, so no input pin is in its cone. It falls while a fourth record could
arrive without room, and it costs one cycle after a stall.

The decode stage drops reserved bits, clamps ``count`` to 16 and builds the
16-character hex image of a FLOAT or DOUBLE. The hex image then goes through
the escape formatter like a string chunk, since hex digits need no escaping.
When ``ESC_BYTES`` is below 16, a STRING chunk (or hex image) wider than
``ESC_BYTES`` goes through decode as two slots, holding the queue head for a
cycle. BYTES chunks are never split.

Descriptor table
~~~~~~~~~~~~~~~~

Two 256x128 SRAMs hold the low and high halves of the 256 entries. A lookup
reads both at the edge that leaves F5, and the entry is registered straight
off the SRAM pins at the next edge. The ``rep`` bit alone is taken from the
SRAM pin in F6, because the nesting rules of each record must see the state
left by the record before it. Config writes come from the decode stage.
Decode holds a config record while any older lookup is still in F1 to F5,
so a write and a read never meet in one cycle. That costs at most five
bubbles per pair, and the second half never waits. Descriptor SRAMs are not
reset.

Token assembly
~~~~~~~~~~~~~~

The record's kind carries the value type, so every formatter starts in the
cycle after decode, in parallel with the descriptor read (R3). The token of a
record is its head (``{``, ``,`` or ``],``, the key, ``[`` and the opening
quote or brace), its value text and its closers. Closers owed by an earlier
field go at the head of the next token, because only the next record shows
that an array or nested message has ended (R4). Each nesting level keeps a
printed bit, an array-open bit and the index of the open array's field, so
two adjacent repeated fields are told apart (C2).

A token that fits in 64 bytes goes to the packer as one piece. A longer one
goes in up to four pieces (head, value bytes 0 to 63, the rest of the value,
closers), one a cycle, while every earlier stage waits. The longest token is
147 bytes: a two-byte prefix, a 30-byte key, ``[``, the opening quote, 96
escaped bytes, the closing quote and 16 closers. It takes four pieces.

In T1 the value text is formed and shifted behind the head. The value kinds
are exclusive, so the text is an AND-OR of the three formatter outputs and
the literals (``true``, ``false``, ``null``), each gated by a one-hot kind
flag. The flags are registered once for every 8 value bytes, and the shift
amount (the head length) and the flag that selects the upper value bytes are
registered once for each 8-byte slice of the 64-byte window, eight copies in
all. Synthesis keeps every copy, so no select net drives more than about 64
loads. Before this split, the worst paths of the placed lane ran from
``advance`` and from the shift selects, each with a fanout over 2,000, into
the value text mux.


Formatters
----------

Each formatter has a fixed latency of ``FMT_STAGES`` = 8 stages, which
``jtx_lane`` sets, and its stages move on its own copy of ``advance``. A
value presented at an advance edge appears on the outputs after exactly
eight more, and the outputs are registers.

.. list-table:: Formatters
   :header-rows: 1
   :widths: 20 16 64

   * - Unit
     - Output
     - Operation
   * - ``jtx_fmt_decimal``
     - up to 20 bytes
     - sign and magnitude (zigzag decode for SINT), then a double dabble over
       the 64 magnitude bits spread over the stages, then leading zeros
       dropped, sign placed and text left-aligned
   * - ``jtx_fmt_base64``
     - up to 24 bytes
     - one 16-byte chunk plus one or two bytes carried from the chunk before
       (R13), in groups of three, with ``=`` padding on the last chunk
   * - ``jtx_fmt_escape``
     - up to 6 x ``ESC_BYTES``
     - each byte becomes 1, 2 or 6 characters (``\"``, ``\\``, ``\u00XX``)
       and the results are packed behind one another

The decimal formatter carries the most logic of the three. Each digit of the
dabble is held as 2a + b, where b is the carry it took in the step before and
a is coded in three bits, so one step needs only the digit's own four bits
and carries never ripple. Digits that cannot yet hold a carry are tied low
and fold away. The dabble steps are spread over the stages by cost, with the
sign stage and the final alignment counted as steps, so each stage has about
the same depth. We chose the dabble over digit groups split off by reciprocal
multipliers because it needs no multiplier.

At six stages the decimal formatter was the critical unit of the placed lane,
so the lane now gives it eight. The first stage does the sign and 6 dabble
steps, the six middle stages 9 or 10 steps each, and the last stage the final
step and the alignment. The base64 and escape formatters take the same
``FMT_STAGES``, and so does ``jtx_token_asm``, whose side stages carry the
record flags for ``FMT_STAGES`` - 1 = 7 stages (F1 to F7 above). The
descriptor address, the token rules and the head build use the last three of
them, so the head is ready together with the formatter outputs whatever the
depth. All three formatters must keep the same latency and the output widths
above, which ``jtx_token_asm`` assumes.

Escape width
~~~~~~~~~~~~

``ESC_BYTES`` is the number of string bytes escaped a cycle. It may be 8 to
16. At 16 a string chunk takes one cycle. Below 16 a full chunk goes as two
slots, so long strings and floats take two cycles a record and run at half
rate. The escape formatter's output, and so the widest value, is
6 x ``ESC_BYTES`` bytes. The value is set from the first synthesis as the one
that brings ``jtx_lane`` nearest its planned size, from the cell counts at
8, 12 and 16 that the flow's ``lane-esc-counts`` target records in ``runs/``.


Text ring
---------

The text ring is 16 KB in four 256x128 banks, kept as 512 blocks of 32
bytes. Block b is words 2b and 2b+1 and lives in bank pair b mod 2 (pair 0 is
banks 0 and 1, pair 1 is banks 2 and 3), at address (b / 2) mod 256 in both
banks of the pair. Every block is written exactly once a lap, whole, and read
exactly once, whole. So every text beat is one block.

A block that holds a message end, or that the age limit cuts, is padded to
its end. Its bytes after the cut are never sent, and the next text starts at
the next block. So every message starts at a block boundary and a message
end always closes its beat.

.. list-table:: Ring pointers (all reset to 0, the top bit of each is the lap bit)
   :header-rows: 1
   :widths: 22 18 18 42

   * - Pointer
     - Unit
     - Width
     - Meaning
   * - ``accept_pointer``
     - packer
     - 15 bits, bytes
     - ring position of the next byte taken from ``tok_``, moved to the next
       block boundary after a cut
   * - ``head_block``
     - packer
     - 10 bits, blocks
     - next block to send to the scatter
   * - ``commit_block``
     - ring
     - 10 bits, blocks
     - every block below it is in its banks
   * - ``read_block``
     - egress
     - 10 bits, blocks
     - next block to read and send on ``text_``

The pointers keep ``read_block`` <= ``commit_block`` <= ``head_block`` <=
``accept_pointer`` / 32, with ``head_block`` - ``read_block`` <= 512, so a full
ring and an empty one differ in the lap bit (R7).

Packer
~~~~~~

The packer holds bytes in four 32-byte rows indexed by ring position mod 128,
with a clock gate per byte. A piece is rotated once by its start column and
written into place. ``tok_ready`` is a flop that stays high while fewer than
64 bytes are held, so a piece never overwrites held bytes. The packer sends
its head block in the same cycle that completes it, taking the arriving
piece's bytes directly, so token tails and heads share a beat (R2). The head
block is sent when it is complete, when it holds a message end, or when its
first byte has waited ``AGE_LIMIT`` = 4 cycles. The age count starts with the
block's first byte, which is its oldest, and later text does not restart it
(R5, C4). A send needs room in the ring, and a cut (message end or age) also
needs a cut credit. Message ends beyond the head block wait in a two-entry
queue, which is enough because an end closes its block and a piece is taken
only below 64 held bytes.

The running write position (``accept_pointer``) is the one true one-cycle
loop of the lane. Only the accumulate of bytes taken stays in the loop. The
rotation that places a piece is selected by the registered pointer, so it
stays out of the loop.

Bank stagger
~~~~~~~~~~~~

The banks are single-port, and the writer and reader each need one block a
cycle. ``bank_phase`` toggles every cycle. The writer owns pair
``bank_phase`` and the reader the other pair, so the two never meet on a
bank and neither arbitrates. Because consecutive blocks alternate between
the pairs, each side gets one pair in every cycle and so one block a cycle.
The idea is the staggered access order of the multicore FFT in "Design of a
64-point FFT circuit built from several small FFT circuits running in
parallel" (Design Wave design contest 2007, Student division), section 3,
where one core fetches its operands in a shifted order so that two cores
never reach for the same memory in one cycle.

The scatter keeps one write slot per pair. A block sent by the packer enters
its pair's slot and is written at the next edge at which the writer owns the
pair, one or two edges later. Blocks of one pair are two sends apart, so a
slot is always empty, or being written, when its next block arrives. Blocks
land in ring order, and the commit pointer moves on by one block at every
write. A block written at an edge is readable in the next cycle, which is
always a reader cycle for that pair.

Egress
~~~~~~

The reader issues a read of block R when it is committed, when the reader
owns pair R mod 2, and when the output register, the three-entry hold queue
and the read in flight hold at most three beats. All three terms are flops,
so ``text_ready`` never reaches the bank reads, which keeps it inside the
lane's 450 ps input budget. The pair's data comes back a cycle later, with
the bytes past the count cleared, and goes to the output register if that
loads, or else to the hold queue. Three entries are needed because a read
held back waits two cycles for its pair's next turn. With two, a ``tready``
pattern of 1,1,1,1,0 still left a cycle with nothing to send. A cut block takes its count, ``tlast`` and ``tuser`` from the
head of an eight-entry cut queue, and any other block is a full 32-byte beat
inside a message. ``tkeep`` is always a run from byte 0.

Why blocks
~~~~~~~~~~

The first ring was byte-granular. It kept an open word in a register, wrote
partial words early and again when complete, and read back through a
128-byte window with a five-level rotator. In trial synthesis that back half
came to about 30,000 cells, close to half of the lane. Padding each cut to its
block removes the open word, partial writes, re-reads, the reader's kept word
and every rotator after the packer, and the back half is now about 16,000
cells. It also removes the unaligned message starts behind R1.

The cost is ring space. Each message end or age cut leaves up to 31 bytes of
its block unused. The packer holds eight cut credits, so at most eight cut
blocks are in the ring at once and at most 8 x 31 = 248 bytes (1.5% of the
ring) are padding at any time. It costs no text rate, because a message of n
bytes takes ceil(n / 32) beats under any framing that keeps two messages out
of one beat.


Spine
-----

.. list-table:: Spine units
   :header-rows: 1
   :widths: 24 14 62

   * - Unit
     - Place
     - Job
   * - ``jtx_ingress_port`` (x4)
     - west edge
     - launch register straight from the port, credit counter for the
       station's record FIFO, registered ``ready``
   * - ``jtx_desc_broadcast``
     - west edge
     - copies stream 0 config records onto the broadcast bus, one credit
       counter per station, holds stream 0 while any could overflow
   * - ``jtx_station`` (x4)
     - column s
     - record FIFO, message-parity demux, config insertion, lane record
       register and skid, turn-taking merge, text credits
   * - ``jtx_egress_port`` (x4)
     - east edge
     - beat FIFO, output register and skid with registered ``tvalid``
   * - ``jtx_reset_tree``
     - spine
     - pipelined reset of equal depth to every register
   * - ``jtx_span``
     - spans
     - optional mid-span registers, none at ``SPAN_STAGES`` = 1
   * - ``jtx_fifo``
     - stations, east edge
     - register FIFO with a clock gate per entry and a one-hot read select

A station sits in the spine beside the pins of the two lanes of its column,
and both sides of every lane port are registered. The station's output
register drives ``rec_data`` of both its lanes, and a lane's ``rec_ready``
only decides whether that register holds. The station registers each text
beat it takes, and the lanes' ``text_ready`` come from station flops. So each
lane sees the same short path at its pins in all eight placements, and one
lane constraint set serves all eight.

The long west-east distances are covered by spans of one cycle between the
edge registers and the stations, with flow control by credits. A span carries
a record (150 bits, the reserved bits dropped), a config record (137 bits) or
a text beat (264 bits, ``tkeep`` carried as a 6-bit count), each with its
valid bit, and a one-bit credit back.

Span timing
~~~~~~~~~~~

A span path is a flop, the wire with its repeaters and at most one gate before
the FIFO entry's clock gate. From 941 ps we take 30 ps of uncertainty, up to
100 ps of skew between the two ends and about 50 ps of clock-to-output and
setup, which leaves 761 ps, or 725 ps of wire before the 5% late derate. We
plan spans at about 450 ps for 850 um of repeated M4 and M6 wire at SS, which
keeps about 275 ps in hand. The 450 ps is an estimate until the top is
placed.

The longest spans are the record span from the west edge to station 3 and
the text span from station 0 to the east edge. A station sits within its
column, near the lanes' pins, so with a lane width W and 10 um channels such
a span is about 3 x (W + 10) + W / 2 = 3.5 W + 30 um. That stays within 850 um
while W is at most 234 um. A wider lane, or a span that misses timing once
placed, gets a mid-span register by raising ``SPAN_STAGES``, which adds one
cycle each way and two credits to each loop below.

Credits and depths
~~~~~~~~~~~~~~~~~~

Every FIFO on a span is sized to its credit loop, so a stream runs at one
item a cycle and a full FIFO never overflows. The loop of an ingress port at
``SPAN_STAGES`` = 1 goes as follows, counting from a take at edge T:

#. T: the record enters the launch register and the credit is spent.
#. T+1: the record is written into the station's FIFO.
#. T+2: the station pops it into its lane register and raises its credit flop.
#. T+3: the credit reaches the port's return flop.
#. T+4: the returned credit counts, and ``ready`` is registered high.
#. T+5: the next record can be taken on that credit.

So one record a cycle needs five credits, and the FIFO holds five entries
because every credited record can land in it when the lanes stall. The other
loops follow in the same way.

.. list-table:: Credit loops and depths (S is ``SPAN_STAGES``, 1 as built)
   :header-rows: 1
   :widths: 26 16 30 28

   * - Loop
     - Credits
     - Storage
     - Why
   * - records, streams 1 to 3
     - 3 + 2S = 5
     - station record FIFO, 5
     - the loop above, 5 cycles
   * - records, stream 0
     - 4 + 2S = 6
     - station 0 record FIFO, 6
     - a config half 0 waits a cycle at the head for its half 1
   * - broadcast, per station
     - 4 + 2S = 6
     - config FIFO at stations 1 to 3, 6
     - the pair wait as on stream 0, credit returned at insertion
   * - text, per stream
     - 4 + 2S = 6
     - egress FIFO 4, skid 1, output register 1
     - credit returned when ``tvalid`` and ``tready`` meet, 6 cycles
   * - lane cut queue
     - 8
     - cut queue in ``jtx_lane_egress``, 8
     - a credit comes back 4 or 5 cycles after its send, so 5 would carry one
       cut a cycle, and 8 is the next power of two
   * - packer end queue
     - none
     - 2
     - at most one end is held when a piece arrives
   * - lane record input
     - registered ``rec_ready``
     - input register and 2-entry queue
     - ``rec_ready`` assumes a record every cycle
   * - station lane register
     - none
     - output register and 1-entry skid
     - the demux does not see the lane readies

The ingress ``ready`` counts one credit ahead, since a record may be taken at
the same edge at which the register updates. The broadcast unit does the
same for every record offered on stream 0, because any of them may be a
config record. A station may hold a config pair until its own stream reaches
a message boundary, so the source must keep the rule that a stalled stream 0
never holds back records of streams 1 to 3 (C3).

Stations
~~~~~~~~

The demux sends a data record to lane 2s + parity and flips the parity at
each ``mlast``. A config pair starts only when both halves are in the station
and, on stations 1 to 3, only outside a message. Its two records then go to
both lanes, back to back, so nothing can come between the halves. The
halves of a pair are a low half and the high half of the same index that the
station received right after it. A lone high half, and a low half that is
followed by any other record, are passed on alone, so that a broken source
can neither hang the station nor split the next pair. Stations 1 to 3 drop config records that arrive on their own
stream.

The merge takes a beat only from the lane whose turn it is, and raises that
lane's ``text_ready`` only while a text credit is left. The turn passes at
each ``tlast`` and starts at lane 2s after reset.


Latency
-------

A record accepted at ingress must have its last text byte leave egress within
36 cycles, when egress is ready throughout and the stream's ingress has not
been held back. The budget counts edges from the ingress handshake (edge 0)
to the egress handshake of the beat that holds the record's last byte. The
figures are derived from the RTL's stage counts, as built, with
``SPAN_STAGES`` = 1.

.. list-table:: Latency budget
   :header-rows: 1
   :widths: 46 12 12 30

   * - Step
     - Cycles
     - Edge
     - Unit
   * - ingress handshake, launch register
     - 0
     - 0
     - ``jtx_ingress_port``
   * - span, station record FIFO
     - 1
     - 1
     - ``jtx_station``
   * - station lane register
     - 1
     - 2
     - ``jtx_station``
   * - ``rec_`` handshake, lane input register
     - 1
     - 3
     - ``jtx_lane_ingress``
   * - queue and decode
     - 2
     - 5
     - ``jtx_lane_ingress``
   * - formatters and descriptor lookup, F1 to F8
     - 8
     - 13
     - formatters, ``jtx_token_asm``
   * - value placement and ``tok_`` register
     - 2
     - 15
     - ``jtx_token_asm``
   * - packer takes the first piece
     - 1
     - 16
     - ``jtx_text_packer``
   * - three more pieces of a four-piece token
     - 3
     - 19
     - ``jtx_token_asm``
   * - third piece held while the packer holds 64 bytes
     - 1
     - 20
     - ``jtx_text_packer``
   * - age limit on the last block
     - 4
     - 24
     - ``jtx_text_packer``
   * - write slot to bank, worst write turn
     - 2
     - 26
     - ``jtx_text_scatter``, ``jtx_text_ring``
   * - bank read
     - 1
     - 27
     - ``jtx_lane_egress``
   * - lane output register
     - 1
     - 28
     - ``jtx_lane_egress``
   * - ``text_`` handshake, station beat register
     - 1
     - 29
     - ``jtx_station``
   * - span, egress FIFO
     - 1
     - 30
     - ``jtx_egress_port``
   * - egress output register
     - 1
     - 31
     - ``jtx_egress_port``
   * - egress handshake
     - 1
     - 32
     - ``jtx_egress_port``

The packer sends at most one block a cycle and takes a piece only while it
holds fewer than 64 bytes, so the blocks of a long token leave one a cycle
and can hold its pieces back. When a token with a 34-byte head, such as the
longest token, starts 30 or 31 bytes into its block, its head and first 64
value bytes leave at least 64 bytes held, so its third piece waits a cycle
and its last piece is taken at edge 20.

The age limit applies to the last block of a record that does not end its
message and does not fill its block, such as a 131-byte string token under a
30-byte key. Because the count starts with the block's first byte, which came
with this record's last piece or before it, that block leaves at most 4
cycles after the last piece. For the 131-byte token that starts 30 bytes into
its block, the closing quote is alone in the last block and is taken at edge
20, which gives the steps above.

The worst case is therefore 32 cycles, which keeps 4 cycles in hand. A
one-piece token that ends its message in the block where it starts needs
neither the extra pieces nor the age wait, and leaves in 23 or 24 cycles,
one more for each further block that it reaches. When the longest token
(147 bytes) ends a message, it needs no age wait, but it covers five or six
blocks, which leave the packer one a cycle from edge 16. Its last block is
sent at edge 20 or 21, so the token leaves 27 to 29 cycles after its record,
depending on where it starts in its block and on the write turn.

The 4 cycles in hand cover waits inside the stream's own lane that are not
contention at the ports. A record right behind a long token waits while that
token's pieces go out, which is at most 3 cycles, and a string chunk split at
``ESC_BYTES`` below 16 adds one cycle. A merge turn adds nothing when the
earlier message's last beat has itself met this bound, since the turn passes
in the cycle after its ``tlast``.

The stage counts are derived. The back unit testbench measures the back half
(``tok_`` handshake to ``text_`` handshake) at 4 or 5 cycles for a message end
and at most 9 for any byte, which is the age limit of 4 plus the 5 above. The
top testbench asserts the 36-cycle limit on every record that saw no
contention and prints the worst as ``FIGURE latency_worst_cycles``. The lane
testbench holds the lane to 29 cycles from ``rec_`` to ``text_``, one less
than the 36 - 6 = 30 that the spine leaves it. Its worst measured lane
latency is 24 cycles (the ``pacing`` run), against the 26 derived above (edge
3 to edge 29). The top testbench's worst is 29 cycles, against the 32
derived.


Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It reaches every register
through the same number of register stages, span and credit registers
included, so the whole block enters and leaves reset on one edge (R9).

.. list-table:: Reset tree depth
   :header-rows: 1
   :widths: 32 12 56

   * - Stage
     - Register
     - Feeds
   * - port stage, west edge
     - 1
     - the three branches
   * - west branch, stages 2 and 3
     - 2, 3
     - ingress and broadcast leaves
   * - column branch s, stages 2 and 3
     - 2, 3
     - station s leaf, and from stage 2 the ``rst_n`` pins of lanes 2s and 2s+1
   * - east branch, middle stage (between columns 1 and 2) and stage 3
     - 2, 3
     - egress leaves
   * - spine leaf
     - 4
     - ``rst_n`` of every spine unit
   * - lane stages (``LANE_RESET_STAGES`` = 2)
     - 3, 4
     - ``rst_n`` of every lane unit

Every register in the block therefore sees ``rst_n`` delayed by exactly four
stages. If ``rst_n`` is first sampled low at edge e, every register is reset at
edge e+4 and at each later edge while the low level passes.

The ingress enable falls in the cycle in which ``rst_n`` is low at the pin,
and every enable stays low until the reset has reached every leaf. The
ingress enable is the AND of the raw ``rst_n`` and the three stages of the
west branch. The egress enable is the AND of the east branch's middle and
east stages, because a west-edge register would have to reach the egress
registers across the whole die in one cycle. An egress port can therefore
still complete a beat in each of the two cycles after ``rst_n`` is first
sampled low.

Minimum length
~~~~~~~~~~~~~~

A low pulse of L cycles at the pin becomes L reset edges at every register,
all on the same edges. One reset edge clears every register that is reset,
so one cycle would be enough for the logic. Every credit counter, credit flop
and FIFO of a loop is cleared on the same edge, so no credit in flight can
survive into the new state. The contract in ``doc/interface.rst`` asks for at
least 3 cycles, so that both beats that egress may still complete fall while
``rst_n`` is low, and the top testbench applies resets of 3 cycles.

First ready
~~~~~~~~~~~

If ``rst_n`` is first sampled high at edge r, every register is reset for the
last time at edge r+3. At edge r+4 the ingress ports load ``ready`` with their
enables already high, so every ``ingress{s}_ready`` is high from edge r+4. The
first record is therefore taken at edge r+5, five cycles after the release.
All four readies rise together, and the top testbench checks that the delay is
the same after every reset. A lane on its own raises ``rec_ready`` two cycles
after its ``rst_n`` pin is sampled high.

Cleared and kept
~~~~~~~~~~~~~~~~

Reset clears every valid bit, pointer and control register: the ports' and
stations' valid bits, every credit counter to its start value, the stations'
parity and turn (the next message goes to lane 2s), the nesting state, the
packer's pointers and queues, the bank phase, the commit and read pointers,
and the cut queue. It discards every record and all text in flight. Data
registers behind a valid bit are not reset. Descriptor entries and the text
banks keep their contents, and the text banks are never read before they are
written again.

A reset that lands between the two halves of a config pair can leave that
entry with one new half, since the first half may already be written when the
second is discarded. The source must write again any entry whose config
message was in flight at a reset.


Clocking
--------

There is one clock, ``clk``, from the port ``clk``, and no asynchronous input.
The modes are ``func`` at 941 ps and ``shift`` (scan shift) at 10 ns. Both
name the clock ``clk``. Setup uncertainty is 30 ps and hold uncertainty
10 ps. The design uses clock gating throughout, always through
``jtx_clock_gate``, whose test enable is ``scan_en``.

Clock insertion from the top's ``clk`` port to every flop and SRAM clock pin
in every lane must be at most 595 ps at SS with the 5% late derate, matching
the parser and DMA neighbours, with at most 100 ps of skew over both levels.

.. list-table:: Insertion budget
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Budget
   * - top tree, ``clk`` port to each lane's ``clk`` pin
     - 280 ps
   * - lane tree, ``clk`` pin to every flop and SRAM clock pin
     - 240 ps
   * - sum
     - 520 ps
   * - sum with the 5% late derate
     - 546 ps
   * - limit
     - 595 ps
   * - in hand
     - 49 ps

The port is on the north edge in the middle of the die. The trunk runs south
on M7 across the north row of lanes, down the middle channel, to the spine,
and branches west and east along it. Each column's branch feeds its station
and the ``clk`` pins of its two lanes, which sit in the middle of each lane's
spine-facing edge. The spine's own registers are balanced to the lanes'
internal arrival, since skew is counted over both levels. A station flop may
be clocked up to 50 ps ahead of the lane registers it talks to, which the lane
constraints allow for.

The SRAM clock pins hang on the register tree. The SRAMs then need hold
buffers at their inputs. The macro's hold time is 50 ps in its typical view
(an estimate for SS and FF),
55 ps with the 10% derate that a typical-only view gets, and with 10 ps of
hold uncertainty against a flop's clock-to-output of about 15 ps at FF, about
50 ps must be added at each of the 828 SRAM inputs of a lane.


Constraints
-----------

``jtx_lane`` has one constraint set for all eight placements, one file per
mode. Both sides of every lane port are registered at the station, so a
station-to-lane path gets about half the cycle on each side. Budgets are
measured from the mean clock arrival at the block's registers.

.. list-table:: Lane constraints (``constraints/jtx_lane.func.sdc``)
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Value
     - Reason
   * - clock period
     - 941 ps
     - 1.0625 GHz
   * - source latency of ``clk``
     - 280 ps
     - the top's tree to the lane's pin
   * - input delay, maximum
     - 450 ps
     - half of 941 ps less uncertainty, with 11 ps left
   * - input delay, minimum
     - -50 ps
     - a station flop clocked 50 ps early gives -35 ps at FF (R12)
   * - output delay, maximum
     - 450 ps
     - as for inputs
   * - output delay, minimum
     - 0 ps
     - hold at the station is checked in flat timing
   * - driver on inputs and ``clk``
     - ``BUFx2_ASAP7_75t_R``
     - a typical spine driver
   * - load on ``text_`` outputs
     - 10 fF
     - the station's take register and mux
   * - load on ``rec_ready`` and ``scan_out``
     - 4 fF
     - a few gates in the station
   * - ``scan_en``
     - 0 in ``func``, 1 in ``shift``
     - constant in each mode
   * - derate
     - 5% on cells and nets, 10% on the SRAM
     - the SRAM has only a typical view

In ``shift`` the period is 10 ns and the input and output budgets are
4,000 ps (40% of the cycle), with the same minimums.

.. list-table:: Top port budgets (``constraints/jtx_top.func.sdc``)
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Edge
     - Input delay
     - Output delay
   * - ``ingress{s}_data``, ``_valid``, ``_ready``
     - west
     - 380 ps
     - 380 ps
   * - ``egress{s}_t*``
     - east
     - 470 ps
     - 470 ps
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - west
     - 470 ps
     - 470 ps
   * - every port in ``shift``
     - both
     - 4 ns
     - 4 ns

The parser abuts the west edge and needs less of the cycle outside the block
than the DMA queues across the die, so the ingress ports leave 380 ps outside
and the egress ports 470 ps. Every port is registered where it
enters or leaves. Minimums are 0 ps at the top.

The lane set starts from an even split. It will be rebudgeted once, from flat
timing with extracted parasitics across both levels in all eight contexts,
once routing exists. Each port's budget will then be reported against its
flat-measured arrival in every context, and any port that moves will be
recorded with its reason, with no per-instance overrides.

Cells are LVT and RVT, with SLVT at most 32% of the cells at each level.


Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane outline is near 2:1 (width to height) at 48% utilization, where
utilization counts cells, taps and SRAMs over the core. It is sized from the
synthesized netlist by the floorplan step (``flow/jtx_lane/floorplan.tcl``
with the settings in ``flow/jtx_lane/config.mk``):

#. Scan: every flop grows by SDFHx1 less DFFHQNx1, 0.0729 um2.
#. Repair, clock tree and buffering: cells grow by 12% (``CELL_GROWTH``).
#. Hold: five BUFx2 (0.0729 um2 each) per SRAM input, 828 inputs, 302 um2.
#. SRAMs: six macros of 16.72 x 84.00 um, 8,427 um2.
#. Core = (cells + SRAMs) / 0.48, height = sqrt(core / 2) on the row grid,
   width = core / height.

For the planned 24,000 cells at an average of 0.18 um2 after scan and repair,
this gives a core of (4,320 + 8,427) / 0.48 = 26,556 um2, so about 230 x
115 um. The outline that the first synthesized netlist gives is recorded in
``runs/``, and the top follows from it.

.. list-table:: Lane placement
   :header-rows: 1
   :widths: 28 72

   * - Object
     - Placement
   * - descriptor SRAM pair
     - west end of the south edge, where records enter
   * - text SRAMs, two pairs
     - east end of the south edge, where text leaves
   * - SRAM orientation
     - upright (84 um tall), pin edges of each pair facing a shared channel of
       10 um, west SRAM mirrored (MY)
   * - logic
     - the middle and the strip along the north edge, data flowing west to
       east
   * - ``rec_`` pins
     - north edge, west half, on M5
   * - ``text_`` pins
     - north edge, east half, on M5
   * - ``clk``, ``rst_n``, ``scan_*``
     - north edge, middle
   * - routing
     - M1 to M6, power pins on M6

The three SRAM pairs take 3 x (2 x 16.72 + 10) = 130.3 um of the south edge.
The north edge carries 561 signal pins, which need 27 um of M5 tracks at
48 nm and so fit easily.

Top outline
~~~~~~~~~~~

The top holds four columns of two lanes about a west-east spine. Column s
serves stream s. Lane 2s sits south of the spine in R0 and lane 2s+1 north of
it in MX, so that every lane's pins face the spine. The channels between
columns are 10 um (at most 12 um), the spine is 70 um tall and the die has a
10 um margin. With a lane of W x H um the die is (4 W + 50) x (2 H + 90) um,
so the planned lane gives about 970 x 320 um.

The spine height is set by its busiest west-east cut. West-east wires run on
M4 (48 nm pitch) and M6 (64 nm pitch), which offer 20.8 + 15.6 = 36.5 tracks
per um of height. With buses of full record width, the busiest cut (between
columns 2 and 3: stream 3's records, the broadcast and the text of streams 0
to 2) came to about 1,400 wires. That is 38 um of fully used tracks, and we
set the height so that the long buses take no more than about 55% of the
tracks, leaving the rest to the M6 power straps, the repeaters and the
stations' own wiring, which gives 70 um. The RTL as built drops reserved bits
and carries ``tkeep`` as a count, so that cut is now 152 + 139 + 3 x 266 =
1,089 wires plus a few reset and scan wires, 43% of the tracks at 70 um.

.. list-table:: Top placement
   :header-rows: 1
   :widths: 28 72

   * - Object
     - Placement
   * - ingress ports and broadcast
     - a region at the west end of the spine
   * - egress ports
     - a region at the east end of the spine
   * - station s
     - a region of the spine within column s, beside its lanes' pins
   * - ingress, ``rst_n``, scan pins
     - west edge, spread over the spine's height, M4 and M6 alternating
   * - egress pins
     - east edge, likewise
   * - ``clk``
     - north edge, middle, on M7
   * - routing
     - M1 to M7, crossing lanes only on M7, M8 and M9 for power


Power
-----

The lane's grid has M1 and M2 rails on every row, M5 straps (0.12 um) and M6
straps (0.288 um) on a 5.4 um pitch, and its power pins on M6. Over each SRAM
the core's M5 straps are joined by one more pair between each two of them,
with vias down to the SRAM's M4 supply pins. The top repeats the rails and
straps in the spine and channels, adds M7 straps (0.288 um, one of each net
every 2.7 um) across the whole die that drop onto the lanes' M6 pins, and
carries an M8 and M9 mesh (1.6 um straps, one of each net every 5.4 um) that
the bumps feed. The top's drop is largest at the lanes' supply terminals, and
what lowers it there is the number of M7 crossings over the lanes' M6 pins
rather than the width of the M7 straps, so the M7 straps are narrow and
dense. The mesh straps stand 1.1 um apart, above the 1.0 um that the kit's
rules ask between wide M8 and M9 edges.

The static IR drop may be at most 3% of the supply on each rail. A lane's drop
is measured from its M6 pins, which themselves sit at the top's drop, so the
two add. We share the 3% as 1% inside a lane and 2% at the top. At the
typical corner's 0.7 V that is 7 mV and 14 mV. In the IR runs each SRAM is
counted at 6 mW (an estimate), one access a cycle, which is 36 mW a lane and
288 mW for the block.

The bumps sit on a 50 um square grid, VDD and VSS alternating, so each VDD
bump serves about 5,000 um2 and a lane of the planned size lies under about
five bumps of each net. ASAP7's M8 and M9 have an 80 nm pitch and are not
the thick top metal of a production process, and the mesh covers
1.6 / 5.4 = 29.6% of the die per net on each layer, so its sheet resistance
is about 3.4 times that of solid M9. Most of the top's drop is
therefore spreading around each bump, which grows with the current a bump
serves (the square of the pitch) and with the logarithm of the pitch over the
width the bump lands on. A bump's pad is 21.6 um wide, four strap pitches, so
that it always covers four M9 straps of its own net. The top's IR run takes
its feed points where those straps cross the M8 straps of the same net under
the pad. At the 50 um pitch the top has 81 VDD and 80 VSS bumps, with 1,296
and 1,280 feed points.


Scan
----

The design has full scan. Synthesis maps flops to DFFHQN, and the project's
own script (``flow/lib/scan.tcl``) swaps each for the SDFH of the same drive
in the floorplan step and stitches the chains after global placement,
because the stock ``scan_replace`` does not work on ASAP7. SDFH has only a
QN output, so a chain inverts at every flop, and the shift simulation
accounts for that.

A lane has four chains stitched by placement. Its flops are split into four
equal groups from west to east, and each chain runs down the west half of its
strip and back up the east half, so both of its ends lie at the north edge
near the scan pins. The top has eight chains. Top chain k runs through spine
segment k (segment 2s is the south half of column s's spine flops, 2s+1 the
north half) and then through the four chains of lane k in turn, from
``scan_in[k]`` to ``scan_out[k]``. Column s's spine flops are those between
the midlines to its neighbouring lane columns, so that each segment ends
beside its own lanes' scan pins. A top chain is as long as one lane's flops
plus its segment. On the placement of run top-b13 the segments held 1,092 to
1,144 flops in the three western columns and about 4,340 in the eastern one,
where egress and station 3 sit, so the longest chain is about 14,450 flops
against 12,020 with equal shares.

Shift runs at 100 MHz with ``scan_en`` high. The SRAM wrapper forces every
chip enable low while ``scan_en`` is high, so shifting cannot write the
macros, and every clock gate is held open by its test enable. A scan shift
simulation runs through every chain.


Protocol models
---------------

Two Murphi models in ``model/`` check the protocols that the block's order
depends on, at the smallest sizes at which requests collide. ``make model``
runs them with rumur, outside CI. Each has a ``FAULT`` constant that plants
one known error, so that every check is seen to fail once.

Spine order
~~~~~~~~~~~

``model/spine_order.m`` checks message order and descriptor versions
through the spine. It models two streams: stream 0, which also carries one
config message, and stream 1, which stands for streams 1 to 3. Each stream has
an ingress port with span credits, a station with its FIFO, parity demux and
turn-taking merge, two lanes, an east span with credits and an egress FIFO.
Station 0 inserts in band, and station 1 holds one pair from the broadcast and
inserts it at a message boundary of its own stream. Every step is one rule, so
the steps interleave in any order and every wire can take any time.

The writer had to decide how small a lane can be while still showing order
and versions. A lane is reduced to its record input, its descriptor table and
the text it holds, one text unit per data record, and each text unit carries
the version of each entry that its record saw. The checks at egress compare
messages, records and versions against the order in which the source offered
them: messages and records in order, one version per message, exact versions
around the config message on stream 0, and no stream going back to an old
entry. Invariants hold every credit counter, plus what is in flight and in its
FIFO, to the FIFO's depth.

.. list-table:: Planted faults in the spine model
   :header-rows: 1
   :widths: 7 38 35 20

   * - Fault
     - Error
     - Caught by
     - Case
   * - 1
     - merge changes lanes after every record
     - message out of order
     - merge order
   * - 2
     - station 1 inserts a pair without a message boundary
     - message saw two versions of an entry
     - R6
   * - 3
     - station 1 inserts each half as soon as it arrives
     - record saw half of a new entry
     - C1
   * - 4
     - station 0 gives an in-band record only to the next message's lane
     - stream 0 message after the config message saw the old entry
     - stale entry in the other lane
   * - 5
     - station 1 resumes its demux before both lanes have the pair
     - stream went back to the old entry
     - record overtaking a write
   * - 6
     - a credit returns when a record enters the FIFO
     - ingress span credits above FIFO depth
     - FIFO overflow
   * - 7
     - the source offers records in one packet order across streams
     - deadlock
     - C3

``make model-faults`` builds a copy with each fault and requires that the
named check catches it. With no fault, the model explores about 14.6 million
states in under three minutes on four threads and finds no error. It leaves
out the skid buffers (a port is one head register), cycle timing, reset,
payloads and ``tuser``, streams 2 and 3, more than one config message, and
config records on stream 1. Its cases became bench runs: R6 and C1 are the
top's ``config`` run (rewrites with stream 0 and stream 3 held at egress, and
a pair whose halves arrive 300 cycles apart) and the lane's ``rewrite`` run.
C3 became a source rule in ``doc/interface.rst``, and the model is run with
and without it.

Lane ring
~~~~~~~~~

``model/lane_ring.m`` is a cycle-by-cycle model of the lane's back half, one
rule per clock edge, with the piece offered to the packer and ``text_ready``
as free inputs. It is scaled down with the lane's ratios kept (4-byte words,
8-byte beats, 16-byte pieces, a ring of 8 words in 4 banks) and checks that
writer and reader never meet on a bank, that no beat uses a byte not yet
written, that no word is overwritten before it is read, that beats follow
message ends, that pointers stay in ring order across the lap bit, and that
text never waits with ``text_ready`` high. Its planted faults cover the bank
turn, the fetch and commit pointers, the lap bit, the room margin, a flushed
partial word, the age flush and the fetch distance.

As it stands the file describes the byte-granular ring that was replaced (open
word, partial flushes, word buffer), not the block ring above. The block ring
needs the same checks over less state: the two pair slots against the bank
turn, the commit pointer, the read pointer against the head near full, the cut
queue with its credits, and the hold register against ``text_ready``. R1 is
covered in the benches by the lane's and the top's ``workload`` runs, and R7
by the lane's ``ring_full`` run and the top's ``backpressure`` run.


Estimates
---------

These figures rest on estimates or on typical-only models, and are marked so
wherever they are used.

* SRAM timing. ``fakeram_256x128`` has only a typical view (0.7 V, 25 C), with
  flat tables: 218 ps clock-to-output, 50 ps setup and 50 ps hold. The
  constraints derate it by 10% rather than 5%, but its SS behaviour is an
  estimate, and so are the hold buffer count and every SRAM path slack.
* SRAM power. The 6 mW per macro at one access a cycle is the planned figure
  for the IR runs, not a characterised one.
* Cell counts. The planned 24,000 cells a lane and 14,000 at the top are the
  plan's estimates. The sign-off size settings are 48,000 and 28,000 cells
  (``signoff/jtx_lane.limits.toml`` and ``signoff/jtx_top.limits.toml``), and
  the first synthesis counts are recorded in ``runs/``. The lane outline and
  the die follow from them.
* Outline growth. ``CELL_GROWTH`` (12%) and five hold buffers per SRAM input
  are estimates until the first routed lane.
* Span wire delay. 450 ps for 850 um of repeated wire at SS is a planning
  figure until the top is placed.
* IR drop. The shares and the bump pitch are set here, and the drop itself is
  known only from the IR runs on the routed levels.
