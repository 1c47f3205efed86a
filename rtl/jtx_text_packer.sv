// Text byte packer between token assembly and the text ring
//
// Every byte gets its ring position when it is taken, and we hold bytes in
// four 32-byte rows indexed by that position mod 128. A piece is rotated once
// by its start column and written straight into place, and the head block is
// sent in the cycle it becomes complete, taking the arriving piece's bytes
// directly. A block leaves short only at a message end or when its oldest byte
// has waited AGE_LIMIT cycles, and the rest of it is padding, so every message
// and every text beat starts on a block boundary.
module jtx_text_packer #(
    parameter int AGE_LIMIT = 4,
    parameter int CUT_SLOTS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         tok_valid,
    output logic         tok_ready,
    input  logic [511:0] tok_data,
    input  logic [6:0]   tok_count,
    input  logic         tok_last,
    input  logic         tok_user,

    input  logic         cut_release,
    input  logic [9:0]   read_block,

    output logic         send_valid,
    output logic [255:0] send_data,
    output logic [9:0]   send_block,
    output logic [5:0]   send_count,
    output logic         send_cut,
    output logic         send_last,
    output logic         send_user
);

    localparam int QUEUE_SLOTS = 2;

    // Held bytes, from the head block up to the accept position
    logic [255:0] row_data [4];
    logic [14:0]  accept_pointer;
    logic [9:0]   head_block;
    logic [7:0]   hold_count;

    // Message ends in held blocks not yet sent. Every end closes its block and
    // a piece is taken only while fewer than 64 bytes are held, so at most one
    // end is held when a piece arrives and two entries are enough.
    logic [QUEUE_SLOTS*10-1:0] queue_block;
    logic [QUEUE_SLOTS*6-1:0]  queue_count;
    logic [QUEUE_SLOTS-1:0]    queue_user;
    logic [QUEUE_SLOTS-1:0]    queue_load;
    logic         queue_read;
    logic         queue_write;
    logic [1:0]   queue_used;

    logic [2:0]   row_age [4];
    logic [3:0]   cuts_outstanding;
    logic         credit_ok;
    logic         room_ok;

    // Piece placement
    logic         accept;
    logic [6:0]   piece_count;
    logic [4:0]   piece_column;
    logic [1:0]   piece_row;
    logic [511:0] rotate_by_1;
    logic [511:0] rotate_by_2;
    logic [511:0] rotate_by_4;
    logic [511:0] rotate_by_8;
    logic [511:0] placed;
    logic [255:0] placed_low;
    logic [255:0] placed_high;
    logic [255:0] even_row_input;
    logic [255:0] odd_row_input;
    logic [31:0]  at_or_above_piece;

    // Send decision
    logic [7:0]   join_count;
    logic [14:0]  piece_end;
    logic         queue_any;
    logic         queued_end_here;
    logic         piece_end_here;
    logic         end_here;
    logic         case_end;
    logic         case_full;
    logic         case_age;
    logic         bypass;

    // Next state
    logic [14:0]  after_piece;
    logic [14:0]  accept_next;
    logic [9:0]   head_next;
    logic [7:0]   hold_next;
    logic         queue_push;
    logic         queue_pop;
    logic [1:0]   queue_used_next;
    logic [3:0]   cuts_outstanding_next;
    logic [9:0]   room;

    assign accept = tok_valid & tok_ready;
    assign piece_count = accept ? tok_count : 7'd0;
    assign piece_column = accept_pointer[4:0];
    assign piece_row = accept_pointer[6:5];

    // Crossbar: rotate the piece left by its column, within 64 bytes. Bytes
    // 0 to 31 then hold the first row's part (at and above the column) and
    // the third row's part (below it), bytes 32 to 63 the whole second row.
    assign rotate_by_1 = piece_column[0] ? {tok_data[503:0], tok_data[511:504]} : tok_data;
    assign rotate_by_2 = piece_column[1] ? {rotate_by_1[495:0], rotate_by_1[511:496]} : rotate_by_1;
    assign rotate_by_4 = piece_column[2] ? {rotate_by_2[479:0], rotate_by_2[511:480]} : rotate_by_2;
    assign rotate_by_8 = piece_column[3] ? {rotate_by_4[447:0], rotate_by_4[511:448]} : rotate_by_4;
    assign placed = piece_column[4] ? {rotate_by_8[383:0], rotate_by_8[511:384]} : rotate_by_8;
    assign placed_low = placed[255:0];
    assign placed_high = placed[511:256];

    // Rows at an even distance from the piece's first row take the low half
    assign even_row_input = piece_row[0] ? placed_high : placed_low;
    assign odd_row_input = piece_row[0] ? placed_low : placed_high;

    always_comb begin
        for (int c = 0; c < 32; c++) begin
            at_or_above_piece[c] = (c >= piece_column);
        end
    end

    // Rows, written a byte at a time. A piece is taken only while fewer than
    // 64 bytes are held, so the 64 bytes from its start never reach them.
    for (genvar r = 0; r < 4; r++) begin : g_row
        logic [1:0]   distance;
        logic [31:0]  byte_load;
        logic [31:0]  byte_clk;
        logic [255:0] row_input;

        assign distance = 2'(r) - piece_row;
        assign row_input = r[0] ? odd_row_input : even_row_input;

        for (genvar c = 0; c < 32; c++) begin : g_byte
            logic [7:0] value;

            assign byte_load[c] = accept & ((distance == 2'd0 && at_or_above_piece[c]) ||
                                            (distance == 2'd1) ||
                                            (distance == 2'd2 && !at_or_above_piece[c]));

            jtx_clock_gate u_byte_gate (
                .clk     (clk),
                .enable  (byte_load[c]),
                .scan_en (scan_en),
                .gclk    (byte_clk[c])
            );

            always_ff @(posedge byte_clk[c]) begin
                value <= row_input[c*8 +: 8];
            end

            assign row_data[r][c*8 +: 8] = value;
        end

        // Age of the block's first byte, which is its oldest. Writing the
        // first byte of a block that holds no text yet is harmless, because
        // the block's real first byte restarts the count.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                row_age[r] <= 3'd0;
            end else if (byte_load[0]) begin
                row_age[r] <= 3'd1;
            end else if (row_age[r] != 3'(AGE_LIMIT)) begin
                row_age[r] <= row_age[r] + 3'd1;
            end
        end
    end

    // Does the head block hold a message end?
    assign join_count = hold_count + {1'b0, piece_count};
    assign piece_end = accept_pointer + {8'd0, tok_count};
    assign queue_any = (queue_used != 2'd0);
    assign queued_end_here = queue_any & (queue_block[queue_read*10 +: 10] == head_block);
    assign piece_end_here = ~queue_any & accept & tok_last & (join_count <= 8'd32);
    assign end_here = queued_end_here | piece_end_here;

    // Send: at a message end, when complete, or cut by age
    assign case_end = room_ok & credit_ok & end_here;
    assign case_full = room_ok & ~end_here & (join_count >= 8'd32);
    assign case_age = room_ok & credit_ok & ~end_here & (join_count < 8'd32) & (hold_count != 8'd0) &
                      (row_age[head_block[1:0]] == 3'(AGE_LIMIT));

    assign send_valid = case_end | case_full | case_age;
    assign send_block = head_block;
    assign send_cut = case_end | case_age;
    assign send_last = case_end;
    assign send_user = queued_end_here ? queue_user[queue_read] : tok_user;

    always_comb begin
        if (case_full) begin
            send_count = 6'd32;
        end else if (queued_end_here) begin
            send_count = queue_count[queue_read*6 +: 6];
        end else begin
            send_count = join_count[5:0];
        end
    end

    // Bytes at and above the accept column come from the arriving piece while
    // the head block is still open
    assign bypass = (hold_count < 8'd32);

    always_comb begin
        for (int c = 0; c < 32; c++) begin
            if (bypass && at_or_above_piece[c]) begin
                send_data[c*8 +: 8] = placed_low[c*8 +: 8];
            end else begin
                send_data[c*8 +: 8] = row_data[head_block[1:0]][c*8 +: 8];
            end
        end
    end

    // Accept position: after the piece, then to the next block after a cut
    always_comb begin
        after_piece = accept_pointer;
        if (accept) begin
            after_piece = piece_end;
            if (tok_last && piece_end[4:0] != 5'd0) begin
                after_piece = {piece_end[14:5] + 10'd1, 5'd0};
            end
        end
        accept_next = case_age ? {head_block + 10'd1, 5'd0} : after_piece;
    end

    assign head_next = head_block + 10'(send_valid);
    assign hold_next = accept_next[7:0] - {head_next[2:0], 5'd0};

    // End queue: an end sent in the cycle its piece arrives is never queued
    assign queue_push = accept & tok_last & ~(case_end & piece_end_here);
    assign queue_pop = case_end & queued_end_here;
    assign queue_used_next = queue_used + 2'(queue_push) - 2'(queue_pop);

    assign queue_load = queue_push ? (QUEUE_SLOTS'(1) << queue_write) : '0;

    for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_queue
        logic       entry_clk;
        logic [9:0] entry_block;
        logic [5:0] entry_count;
        logic       entry_user;

        assign queue_block[slot*10 +: 10] = entry_block;
        assign queue_count[slot*6 +: 6] = entry_count;
        assign queue_user[slot] = entry_user;

        jtx_clock_gate u_entry_gate (
            .clk     (clk),
            .enable  (queue_load[slot]),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_block <= piece_end[14:5] - 10'(piece_end[4:0] == 5'd0);
            entry_count <= {piece_end[4:0] == 5'd0, piece_end[4:0]};
            entry_user <= tok_user;
        end
    end

    // Ring room, judged on the previous head so that one more send fits
    assign room = {~read_block[9], read_block[8:0]} - head_block;
    assign cuts_outstanding_next = cuts_outstanding + 4'(send_cut) - 4'(cut_release);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tok_ready <= 1'b0;
            accept_pointer <= 15'd0;
            head_block <= 10'd0;
            hold_count <= 8'd0;
            queue_read <= 1'b0;
            queue_write <= 1'b0;
            queue_used <= 2'd0;
            cuts_outstanding <= 4'd0;
            credit_ok <= 1'b0;
            room_ok <= 1'b0;
        end else begin
            tok_ready <= (hold_next < 8'd64);
            accept_pointer <= accept_next;
            head_block <= head_next;
            hold_count <= hold_next;
            if (queue_push) begin
                queue_write <= ~queue_write;
            end
            if (queue_pop) begin
                queue_read <= ~queue_read;
            end
            queue_used <= queue_used_next;
            cuts_outstanding <= cuts_outstanding_next;
            credit_ok <= (cuts_outstanding_next < 4'(CUT_SLOTS));
            room_ok <= (room[9:1] != 9'd0);
        end
    end

    // Room, credits and holding space are kept by construction
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (room <= 10'd512);
            assert (cuts_outstanding <= 4'(CUT_SLOTS));
            assert (!accept || hold_count < 8'd64);
            assert (queue_used_next <= 2'(QUEUE_SLOTS));
        end
    end

endmodule
