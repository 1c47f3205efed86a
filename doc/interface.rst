Froghopper-JTX interface
========================

Froghopper-JTX takes protobuf field records from the packet parser on four
record streams and returns one JSON object per protobuf message on four
AXI4-Stream text streams. This page gives what can be seen at the ports of
``jtx_top`` and of the lane partition ``jtx_lane``, the record and
descriptor layouts, and the exact text that each record produces. It is
written so that a testbench can be built from it alone.

Every port is synchronous to ``clk`` (1.0625 GHz, 941 ps). A transfer on a
valid/ready pair takes place at a rising edge at which both are high.

Top-level ports
---------------

``s`` runs from 0 to 3.

=========================  ====  ====  ========================================
Port                       Dir   Bits  Meaning
=========================  ====  ====  ========================================
``clk``                    in    1     functional and scan clock
``rst_n``                  in    1     synchronous reset, active low
``ingress{s}_data``        in    256   record (layout below)
``ingress{s}_valid``       in    1     record present
``ingress{s}_ready``       out   1     record accepted at this edge if valid
``egress{s}_tdata``        out   256   text bytes, byte 0 in bits 7:0
``egress{s}_tkeep``        out   32    valid bytes, a run of 1 to 32 from byte 0
``egress{s}_tlast``        out   1     beat holds the last byte of a message
``egress{s}_tuser``        out   1     message needs software attention
``egress{s}_tvalid``       out   1     beat present
``egress{s}_tready``       in    1     beat accepted at this edge if valid
``scan_en``                in    1     scan shift enable, 0 in function
``scan_in[7:0]``           in    8     scan chain inputs
``scan_out[7:0]``          out   8     scan chain outputs
=========================  ====  ====  ========================================

The egress ports follow AXI4-Stream. Once ``tvalid`` is high it stays high,
with the beat unchanged, until the beat is taken. The ingress source may drop
``valid`` at any time.

Lane ports
----------

``jtx_lane`` sees one record bus and one text bus. Both sides of every lane
port are registered at the station, so the lane is timed the same way in all
eight placements. At a lane, config records may come without message flags,
and their flags are ignored.

=====================  ====  ====  ==========================================
Port                   Dir   Bits  Meaning
=====================  ====  ====  ==========================================
``clk``                in    1     clock
``rst_n``              in    1     synchronous reset, active low
``rec_data``           in    256   record, same layout as ``ingress{s}_data``
``rec_valid``          in    1     record present
``rec_ready``          out   1     record accepted at this edge if valid
``text_tdata``         out   256   text bytes, byte 0 in bits 7:0
``text_tkeep``         out   32    valid bytes, a run of 1 to 32 from byte 0
``text_tlast``         out   1     beat holds the last byte of a message
``text_tuser``         out   1     message needs software attention
``text_valid``         out   1     beat present (held until taken)
``text_ready``         in    1     beat accepted at this edge if valid
``scan_en``            in    1     scan shift enable
``scan_in[3:0]``       in    4     scan chain inputs
``scan_out[3:0]``      out   4     scan chain outputs
=====================  ====  ====  ==========================================

Record layout
-------------

Bits 255 to 153 are reserved. The source sends them as zero and the design
ignores them.

=========  ============  ====================================================
Bits       Field         Meaning
=========  ============  ====================================================
127:0      ``payload``   chunk bytes (byte 0 in bits 7:0, first in text
                         order), or a scalar in bits 63:0
132:128    ``count``     number of chunk bytes, 0 to 16 (string and bytes)
135:133    reserved
143:136    ``index``     descriptor index
147:144    ``kind``      record kind (table below)
148        ``ffirst``    first chunk of a field value
149        ``flast``     last chunk of a field value
150        ``mfirst``    first record of a message
151        ``mlast``     last record of a message
152        ``half``      config records only: 0 writes the low half of the
                         entry, 1 the high half
=========  ============  ====================================================

==========  ======  =========================================================
``kind``    Name    Value text
==========  ======  =========================================================
0           INT     quoted signed decimal of ``payload[63:0]``
1           UINT    quoted unsigned decimal of ``payload[63:0]``
2           SINT    quoted signed decimal of the zigzag-decoded
                    ``payload[63:0]``
3           BOOL    ``true`` if ``payload[63:0]`` is not zero, else ``false``
4           ENUM    unquoted signed decimal of ``payload[63:0]``
5           FLOAT   quoted 16-digit hex image of ``payload[63:0]``
6           DOUBLE  quoted 16-digit hex image of ``payload[63:0]``
7           STRING  quoted, escaped chunk text
8           BYTES   quoted base64 of the field's bytes
9           OPEN    opens a nested message field
10          CLOSE   closes the innermost nested message
11          CONFIG  descriptor write (stream 0 only)
12          EMPTY   a message with no fields
13 to 15    --      reserved, printed as a field whose value is ``null``
==========  ======  =========================================================

The proto3 JSON mapping quotes 64-bit integers, and parsers accept quoted
32-bit ones, so every integer kind except ENUM is quoted. Zigzag decoding
is ``(v >> 1) ^ -(v & 1)``. So the payload ``0xffffffffffffffff`` prints as
``"-1"`` as INT, ``"18446744073709551615"`` as UINT and
``"-9223372036854775808"`` as SINT. The hex image is lowercase, most
significant digit first (``"3ff0000000000000"`` for the double 1.0). A FLOAT
carries its 32 bits in ``payload[31:0]`` with the upper bits zero.

``ffirst`` and ``flast`` matter only for STRING and BYTES, whose value can
span several records. Every other kind is a whole value in one record. A
STRING or BYTES value of zero length is one record with ``count`` 0 and both
flags set. A ``count`` above 16 reads as 16.

Source rules
~~~~~~~~~~~~

The source must keep these rules. The text is undefined where one is
broken, and the design never hangs because of it. A broken pair leaves
undefined only the entries that its records name.

* Every message starts with a record that has ``mfirst`` set and ends with
  one that has ``mlast`` set. A one-record message has both.
* An EMPTY record has both ``mfirst`` and ``mlast`` set, and is the whole
  message.
* The chunks of one STRING or BYTES value are consecutive records of one
  index, from ``ffirst`` to ``flast``. Every chunk but the last holds 16
  bytes.
* The elements of a repeated field are consecutive fields at their level.
* Every OPEN is matched by a CLOSE before the message ends, or by the end of
  the message. At most 7 nested levels are open at once.
* Config messages come only on stream 0 (config records on streams 1 to 3
  are dropped by the spine).
* A stalled stream 0 must never hold back records of streams 1 to 3 in the
  source. The spine can hold a config record back until a station reaches
  a message boundary of its own stream, which may need later records of
  that stream.

Descriptor table
----------------

Each lane holds 256 descriptor entries of 256 bits, the low half in one
SRAM and the high half in the other. The entry for a record is the one at
its ``index``.

==============  ==========  ======================================================
Half, bits      Field       Meaning
==============  ==========  ======================================================
low, 127:0      key 0-15    key text bytes 0 to 15, byte 0 in bits 7:0
high, 111:0     key 16-29   key text bytes 16 to 29, byte 16 in bits 7:0
high, 116:112   ``klen``    key length in bytes, 0 to 30 (31 reads as 30)
high, 117       ``rep``     the field is repeated and prints as a JSON array
high, 121:118   ``dkind``   the kind that the field is declared with
high, 127:122   reserved    written as zero
==============  ==========  ======================================================

The key text is the whole JSON key with its quotes and colon, such as
``"id":`` (5 bytes). Descriptor SRAMs are not cleared by reset. An entry
that was never written has undefined contents, and the source must write
every entry that it uses.

Config messages
~~~~~~~~~~~~~~~

A config message on stream 0 contains only CONFIG records, in pairs. Each
pair writes one entry: first the record with ``half`` 0, then the record with
``half`` 1, with the same ``index``. The payload is the half's 128 bits. The
message flags delimit the config message on stream 0, and config messages
produce no text.

Each station inserts every pair into the record streams of both its lanes,
the two records back to back, only after both records of the pair have
reached the station, and only at a message boundary of its own stream.
There it inserts every pair it holds ahead of its stream's own records, so
each pair holds streams 1 to 3 for two cycles, and config messages sent back
to back hold them for as long as they last. Because the two halves go in
back to back at a boundary, a message sees either the old entry or the new
one, never one new half.

* On stream 0 the write takes effect exactly at the config message's place.
  Messages before it use the old entry, and messages after it the new one.
* On streams 1 to 3 the write takes effect at some message boundary of the
  stream, after the config message was accepted on stream 0. Messages that
  end before that boundary use the old entry, later ones the new entry.
  The boundary is free, except that a message whose first record is
  accepted in the cycle that accepts the pair's half 1 on stream 0, or later,
  uses the new entry. Once a message of a stream has used the new entry,
  every later message of that stream does.

A station whose lanes are full (its egress stalled) cannot insert, so it
holds stream 0 once its six-record config FIFO is full. A config message
does not advance the alternation of stream 0.

Text output
-----------

Each message gives one JSON object with no white space, sent on the egress
stream of the stream it came in on, in the order the messages came in. The
last beat of an object has ``tlast`` set. A beat never holds bytes of two
messages. A beat inside a message usually holds 32 bytes, but the design may
send a shorter beat at any point, so a checker should compare the bytes of
each message and not the beat boundaries.

``tuser`` is set on the last beat of a message, and only there, when the
message holds a FLOAT or DOUBLE record, a record whose ``kind`` differs from
its entry's ``dkind`` (value kinds and OPEN only), a reserved kind, or more
than 7 open levels.

Tokens
~~~~~~

The lane keeps, for each open nesting level ``L`` (0 is the message's own
object): whether a field has already been printed at that level, whether an
array is open there, and the index of that array's field. Each record then
prints, in this order:

#. If ``mfirst``: ``{``, and level 0 starts empty.
#. An EMPTY record prints ``{}`` and nothing else.
#. A CLOSE record prints ``]`` if an array is open at the current level,
   then ``}``, and returns to the level above.
#. A record with ``ffirst`` (and every record of another value kind)
   starts a field value:

   * If an array is open at the level and this record's entry is not
     repeated or has another index, print ``]`` and close the array.
   * If an array is still open (same repeated field), print ``,``.
   * Otherwise print ``,`` if a field was printed at this level, then the
     key text, and ``[`` if the entry is repeated, which opens an array with
     this index.
   * Then the start of the value: ``{`` for OPEN (entering a new level),
     ``"`` for STRING and BYTES, or the whole value for the scalar kinds.

#. STRING and BYTES chunks print their text. The value's last chunk
   (``flast``) also prints the base64 padding and the closing ``"``.
#. If ``mlast``: ``]`` if an array is open at the current level, then for
   each open nested level ``}`` and ``]`` if an array is open at the level
   it returns to, and last the object's own ``}``.

Examples, with keys ``"a":`` and ``"b":`` repeated and ``"x":``,
``"y":`` and ``"s":`` not:

=====================================================  =====================================
Records                                                Text
=====================================================  =====================================
EMPTY                                                  ``{}``
INT x=7 (one-record message)                           ``{"x":"7"}``
INT a=1, INT a=2, STRING s="q" (last)                  ``{"a":["1","2"],"s":"q"}``
OPEN a, INT x=1, CLOSE, OPEN b, INT y=2, CLOSE (last)  ``{"a":[{"x":"1"}],"b":[{"y":"2"}]}``
OPEN a, INT x=1, CLOSE, OPEN a, INT x=2 (last)         ``{"a":[{"x":"1"},{"x":"2"}]}``
=====================================================  =====================================

Escaping
~~~~~~~~

STRING bytes print as themselves except ``"`` (``\"``), ``\`` (``\\``) and
the control bytes 0x00 to 0x1f, which print as ``\u00`` and two lowercase
hex digits (``\u000a``). Bytes 0x7f and above pass unchanged. So one chunk
of 16 bytes prints as 16 to 96 bytes.

Base64
~~~~~~

BYTES values use the standard alphabet (``A-Z a-z 0-9 + /``) with ``=``
padding. Chunks of 16 bytes are not a multiple of 3, so one or two bytes
carry over to the next chunk of the same value. The last chunk prints the
remaining group with its padding.

Ordering and sharing
--------------------

Where requests meet on one resource, the outcome is as follows.

Config write against a lookup of the same entry
  Config records travel in the lane's own record stream. A record that the
  lane received before the write uses the old entry, and one received after
  it the new entry. Because the station inserts both halves of a write back
  to back at a message boundary, no message sees a half-written entry.

Writer against reader on a text bank
  Text is kept in 32-byte blocks, and block ``b`` lives in bank pair
  ``b mod 2``. The two pairs are shared between the ring writer and the
  egress reader by a fixed even/odd schedule, so they never meet on one
  bank in one cycle. A block is written once, when it is full, at a message
  end, or when its first byte has waited 4 cycles, and the reader reads it
  only after that write. The rest of a block cut early is left unused.

The two lanes of a stream at the merge
  Messages of stream ``s`` alternate between lane ``2s`` (even messages,
  counting from reset and leaving config messages out) and lane ``2s+1``.
  The station's merge takes whole messages in turn, starting with lane
  ``2s``, so egress order equals ingress order. A lane whose turn it is not
  waits, however much text it holds.

Reset against traffic
  A transfer in the cycle at which ``rst_n`` is first sampled low is lost.
  From the next cycle no ingress port accepts a record. An egress port can
  still complete a beat in each of the two cycles after ``rst_n`` is first
  sampled low, because its enable starts from the reset tree's stage in the
  middle of the die. From the third cycle no port accepts or offers a
  transfer until the reset has ended everywhere. Reset discards every record and all text in flight,
  and the first message on stream ``s`` after reset goes to lane ``2s``.
  Descriptor entries are kept. A reset that falls between the two records
  of a descriptor write can leave one half written, so the source must
  write again every entry whose config message was in flight.

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk`` and must be held low for
at least 3 cycles. It reaches every register through the same number of
register stages, so the whole block leaves reset on one edge. Every
``ingress{s}_ready`` and ``egress{s}_tvalid`` stays low until a fixed number
of cycles after ``rst_n`` is sampled high, given in the specification. A
record offered from the first cycle after reset is accepted in the first
cycle that ``ready`` is high.

These rules hold at the top's ports. A lane registers its own ``rst_n``
through two more flops, so at the lane's pins ``rec_ready`` and
``text_valid`` fall two cycles after the lane's ``rst_n`` is sampled low.
From the same cycle until the lane's first beat after the reset,
``text_tkeep``, ``text_tlast`` and ``text_tuser`` are 0.
The top's reset tree feeds each lane's ``rst_n`` two stages early, so the
lanes and the spine still leave reset on the same edge.

Latency and rate
----------------

The last text byte of a record leaves egress at most 36 cycles after the
record is accepted at ingress, when it meets no contention. That means its
stream's egress is ready throughout, its ingress is never held back, no
config pair is inserted into its stream's lanes while it is in flight, and
the text of the records that the stream offered before it, drained at one
beat a cycle (a message of ``n`` bytes is ``ceil(n / 32)`` beats), never
leaves more than 5 beats (160 bytes) waiting. Text above that rate queues in
the lane at one 32-byte beat a cycle. For example, five records of 16
control characters under a 30-byte key make 671 bytes in five cycles, so the
last of them waits for 21 beats and can take 40 cycles.

Each stream sustains one record and 32 text bytes a cycle. Because no beat
holds bytes of two messages, the text rate depends on the message lengths,
and the rate goals are stated on the two workloads below, which the
testbenches' ``workload`` runs generate:

* A lane with its text bus always ready sends at least 30 bytes a cycle on
  the lane workload.
* The block, with all four streams offered at full rate (``valid`` always
  high) and every egress ready, sends at least 120 of 128 bytes a cycle on
  the top workload.

In the tables below, the bytes of a token are all the text that its record
prints, so a message's first token carries the ``{`` in place of a ``,`` and
its last token also carries the closing ``}``. The shares are of the records
that the runs generate.

The lane workload is 44 messages of 1,002 to 1,036 bytes, built from four
fixed tokens. A third of the messages alternate the 24 and 40-byte tokens, a
third alternate the 36 and 41-byte tokens, and a third take every token at
random from the four. The rate is measured over messages 6 to 37, which
hold 927 records at 35.0 bytes a record. Every string is 16 lowercase
letters, so every string chunk is longer than 8 bytes and none needs
escaping.

.. list-table:: Lane workload, messages 6 to 37
   :header-rows: 1
   :widths: 30 12 28 12 12

   * - Key
     - Kind
     - Value
     - Bytes
     - Records
   * - ``"uid_fld":``
     - UINT
     - 11 digits
     - 24
     - 26.8%
   * - ``"sequence_number":``
     - UINT
     - 19 digits
     - 40 to 41
     - 25.1%
   * - ``"payload_chunk_":``
     - STRING
     - 16 lowercase letters
     - 36 to 37
     - 24.3%
   * - ``"session_token_id":``
     - INT
     - 9223372036854775807
     - 41 to 42
     - 23.8%

In the top workload each stream carries 43 or 44 messages and 45,469 to
46,042 bytes. A message takes fields until its text reaches a length drawn
from 900 to 1,150 bytes, so messages hold 904 to 1,210 bytes. Each field is
drawn at random as in the table below. A special byte, drawn with the given
probability in place of a plain one (a letter, digit, space or one of
``_-./:``), is one of ``"``, ``\``, newline, tab, 0x00, 0x1f, 0x7f, 0xc3 and
0xa9. Over the run's 175
messages and 5,336 records a record averages 34.3 bytes. Strings are 34.1%
of the records, and strings longer than 8 bytes 24.2%.

.. list-table:: Top workload, all four streams
   :header-rows: 1
   :widths: 40 10 12 12

   * - Field
     - Drawn
     - Bytes
     - Records
   * - INT ``"session_token_id":``, 19 digits
     - 30%
     - 41 to 42
     - 23.5%
   * - STRING ``"x_request_correlation_ident":``, 8 bytes, 3% special
     - 12.5%
     - 41 to 52
     - 9.8%
   * - STRING ``"x_request_correlation_ident":``, 16 bytes, 3% special
     - 12.5%
     - 49 to 64
     - 9.3%
   * - UINT ``"count":``, 19 or 20 digits
     - 15%
     - 30 to 32
     - 11.7%
   * - STRING ``"name":``, 16 bytes, 5% special
     - 10%
     - 26 to 46
     - 7.2%
   * - BYTES ``"blob":``, 16 random bytes
     - 10%
     - 34 to 35
     - 7.6%
   * - OPEN ``"child":``, followed by the three records below
     - 10%
     - 10
     - 7.7%
   * - INT ``"session_token_id":`` inside ``"child"``, below 2^63
     -
     - 38 to 40
     - 7.7%
   * - STRING ``"x_request_correlation_ident":`` inside ``"child"``, 16
       plain bytes
     -
     - 49
     - 7.7%
   * - CLOSE of ``"child"``
     -
     - 1 to 2
     - 7.7%

A lane keeps at most 8 blocks that were closed early (at a message end or
by the age limit) and not yet sent. Under a long egress stall its ingress
stops once 8 such blocks wait and the stages before them are full. With
one-record messages that is after 28 messages at a lane and 60 on a stream
of the top. An age cut comes at least 4 cycles after the block's first
byte, and later when the lane already holds 8 such blocks.
