// Self-checking testbench of jtx_top, run from vectors made by model/gen_top_cases.py
`timescale 1ns/1ps

module jtx_top_tb;

    localparam int STREAMS = 4;

    // Vector file map, in 384-bit words
    localparam int WORDS = 'h9400;
    localparam int TEST_WORD = 4;
    localparam int REC_BASE = 'h0400;
    localparam int REC_SPAN = 'h1000;
    localparam int MSG_BASE = 'h4400;
    localparam int MSG_SPAN = 'h0400;
    localparam int TEXT_BASE = 'h5400;
    localparam int TEXT_SPAN = 'h1000;

    // Record control fields, above the 256-bit record
    localparam int CTL_GAP = 256;
    localparam int CTL_WAIT_KIND = 272;
    localparam int CTL_WAIT_STREAM = 276;
    localparam int CTL_WAIT_COUNT = 280;
    localparam int CTL_EVENT_STREAM = 296;
    localparam int CTL_EVENT_KIND = 300;
    localparam int CTL_EVENT_DELAY = 304;
    localparam int CTL_EVENT_CYCLES = 320;
    localparam int CTL_EXPECT_STALL = 336;
    localparam int CTL_SEGMENT_END = 337;
    localparam int CTL_TEXT_LENGTH = 340;
    localparam int CTL_TEXT_END = 352;

    // Message word fields
    localparam int MSG_TUSER = 64;
    localparam int MSG_OTHER = 65;
    localparam int MSG_OTHER_TUSER = 67;
    localparam int MSG_WILDCARD = 68;
    localparam int MSG_TRUNCATED = 69;
    localparam int MSG_SEGMENT = 128;
    localparam int MSG_REWRITE = 136;

    localparam int WAIT_TAKEN = 1;
    localparam int WAIT_MESSAGES = 2;

    localparam int EVENT_NONE = 0;
    localparam int EVENT_TREADY_LOW = 1;
    localparam int EVENT_RESET = 2;

    // Record layout
    localparam int REC_COUNT = 128;
    localparam int REC_KIND = 144;
    localparam int REC_MLAST = 151;
    localparam int KIND_STRING = 7;

    // Latency rule
    localparam int LATENCY_LIMIT = 36;
    localparam int QUIET_BEFORE = 40;
    localparam int TEXT_BACKLOG_LIMIT = 160;
    localparam int RECORD_BACKLOG_LIMIT = 2;

    // Edges from the first edge that samples rst_n high to the first record taken
    localparam int FIRST_READY = 5;

    localparam int PROGRESS_LIMIT = 4000;
    localparam int DRAIN_CYCLES = 64;
    localparam int ERROR_LIMIT = 5;
    localparam int WINDOW_WARMUP_BYTES = 2048;
    localparam int FILL_STALL_CYCLES = 100;

    localparam int PHASE_WAIT = 0;
    localparam int PHASE_GAP = 1;
    localparam int PHASE_OFFER = 2;

    logic [383:0] vectors [0:WORDS-1];

    string test_name;
    string vector_file;
    int unsigned seed;
    real period_ns;

    logic clk;
    logic rst_n;
    logic rst_prev;
    int reset_number;
    longint cycle;
    int errors;

    // Test header
    longint max_cycles;
    int initial_reset_cycles;
    logic latency_required;
    logic workload;

    // DUT ports
    logic [255:0] ingress_data [STREAMS];
    logic ingress_valid [STREAMS];
    logic ingress_ready [STREAMS];
    logic [255:0] egress_tdata [STREAMS];
    logic [31:0] egress_tkeep [STREAMS];
    logic egress_tlast [STREAMS];
    logic egress_tuser [STREAMS];
    logic egress_tvalid [STREAMS];
    logic egress_tready [STREAMS];
    logic scan_en;
    logic [7:0] scan_in;
    logic [7:0] scan_out;

    jtx_top dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .ingress0_data    (ingress_data[0]),
        .ingress0_valid   (ingress_valid[0]),
        .ingress0_ready   (ingress_ready[0]),
        .ingress1_data    (ingress_data[1]),
        .ingress1_valid   (ingress_valid[1]),
        .ingress1_ready   (ingress_ready[1]),
        .ingress2_data    (ingress_data[2]),
        .ingress2_valid   (ingress_valid[2]),
        .ingress2_ready   (ingress_ready[2]),
        .ingress3_data    (ingress_data[3]),
        .ingress3_valid   (ingress_valid[3]),
        .ingress3_ready   (ingress_ready[3]),
        .egress0_tdata    (egress_tdata[0]),
        .egress0_tkeep    (egress_tkeep[0]),
        .egress0_tlast    (egress_tlast[0]),
        .egress0_tuser    (egress_tuser[0]),
        .egress0_tvalid   (egress_tvalid[0]),
        .egress0_tready   (egress_tready[0]),
        .egress1_tdata    (egress_tdata[1]),
        .egress1_tkeep    (egress_tkeep[1]),
        .egress1_tlast    (egress_tlast[1]),
        .egress1_tuser    (egress_tuser[1]),
        .egress1_tvalid   (egress_tvalid[1]),
        .egress1_tready   (egress_tready[1]),
        .egress2_tdata    (egress_tdata[2]),
        .egress2_tkeep    (egress_tkeep[2]),
        .egress2_tlast    (egress_tlast[2]),
        .egress2_tuser    (egress_tuser[2]),
        .egress2_tvalid   (egress_tvalid[2]),
        .egress2_tready   (egress_tready[2]),
        .egress3_tdata    (egress_tdata[3]),
        .egress3_tkeep    (egress_tkeep[3]),
        .egress3_tlast    (egress_tlast[3]),
        .egress3_tuser    (egress_tuser[3]),
        .egress3_tvalid   (egress_tvalid[3]),
        .egress3_tready   (egress_tready[3]),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // Published by each stream at the clock edge, read by the others one cycle later
    int taken_count [STREAMS];
    int messages_done [STREAMS];
    logic driver_done [STREAMS];
    logic monitor_done [STREAMS];
    longint bytes_out [STREAMS];
    logic event_pending [STREAMS];
    logic [383:0] event_word [STREAMS];
    longint event_cycle [STREAMS];
    logic ports_released;

    function automatic logic [383:0] record_word(int stream, int index);
        return vectors[REC_BASE + stream * REC_SPAN + index];
    endfunction

    function automatic logic [383:0] message_word(int stream, int index);
        return vectors[MSG_BASE + stream * MSG_SPAN + index];
    endfunction

    function automatic logic [7:0] text_byte(int stream, int offset);
        logic [383:0] word;
        word = vectors[TEXT_BASE + stream * TEXT_SPAN + offset / 32];
        return word[8 * (offset % 32) +: 8];
    endfunction

    function automatic logic [63:0] next_random(logic [63:0] state);
        logic [63:0] x;
        x = state;
        x = x ^ (x << 13);
        x = x ^ (x >> 7);
        x = x ^ (x << 17);
        return x;
    endfunction

    function automatic int popcount32(logic [31:0] value);
        int count;
        count = 0;
        for (int i = 0; i < 32; i++) begin
            count = count + int'(value[i]);
        end
        return count;
    endfunction

    function automatic string show_bytes(logic [255:0] data, int count);
        string text;
        text = "";
        for (int i = 0; i < count; i++) begin
            logic [7:0] b;
            b = data[8 * i +: 8];
            if (b >= 8'h20 && b < 8'h7f) begin
                text = {text, $sformatf("%c", b)};
            end else begin
                text = {text, $sformatf("<%02x>", b)};
            end
        end
        return text;
    endfunction

    function automatic string show_expected(int stream, int offset, int count);
        string text;
        text = "";
        for (int i = 0; i < count; i++) begin
            logic [7:0] b;
            b = text_byte(stream, offset + i);
            if (b >= 8'h20 && b < 8'h7f) begin
                text = {text, $sformatf("%c", b)};
            end else begin
                text = {text, $sformatf("<%02x>", b)};
            end
        end
        return text;
    endfunction

    task automatic fail(string message);
        if (errors >= ERROR_LIMIT) begin
            return;
        end
        $display("ERROR cycle %0d: %s", cycle, message);
        errors = errors + 1;
        if (errors >= ERROR_LIMIT) begin
            $display("stopping after %0d errors", errors);
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // Setup
    initial begin
        logic [383:0] header;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "kinds";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.941;
        end
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = {"tests/cases/top_", test_name, ".hex"};
        end

        for (int i = 0; i < WORDS; i++) begin
            vectors[i] = '0;
        end
        $readmemh(vector_file, vectors);
        header = vectors[TEST_WORD];
        max_cycles = longint'(header[31:0]);
        initial_reset_cycles = int'(header[39:32]);
        latency_required = header[40];
        workload = header[41];
        if (max_cycles == 0) begin
            $display("ERROR: no vectors in %s", vector_file);
            $display("BENCH FAIL");
            $finish;
        end
        $display("test %s seed %0d period %.3f ns vectors %s", test_name, seed, period_ns, vector_file);
    end

    initial begin
        clk = 1'b0;
        rst_n = 1'b0;
        rst_prev = 1'b1;
        reset_number = 0;
        cycle = 0;
        errors = 0;
        scan_en = 1'b0;
        scan_in = '0;
        for (int s = 0; s < STREAMS; s++) begin
            egress_tready[s] = 1'b0;
        end
        #0.001;
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    // The design's own assertions judge state that reset has set. Every flop starts
    // from an arbitrary state, and rst_n reaches every register through four register
    // stages (the specification, Reset, Minimum length; the lanes take the last two
    // inside jtx_lane), so a lane can see its rst_n high before reset has reached it.
    // The assertions are off from time 0 until the fourth edge after rst_n is first
    // sampled low, at which every register's rst_n is low.
    localparam int RESET_STAGES = 4;
    int reset_low_edges = 0;

    initial begin
        $assertoff;
    end

    always @(posedge clk) begin
        if (reset_low_edges > 0 || !rst_n) begin
            if (reset_low_edges < RESET_STAGES) begin
                reset_low_edges <= reset_low_edges + 1;
            end else if (reset_low_edges == RESET_STAGES) begin
                reset_low_edges <= reset_low_edges + 1;
                $asserton;
            end
        end
    end

    // Reset, egress ready, events, end of test
    longint reset_from;
    longint reset_until;
    longint release_cycle;
    logic ready_seen;
    int ready_first_delay;
    longint tready_low_from [STREAMS];
    longint tready_low_until [STREAMS];
    logic [63:0] tready_random [STREAMS];
    logic finishing;
    longint finish_cycle;
    longint last_progress;
    int progress_taken;
    longint progress_bytes;
    longint window_start;
    longint window_end;
    longint window_start_bytes;
    longint window_end_bytes;
    realtime window_start_time;
    realtime window_end_time;

    initial begin
        #0.0005;
        reset_from = -1;
        reset_until = -1;
        release_cycle = -1;
        ready_seen = 1'b0;
        ready_first_delay = -1;
        ports_released = 1'b0;
        finishing = 1'b0;
        finish_cycle = 0;
        last_progress = 0;
        progress_taken = 0;
        progress_bytes = 0;
        window_start = -1;
        window_end = -1;
        window_start_bytes = 0;
        window_end_bytes = 0;
        for (int s = 0; s < STREAMS; s++) begin
            tready_low_from[s] = -1;
            tready_low_until[s] = -1;
            tready_random[s] = 64'h9e3779b97f4a7c15 ^ (64'(seed) << 8) ^ 64'(s + 1);
        end
    end

    always @(posedge clk) begin : control
        longint next;
        int tready_probability;
        int all_taken;
        longint all_bytes;
        logic done;
        logic all_warm;
        logic any_done;

        next = cycle + 1;

        // events raised by the streams at the previous edge
        for (int s = 0; s < STREAMS; s++) begin
            if (event_pending[s]) begin
                int target;
                longint start;
                target = int'(event_word[s][CTL_EVENT_STREAM +: 4]);
                start = event_cycle[s] + 2 + longint'(event_word[s][CTL_EVENT_DELAY +: 16]);
                if (event_word[s][CTL_EVENT_KIND +: 4] == 4'(EVENT_TREADY_LOW)) begin
                    tready_low_from[target] = start;
                    tready_low_until[target] = start + longint'(event_word[s][CTL_EVENT_CYCLES +: 16]);
                end
                if (event_word[s][CTL_EVENT_KIND +: 4] == 4'(EVENT_RESET)) begin
                    reset_from = start;
                    reset_until = start + longint'(event_word[s][CTL_EVENT_CYCLES +: 16]);
                end
            end
        end

        // reset, sampled by the design at the next edge
        if (next < longint'(initial_reset_cycles)) begin
            rst_n <= 1'b0;
        end else if (next >= reset_from && next < reset_until) begin
            rst_n <= 1'b0;
        end else begin
            rst_n <= 1'b1;
        end
        rst_prev <= rst_n;
        if (!rst_n && rst_prev) begin
            reset_number <= reset_number + 1;
        end

        // the readies rise together, a fixed time after each reset
        if (rst_n && !rst_prev) begin
            release_cycle = cycle;
            ready_seen = 1'b0;
        end
        if (!rst_n) begin
            release_cycle = -1;
        end
        if (rst_n && release_cycle >= 0 && !ready_seen) begin
            logic any_ready;
            logic every_ready;
            any_ready = 1'b0;
            every_ready = 1'b1;
            for (int s = 0; s < STREAMS; s++) begin
                any_ready = any_ready | ingress_ready[s];
                every_ready = every_ready & ingress_ready[s];
            end
            if (any_ready) begin
                int delay;
                delay = int'(cycle - release_cycle);
                ready_seen = 1'b1;
                if (!every_ready) begin
                    fail($sformatf("ingress readies rose apart after reset (%b%b%b%b at %0d cycles)",
                        ingress_ready[3], ingress_ready[2], ingress_ready[1], ingress_ready[0], delay));
                end
                if (ready_first_delay < 0) begin
                    ready_first_delay = delay;
                    $display("ingress ready rises %0d cycles after reset is released", delay);
                end
                if (delay != FIRST_READY) begin
                    fail($sformatf("ingress ready rose %0d cycles after reset is released, not %0d", delay,
                        FIRST_READY));
                end
            end else if (cycle - release_cycle > 200) begin
                fail("no ingress ready within 200 cycles of reset");
                ready_seen = 1'b1;
            end
        end

        ports_released <= rst_n && ready_seen;

        // egress ready for the next cycle
        for (int s = 0; s < STREAMS; s++) begin
            logic ready;
            tready_probability = int'(vectors[s][111:104]);
            tready_random[s] = next_random(tready_random[s]);
            ready = (tready_probability == 0) || (int'(tready_random[s][23:16]) < tready_probability);
            if (next >= tready_low_from[s] && next < tready_low_until[s]) begin
                ready = 1'b0;
            end
            egress_tready[s] <= ready;
        end

        // progress watchdog
        all_taken = 0;
        all_bytes = 0;
        for (int s = 0; s < STREAMS; s++) begin
            all_taken = all_taken + taken_count[s];
            all_bytes = all_bytes + bytes_out[s];
        end
        if (all_taken != progress_taken || all_bytes != progress_bytes || !rst_n) begin
            last_progress = cycle;
            progress_taken = all_taken;
            progress_bytes = all_bytes;
        end
        if (cycle - last_progress > PROGRESS_LIMIT && !finishing) begin
            for (int s = 0; s < STREAMS; s++) begin
                $display("stream %0d: %0d records taken, %0d messages out, driver %s, monitor %s", s,
                    taken_count[s], messages_done[s], driver_done[s] ? "done" : "busy",
                    monitor_done[s] ? "done" : "busy");
            end
            fail($sformatf("no progress for %0d cycles", PROGRESS_LIMIT));
            $display("BENCH FAIL");
            $finish;
        end
        if (cycle >= max_cycles) begin
            fail($sformatf("run exceeded %0d cycles", max_cycles));
            $display("BENCH FAIL");
            $finish;
        end

        // measurement window of the workload
        all_warm = 1'b1;
        any_done = 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
            all_warm = all_warm & (bytes_out[s] >= WINDOW_WARMUP_BYTES);
            any_done = any_done | driver_done[s];
        end
        if (workload && rst_n && window_start < 0 && all_warm) begin
            window_start = cycle;
            window_start_bytes = all_bytes;
            window_start_time = $realtime;
        end
        if (workload && rst_n && window_start >= 0 && window_end < 0 && any_done) begin
            window_end = cycle;
            window_end_bytes = all_bytes;
            window_end_time = $realtime;
        end

        // end of test, after a quiet drain
        done = rst_n;
        for (int s = 0; s < STREAMS; s++) begin
            done = done & driver_done[s] & monitor_done[s];
        end
        if (done && !finishing) begin
            finishing = 1'b1;
            finish_cycle = cycle;
        end
        if (finishing && cycle >= finish_cycle + DRAIN_CYCLES) begin
            finish_run();
        end

        cycle <= cycle + 1;
    end

    int latency_checked [STREAMS];
    int latency_worst [STREAMS];
    int rewritten [STREAMS];
    int longest_stall [STREAMS];

    task automatic finish_run();
        int checked;
        int worst;
        checked = 0;
        worst = 0;
        for (int s = 0; s < STREAMS; s++) begin
            checked = checked + latency_checked[s];
            if (latency_worst[s] > worst) begin
                worst = latency_worst[s];
            end
            $display("stream %0d: %0d records, %0d messages, %0d bytes, %0d on a rewritten entry, longest stall %0d, latency checked on %0d records, worst %0d cycles",
                s, taken_count[s], messages_done[s], bytes_out[s], rewritten[s], longest_stall[s], latency_checked[s],
                latency_worst[s]);
        end
        if (latency_required && checked == 0) begin
            fail("latency run checked no record");
        end
        if (workload) begin
            if (window_start < 0 || window_end <= window_start) begin
                fail("workload measurement window never opened");
            end else begin
                real rate;
                rate = real'(window_end_bytes - window_start_bytes) / real'(window_end - window_start);
                $display("workload window cycles %0d to %0d, %0d bytes", window_start, window_end,
                    window_end_bytes - window_start_bytes);
                $display("FIGURE egress_bytes_per_cycle %.2f", rate);
                $display("FIGURE window_start_ns %0d", longint'(window_start_time));
                $display("FIGURE window_end_ns %0d", longint'(window_end_time));
            end
        end
        $display("resets in the run: %0d", reset_number - 1);
        $display("FIGURE cycles %0d", cycle);
        $display("FIGURE latency_worst_cycles %0d", worst);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // One driver, monitor and latency tracker per stream
    for (genvar g = 0; g < STREAMS; g++) begin : stream

        localparam int S = g;

        int record_count;
        int message_count;
        int valid_probability;
        logic [63:0] valid_random;

        int low_edges;

        // driver
        int record_index;
        int phase;
        int gap_left;
        int stall_run;
        int stall_longest;

        // monitor
        int segment;
        int message_index;
        int message_position;
        logic primary_match;
        logic other_match;
        int new_entry_rewrite;
        int rewritten_messages;
        logic held;
        logic [255:0] held_tdata;
        logic [31:0] held_tkeep;
        logic held_tlast;
        logic held_tuser;
        longint stream_bytes;

        // latency
        longint pending_cycle [0:4095];
        int pending_end [0:4095];
        longint pending_stamp [0:4095];
        logic pending_quiet [0:4095];
        int pending_head;
        int pending_tail;
        longint contention_count;
        longint last_contention;
        int text_backlog;
        int record_backlog;
        int message_bytes;

        initial begin
            logic [383:0] header;
            #0.0005;
            header = vectors[S];
            record_count = int'(header[31:0]);
            message_count = int'(header[63:32]);
            valid_probability = int'(header[103:96]);
            valid_random = 64'hd1b54a32d192ed03 ^ (64'(seed) << 16) ^ 64'(S + 7);
            low_edges = 0;
            record_index = 0;
            phase = PHASE_WAIT;
            gap_left = 0;
            stall_run = 0;
            stall_longest = 0;
            segment = 0;
            message_index = 0;
            message_position = 0;
            primary_match = 1'b1;
            other_match = 1'b0;
            new_entry_rewrite = -1;
            rewritten_messages = 0;
            held = 1'b0;
            stream_bytes = 0;
            pending_head = 0;
            pending_tail = 0;
            contention_count = 0;
            last_contention = 0;
            text_backlog = 0;
            record_backlog = 0;
            message_bytes = 0;
            latency_checked[S] = 0;
            latency_worst[S] = 0;
            ingress_valid[S] = 1'b0;
            ingress_data[S] = '0;
            taken_count[S] = 0;
            messages_done[S] = 0;
            driver_done[S] = 1'b0;
            monitor_done[S] = 1'b0;
            bytes_out[S] = 0;
            event_pending[S] = 1'b0;
            event_word[S] = '0;
            event_cycle[S] = 0;
        end

        function automatic logic wait_met(logic [383:0] word);
            int kind;
            int other;
            int count;
            kind = int'(word[CTL_WAIT_KIND +: 4]);
            other = int'(word[CTL_WAIT_STREAM +: 4]);
            count = int'(word[CTL_WAIT_COUNT +: 16]);
            if (kind == WAIT_TAKEN) begin
                return taken_count[other] >= count;
            end
            if (kind == WAIT_MESSAGES) begin
                return messages_done[other] >= count;
            end
            return 1'b1;
        endfunction

        always @(posedge clk) begin : step
            logic reset_edge;
            logic taken;
            logic beat;
            logic [383:0] word;
            logic offer;
            logic contention;
            int taken_bytes;
            int taken_cost;

            reset_edge = !rst_n && rst_prev;
            taken = rst_n && ingress_valid[S] && ingress_ready[S];
            beat = rst_n && egress_tvalid[S] && egress_tready[S];
            event_pending[S] <= 1'b0;

            // reset: drop the rest of the segment and every message in flight
            if (reset_edge) begin
                if (reset_number > 0) begin
                    word = record_word(S, record_index);
                    while (record_index < record_count && !word[CTL_SEGMENT_END]) begin
                        record_index = record_index + 1;
                        word = record_word(S, record_index);
                    end
                    if (record_index < record_count) begin
                        record_index = record_index + 1;
                    end
                    segment = segment + 1;
                    word = message_word(S, message_index);
                    while (message_index < message_count && int'(word[MSG_SEGMENT +: 8]) < segment) begin
                        message_index = message_index + 1;
                        word = message_word(S, message_index);
                    end
                end
                phase = PHASE_WAIT;
                message_position = 0;
                held = 1'b0;
                pending_head = pending_tail;
                text_backlog = 0;
                record_backlog = 0;
                message_bytes = 0;
                stall_run = 0;
                stall_longest = 0;
            end

            // No record is taken from the second reset edge on. Egress may still complete a beat
            // at the second and third, because its enable starts from the reset tree's middle
            // stage, and offers none from the fourth.
            low_edges = rst_n ? 0 : low_edges + 1;
            if (low_edges >= 2 && ingress_ready[S]) begin
                fail($sformatf("ingress%0d_ready high in reset", S));
            end
            if (low_edges >= 4 && egress_tvalid[S]) begin
                fail($sformatf("egress%0d_tvalid high in reset", S));
            end
            if (rst_n && !ports_released) begin
                if (egress_tvalid[S]) begin
                    fail($sformatf("egress%0d_tvalid high before the ports are ready after reset", S));
                end
            end

            // Contention seen by the latency rule. Besides ingress stalls and egress backpressure, text
            // offered above 32 bytes a cycle queues in the lane, so we keep a running backlog at that rate
            // and allow about one longest token (147 bytes) of it. Records are held to one a cycle the
            // same way, a string chunk over 8 bytes counting twice for the narrowest escape width.
            taken_bytes = 0;
            taken_cost = 0;
            if (taken) begin
                word = record_word(S, record_index);
                taken_bytes = int'(word[CTL_TEXT_LENGTH +: 12]);
                message_bytes = message_bytes + taken_bytes;
                if (word[REC_MLAST]) begin
                    taken_bytes = taken_bytes + (32 - message_bytes % 32) % 32;
                    message_bytes = 0;
                end
                taken_cost = 1;
                if (word[REC_KIND +: 4] == 4'(KIND_STRING) && word[REC_COUNT +: 5] > 5'd8) begin
                    taken_cost = 2;
                end
            end
            text_backlog = text_backlog + taken_bytes - 32;
            if (text_backlog < 0) begin
                text_backlog = 0;
            end
            record_backlog = record_backlog + taken_cost - 1;
            if (record_backlog < 0) begin
                record_backlog = 0;
            end
            contention = !rst_n || !egress_tready[S] || (ingress_valid[S] && !ingress_ready[S]) ||
                text_backlog > TEXT_BACKLOG_LIMIT || record_backlog > RECORD_BACKLOG_LIMIT;
            if (contention) begin
                contention_count = contention_count + 1;
                last_contention = cycle;
            end

            if (rst_n && ingress_valid[S] && !ingress_ready[S]) begin
                stall_run = stall_run + 1;
                if (stall_run > stall_longest) begin
                    stall_longest = stall_run;
                end
            end else begin
                stall_run = 0;
            end

            // record taken
            if (taken) begin
                word = record_word(S, record_index);
                if (word[CTL_TEXT_LENGTH +: 12] != 0) begin
                    pending_cycle[pending_tail % 4096] = cycle;
                    pending_end[pending_tail % 4096] = int'(word[CTL_TEXT_END +: 32]);
                    pending_stamp[pending_tail % 4096] = contention_count;
                    pending_quiet[pending_tail % 4096] = (cycle - last_contention) > QUIET_BEFORE;
                    pending_tail = pending_tail + 1;
                end
                if (word[CTL_EXPECT_STALL] && stall_longest < FILL_STALL_CYCLES) begin
                    fail($sformatf("stream %0d never stalled at ingress, so its rings did not fill (longest %0d cycles)",
                        S, stall_longest));
                end
                if (word[CTL_EVENT_KIND +: 4] != 4'(EVENT_NONE)) begin
                    event_pending[S] <= 1'b1;
                    event_word[S] <= word;
                    event_cycle[S] <= cycle;
                end
                record_index = record_index + 1;
                phase = PHASE_WAIT;
            end

            // next record: wait, gap, then offer
            offer = 1'b0;
            if (record_index < record_count) begin
                word = record_word(S, record_index);
                if (phase == PHASE_WAIT && !word[CTL_SEGMENT_END] && wait_met(word)) begin
                    gap_left = int'(word[CTL_GAP +: 16]);
                    phase = PHASE_GAP;
                end
                if (phase == PHASE_GAP) begin
                    if (gap_left == 0) begin
                        phase = PHASE_OFFER;
                    end else begin
                        gap_left = gap_left - 1;
                    end
                end
                if (phase == PHASE_OFFER) begin
                    valid_random = next_random(valid_random);
                    offer = (valid_probability == 0) || (int'(valid_random[31:24]) < valid_probability);
                end
            end
            ingress_valid[S] <= offer;
            ingress_data[S] <= offer ? word[255:0] : '0;

            // egress hold rules
            if (rst_n && !reset_edge && held) begin
                if (!egress_tvalid[S]) begin
                    fail($sformatf("egress%0d_tvalid dropped before the beat was taken", S));
                end else if (egress_tdata[S] != held_tdata || egress_tkeep[S] != held_tkeep ||
                             egress_tlast[S] != held_tlast || egress_tuser[S] != held_tuser) begin
                    fail($sformatf("egress%0d beat changed while tready was low", S));
                end
            end
            held = rst_n && egress_tvalid[S] && !egress_tready[S];
            held_tdata = egress_tdata[S];
            held_tkeep = egress_tkeep[S];
            held_tlast = egress_tlast[S];
            held_tuser = egress_tuser[S];

            // egress beat
            if (beat) begin
                check_beat();
            end

            taken_count[S] <= record_index;
            messages_done[S] <= message_index;
            driver_done[S] <= record_index >= record_count;
            monitor_done[S] <= message_index >= message_count && pending_head == pending_tail;
            bytes_out[S] <= stream_bytes;
            rewritten[S] <= rewritten_messages;
            longest_stall[S] <= stall_longest;
        end

        task automatic check_beat();
            logic [383:0] message;
            int count;
            int length;
            int start;
            int other_start;
            logic has_other;
            logic last;
            logic expected_user;
            int end_offset;
            logic beat_primary;
            logic beat_other;
            logic beat_either;
            string verdict;

            count = popcount32(egress_tkeep[S]);
            if (egress_tkeep[S] == 0 || ((33'(egress_tkeep[S]) + 33'd1) & 33'(egress_tkeep[S])) != 0) begin
                fail($sformatf("egress%0d_tkeep %08x is not a run from byte 0", S, egress_tkeep[S]));
            end
            stream_bytes = stream_bytes + count;

            message = message_word(S, message_index);
            if (message_index >= message_count || int'(message[MSG_SEGMENT +: 8]) != segment) begin
                fail($sformatf("egress%0d beat after the last expected message: %s", S,
                    show_bytes(egress_tdata[S], count)));
                return;
            end

            // text left undefined by a broken source rule: only the end and tuser are known
            if (message[MSG_WILDCARD]) begin
                if (egress_tuser[S] != (egress_tlast[S] && message[MSG_TUSER])) begin
                    fail($sformatf("egress%0d message %0d tuser %0d, tlast %0d", S, message_index,
                        egress_tuser[S], egress_tlast[S]));
                end
                message_position = message_position + count;
                if (egress_tlast[S]) begin
                    message_index = message_index + 1;
                    message_position = 0;
                end
                return;
            end

            start = int'(message[31:0]);
            length = int'(message[63:32]);
            has_other = message[MSG_OTHER];
            other_start = int'(message[127:96]);

            // a stream may switch to the rewritten entry at one message boundary, and only once
            if (message_position == 0) begin
                primary_match = !(has_other && new_entry_rewrite == int'(message[MSG_REWRITE +: 8]));
                other_match = has_other;
            end

            if (message_position + count > length) begin
                fail($sformatf("egress%0d message %0d runs %0d bytes past its end: %s", S, message_index,
                    message_position + count - length, show_bytes(egress_tdata[S], count)));
                count = length - message_position;
            end
            beat_primary = 1'b1;
            beat_other = has_other;
            beat_either = has_other;
            for (int i = 0; i < count; i++) begin
                logic [7:0] b;
                b = egress_tdata[S][8 * i +: 8];
                if (b != text_byte(S, start + message_position + i)) begin
                    beat_primary = 1'b0;
                end
                if (has_other && b != text_byte(S, other_start + message_position + i)) begin
                    beat_other = 1'b0;
                end
                if (b != text_byte(S, start + message_position + i) &&
                    b != text_byte(S, other_start + message_position + i)) begin
                    beat_either = 1'b0;
                end
            end
            if ((primary_match || other_match) && !(primary_match && beat_primary) &&
                !(other_match && beat_other)) begin
                int from;
                from = message_position;
                verdict = "differ";
                if (beat_primary || beat_other || beat_either) begin
                    verdict = "mix the old and the new entry";
                end
                fail($sformatf("egress%0d message %0d bytes %0d to %0d %s\n  got      %s\n  expected %s%s", S,
                    message_index, from, from + count - 1, verdict,
                    show_bytes(egress_tdata[S], count), show_expected(S, start + from, count),
                    has_other ? {"\n  or       ", show_expected(S, other_start + from, count)} : ""));
            end
            primary_match = primary_match && beat_primary;
            other_match = other_match && beat_other;

            // a message cut by a reset never ends
            last = !message[MSG_TRUNCATED] && message_position + count == length;
            expected_user = (other_match && !primary_match) ? message[MSG_OTHER_TUSER] : message[MSG_TUSER];
            if (egress_tlast[S] != last) begin
                fail($sformatf("egress%0d message %0d tlast %0d at byte %0d of %0d", S, message_index,
                    egress_tlast[S], message_position + count, length));
            end
            if (egress_tuser[S] != (last && expected_user)) begin
                fail($sformatf("egress%0d message %0d tuser %0d on a beat ending at byte %0d of %0d", S,
                    message_index, egress_tuser[S], message_position + count, length));
            end

            // latency of every record whose last byte is in this beat
            end_offset = int'(message[31:0]) + message_position + count;
            while (pending_head != pending_tail && pending_end[pending_head % 4096] <= end_offset) begin
                int index;
                int latency;
                index = pending_head % 4096;
                latency = int'(cycle - pending_cycle[index]);
                if (pending_quiet[index] && pending_stamp[index] == contention_count) begin
                    latency_checked[S] = latency_checked[S] + 1;
                    if (latency > latency_worst[S]) begin
                        latency_worst[S] = latency;
                    end
                    if (latency > LATENCY_LIMIT) begin
                        fail($sformatf("egress%0d record taken at cycle %0d left %0d cycles later, limit %0d", S,
                            pending_cycle[index], latency, LATENCY_LIMIT));
                    end
                end
                pending_head = pending_head + 1;
            end

            message_position = message_position + count;
            if (last) begin
                if (has_other && other_match && !primary_match) begin
                    new_entry_rewrite = int'(message[MSG_REWRITE +: 8]);
                    rewritten_messages = rewritten_messages + 1;
                end
                message_index = message_index + 1;
                message_position = 0;
            end
        endtask

    end

endmodule
