// Lane record ingress: input register, two-entry queue and decode stage
//
// A record accepted on rec_ goes into the input register, then the queue, and
// then the decode stage, which is the first stage that moves on advance. We
// hold at most three records, and rec_ready is a flop that drops while a
// fourth could arrive without room. A string or float chunk wider than the
// escape formatter goes through decode as two slots, holding the queue head
// for a cycle.
module jtx_lane_ingress #(
    parameter int ESC_BYTES = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [255:0] rec_data,
    input  logic         rec_valid,
    output logic         rec_ready,

    input  logic         advance,
    input  logic         lookup_busy,

    output logic         slot_valid,
    output logic [3:0]   slot_kind,
    output logic [7:0]   slot_index,
    output logic         slot_ffirst,
    output logic         slot_flast,
    output logic         slot_mfirst,
    output logic         slot_mlast,
    output logic         slot_half,
    output logic [4:0]   slot_count,
    output logic [127:0] slot_data,
    output logic [1:0]   slot_mode,
    output logic         slot_bytes,
    output logic         config_write
);

    localparam logic [3:0] KIND_UINT   = 4'd1;
    localparam logic [3:0] KIND_SINT   = 4'd2;
    localparam logic [3:0] KIND_FLOAT  = 4'd5;
    localparam logic [3:0] KIND_DOUBLE = 4'd6;
    localparam logic [3:0] KIND_STRING = 4'd7;
    localparam logic [3:0] KIND_BYTES  = 4'd8;
    localparam logic [3:0] KIND_CONFIG = 4'd11;

    localparam bit SPLIT = ESC_BYTES < 16;

    typedef struct packed {
        logic         half;
        logic         mlast;
        logic         mfirst;
        logic         flast;
        logic         ffirst;
        logic [3:0]   kind;
        logic [7:0]   index;
        logic [4:0]   count;
        logic [127:0] payload;
    } record_t;

    // Lowercase hex image, most significant digit in byte 0
    function automatic logic [127:0] hex_image(input logic [63:0] value);
        logic [3:0] digit;
        for (int i = 0; i < 16; i++) begin
            digit = value[63 - 4 * i -: 4];
            if (digit < 4'd10) begin
                hex_image[8 * i +: 8] = 8'h30 + {4'd0, digit};
            end else begin
                hex_image[8 * i +: 8] = 8'h57 + {4'd0, digit};
            end
        end
    endfunction

    record_t input_record;
    record_t in_record;
    logic    in_valid;
    logic    in_clk;
    record_t head_record;
    logic    head_valid;
    logic    head_clk;
    record_t tail_record;
    logic    tail_valid;
    logic    tail_clk;

    logic    pop;
    logic    head_load;
    logic    tail_load;
    logic    head_next_valid;
    logic    tail_next_valid;
    logic    in_next_valid;
    logic    in_held;

    // Reserved bits are dropped at the pins
    assign input_record.half    = rec_data[152];
    assign input_record.mlast   = rec_data[151];
    assign input_record.mfirst  = rec_data[150];
    assign input_record.flast   = rec_data[149];
    assign input_record.ffirst  = rec_data[148];
    assign input_record.kind    = rec_data[147:144];
    assign input_record.index   = rec_data[143:136];
    assign input_record.count   = rec_data[132:128];
    assign input_record.payload = rec_data[127:0];

    // Input register
    jtx_clock_gate u_in_gate (
        .clk     (clk),
        .enable  (rec_ready),
        .scan_en (scan_en),
        .gclk    (in_clk)
    );

    always_ff @(posedge in_clk) begin
        in_record <= input_record;
    end

    // Queue moves
    // Both outcomes are formed from flops and pop picks one, because pop
    // follows advance, which arrives late.
    always_comb begin
        if (pop) begin
            head_load       = tail_valid | in_valid;
            tail_load       = in_valid & tail_valid;
            head_next_valid = tail_valid | in_valid;
            tail_next_valid = tail_valid & in_valid;
            in_held         = 1'b0;
        end else begin
            head_load       = ~head_valid & (tail_valid | in_valid);
            tail_load       = in_valid & (head_valid ^ tail_valid);
            head_next_valid = head_valid | tail_valid | in_valid;
            tail_next_valid = (head_valid & tail_valid) | (in_valid & (head_valid | tail_valid));
            in_held         = in_valid & head_valid & tail_valid;
        end
    end

    assign in_next_valid = rec_ready ? rec_valid : in_held;

    jtx_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_load),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    jtx_clock_gate u_tail_gate (
        .clk     (clk),
        .enable  (tail_load),
        .scan_en (scan_en),
        .gclk    (tail_clk)
    );

    always_ff @(posedge head_clk) begin
        head_record <= tail_valid ? tail_record : in_record;
    end

    always_ff @(posedge tail_clk) begin
        tail_record <= in_record;
    end

    // rec_ready assumes a record arrives whenever it is high, so it needs
    // no input pin in its cone and costs one cycle only after a stall.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid   <= 1'b0;
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            rec_ready  <= 1'b0;
        end else begin
            in_valid   <= in_next_valid;
            head_valid <= head_next_valid;
            tail_valid <= tail_next_valid;
            rec_ready  <= ~(head_next_valid & tail_next_valid & (rec_ready | in_held));
        end
    end

    // Decode
    logic         head_text;
    logic         head_chunk;
    logic [4:0]   chunk_count;
    logic [127:0] text_bytes;
    logic [4:0]   text_count;
    logic         whole_first;
    logic         whole_last;
    logic         first_part;
    logic         second_part;
    logic [127:0] next_data;
    logic [4:0]   next_count;
    logic         slot_load;
    logic         slot_clk;
    logic         slot_is_bytes;

    assign head_text   = (head_record.kind == KIND_STRING) | (head_record.kind == KIND_FLOAT) | (head_record.kind == KIND_DOUBLE);
    assign head_chunk  = (head_record.kind == KIND_STRING) | (head_record.kind == KIND_BYTES);
    assign chunk_count = (head_record.count > 5'd16) ? 5'd16 : head_record.count;
    assign text_bytes  = (head_record.kind == KIND_STRING) ? head_record.payload : hex_image(head_record.payload[63:0]);
    assign text_count  = (head_record.kind == KIND_STRING) ? chunk_count : 5'd16;
    assign whole_first = head_chunk ? head_record.ffirst : 1'b1;
    assign whole_last  = head_chunk ? head_record.flast : 1'b1;

    // Split of wide text chunks
    generate
        if (SPLIT) begin : g_split
            logic split;
            logic split_phase;

            assign split       = head_text & (text_count > 5'(ESC_BYTES));
            assign first_part  = split & ~split_phase;
            assign second_part = split & split_phase;

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    split_phase <= 1'b0;
                end else if (slot_load & head_valid) begin
                    split_phase <= first_part;
                end
            end
        end else begin : g_no_split
            assign first_part  = 1'b0;
            assign second_part = 1'b0;
        end
    endgenerate

    always_comb begin
        if (second_part) begin
            next_data  = text_bytes >> (8 * ESC_BYTES);
            next_count = text_count - 5'(ESC_BYTES);
        end else if (first_part) begin
            next_data  = text_bytes;
            next_count = 5'(ESC_BYTES);
        end else if (head_text) begin
            next_data  = text_bytes;
            next_count = text_count;
        end else begin
            next_data  = head_record.payload;
            next_count = chunk_count;
        end
    end

    // Config hold
    // A config record waits in decode until no older lookup is still ahead of
    // the descriptor read, so that it never changes an entry under one.
    assign config_write = slot_valid & (slot_kind == KIND_CONFIG) & ~lookup_busy;
    assign slot_load    = advance & ~(slot_valid & (slot_kind == KIND_CONFIG) & lookup_busy);
    assign pop          = slot_load & head_valid & ~first_part;

    jtx_clock_gate u_slot_gate (
        .clk     (clk),
        .enable  (slot_load & head_valid),
        .scan_en (scan_en),
        .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        slot_kind     <= head_record.kind;
        slot_index    <= head_record.index;
        slot_half     <= head_record.half;
        slot_ffirst   <= whole_first & ~second_part;
        slot_flast    <= whole_last & ~first_part;
        slot_mfirst   <= head_record.mfirst & ~second_part;
        slot_mlast    <= head_record.mlast & ~first_part;
        slot_count    <= next_count;
        slot_data     <= next_data;
        slot_is_bytes <= head_record.kind == KIND_BYTES;
        slot_mode     <= (head_record.kind == KIND_UINT) ? 2'd1 : (head_record.kind == KIND_SINT) ? 2'd2 : 2'd0;
    end

    // Formatter controls
    assign slot_bytes = slot_valid & slot_is_bytes;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else if (slot_load) begin
            slot_valid <= head_valid;
        end
    end

endmodule
