// Unit testbench for the lane's back half, from tok_ pieces to text_ beats
`timescale 1ns/1ps
module jtx_back_tb;

    localparam int AGE_LIMIT = 4;
    localparam int RING_BYTES = 16384;

    // Worst cycles from a piece's handshake to the handshake of the beat that
    // holds its last byte, with text_ready high and nothing queued ahead. A
    // block that waits for its write turn adds one cycle.
    localparam int END_LATENCY = 5;
    localparam int TAIL_LATENCY = AGE_LIMIT + END_LATENCY;

    logic         clk;
    logic         rst_n;
    logic         scan_en;

    logic         tok_valid;
    logic         tok_ready;
    logic [511:0] tok_data;
    logic [6:0]   tok_count;
    logic         tok_last;
    logic         tok_user;

    logic [255:0] text_tdata;
    logic [31:0]  text_tkeep;
    logic         text_tlast;
    logic         text_tuser;
    logic         text_valid;
    logic         text_ready;

    logic         cut_release;
    logic [9:0]   read_block;
    logic         send_valid;
    logic [255:0] send_data;
    logic [9:0]   send_block;
    logic [5:0]   send_count;
    logic         send_cut;
    logic         send_last;
    logic         send_user;
    logic         bank_phase;
    logic [1:0]   slot_valid;
    logic [15:0]  slot_address;
    logic [511:0] slot_data;
    logic         cut_valid;
    logic [9:0]   cut_block;
    logic [5:0]   cut_count;
    logic         cut_last;
    logic         cut_user;
    logic [9:0]   commit_block;
    logic [1:0]   read_enable;
    logic [7:0]   read_address;
    logic [511:0] read_data;

    jtx_text_packer u_packer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .tok_valid   (tok_valid),
        .tok_ready   (tok_ready),
        .tok_data    (tok_data),
        .tok_count   (tok_count),
        .tok_last    (tok_last),
        .tok_user    (tok_user),
        .cut_release (cut_release),
        .read_block  (read_block),
        .send_valid  (send_valid),
        .send_data   (send_data),
        .send_block  (send_block),
        .send_count  (send_count),
        .send_cut    (send_cut),
        .send_last   (send_last),
        .send_user   (send_user)
    );

    jtx_text_scatter u_scatter (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .send_valid   (send_valid),
        .send_data    (send_data),
        .send_block   (send_block),
        .send_count   (send_count),
        .send_cut     (send_cut),
        .send_last    (send_last),
        .send_user    (send_user),
        .bank_phase   (bank_phase),
        .slot_valid   (slot_valid),
        .slot_address (slot_address),
        .slot_data    (slot_data),
        .cut_valid    (cut_valid),
        .cut_block    (cut_block),
        .cut_count    (cut_count),
        .cut_last     (cut_last),
        .cut_user     (cut_user)
    );

    jtx_text_ring u_ring (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .slot_valid     (slot_valid),
        .slot_address   (slot_address),
        .slot_data      (slot_data),
        .bank_phase     (bank_phase),
        .commit_block   (commit_block),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .read_data      (read_data)
    );

    jtx_lane_egress u_egress (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cut_valid      (cut_valid),
        .cut_block      (cut_block),
        .cut_count      (cut_count),
        .cut_last       (cut_last),
        .cut_user       (cut_user),
        .cut_release    (cut_release),
        .bank_phase     (bank_phase),
        .commit_block   (commit_block),
        .read_block     (read_block),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .read_data      (read_data),
        .text_tdata     (text_tdata),
        .text_tkeep     (text_tkeep),
        .text_tlast     (text_tlast),
        .text_tuser     (text_tuser),
        .text_valid     (text_valid),
        .text_ready     (text_ready)
    );

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    // Expected text, one entry per byte
    byte unsigned expect_data [$];
    bit           expect_last [$];
    bit           expect_user [$];
    longint       expect_stamp [$];

    longint       cycle;
    int           errors;
    logic [127:0] test_name;
    int           break_at;
    longint       bytes_in;
    longint       bytes_out;
    longint       beats_out;
    int           latency_max;
    int           latency_bound;
    longint       last_progress;

    // Source state
    bit           piece_ready;

    // Text_ready pattern
    int           ready_percent;
    int           ready_low_left;
    string        ready_bits;
    int           ready_step;

    // Hole count under a fixed text_ready pattern
    bit           measuring;
    int           measured_cycles;
    int           measured_ready;
    int           measured_beats;
    int           measured_holes;
    int           measured_short;

    // Output hold check
    bit           held;
    logic [255:0] held_data;
    logic [31:0]  held_keep;
    logic         held_last;
    logic         held_user;

    task automatic fail(input string what);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, what);
        if (errors > 10) begin
            $finish;
        end
    endtask

    // Cycle count and accepted pieces
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && tok_valid && tok_ready) begin
            for (int i = 0; i < int'(tok_count); i++) begin
                expect_data.push_back(tok_data[i*8 +: 8]);
                expect_last.push_back(tok_last && i == int'(tok_count) - 1);
                expect_user.push_back(tok_last && tok_user && i == int'(tok_count) - 1);
                expect_stamp.push_back(cycle);
                bytes_in++;
                if (bytes_in == longint'(break_at)) begin
                    void'(expect_data.pop_back());
                    expect_data.push_back(tok_data[i*8 +: 8] ^ 8'h01);
                end
            end
            piece_ready = 1'b0;
        end
    end

    // Beat checker
    always @(posedge clk) begin
        int count;
        if (rst_n) begin
            // A reduction of the outputs is unknown if any bit is
            if ((^{tok_ready, text_valid, text_tkeep, text_tlast, text_tuser}) === 1'bx) begin
                fail($sformatf("a control output is unknown: ready %b valid %b keep %h last %b user %b", tok_ready, text_valid, text_tkeep, text_tlast, text_tuser));
            end
            if (held) begin
                if (!text_valid || text_tdata !== held_data || text_tkeep !== held_keep ||
                    text_tlast !== held_last || text_tuser !== held_user) begin
                    fail("beat changed or dropped before it was taken");
                end
            end
            held = text_valid && !text_ready;
            held_data = text_tdata;
            held_keep = text_tkeep;
            held_last = text_tlast;
            held_user = text_tuser;

            if (text_valid && text_ready) begin
                count = $countones(text_tkeep);
                beats_out++;
                last_progress = cycle;
                if (count == 0 || text_tkeep !== (32'hffff_ffff >> (32 - count))) begin
                    fail($sformatf("tkeep %h is not a run from byte 0", text_tkeep));
                end
                for (int i = count; i < 32; i++) begin
                    if (text_tdata[i*8 +: 8] !== 8'd0) begin
                        fail($sformatf("byte %0d outside tkeep is %h", i, text_tdata[i*8 +: 8]));
                    end
                end
                for (int i = 0; i < count; i++) begin
                    if (expect_data.size() == 0) begin
                        fail("beat holds a byte that was never sent");
                        break;
                    end
                    if (text_tdata[i*8 +: 8] !== expect_data[0]) begin
                        fail($sformatf("byte %0d of beat is %h, expected %h", i, text_tdata[i*8 +: 8], expect_data[0]));
                    end
                    if (expect_last[0] && i != count - 1) begin
                        fail("beat runs past a message end");
                    end
                    if (i == count - 1) begin
                        if (text_tlast !== expect_last[0]) begin
                            fail($sformatf("tlast %b, expected %b", text_tlast, expect_last[0]));
                        end
                        if (text_tuser !== expect_user[0]) begin
                            fail($sformatf("tuser %b, expected %b", text_tuser, expect_user[0]));
                        end
                    end
                    if (int'(cycle - expect_stamp[0]) > latency_max) begin
                        latency_max = int'(cycle - expect_stamp[0]);
                    end
                    if (latency_bound > 0 && int'(cycle - expect_stamp[0]) > latency_bound) begin
                        fail($sformatf("byte waited %0d cycles, bound %0d", cycle - expect_stamp[0], latency_bound));
                    end
                    void'(expect_data.pop_front());
                    void'(expect_last.pop_front());
                    void'(expect_user.pop_front());
                    void'(expect_stamp.pop_front());
                    bytes_out++;
                end
            end
        end
    end

    // Events the runs should reach, counted from inside the design
    longint seen_age_cut;
    longint seen_end_cut;
    longint seen_full_end;
    longint seen_slot_wait;
    longint seen_hold;
    longint seen_hold_full;
    longint seen_room_full;
    longint seen_no_credit;
    longint seen_queue_full;
    longint seen_lap;

    always @(posedge clk) begin
        if (rst_n) begin
            if (send_valid && send_cut && !send_last) seen_age_cut++;
            if (send_valid && send_last) seen_end_cut++;
            if (send_valid && send_last && send_count == 6'd32) seen_full_end++;
            if (slot_valid[bank_phase ? 0 : 1]) seen_slot_wait++;
            if (u_egress.hold_used != 2'd0) seen_hold++;
            if (u_egress.hold_used == 2'd3) seen_hold_full++;
            if (!u_packer.room_ok) seen_room_full++;
            if (!u_packer.credit_ok) seen_no_credit++;
            if (u_packer.queue_used == 2'd2) seen_queue_full++;
            if (send_valid && send_block == 10'd0 && cycle > 100) seen_lap++;
        end
    end

    // Stimulus helpers
    function automatic logic [511:0] random_bytes();
        logic [511:0] value;
        for (int i = 0; i < 16; i++) begin
            value[i*32 +: 32] = $urandom();
        end
        return value;
    endfunction

    // Called at a falling edge, it returns at the falling edge after the
    // handshake with tok_valid low, so that pieces can follow back to back
    task automatic offer(input int count, input bit last, input bit user);
        piece_ready = 1'b1;
        tok_valid = 1'b1;
        tok_data = random_bytes();
        tok_count = 7'(count);
        tok_last = last;
        tok_user = user;
        while (piece_ready) begin
            @(negedge clk);
        end
        tok_valid = 1'b0;
        tok_data = random_bytes();
        tok_count = 7'($urandom_range(1, 64));
        tok_last = 1'($urandom());
        tok_user = 1'($urandom());
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // Random pieces: lengths 1 to 64, ends and tusers at random, gaps at random
    task automatic random_pieces(input int pieces, input int gap_percent, input int end_percent);
        for (int p = 0; p < pieces; p++) begin
            if ($urandom_range(0, 99) < gap_percent) begin
                idle($urandom_range(1, 6));
            end
            offer($urandom_range(1, 64), $urandom_range(0, 99) < end_percent, 1'($urandom()));
        end
    endtask

    // Messages of about a kilobyte built from one token pattern and closed by
    // a one-byte piece, so that message lengths are not multiples of 32 and
    // the ring position of the token pattern moves from message to message
    task automatic pattern_messages(input int first, input int second, input longint total, input int size);
        longint sent;
        int     message;
        int     length;
        bit     toggle;
        sent = 0;
        message = 0;
        toggle = 1'b0;
        while (sent < total) begin
            length = toggle ? second : first;
            toggle = ~toggle;
            if (message + length >= size) begin
                offer(length, 1'b0, 1'b0);
                offer(1, 1'b1, 1'($urandom()));
                sent += length + 1;
                message = 0;
            end else begin
                offer(length, 1'b0, 1'b0);
                sent += length;
                message += length;
            end
        end
    endtask

    task automatic drain(input int limit);
        longint start;
        start = cycle;
        while (expect_data.size() != 0 && cycle - start < longint'(limit)) begin
            @(negedge clk);
        end
        if (expect_data.size() != 0) begin
            fail($sformatf("%0d bytes never left", expect_data.size()));
        end
        idle(20);
        if (text_valid) begin
            fail("beat offered with no text left");
        end
    endtask

    // Text_ready driver
    always @(negedge clk) begin
        if (ready_low_left > 0) begin
            text_ready = 1'b0;
            ready_low_left--;
        end else if (ready_bits.len() > 0) begin
            text_ready = (ready_bits[ready_step] == "1");
            ready_step = (ready_step + 1) % ready_bits.len();
        end else begin
            text_ready = ($urandom_range(0, 99) < ready_percent);
        end
    end

    // A cycle with text_ready high and no beat offered is a hole
    always @(posedge clk) begin
        if (rst_n && measuring) begin
            measured_cycles++;
            if (text_ready) measured_ready++;
            if (text_ready && text_valid) measured_beats++;
            if (text_ready && !text_valid) measured_holes++;
            if (expect_data.size() < 1024) measured_short++;
        end
    end

    // Watchdog
    always @(posedge clk) begin
        if (cycle > 400000) begin
            fail("watchdog: run too long");
            $finish;
        end
        if (expect_data.size() != 0 && text_ready && cycle - last_progress > 2000 && ready_low_left == 0) begin
            fail("watchdog: no beat for 2000 cycles");
            $finish;
        end
    end

    // Tests
    task automatic test_random();
        ready_percent = 70;
        random_pieces(4000, 30, 15);
        drain(5000);
    endtask

    task automatic test_ready_high();
        ready_percent = 100;
        latency_bound = TAIL_LATENCY;
        void'($value$plusargs("bound=%d", latency_bound));
        random_pieces(3000, 40, 10);
        drain(5000);
    endtask

    // Text_ready held low until the ring is full, four times over several laps.
    // Each stall starts from a drained ring, because with eight cut blocks
    // still queued the packer rightly stops at the next cut long before the
    // ring is full.
    task automatic test_stall();
        longint fill_start;
        longint stuck;
        ready_percent = 60;
        for (int round = 0; round < 4; round++) begin
            random_pieces(200, 10, 5);
            drain(10000);
            ready_low_left = 1000000;
            fill_start = bytes_in;
            stuck = 0;
            fork
                begin
                    while (stuck < 300) begin
                        @(negedge clk);
                        stuck = tok_ready ? 0 : stuck + 1;
                    end
                end
                begin
                    forever begin
                        offer($urandom_range(1, 64), 1'b0, 1'b0);
                    end
                end
            join_any
            disable fork;
            tok_valid = 1'b0;
            $display("stall round %0d: %0d bytes in, %0d of them waiting, when tok_ready stayed low",
                     round, bytes_in - fill_start, bytes_in - bytes_out);
            if (u_packer.room_ok || bytes_in - bytes_out < longint'(RING_BYTES - 1024)) begin
                fail("tok_ready stayed low before the ring was full");
            end
            ready_low_left = 0;
            ready_percent = (round % 2 == 0) ? 100 : 50;
            random_pieces(300, 10, 5);
        end
        drain(10000);
    endtask

    // Bytes a cycle at one piece a cycle with text_ready high
    task automatic rate_run(input int first, input int second, input int size, output real rate);
        longint start_cycle;
        longint start_bytes;
        ready_percent = 100;
        pattern_messages(first, second, 4000, size);
        start_cycle = cycle;
        start_bytes = bytes_out;
        pattern_messages(first, second, 64000, size);
        rate = real'(bytes_out - start_bytes) / real'(cycle - start_cycle);
        drain(5000);
    endtask

    task automatic test_rate();
        real rate;
        real lowest;
        lowest = 32.0;
        rate_run(24, 40, 1000, rate);
        $display("FIGURE text_bytes_per_cycle_24_40 %0.2f", rate);
        lowest = (rate < lowest) ? rate : lowest;
        rate_run(36, 36, 1000, rate);
        $display("FIGURE text_bytes_per_cycle_36 %0.2f", rate);
        lowest = (rate < lowest) ? rate : lowest;
        rate_run(41, 41, 1000, rate);
        $display("FIGURE text_bytes_per_cycle_41 %0.2f", rate);
        lowest = (rate < lowest) ? rate : lowest;
        $display("FIGURE text_bytes_per_cycle %0.2f", lowest);
        if (lowest < 30.0) begin
            fail("text rate below 30 bytes a cycle");
        end

        // One long message: nothing but full blocks
        rate_run(36, 36, 1000000, rate);
        $display("FIGURE text_bytes_per_cycle_stream %0.2f", rate);
        if (rate < 31.9) begin
            fail("a long message does not stream at 32 bytes a cycle");
        end
    endtask

    // A lone short tail leaves through an age cut, a message end at once
    task automatic lone_piece(input int count, input bit last, output int latency);
        latency_max = 0;
        offer(count, last, 1'b1);
        drain(200);
        latency = latency_max;
    endtask

    task automatic test_latency();
        int latency;
        int worst_tail;
        int worst_end;
        ready_percent = 100;
        worst_tail = 0;
        worst_end = 0;
        for (int i = 0; i < 8; i++) begin
            idle(i);
            lone_piece(5 + i, 1'b0, latency);
            $display("lone tail of %0d bytes: %0d cycles", 5 + i, latency);
            worst_tail = (latency > worst_tail) ? latency : worst_tail;
            idle(i);
            lone_piece(5 + i, 1'b1, latency);
            $display("lone message end of %0d bytes: %0d cycles", 5 + i, latency);
            worst_end = (latency > worst_end) ? latency : worst_end;
        end
        $display("FIGURE tail_latency_cycles %0d", worst_tail);
        $display("FIGURE end_latency_cycles %0d", worst_end);
        if (worst_tail > TAIL_LATENCY) begin
            fail($sformatf("short tail took %0d cycles, bound %0d", worst_tail, TAIL_LATENCY));
        end
        if (worst_end > END_LATENCY) begin
            fail($sformatf("message end took %0d cycles, bound %0d", worst_end, END_LATENCY));
        end

        // Two-byte tokens at full rate, six-byte tokens every third cycle
        latency_max = 0;
        for (int i = 0; i < 400; i++) begin
            offer(2, (i % 100) == 99, 1'b0);
        end
        drain(200);
        $display("FIGURE short_token_latency_cycles %0d", latency_max);
        worst_tail = latency_max;
        latency_max = 0;
        for (int i = 0; i < 300; i++) begin
            offer(6, (i % 100) == 99, 1'b0);
            idle(2);
        end
        drain(200);
        $display("FIGURE spaced_token_latency_cycles %0d", latency_max);
        worst_tail = (latency_max > worst_tail) ? latency_max : worst_tail;
        if (worst_tail > 2 * TAIL_LATENCY) begin
            fail($sformatf("short tokens waited %0d cycles", worst_tail));
        end
    endtask

    // One- and two-byte messages back to back use up the cut credits
    task automatic test_tiny();
        ready_percent = 50;
        for (int i = 0; i < 3000; i++) begin
            offer($urandom_range(1, 2), 1'b1, 1'($urandom()));
        end
        ready_percent = 100;
        for (int i = 0; i < 3000; i++) begin
            offer($urandom_range(1, 3), $urandom_range(0, 1) == 1, 1'($urandom()));
        end
        drain(5000);
    endtask

    // A long message offered at 36 bytes a cycle under a fixed text_ready
    // pattern. Once 2 KB wait, every cycle with text_ready high must take a
    // beat, so beats per cycle equal the pattern's duty.
    task automatic pattern_run(input string bits, input int offset);
        ready_bits = "";
        idle(offset);
        ready_step = 0;
        ready_bits = bits;
        measured_cycles = 0;
        measured_ready = 0;
        measured_beats = 0;
        measured_holes = 0;
        measured_short = 0;
        fork
            begin
                forever begin
                    offer(36, 1'b0, 1'b0);
                end
            end
            begin
                while (expect_data.size() < 2048) begin
                    @(negedge clk);
                end
                measuring = 1'b1;
                idle(400);
                measuring = 1'b0;
            end
        join_any
        disable fork;
        tok_valid = 1'b0;
        $display("pattern %s offset %0d: %0d beats in %0d cycles, duty %0.3f, beats per cycle %0.3f, %0d holes",
                 bits, offset, measured_beats, measured_cycles, real'(measured_ready) / real'(measured_cycles),
                 real'(measured_beats) / real'(measured_cycles), measured_holes);
        if (measured_short != 0) begin
            fail($sformatf("pattern %s: text ran short in %0d measured cycles", bits, measured_short));
        end
        if (measured_holes != 0) begin
            fail($sformatf("pattern %s: %0d cycles with text_ready high and no beat", bits, measured_holes));
        end
        offer(1, 1'b1, 1'b0);
        drain(5000);
    endtask

    task automatic test_ready_pattern();
        string patterns [4];
        string scattered;
        patterns = '{"1110", "10", "11110", "1100"};
        foreach (patterns[i]) begin
            pattern_run(patterns[i], 0);
            pattern_run(patterns[i], 1);
        end

        // A 37-cycle pattern at random, about 70% high
        scattered = "";
        for (int i = 0; i < 37; i++) begin
            scattered = {scattered, ($urandom_range(0, 99) < 70) ? "1" : "0"};
        end
        pattern_run(scattered, 0);
        ready_bits = "";
    endtask

    initial begin
        int seed;
        test_name = "random";
        void'($value$plusargs("test=%s", test_name));
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        if (!$value$plusargs("break=%d", break_at)) begin
            break_at = 0;
        end
        cycle = 0;
        errors = 0;
        seen_age_cut = 0;
        seen_end_cut = 0;
        seen_full_end = 0;
        seen_slot_wait = 0;
        seen_hold = 0;
        seen_hold_full = 0;
        seen_room_full = 0;
        seen_no_credit = 0;
        seen_queue_full = 0;
        seen_lap = 0;
        bytes_in = 0;
        bytes_out = 0;
        beats_out = 0;
        latency_max = 0;
        latency_bound = 0;
        last_progress = 0;
        held = 1'b0;
        ready_percent = 100;
        ready_low_left = 0;
        ready_bits = "";
        ready_step = 0;
        measuring = 1'b0;
        piece_ready = 1'b0;
        scan_en = 1'b0;
        tok_valid = 1'b0;
        tok_data = '0;
        tok_count = 7'd1;
        tok_last = 1'b0;
        tok_user = 1'b0;
        text_ready = 1'b0;
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        case (test_name)
            "random": test_random();
            "ready_high": test_ready_high();
            "stall": test_stall();
            "rate": test_rate();
            "latency": test_latency();
            "tiny": test_tiny();
            "ready_pattern": test_ready_pattern();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        $display("test %s: %0d bytes in %0d beats over %0d cycles, longest wait %0d cycles",
                 test_name, bytes_out, beats_out, cycle, latency_max);
        $display("EVENTS age_cut %0d end_cut %0d full_end %0d slot_wait %0d hold %0d hold_full %0d room_full %0d no_credit %0d queue_full %0d lap %0d",
                 seen_age_cut, seen_end_cut, seen_full_end, seen_slot_wait, seen_hold, seen_hold_full, seen_room_full,
                 seen_no_credit, seen_queue_full, seen_lap);
        if (errors == 0 && bytes_in == bytes_out) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors, %0d bytes in, %0d out", errors, bytes_in, bytes_out);
        end
        $finish;
    end

endmodule
