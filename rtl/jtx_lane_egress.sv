// Lane egress: reads committed text blocks back from the ring and sends them on text_
//
// Every message and every beat starts on a 32-byte block, so a beat is one
// block read whole from its bank pair. We read block R once it is committed,
// in a cycle in which the reader owns its pair, and only if the one-block hold
// register will be free, because the data arrives a cycle later whether or
// not text_ready is high then. A cut block takes its byte count, tlast and
// tuser from the head of the cut queue, and any other block is a full beat
// inside a message.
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
    logic         committed;
    logic         out_load;
    logic         hold_free;
    logic         issue;

    // Beat whose data is on the bank outputs this cycle
    logic         fresh_valid;
    logic         fresh_pair;
    logic [5:0]   fresh_count;
    logic         fresh_last;
    logic         fresh_user;
    logic [255:0] fresh_data;
    logic [31:0]  fresh_keep;

    // Beat waiting for text_ready
    logic         hold_valid;
    logic [255:0] hold_data;
    logic [31:0]  hold_keep;
    logic         hold_last;
    logic         hold_user;

    logic         out_fill;
    logic         hold_fill;
    logic         out_clk;
    logic         hold_clk;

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

    // Read issue: the hold register must be free after this edge
    assign committed = (commit_block != read_block);
    assign out_load = ~text_valid | text_ready;
    assign hold_free = hold_valid ? (out_load & ~fresh_valid) : (out_load | ~fresh_valid);
    assign issue = committed & (read_block[0] != bank_phase) & hold_free;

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

    // Output register and the hold register behind it
    assign out_fill = out_load & (hold_valid | fresh_valid);
    assign hold_fill = fresh_valid & (hold_valid | ~out_load);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            text_valid <= 1'b0;
            text_tkeep <= 32'd0;
            text_tlast <= 1'b0;
            text_tuser <= 1'b0;
            hold_valid <= 1'b0;
        end else begin
            if (out_load) begin
                text_valid <= hold_valid | fresh_valid;
            end
            if (out_fill) begin
                text_tkeep <= hold_valid ? hold_keep : fresh_keep;
                text_tlast <= hold_valid ? hold_last : fresh_last;
                text_tuser <= hold_valid ? hold_user : fresh_user;
            end
            hold_valid <= hold_fill | (hold_valid & ~out_load);
        end
    end

    jtx_clock_gate u_out_gate (
        .clk     (clk),
        .enable  (out_fill),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
        text_tdata <= hold_valid ? hold_data : fresh_data;
    end

    jtx_clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (hold_fill),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_data <= fresh_data;
        hold_keep <= fresh_keep;
        hold_last <= fresh_last;
        hold_user <= fresh_user;
    end

    // The fresh beat always finds room, and the cut queue never overflows
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(fresh_valid && hold_valid && !out_load));
            assert (!(cut_valid && (queue_write ^ queue_read) == (CUT_INDEX+1)'(CUT_SLOTS)));
        end
    end

endmodule
