// Lane egress: reads committed text blocks back from the ring and sends them on text_
//
// Every message and every beat starts on a 32-byte block, so a beat is one
// block read whole from its bank pair. We read block R once it is committed,
// in a cycle in which the reader owns its pair, and only if the output
// register, the three-entry hold queue and the read in flight hold at most
// three beats, so the data finds room a cycle later even if text_ready stays
// low. That test uses registers alone, and text_ready only steers the output
// register's load and the hold queue's pointers. A cut block takes its byte
// count, tlast and tuser from the head of the cut queue, and any other block
// is a full beat inside a message.
module jtx_lane_egress #(
    parameter int CUT_SLOTS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         cut_valid,
    input  logic [9:0]   cut_block,
    input  logic [5:0]   cut_count,
    input  logic         cut_last,
    input  logic         cut_user,
    output logic         cut_release,

    input  logic         bank_phase,
    input  logic [9:0]   commit_block,
    output logic [9:0]   read_block,
    output logic [1:0]   read_enable,
    output logic [7:0]   read_address,
    input  logic [511:0] read_data,

    output logic [255:0] text_tdata,
    output logic [31:0]  text_tkeep,
    output logic         text_tlast,
    output logic         text_tuser,
    output logic         text_valid,
    input  logic         text_ready
);

    localparam int CUT_INDEX = $clog2(CUT_SLOTS);

    // A read that is held back waits two cycles for its pair's next turn.
    // Four beats in hand (output register and three held) cover those two
    // cycles right after a stall, so text_valid does not drop.
    localparam int HOLD_SLOTS = 3;

    // Cut queue, with a wrap bit on its pointers
    logic [CUT_SLOTS*10-1:0] queue_block;
    logic [CUT_SLOTS*6-1:0]  queue_count;
    logic [CUT_SLOTS-1:0]    queue_last;
    logic [CUT_SLOTS-1:0]    queue_user;
    logic [CUT_SLOTS-1:0]    queue_load;
    logic [CUT_INDEX:0]      queue_write;
    logic [CUT_INDEX:0]      queue_read;
    logic [CUT_INDEX-1:0]    queue_head;
    logic                    cut_here;

    // Read issue
    logic [2:0]   beats_held;
    logic         committed;
    logic         room;
    logic         issue;

    // Beat whose data is on the bank outputs this cycle
    logic         fresh_valid;
    logic         fresh_pair;
    logic [5:0]   fresh_count;
    logic         fresh_last;
    logic         fresh_user;
    logic [255:0] fresh_data;
    logic [31:0]  fresh_keep;

    // Hold queue
    logic [255:0] hold_data [HOLD_SLOTS];
    logic [5:0]   hold_count [HOLD_SLOTS];
    logic         hold_last [HOLD_SLOTS];
    logic         hold_user [HOLD_SLOTS];
    logic [1:0]   hold_used;
    logic [1:0]   used_if_load;
    logic [1:0]   used_if_stall;
    logic [1:0]   hold_write;
    logic [1:0]   hold_read;
    logic         hold_fill;
    logic         hold_take;

    // Output register
    logic         out_load;
    logic         out_fill;
    logic         out_clk;
    logic [255:0] next_data;
    logic [5:0]   next_count;
    logic [31:0]  next_keep;
    logic         next_last;
    logic         next_user;

    // Cut queue
    assign queue_head = queue_read[CUT_INDEX-1:0];
    assign cut_here = (queue_write != queue_read) & (queue_block[queue_head*10 +: 10] == read_block);
    assign queue_load = cut_valid ? (CUT_SLOTS'(1) << queue_write[CUT_INDEX-1:0]) : '0;

    for (genvar slot = 0; slot < CUT_SLOTS; slot++) begin : g_queue
        logic       entry_clk;
        logic [9:0] entry_block;
        logic [5:0] entry_count;
        logic       entry_last;
        logic       entry_user;

        assign queue_block[slot*10 +: 10] = entry_block;
        assign queue_count[slot*6 +: 6] = entry_count;
        assign queue_last[slot] = entry_last;
        assign queue_user[slot] = entry_user;

        jtx_clock_gate u_entry_gate (
            .clk     (clk),
            .enable  (queue_load[slot]),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_block <= cut_block;
            entry_count <= cut_count;
            entry_last <= cut_last;
            entry_user <= cut_user;
        end
    end

    // Read issue
    assign beats_held = 3'(text_valid) + 3'(hold_used) + 3'(fresh_valid);
    assign room = (beats_held <= 3'(HOLD_SLOTS));
    assign committed = (commit_block != read_block);
    assign issue = committed & (read_block[0] != bank_phase) & room;

    always_comb begin
        read_enable = 2'd0;
        read_enable[read_block[0]] = issue;
    end

    assign read_address = read_block[8:1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_block <= 10'd0;
            queue_write <= '0;
            queue_read <= '0;
            cut_release <= 1'b0;
            fresh_valid <= 1'b0;
        end else begin
            if (issue) begin
                read_block <= read_block + 10'd1;
            end
            if (cut_valid) begin
                queue_write <= queue_write + 1'b1;
            end
            if (issue && cut_here) begin
                queue_read <= queue_read + 1'b1;
            end
            cut_release <= issue & cut_here;
            fresh_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            fresh_pair <= read_block[0];
            fresh_count <= cut_here ? queue_count[queue_head*6 +: 6] : 6'd32;
            fresh_last <= cut_here & queue_last[queue_head];
            fresh_user <= cut_here & queue_last[queue_head] & queue_user[queue_head];
        end
    end

    // The pair's read data, with the bytes after the count cleared
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            fresh_keep[i] = (i < fresh_count);
            fresh_data[i*8 +: 8] = fresh_keep[i] ? read_data[fresh_pair*256 + i*8 +: 8] : 8'd0;
        end
    end

    // Hold queue
    assign out_load = ~text_valid | text_ready;
    assign hold_take = out_load & (hold_used != 2'd0);
    assign hold_fill = fresh_valid & ((hold_used != 2'd0) | ~out_load);

    // Both outcomes come from registers, and text_ready only picks one
    assign used_if_load = (hold_used != 2'd0 && !fresh_valid) ? hold_used - 2'd1 : hold_used;
    assign used_if_stall = hold_used + 2'(fresh_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_used <= 2'd0;
            hold_write <= 2'd0;
            hold_read <= 2'd0;
        end else begin
            if (hold_fill) begin
                hold_write <= (hold_write == 2'(HOLD_SLOTS - 1)) ? 2'd0 : hold_write + 2'd1;
            end
            if (hold_take) begin
                hold_read <= (hold_read == 2'(HOLD_SLOTS - 1)) ? 2'd0 : hold_read + 2'd1;
            end
            hold_used <= out_load ? used_if_load : used_if_stall;
        end
    end

    for (genvar slot = 0; slot < HOLD_SLOTS; slot++) begin : g_hold
        logic         slot_clk;
        logic [255:0] slot_data;
        logic [5:0]   slot_count;
        logic         slot_last;
        logic         slot_user;

        assign hold_data[slot] = slot_data;
        assign hold_count[slot] = slot_count;
        assign hold_last[slot] = slot_last;
        assign hold_user[slot] = slot_user;

        jtx_clock_gate u_slot_gate (
            .clk     (clk),
            .enable  (hold_fill & (hold_write == 2'(slot))),
            .scan_en (scan_en),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_data <= fresh_data;
            slot_count <= fresh_count;
            slot_last <= fresh_last;
            slot_user <= fresh_user;
        end
    end

    // Next beat: the oldest held one, else the fresh one
    always_comb begin
        next_data = fresh_data;
        next_count = fresh_count;
        next_last = fresh_last;
        next_user = fresh_user;
        for (int slot = 0; slot < HOLD_SLOTS; slot++) begin
            if (hold_used != 2'd0 && hold_read == 2'(slot)) begin
                next_data = hold_data[slot];
                next_count = hold_count[slot];
                next_last = hold_last[slot];
                next_user = hold_user[slot];
            end
        end
        for (int i = 0; i < 32; i++) begin
            next_keep[i] = (i < next_count);
        end
    end

    // Output register
    assign out_fill = out_load & ((hold_used != 2'd0) | fresh_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            text_valid <= 1'b0;
        end else if (out_load) begin
            text_valid <= (hold_used != 2'd0) | fresh_valid;
        end
    end

    // The gate also opens in reset, so that tkeep, tlast and tuser are
    // cleared. Keeping them off enable muxes leaves text_ready only the gate
    // enable to reach.
    jtx_clock_gate u_out_gate (
        .clk     (clk),
        .enable  (out_fill | ~rst_n),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
        if (!rst_n) begin
            text_tkeep <= 32'd0;
            text_tlast <= 1'b0;
            text_tuser <= 1'b0;
        end else begin
            text_tkeep <= next_keep;
            text_tlast <= next_last;
            text_tuser <= next_user;
        end
    end

    always_ff @(posedge out_clk) begin
        text_tdata <= next_data;
    end

    // The fresh beat always finds room, and the cut queue never overflows
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(hold_fill && !hold_take && hold_used == 2'(HOLD_SLOTS)));
            assert (!(hold_used != 2'd0 && !text_valid));
            assert (!(cut_valid && (queue_write ^ queue_read) == (CUT_INDEX+1)'(CUT_SLOTS)));
        end
    end

endmodule
