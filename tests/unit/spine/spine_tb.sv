// Unit bench of jtx_top with stand-in lanes
module spine_tb #(
    parameter int SPAN_STAGES = 1
);

    import spine_tb_pkg::*;

    localparam logic [3:0] KIND_CONFIG = 4'd11;
    localparam int READY_DELAY = 5;
    localparam int INGRESS_TO_LANE = 2 + SPAN_STAGES;
    localparam int LANE_TO_EGRESS = 2 + SPAN_STAGES;

    real    period_ns;
    logic   clk;
    logic   rst_n;
    longint cycle;
    string  test;
    logic   wrong_turn;

    // Ports
    logic [255:0] ingress_data [4];
    logic [3:0]   ingress_valid;
    logic [3:0]   ingress_ready;
    logic [255:0] egress_tdata [4];
    logic [31:0]  egress_tkeep [4];
    logic [3:0]   egress_tlast;
    logic [3:0]   egress_tuser;
    logic [3:0]   egress_tvalid;
    logic [3:0]   egress_tready;
    logic [7:0]   scan_out;

    jtx_top #(
        .SPAN_STAGES (SPAN_STAGES)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ingress0_data  (ingress_data[0]),
        .ingress0_valid (ingress_valid[0]),
        .ingress0_ready (ingress_ready[0]),
        .ingress1_data  (ingress_data[1]),
        .ingress1_valid (ingress_valid[1]),
        .ingress1_ready (ingress_ready[1]),
        .ingress2_data  (ingress_data[2]),
        .ingress2_valid (ingress_valid[2]),
        .ingress2_ready (ingress_ready[2]),
        .ingress3_data  (ingress_data[3]),
        .ingress3_valid (ingress_valid[3]),
        .ingress3_ready (ingress_ready[3]),
        .egress0_tdata  (egress_tdata[0]),
        .egress0_tkeep  (egress_tkeep[0]),
        .egress0_tlast  (egress_tlast[0]),
        .egress0_tuser  (egress_tuser[0]),
        .egress0_tvalid (egress_tvalid[0]),
        .egress0_tready (egress_tready[0]),
        .egress1_tdata  (egress_tdata[1]),
        .egress1_tkeep  (egress_tkeep[1]),
        .egress1_tlast  (egress_tlast[1]),
        .egress1_tuser  (egress_tuser[1]),
        .egress1_tvalid (egress_tvalid[1]),
        .egress1_tready (egress_tready[1]),
        .egress2_tdata  (egress_tdata[2]),
        .egress2_tkeep  (egress_tkeep[2]),
        .egress2_tlast  (egress_tlast[2]),
        .egress2_tuser  (egress_tuser[2]),
        .egress2_tvalid (egress_tvalid[2]),
        .egress2_tready (egress_tready[2]),
        .egress3_tdata  (egress_tdata[3]),
        .egress3_tkeep  (egress_tkeep[3]),
        .egress3_tlast  (egress_tlast[3]),
        .egress3_tuser  (egress_tuser[3]),
        .egress3_tvalid (egress_tvalid[3]),
        .egress3_tready (egress_tready[3]),
        .scan_en        (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // Clock
    initial begin
        period_ns = 0.941;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // Expected beat of one data record
    typedef struct {
        logic [255:0] record;
        int           lane;
        int           length;
        logic         last;
        logic         user;
        longint       version;
        longint       taken;
    } expect_t;

    // Source and checker state
    logic [255:0] pending [4][$];
    expect_t      expected [4][$];
    int           valid_pct [4];
    int           tready_pct [4];
    int           data_messages [4];
    logic         message_user [4];
    longint       seen_version [4][256];
    longint       message_version [4][256];
    longint       current_version [256];
    longint       write_list [256][$];
    longint       write_count;
    longint       record_count;
    longint       message_count [4];
    int           beats_out [4];
    int           records_in [4];
    logic         held [4];
    logic [255:0] held_tdata [4];
    logic [31:0]  held_tkeep [4];
    logic         in_reset;
    logic         reset_first;
    int           versions_checked [2];
    int           reset_hold;
    logic         reset_seen;
    logic         first_offer_due;
    logic         rst_prev;
    longint       release_edge;
    logic         ready_checked;
    longint       stream0_blocked;

    // Message generation
    function automatic logic [255:0] make_record(int stream, logic [3:0] kind, logic [7:0] index,
                                                 logic mfirst, logic mlast, int last_length);
        logic [255:0] record;
        record = '0;
        record[31:0] = 32'(record_count);
        record[47:32] = 16'(message_count[stream]);
        record[55:48] = 8'(stream);
        record[119:56] = {random32(), random32()};
        record[124:120] = 5'(last_length - 1);
        record[125] = chance(20);
        record[127:126] = 2'(random32());
        record[132:128] = 5'(random32() % 17);
        record[143:136] = index;
        record[147:144] = kind;
        record[148] = 1'b1;
        record[149] = 1'b1;
        record[150] = mfirst;
        record[151] = mlast;
        record_count++;
        return record;
    endfunction

    function automatic void add_data_message(int stream, int length, int index_range, int last_length);
        for (int r = 0; r < length; r++) begin
            logic [3:0] kind;
            kind = 4'(random32() % 11);
            if (r == 0 && length == 1 && chance(30)) begin
                kind = 4'd12;
            end
            pending[stream].push_back(make_record(stream, kind, 8'(random32() % index_range),
                r == 0, r == length - 1, last_length));
        end
        message_count[stream]++;
    endfunction

    function automatic void add_config_message(int stream, int pairs, int index_range);
        for (int p = 0; p < pairs; p++) begin
            logic [7:0]   index;
            logic [255:0] record;
            longint       version;
            index = 8'(random32() % index_range);
            // Config messages on streams 1 to 3 must be dropped, and carry a
            // version that no lane may ever show
            if (stream == 0) begin
                write_count++;
                version = write_count;
            end else begin
                version = 64'hbad000 + longint'(random32() % 256);
            end
            for (int h = 0; h < 2; h++) begin
                record = '0;
                record[47:0] = 48'(version);
                record[55:48] = index;
                record[63:56] = h ? 8'h5a : 8'ha5;
                record[127:64] = {random32(), random32()};
                record[143:136] = index;
                record[147:144] = KIND_CONFIG;
                record[150] = (p == 0 && h == 0);
                record[151] = (p == pairs - 1 && h == 1);
                record[152] = 1'(h);
                pending[stream].push_back(record);
            end
        end
    endfunction

    // Record taken at ingress
    function automatic void take_record(int stream, logic [255:0] record);
        expect_t beat;
        logic [7:0] index;

        index = record[143:136];
        records_in[stream]++;
        if (record[147:144] == KIND_CONFIG) begin
            if (stream == 0 && record[152]) begin
                current_version[index] = longint'(record[47:0]);
                write_list[index].push_back(longint'(record[47:0]));
            end
            return;
        end

        if (record[150]) begin
            message_user[stream] = 1'b0;
        end
        message_user[stream] = message_user[stream] | record[125];
        beat.record = record;
        beat.lane = 2 * stream + ((data_messages[stream] + (wrong_turn ? 1 : 0)) % 2);
        beat.length = record[151] ? int'(record[124:120]) + 1 : 32;
        beat.last = record[151];
        beat.user = record[151] ? message_user[stream] : 1'b0;
        beat.version = (stream == 0) ? current_version[index] : -1;
        beat.taken = cycle;
        expected[stream].push_back(beat);
        if (record[151]) begin
            data_messages[stream]++;
        end
    endfunction

    function automatic longint read_version(int stream, logic [63:0] half, logic [7:0] marker, logic [7:0] index);
        if (half == '0) begin
            return 0;
        end
        if (half[63:56] != marker || half[55:48] != index) begin
            fail($sformatf("stream %0d: descriptor bytes %h do not belong to index %0d", stream, half, index));
        end
        return longint'(half[47:0]);
    endfunction

    // Beat seen at egress
    function automatic void check_beat(int stream, logic [255:0] tdata, logic [31:0] tkeep, logic tlast, logic tuser);
        expect_t    beat;
        logic [7:0] index;
        logic [31:0] keep;
        longint     low;
        longint     high;
        logic       known;

        if (expected[stream].size() == 0) begin
            fail($sformatf("stream %0d: beat with nothing expected", stream));
            return;
        end
        beat = expected[stream].pop_front();
        index = beat.record[143:136];
        beats_out[stream]++;

        for (int i = 0; i < 32; i++) begin
            keep[i] = (i < beat.length);
        end
        if (tkeep != keep || tlast != beat.last || tuser != beat.user) begin
            fail($sformatf("stream %0d record %0d: tkeep %h tlast %0d tuser %0d, expected %h %0d %0d",
                stream, beat.record[31:0], tkeep, tlast, tuser, keep, beat.last, beat.user));
        end
        if (tdata[7:0] != 8'(beat.lane)) begin
            fail($sformatf("stream %0d record %0d: text from lane %0d, expected lane %0d",
                stream, beat.record[31:0], tdata[7:0], beat.lane));
        end
        for (int i = 1; i < 16 && i < beat.length; i++) begin
            if (tdata[8*i +: 8] != beat.record[8*(i-1) +: 8]) begin
                fail($sformatf("stream %0d record %0d: payload byte %0d wrong", stream, beat.record[31:0], i));
                break;
            end
        end

        // Descriptor version, where the beat holds it
        known = 1'b0;
        low = -1;
        high = -1;
        if (beat.length >= 24) begin
            low = read_version(stream, tdata[191:128], 8'ha5, index);
            known = 1'b1;
        end
        if (beat.length == 32) begin
            high = read_version(stream, tdata[255:192], 8'h5a, index);
            if (low != high) begin
                fail($sformatf("stream %0d record %0d: half-written entry %0d (versions %0d and %0d)",
                    stream, beat.record[31:0], index, low, high));
            end
        end
        if (known) begin
            if (beat.version >= 0 && low != beat.version) begin
                fail($sformatf("stream %0d record %0d: entry %0d at version %0d, expected %0d",
                    stream, beat.record[31:0], index, low, beat.version));
            end
            if (low < seen_version[stream][index]) begin
                fail($sformatf("stream %0d record %0d: entry %0d went back from version %0d to %0d",
                    stream, beat.record[31:0], index, seen_version[stream][index], low));
            end
            if (low != 0 && !(low inside {write_list[index]})) begin
                fail($sformatf("stream %0d record %0d: entry %0d at version %0d that was never written",
                    stream, beat.record[31:0], index, low));
            end
            if (message_version[stream][index] >= 0 && message_version[stream][index] != low) begin
                fail($sformatf("stream %0d record %0d: entry %0d changed inside a message", stream,
                    beat.record[31:0], index));
            end
            seen_version[stream][index] = low;
            message_version[stream][index] = low;
            if (low > 0) begin
                versions_checked[stream > 0]++;
            end
        end
        if (tlast) begin
            for (int i = 0; i < 256; i++) begin
                message_version[stream][i] = -1;
            end
        end
    endfunction

    // Everything in flight is dropped by a reset
    function automatic void forget_traffic();
        for (int s = 0; s < 4; s++) begin
            pending[s].delete();
            expected[s].delete();
            data_messages[s] = 0;
            message_user[s] = 1'b0;
            held[s] = 1'b0;
            for (int i = 0; i < 256; i++) begin
                message_version[s][i] = -1;
            end
        end
    endfunction

    // Ports, every edge
    always @(posedge clk) begin
        logic reset_edge;

        cycle <= cycle + 1;
        reset_edge = !rst_n && rst_prev;
        rst_prev <= rst_n;
        rst_n <= (reset_hold == 0);
        if (reset_hold > 0) begin
            reset_hold--;
        end

        for (int s = 0; s < 4; s++) begin
            if (rst_n && ingress_valid[s] && ingress_ready[s]) begin
                take_record(s, pending[s].pop_front());
            end
            if (s == 0 && ingress_valid[0] && !ingress_ready[0]) begin
                stream0_blocked++;
            end

            // AXI4-Stream hold
            if (rst_n && !in_reset && !reset_edge && held[s] && (!egress_tvalid[s] || egress_tdata[s] != held_tdata[s] ||
                                     egress_tkeep[s] != held_tkeep[s])) begin
                fail($sformatf("stream %0d: beat changed or withdrawn before it was taken", s));
            end
            held[s] = egress_tvalid[s] && !egress_tready[s];
            held_tdata[s] = egress_tdata[s];
            held_tkeep[s] = egress_tkeep[s];

            if (rst_n && !in_reset && !reset_edge && egress_tvalid[s] && egress_tready[s]) begin
                check_beat(s, egress_tdata[s], egress_tkeep[s], egress_tlast[s], egress_tuser[s]);
            end
        end

        // Reset: no record is accepted from the next cycle on and no beat is
        // offered from the cycle after, and the readies rise together a
        // fixed time after release. The east enable starts one stage from
        // the pin, so egress may still finish a beat in the first cycle.
        if (reset_edge) begin
            forget_traffic();
            reset_seen = 1'b1;
            in_reset = 1'b1;
            reset_first = 1'b1;
        end else if (in_reset) begin
            if (ingress_ready != '0 || (egress_tvalid != '0 && !reset_first)) begin
                if (!rst_n || release_edge < 0) begin
                    fail($sformatf("ready %b or tvalid %b high inside reset", ingress_ready, egress_tvalid));
                end else if (ingress_ready != 4'hf) begin
                    fail($sformatf("readies rose apart after reset (%b)", ingress_ready));
                end else begin
                    $display("FIGURE ready_after_release %0d", cycle - release_edge);
                    if (cycle - release_edge != READY_DELAY) begin
                        fail($sformatf("ready rose %0d cycles after release, expected %0d",
                            cycle - release_edge, READY_DELAY));
                    end
                    if (first_offer_due && ingress_valid != 4'hf) begin
                        fail("first-cycle record was not offered");
                    end
                    in_reset = 1'b0;
                end
            end
            reset_first = 1'b0;
            if (rst_n && !rst_prev) begin
                release_edge = cycle;
            end
            if (!rst_n) begin
                release_edge = -1;
            end
        end

        // Drive the sources and egress ready
        for (int s = 0; s < 4; s++) begin
            logic offer;
            offer = pending[s].size() > 0 && chance(valid_pct[s]);
            ingress_valid[s] <= offer;
            ingress_data[s] <= offer ? pending[s][0] : {8{random32()}};
            egress_tready[s] <= chance(tready_pct[s]);
        end
    end

    // Every lane leaves reset on the same edge as the spine leaves
    logic [7:0] lane_reset_state;

    assign lane_reset_state[0] = dut.u_lane0.lane_rst_n;
    assign lane_reset_state[1] = dut.u_lane1.lane_rst_n;
    assign lane_reset_state[2] = dut.u_lane2.lane_rst_n;
    assign lane_reset_state[3] = dut.u_lane3.lane_rst_n;
    assign lane_reset_state[4] = dut.u_lane4.lane_rst_n;
    assign lane_reset_state[5] = dut.u_lane5.lane_rst_n;
    assign lane_reset_state[6] = dut.u_lane6.lane_rst_n;
    assign lane_reset_state[7] = dut.u_lane7.lane_rst_n;

    always @(posedge clk) begin
        if (cycle > 8) begin
            for (int k = 0; k < 8; k++) begin
                if (lane_reset_state[k] !== dut.u_reset.station_rst_n[k / 2] ||
                    lane_reset_state[k] !== dut.u_reset.ingress_rst_n[0] ||
                    lane_reset_state[k] !== dut.u_reset.egress_rst_n[3]) begin
                    fail($sformatf("lane %0d reset is not in step with the spine leaves", k));
                end
            end
        end
    end

    // Lane-side handshakes, for the latency run
    logic [7:0] lane_rec_take;
    logic [7:0] lane_text_take;

    assign lane_rec_take[0] = dut.u_lane0.rec_valid && dut.u_lane0.rec_ready;
    assign lane_rec_take[1] = dut.u_lane1.rec_valid && dut.u_lane1.rec_ready;
    assign lane_rec_take[2] = dut.u_lane2.rec_valid && dut.u_lane2.rec_ready;
    assign lane_rec_take[3] = dut.u_lane3.rec_valid && dut.u_lane3.rec_ready;
    assign lane_rec_take[4] = dut.u_lane4.rec_valid && dut.u_lane4.rec_ready;
    assign lane_rec_take[5] = dut.u_lane5.rec_valid && dut.u_lane5.rec_ready;
    assign lane_rec_take[6] = dut.u_lane6.rec_valid && dut.u_lane6.rec_ready;
    assign lane_rec_take[7] = dut.u_lane7.rec_valid && dut.u_lane7.rec_ready;
    assign lane_text_take[0] = dut.u_lane0.text_valid && dut.u_lane0.text_ready;
    assign lane_text_take[1] = dut.u_lane1.text_valid && dut.u_lane1.text_ready;
    assign lane_text_take[2] = dut.u_lane2.text_valid && dut.u_lane2.text_ready;
    assign lane_text_take[3] = dut.u_lane3.text_valid && dut.u_lane3.text_ready;
    assign lane_text_take[4] = dut.u_lane4.text_valid && dut.u_lane4.text_ready;
    assign lane_text_take[5] = dut.u_lane5.text_valid && dut.u_lane5.text_ready;
    assign lane_text_take[6] = dut.u_lane6.text_valid && dut.u_lane6.text_ready;
    assign lane_text_take[7] = dut.u_lane7.text_valid && dut.u_lane7.text_ready;

    // Helpers for the runs
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic set_traffic(int valid, int tready);
        for (int s = 0; s < 4; s++) begin
            valid_pct[s] = valid;
            tready_pct[s] = tready;
        end
    endtask

    function automatic logic all_idle();
        for (int s = 0; s < 4; s++) begin
            if (pending[s].size() != 0 || expected[s].size() != 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic drain(int limit);
        int waited;
        waited = 0;
        while (!all_idle() && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!all_idle()) begin
            for (int s = 0; s < 4; s++) begin
                fail($sformatf("stream %0d: %0d records unsent and %0d beats missing after %0d cycles",
                    s, pending[s].size(), expected[s].size(), limit));
            end
        end
    endtask

    // rst_n is driven from the port process, low for the given number of edges
    // The task returns once the bench has dropped the traffic in flight
    task automatic reset_for(int cycles);
        reset_seen = 1'b0;
        reset_hold = cycles;
        while (!reset_seen) begin
            @(posedge clk);
        end
    endtask

    function automatic void fill_random(int messages);
        for (int m = 0; m < messages; m++) begin
            for (int s = 0; s < 4; s++) begin
                if (s == 0 && chance(12)) begin
                    add_config_message(0, 1 + int'(random32() % 3), 8);
                end else if (s != 0 && chance(3)) begin
                    add_config_message(s, 1 + int'(random32() % 2), 8);
                end
                add_data_message(s, 1 + int'(random32() % 10), 8, 1 + int'(random32() % 32));
            end
        end
    endfunction

    // Runs
    task automatic run_random(int seed);
        random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) << 17);
        for (int round = 0; round < 6; round++) begin
            for (int s = 0; s < 4; s++) begin
                valid_pct[s] = 20 + int'(random32() % 81);
                tready_pct[s] = 30 + int'(random32() % 71);
            end
            rec_stall_pct = int'(random32() % 40);
            text_stall_pct = int'(random32() % 40);
            lane_delay = int'(random32() % 8);
            fill_random(60);
            drain(20000);
        end
    endtask

    task automatic run_rate();
        longint start_records [4];
        longint start_beats [4];
        int     window;

        window = 2000;
        set_traffic(100, 100);
        rec_stall_pct = 0;
        text_stall_pct = 0;
        lane_delay = 2;

        // Every stream at full rate with data
        for (int m = 0; m < 420; m++) begin
            for (int s = 0; s < 4; s++) begin
                add_data_message(s, 8, 8, 32);
            end
        end
        wait_cycles(200);
        for (int s = 0; s < 4; s++) begin
            start_records[s] = records_in[s];
            start_beats[s] = beats_out[s];
        end
        wait_cycles(window);
        for (int s = 0; s < 4; s++) begin
            real records;
            real beats;
            records = real'(records_in[s] - start_records[s]) / real'(window);
            beats = real'(beats_out[s] - start_beats[s]) / real'(window);
            $display("FIGURE stream%0d_records_per_cycle %.4f", s, records);
            $display("FIGURE stream%0d_beats_per_cycle %.4f", s, beats);
            if (records < 1.0 || beats < 1.0) begin
                fail($sformatf("stream %0d below full rate", s));
            end
        end
        drain(5000);

        // Config records alone on stream 0
        for (int m = 0; m < 200; m++) begin
            add_config_message(0, 4, 64);
        end
        wait_cycles(100);
        start_records[0] = records_in[0];
        wait_cycles(1000);
        begin
            real records;
            records = real'(records_in[0] - start_records[0]) / 1000.0;
            $display("FIGURE stream0_config_records_per_cycle %.4f", records);
            if (records < 1.0) begin
                fail("config records on stream 0 below full rate");
            end
        end
        drain(5000);
    endtask

    task automatic run_config();
        longint old_version;
        longint blocked_before;
        int     length;

        lane_delay = 3;
        text_stall_pct = 20;
        rec_stall_pct = 10;
        set_traffic(100, 100);

        // Stream 0 in band, egress 0 held back: old key, rewrite, new key
        tready_pct[0] = 25;
        add_config_message(0, 1, 1);
        for (int k = 0; k < 6; k++) begin
            add_data_message(0, 6, 1, 32);
            add_config_message(0, 1, 1);
        end
        add_data_message(0, 6, 1, 32);
        drain(5000);
        tready_pct[0] = 100;

        // Stream 3 mid-message: the long message keeps entry 7 as it was
        while (current_version[7] == 0) begin
            add_config_message(0, 1, 8);
            drain(2000);
        end
        old_version = current_version[7];
        valid_pct[3] = 15;
        length = 60;
        for (int r = 0; r < length; r++) begin
            pending[3].push_back(make_record(3, 4'd7, 8'd7, r == 0, r == length - 1, 32));
        end
        message_count[3]++;
        while (records_in[3] < 5) begin
            @(posedge clk);
        end
        // More pairs than station 3 can hold, so stream 0 has to stall
        blocked_before = stream0_blocked;
        for (int p = 0; p < 6; p++) begin
            logic [255:0] record;
            longint version;
            write_count++;
            version = write_count;
            for (int h = 0; h < 2; h++) begin
                record = '0;
                record[47:0] = 48'(version);
                record[55:48] = 8'd7;
                record[63:56] = h ? 8'h5a : 8'ha5;
                record[143:136] = 8'd7;
                record[147:144] = KIND_CONFIG;
                record[150] = (p == 0 && h == 0);
                record[151] = (p == 5 && h == 1);
                record[152] = 1'(h);
                pending[0].push_back(record);
            end
        end
        add_data_message(0, 4, 8, 32);
        while (expected[3].size() > 0 || pending[3].size() > 0) begin
            @(posedge clk);
        end
        if (stream0_blocked - blocked_before < 10) begin
            fail($sformatf("stream 0 was held only %0d cycles while station 3 was full",
                stream0_blocked - blocked_before));
        end
        if (seen_version[3][7] != old_version) begin
            fail($sformatf("long message on stream 3 saw entry 7 at version %0d, expected %0d",
                seen_version[3][7], old_version));
        end
        $display("stream 0 held %0d cycles by the broadcast credits", stream0_blocked - blocked_before);
        drain(2000);
        wait_cycles(20);

        // The next message on stream 3 sees the last write
        valid_pct[3] = 100;
        for (int r = 0; r < 3; r++) begin
            pending[3].push_back(make_record(3, 4'd0, 8'd7, r == 0, r == 2, 32));
        end
        message_count[3]++;
        drain(2000);
        if (seen_version[3][7] != current_version[7]) begin
            fail($sformatf("stream 3 saw entry 7 at version %0d after the boundary, expected %0d",
                seen_version[3][7], current_version[7]));
        end

        // A pair whose high half is late holds no other stream back
        begin
            logic [255:0] record;
            longint       version;
            longint       taken_before;
            write_count++;
            version = write_count;
            record = '0;
            record[47:0] = 48'(version);
            record[55:48] = 8'd3;
            record[63:56] = 8'ha5;
            record[143:136] = 8'd3;
            record[147:144] = KIND_CONFIG;
            record[150] = 1'b1;
            for (int s = 1; s < 4; s++) begin
                valid_pct[s] = 100;
                for (int m = 0; m < 40; m++) begin
                    add_data_message(s, 1 + int'(random32() % 6), 8, 32);
                end
            end
            pending[0].push_back(record);
            while (pending[0].size() > 0) begin
                @(posedge clk);
            end
            wait_cycles(10);
            taken_before = records_in[1] + records_in[2] + records_in[3];
            wait_cycles(100);
            if (records_in[1] + records_in[2] + records_in[3] - taken_before < 250) begin
                fail($sformatf("streams 1 to 3 took %0d records while a pair waited for its high half",
                    records_in[1] + records_in[2] + records_in[3] - taken_before));
            end
            record[63:56] = 8'h5a;
            record[150] = 1'b0;
            record[151] = 1'b1;
            record[152] = 1'b1;
            pending[0].push_back(record);
            drain(5000);
        end

        // Mixed traffic with pairs on every stream boundary
        set_traffic(70, 80);
        fill_random(80);
        drain(20000);
    endtask

    task automatic run_reset();
        set_traffic(100, 70);
        rec_stall_pct = 10;
        text_stall_pct = 10;
        lane_delay = 3;

        // Descriptors settle first, then data only across each reset
        fill_random(20);
        drain(10000);
        first_offer_due = 1'b1;
        for (int round = 0; round < 4; round++) begin
            for (int m = 0; m < 40; m++) begin
                for (int s = 0; s < 4; s++) begin
                    add_data_message(s, 1 + int'(random32() % 10), 8, 1 + int'(random32() % 32));
                end
            end
            wait_cycles(60 + int'(random32() % 40));
            reset_for(round % 2 == 0 ? 2 : 1);
            for (int m = 0; m < 30; m++) begin
                for (int s = 0; s < 4; s++) begin
                    add_data_message(s, 1 + int'(random32() % 10), 8, 1 + int'(random32() % 32));
                end
            end
            drain(10000);
        end
    endtask

    task automatic run_latency();
        set_traffic(100, 100);
        rec_stall_pct = 0;
        text_stall_pct = 0;
        lane_delay = 0;
        for (int s = 0; s < 4; s++) begin
            longint taken;
            longint lane_in;
            longint lane_out;
            longint leaves;

            add_data_message(s, 1, 8, 32);
            taken = -1;
            lane_in = -1;
            lane_out = -1;
            leaves = -1;
            while (leaves < 0) begin
                @(posedge clk);
                if (taken < 0 && ingress_valid[s] && ingress_ready[s]) begin
                    taken = cycle;
                end
                if (lane_rec_take[2*s] || lane_rec_take[2*s+1]) begin
                    lane_in = cycle;
                end
                if (lane_text_take[2*s] || lane_text_take[2*s+1]) begin
                    lane_out = cycle;
                end
                if (egress_tvalid[s] && egress_tready[s]) begin
                    leaves = cycle;
                end
            end
            $display("FIGURE stream%0d_ingress_to_lane_cycles %0d", s, lane_in - taken);
            $display("FIGURE stream%0d_lane_to_egress_cycles %0d", s, leaves - lane_out);
            if (lane_in - taken != INGRESS_TO_LANE || leaves - lane_out != LANE_TO_EGRESS) begin
                fail($sformatf("stream %0d: spine latency %0d + %0d cycles, expected %0d + %0d",
                    s, lane_in - taken, leaves - lane_out, INGRESS_TO_LANE, LANE_TO_EGRESS));
            end
            wait_cycles(10);
        end
    endtask

    // Main
    initial begin
        int seed;

        test = "random";
        seed = 1;
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        // A deliberately wrong lane order, to see the order check fail
        wrong_turn = $test$plusargs("wrong_turn");

        cycle = 0;
        write_count = 0;
        versions_checked[0] = 0;
        versions_checked[1] = 0;
        record_count = 0;
        stream0_blocked = 0;
        in_reset = 1'b0;
        first_offer_due = 1'b0;
        release_edge = -1;
        rst_prev = 1'b1;
        for (int s = 0; s < 4; s++) begin
            message_count[s] = 0;
            beats_out[s] = 0;
            records_in[s] = 0;
            for (int i = 0; i < 256; i++) begin
                seen_version[s][i] = 0;
            end
        end
        for (int i = 0; i < 256; i++) begin
            current_version[i] = 0;
        end
        forget_traffic();
        set_traffic(0, 100);
        ingress_valid = '0;
        egress_tready = '0;
        for (int s = 0; s < 4; s++) begin
            ingress_data[s] = '0;
        end

        // Power-up reset
        rst_n = 1'b0;
        reset_hold = 8;
        wait_cycles(20);

        case (test)
            "random": run_random(seed);
            "rate": run_rate();
            "config": run_config();
            "reset": run_reset();
            "latency": run_latency();
            default: fail($sformatf("unknown test %s", test));
        endcase
        drain(20000);

        $display("FIGURE cycles %0d", cycle);
        $display("FIGURE written_entries_checked_stream0 %0d", versions_checked[0]);
        $display("FIGURE written_entries_checked_streams123 %0d", versions_checked[1]);
        for (int s = 0; s < 4; s++) begin
            $display("stream %0d: %0d records in, %0d beats out", s, records_in[s], beats_out[s]);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(2000000.0);
        fail("watchdog");
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
