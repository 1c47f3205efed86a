// Behavioural stand-in for jtx_lane in the spine unit bench.
// Every data record comes back as one text beat: byte 0 holds the lane number,
// bytes 1 to 15 the low payload bytes, bytes 16 to 23 and 24 to 31 the low
// 8 bytes of the two descriptor halves that the record's index held when the
// record arrived. The last beat of a message keeps payload[124:120] + 1
// bytes, and its tuser is the OR of payload[125] over the message.
module jtx_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [255:0] rec_data,
    input  logic         rec_valid,
    output logic         rec_ready,
    output logic [255:0] text_tdata,
    output logic [31:0]  text_tkeep,
    output logic         text_tlast,
    output logic         text_tuser,
    output logic         text_valid,
    input  logic         text_ready,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    import spine_tb_pkg::*;

    typedef struct {
        logic [255:0] data;
        logic [31:0]  keep;
        logic         last;
        logic         user;
        longint       due;
    } beat_t;

    int           lane_number;
    logic [127:0] descriptor_low [256];
    logic [127:0] descriptor_high [256];
    beat_t        queue [$];
    logic         reset_stage;
    logic         lane_rst_n;
    logic         message_open;
    logic         message_user;
    logic         high_owed;
    logic [7:0]   high_index;
    logic         rec_held;
    logic [255:0] rec_held_data;
    longint       cycle;

    assign scan_out = 4'b0000;

    // Descriptor SRAMs are not cleared by reset
    initial begin
        string name;
        name = $sformatf("%m");
        lane_number = -1;
        for (int i = 0; i + 6 < name.len(); i++) begin
            if (name.substr(i, i + 5) == "u_lane") begin
                lane_number = int'(name[i + 6]) - 48;
            end
        end
        for (int i = 0; i < 256; i++) begin
            descriptor_low[i] = '0;
            descriptor_high[i] = '0;
        end
        cycle = 0;
        rec_ready = 1'b0;
        text_valid = 1'b0;
    end

    // Two reset stages inside the lane, as in the real partition
    always @(posedge clk) begin
        reset_stage <= rst_n;
        lane_rst_n <= reset_stage;
        cycle <= cycle + 1;
    end

    function automatic void take_record(logic [255:0] record);
        logic [3:0] kind;
        logic [7:0] index;
        logic       half;
        logic       mfirst;
        logic       mlast;
        beat_t      beat;
        int         length;

        kind = record[147:144];
        index = record[143:136];
        half = record[152];
        mfirst = record[150];
        mlast = record[151];

        if (record[255:153] != '0 || record[135:133] != '0) begin
            fail($sformatf("lane %0d: reserved record bits set", lane_number));
        end

        // Config record
        if (kind == 4'd11) begin
            if (message_open) begin
                fail($sformatf("lane %0d: descriptor write inside a message", lane_number));
            end
            if (record[151:148] != '0 || record[132:128] != '0) begin
                fail($sformatf("lane %0d: config record with flags or count", lane_number));
            end
            if (high_owed && (half != 1'b1 || index != high_index)) begin
                fail($sformatf("lane %0d: descriptor pair split", lane_number));
            end
            if (!high_owed && half) begin
                fail($sformatf("lane %0d: high half without its low half", lane_number));
            end
            if (half) begin
                descriptor_high[index] = record[127:0];
            end else begin
                descriptor_low[index] = record[127:0];
            end
            high_owed = !half;
            high_index = index;
            return;
        end

        // Data record
        if (high_owed) begin
            fail($sformatf("lane %0d: record between the halves of a pair", lane_number));
            high_owed = 1'b0;
        end
        if (message_open == mfirst) begin
            fail($sformatf("lane %0d: message framing broken (mfirst %0d while open %0d)",
                lane_number, mfirst, message_open));
        end
        message_open = !mlast;
        message_user = message_user | record[125];

        beat.data[7:0] = 8'(lane_number);
        beat.data[127:8] = record[119:0];
        beat.data[191:128] = descriptor_low[index][63:0];
        beat.data[255:192] = descriptor_high[index][63:0];
        length = mlast ? int'(record[124:120]) + 1 : 32;
        for (int i = 0; i < 32; i++) begin
            beat.keep[i] = (i < length);
        end
        beat.last = mlast;
        beat.user = mlast ? message_user : 1'b0;
        beat.due = cycle + longint'(lane_delay);
        if (mlast) begin
            message_user = 1'b0;
        end
        queue.push_back(beat);
    endfunction

    always @(posedge clk) begin
        logic took_record;
        logic took_text;

        took_record = rec_valid && rec_ready;
        took_text = text_valid && text_ready;

        if (lane_rst_n !== 1'b1) begin
            queue.delete();
            message_open = 1'b0;
            message_user = 1'b0;
            high_owed = 1'b0;
            rec_held = 1'b0;
            rec_ready <= 1'b0;
            text_valid <= 1'b0;
            text_tdata <= '0;
            text_tkeep <= '0;
            text_tlast <= 1'b0;
            text_tuser <= 1'b0;
        end else begin
            // A record offered and not taken must stay unchanged
            if (rec_held && (!rec_valid || rec_data != rec_held_data)) begin
                fail($sformatf("lane %0d: rec_valid or rec_data changed before the record was taken", lane_number));
            end
            rec_held = rec_valid && !rec_ready;
            rec_held_data = rec_data;

            if (took_record) begin
                take_record(rec_data);
            end

            if (took_text || !text_valid) begin
                if (queue.size() > 0 && queue[0].due <= cycle && !chance(text_stall_pct)) begin
                    text_tdata <= queue[0].data;
                    text_tkeep <= queue[0].keep;
                    text_tlast <= queue[0].last;
                    text_tuser <= queue[0].user;
                    text_valid <= 1'b1;
                    void'(queue.pop_front());
                end else begin
                    text_valid <= 1'b0;
                end
            end

            rec_ready <= !chance(rec_stall_pct) && (queue.size() < lane_queue_limit);
        end
    end

endmodule
