Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it, working from the requirements and the plan alone. Each finding below is a
concrete case that broke the plan, with the fix that the plan took and the
test or run that covers it. A second reading of the plan found cases C1 to
C5, which were taken in the same way. Bench runs are named as
``bench:run`` (``lane`` for ``tb/jtx_lane_tb.sv``, ``top`` for
``tb/jtx_top_tb.sv``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A message starting at ring byte 5, written and read at 32 bytes a
       cycle, needed five or six bank accesses a cycle against four
       single-port banks, so a lane fell to about 21 to 26 bytes a cycle.
     - serious
     - The plan's fix (open word, kept word, even/odd stagger) was replaced
       during design by a block ring: text is written and read in whole
       32-byte blocks, each message end and age cut pads its block, and the
       two bank pairs follow a fixed even/odd stagger. One write and one
       read of a block a cycle fit the four banks with no arbitration.
     - ``model/lane_ring.m``; ``lane:workload`` and ``top:workload`` with
       every message length mod 32, against the rate goals.
   * - R2
     - One token a cycle into the scatter gave 20.5 bytes a cycle on
       41-byte tokens.
     - serious
     - A byte packer sends exactly 32 bytes whenever it holds 32, so token
       tails and heads share a cycle.
     - ``lane:workload`` on 24/40, 36 and 41-byte tokens.
   * - R3
     - The formatters needed the value type two cycles before the
       descriptor arrived.
     - serious
     - The record's kind carries the value type.
     - ``lane:kinds``: ``0xffffffffffffffff`` as INT, UINT and SINT, and
       one chunk as STRING and as BYTES.
   * - R4
     - The closing ``]`` of a repeated field needed the next record, which
       can come 40 cycles later.
     - serious
     - Closers owed by a field go at the head of the next token, and the
       message's last record closes what is still open.
     - ``lane:arrays`` with 40-cycle gaps and the latency assertion.
   * - R5
     - With 2-byte tokens a beat filled only after 40 cycles, and an idle
       timer never fired on 6-byte tokens every third cycle.
     - serious
     - Each block's first byte starts an age count that later text does not
       reset, and the block is cut after 4 cycles.
     - Latency assertion in every run; ``lane:pacing``.
   * - R6
     - Descriptor writes overtook queued records, so a message printed a key
       written after it arrived.
     - serious
     - Config records travel in band and each station inserts them at a
       message boundary of its own stream.
     - ``model/spine_order.m``; ``lane:rewrite``; ``top`` rewrite runs on
       stream 0 and stream 3 under egress backpressure.
   * - R7
     - With ``tready`` low for 600 cycles the 14-bit write pointer wrapped
       onto the read pointer and the stream hung.
     - serious
     - Block pointers carry a lap bit (512 blocks, 10 bits), and the packer
       sends only while two free blocks are left.
     - ``model/lane_ring.m``; ``lane:ring_full`` and the top run with
       ``tready`` low through a message over 16 KB.
   * - R8
     - The kit's SRAM model ORs writes, so text read back wrong after a lap
       or a rewrite.
     - serious
     - The project's own overwrite model is used in every simulation and
       named as the macro's model in both sign-off configurations.
     - ``lane:ring_full``, ``lane:rewrite`` and the top ring run.
   * - R9
     - Reset left the die on different edges, so an ingress port took a
       record while lanes were still in reset.
     - serious
     - Reset reaches every flop through the same number of stages and ports
       stay not ready until every leaf is out of reset.
     - ``lane:reset`` and the top reset run at the minimum length, with a
       record in the first ready cycle.
   * - R10
     - The cell estimates left out the top's registers and the hold buffers
       at the SRAM inputs.
     - serious
     - The first synthesis measures both levels and the planned size is
       corrected from it.
     - First synthesis cell counts in ``runs/``.
   * - R11
     - 300 + 250 ps of insertion with the 5% late derate left 17 ps.
     - minor
     - Plan 280 + 240 ps (546 ps derated).
     - The flat insertion and skew report.
   * - R12
     - A station flop clocked 50 ps early gave a -35 ps input arrival at
       the lane at FF.
     - minor
     - The lane set starts with a -50 ps minimum input delay.
     - The flat per-port report of budget against arrival.
   * - R13
     - 16-byte chunks are not a multiple of 3, so base64 carries bytes
       between chunks.
     - minor
     - One or two bytes carry to the field's next chunk.
     - ``lane:kinds``: bytes fields of 1, 2, 16, 17 and 33 bytes.
   * - R14
     - Beat framing alone limits a 257-byte message to 89%.
     - minor
     - The workload is stated with messages of about 1 KB and mixed token
       lengths.
     - ``top:workload`` as defined in the specification.
   * - C1
     - The two halves of an entry reached station 2 on either side of a
       message boundary, so message M printed one new half and one old.
     - serious
     - Each station inserts both records of an entry's pair back to back,
       only after both have arrived. Config messages hold whole pairs.
     - ``model/spine_order.m``; top rewrite run on stream 3 with the halves
       far apart.
   * - C2
     - Two adjacent repeated message fields ``a`` and ``b`` could not be
       told apart by one array-open bit per level.
     - serious
     - Each level keeps the open array's descriptor index, and a field with
       another index closes the array first.
     - ``lane:arrays``: ``{"a":[{"x":"1"}],"b":[{"y":"2"}]}``.
   * - C3
     - A parser that works in packet order blocks on a config packet while
       stream 3 is in mid-message, and the spine waits for stream 3's
       boundary.
     - serious
     - Interface rule: a stalled stream 0 never holds back records of
       streams 1 to 3 in the source.
     - ``model/spine_order.m``, with and without the rule.
   * - C4
     - A 129-byte token of 16 escaped control characters under a 30-byte key
       took 37 to 38 cycles with an age limit of 8.
     - serious
     - The age limit is 4 cycles, and the latency budget counts the extra
       packer cycles of the longest token.
     - ``lane:pacing`` and the top latency run.
   * - C5
     - The record bus had no way to send an empty message.
     - serious
     - A record kind EMPTY, sent with both message flags, prints ``{}``.
     - ``lane:kinds`` and ``top:kinds``.

Review of the block ring
------------------------

The change from the plan's byte ring to the block ring was reviewed in the
same way, from the requirements, the plan and the changed ring alone. The
reviewer worked the cases by hand and in a cycle model of the ring. No fault
was found in the ring itself. Rate, write slots, the full rule, the cut
queue's credits and deadlock held in every case worked.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - After an egress stall the one-block hold register and the fixed pair
       turns can leave a one-cycle hole in the lane's output. Under a
       ``tready`` pattern of 1,1,1,0 a lane sends 2 beats in 4 cycles.
     - minor
     - The egress keeps three hold entries and issues a read from
       registered state alone, so ``text_ready`` no longer reaches the bank
       reads and no hole is left (two entries still left one under
       1,1,1,1,0).
     - Unit test ``ready_pattern`` of the back end; ``top:workload``.
   * - B2
     - A burst of long escaped strings (five 131 to 147-byte tokens in five
       cycles) cannot leave within 36 cycles, whatever the ring, because
       671 bytes need 21 beats.
     - serious (specification)
     - The interface now defines contention to include text offered above
       32 bytes a cycle, which queues in the lane at one beat a cycle.
     - The latency assertion's contention rule in both benches.
   * - B3
     - "30 bytes a cycle on tokens of 24 to 41 bytes" is untrue without a
       message length (one-record messages of 41 bytes give 21).
     - minor
     - The rate goals are stated on the workload: messages of about 1 KB
       with 24/40, 36 and 41-byte tokens.
     - ``lane:workload``.
   * - B4
     - The interface did not say that a lane holds at most 8 early-closed
       blocks, so an age cut can come later than 4 cycles under a stall.
     - minor
     - Stated in the interface.
     - ``lane:ring_full``.
   * - B5
     - Rows R1, R5 and R7 and their tests described the byte ring.
     - minor
     - Restated for blocks above.
     - This table.
