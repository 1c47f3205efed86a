// Station of one column, beside lanes 2s and 2s+1.
// Data messages of stream s go to the two lanes in turn, and the merge takes
// whole messages of text back in the same turn, so text leaves in the order
// the records came in. Descriptor writes go into both lanes as back-to-back
// pairs between two messages, taken in band on stream 0 and from the
// broadcast span elsewhere. A half 0 is paired only with the half 1 of the
// same index pushed right behind it, and otherwise goes on alone.
module jtx_station #(
    parameter bit CONFIG_IN_BAND = 1'b0,
    parameter int SPAN_STAGES = 1,
    parameter int RECORD_CREDITS = 5,
    parameter int CONFIG_CREDITS = 6,
    parameter int TEXT_CREDITS = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         record_valid,
    input  logic [149:0] record_data,
    output logic         record_credit,

    input  logic         config_valid,
    input  logic [136:0] config_data,
    output logic         config_credit,

    output logic [255:0] lane_rec_data,
    output logic [1:0]   lane_rec_valid,
    input  logic [1:0]   lane_rec_ready,

    input  logic [511:0] lane_text_tdata,
    input  logic [63:0]  lane_text_tkeep,
    input  logic [1:0]   lane_text_tlast,
    input  logic [1:0]   lane_text_tuser,
    input  logic [1:0]   lane_text_valid,
    output logic [1:0]   lane_text_ready,

    output logic         text_valid,
    output logic [263:0] text_beat,
    input  logic         text_credit
);

    localparam logic [3:0] KIND_CONFIG = 4'd11;
    localparam int TEXT_COUNT_BITS = $clog2(TEXT_CREDITS + 1);
    localparam int RECORD_WIDTH = CONFIG_IN_BAND ? 151 : 150;

    // Record span and FIFO
    logic                    arriving_valid;
    logic [149:0]            arriving_record;
    logic [RECORD_WIDTH-1:0] record_push_data;
    logic [RECORD_WIDTH-1:0] record_head;
    logic                    record_next_tag;
    logic [149:0]            head;
    logic                    head_valid;
    logic                    head_more;
    logic                    record_pop;

    jtx_span #(
        .WIDTH     (150),
        .REGISTERS (SPAN_STAGES - 1)
    ) u_record_span (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (record_valid),
        .in_data   (record_data),
        .out_valid (arriving_valid),
        .out_data  (arriving_record)
    );

    jtx_fifo #(
        .WIDTH (RECORD_WIDTH),
        .DEPTH (RECORD_CREDITS)
    ) u_record_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push        (arriving_valid),
        .push_data   (record_push_data),
        .pop         (record_pop),
        .head        (record_head),
        .head_valid  (head_valid),
        .next_tag    (record_next_tag),
        .two_or_more (head_more)
    );

    logic head_config;
    logic head_mlast;

    assign head = record_head[149:0];
    assign head_config = (head[144:141] == KIND_CONFIG);
    assign head_mlast = head[148];

    // Config source
    // A pushed record that is the half 1 of the half 0 pushed just before it
    // carries a closing tag, so the pop side reads one bit of the entry behind
    // the head instead of comparing indices on the insert path.
    logic         source_valid;
    logic         source_more;
    logic         source_closes;
    logic [136:0] source;
    logic         source_half;
    logic         boundary;
    logic         insert;
    logic         in_message;
    logic         open_half;
    logic [7:0]   open_index;

    if (CONFIG_IN_BAND) begin : g_in_band
        logic arriving_config;
        logic arriving_closes;

        assign arriving_config = (arriving_record[144:141] == KIND_CONFIG);
        assign arriving_closes = arriving_config && arriving_record[149] && open_half
                                 && (arriving_record[140:133] == open_index);
        assign record_push_data = {arriving_closes, arriving_record};

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                open_half <= 1'b0;
                open_index <= '0;
            end else if (arriving_valid) begin
                open_half <= arriving_config && !arriving_record[149];
                open_index <= arriving_record[140:133];
            end
        end

        assign source_valid = head_valid && head_config;
        assign source_more = head_more;
        assign source_closes = record_next_tag;
        assign source = {head[149], head[140:133], head[127:0]};
        assign boundary = 1'b1;
        assign config_credit = 1'b0;
    end else begin : g_broadcast
        logic         config_arriving_valid;
        logic [136:0] config_arriving;
        logic         config_arriving_closes;
        logic [137:0] config_head;
        logic         config_next_tag;

        jtx_span #(
            .WIDTH     (137),
            .REGISTERS (SPAN_STAGES - 1)
        ) u_config_span (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .in_valid  (config_valid),
            .in_data   (config_data),
            .out_valid (config_arriving_valid),
            .out_data  (config_arriving)
        );

        assign config_arriving_closes = config_arriving[136] && open_half
                                        && (config_arriving[135:128] == open_index);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                open_half <= 1'b0;
                open_index <= '0;
            end else if (config_arriving_valid) begin
                open_half <= !config_arriving[136];
                open_index <= config_arriving[135:128];
            end
        end

        jtx_fifo #(
            .WIDTH (138),
            .DEPTH (CONFIG_CREDITS)
        ) u_config_fifo (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .push        (config_arriving_valid),
            .push_data   ({config_arriving_closes, config_arriving}),
            .pop         (insert),
            .head        (config_head),
            .head_valid  (source_valid),
            .next_tag    (config_next_tag),
            .two_or_more (source_more)
        );

        assign record_push_data = arriving_record;
        assign source = config_head[136:0];
        assign source_closes = config_next_tag;
        assign boundary = !in_message;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                config_credit <= 1'b0;
            end else begin
                config_credit <= insert;
            end
        end
    end

    assign source_half = source[136];

    // Demux and insertion control
    // A pair starts only once both halves are here, so a late high half on
    // stream 0 never holds this stream back. A lone half of either kind goes
    // on by itself to avoid a hang and to keep it from taking the next
    // entry's half 0 as its partner.
    logic         skid_valid;
    logic         pairing;
    logic         parity;
    logic         start_pair;
    logic         finish_pair;
    logic         send_data;
    logic         push;
    logic [1:0]   push_lanes;
    logic [149:0] push_record;
    logic [149:0] config_record;

    assign start_pair = !pairing && source_valid && (source_half || source_more) && boundary;
    assign finish_pair = pairing && source_valid;
    assign insert = (start_pair || finish_pair) && !skid_valid;

    // Config records on streams 1 to 3 are dropped
    if (CONFIG_IN_BAND) begin : g_send_in_band
        assign send_data = head_valid && !head_config && !skid_valid;
        assign record_pop = send_data || insert;
    end else begin : g_send_broadcast
        assign send_data = head_valid && !head_config && !skid_valid && !pairing && !start_pair;
        assign record_pop = send_data || (head_valid && head_config);
    end

    assign config_record = {source[136], 4'b0000, KIND_CONFIG, source[135:128], 5'd0, source[127:0]};
    assign push = insert || send_data;
    assign push_lanes = insert ? 2'b11 : (parity ? 2'b10 : 2'b01);
    assign push_record = insert ? config_record : head;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pairing <= 1'b0;
            parity <= 1'b0;
            in_message <= 1'b0;
            record_credit <= 1'b0;
        end else begin
            if (insert) begin
                pairing <= start_pair && !source_half && source_closes;
            end else if (send_data) begin
                pairing <= 1'b0;
            end
            if (send_data) begin
                parity <= parity ^ head_mlast;
                in_message <= !head_mlast;
            end
            record_credit <= record_pop;
        end
    end

    // Lane record skid
    // The output register drives the rec_data pins of both lanes. The lane
    // readies only decide whether it holds, and the demux sees the skid state.
    logic         out_free;
    logic         out_load;
    logic         skid_load;
    logic         out_clk;
    logic         skid_clk;
    logic [149:0] out_record;
    logic [149:0] skid_record;
    logic [1:0]   skid_lanes;

    assign out_free = &(~lane_rec_valid | lane_rec_ready);
    assign out_load = out_free && (skid_valid || push);
    assign skid_load = push && !out_free;

    jtx_clock_gate u_out_gate (
        .clk     (clk),
        .enable  (out_load),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    jtx_clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (skid_load),
        .scan_en (scan_en),
        .gclk    (skid_clk)
    );

    always_ff @(posedge out_clk) begin
        out_record <= skid_valid ? skid_record : push_record;
    end

    always_ff @(posedge skid_clk) begin
        skid_record <= push_record;
        skid_lanes <= push_lanes;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_rec_valid <= 2'b00;
            skid_valid <= 1'b0;
        end else begin
            if (out_free) begin
                lane_rec_valid <= skid_valid ? skid_lanes : (push ? push_lanes : 2'b00);
            end else begin
                lane_rec_valid <= lane_rec_valid & ~lane_rec_ready;
            end
            skid_valid <= skid_valid ? !out_free : skid_load;
        end
    end

    assign lane_rec_data = {103'd0, out_record[149:133], 3'd0, out_record[132:0]};

    // Text merge
    // The turn passes at each tlast. Ready is given only to the lane whose
    // turn it is in the next cycle and only while a text credit is left.
    logic                       turn;
    logic                       take;
    logic                       turn_next;
    logic [255:0]               take_tdata;
    logic [31:0]                take_tkeep;
    logic                       take_tlast;
    logic                       take_tuser;
    logic [5:0]                 take_count;
    logic                       beat_clk;
    logic [SPAN_STAGES-1:0]     credit_span;
    logic                       returned;
    logic [TEXT_COUNT_BITS-1:0] credits;
    logic [TEXT_COUNT_BITS-1:0] credits_next;

    assign take_tdata = turn ? lane_text_tdata[511:256] : lane_text_tdata[255:0];
    assign take_tkeep = turn ? lane_text_tkeep[63:32] : lane_text_tkeep[31:0];
    assign take_tlast = lane_text_tlast[turn];
    assign take_tuser = lane_text_tuser[turn];
    assign take = lane_text_valid[turn] && lane_text_ready[turn];
    assign turn_next = turn ^ (take && take_tlast);

    // tkeep is a run from byte 0, so its length is kept instead of the mask.
    // Bit k of the length is set where the run ends inside an odd block of
    // 2^k bytes, which takes an AND and an OR tree instead of a priority chain.
    always_comb begin
        take_count[5] = take_tkeep[31];
        for (int k = 0; k < 5; k++) begin
            take_count[k] = 1'b0;
            for (int m = 0; ((2 * m + 2) << k) <= 32; m++) begin
                take_count[k] = take_count[k] | (take_tkeep[((2 * m + 1) << k) - 1] & ~take_tkeep[((2 * m + 2) << k) - 1]);
            end
        end
    end

    jtx_clock_gate u_beat_gate (
        .clk     (clk),
        .enable  (take),
        .scan_en (scan_en),
        .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        text_beat <= {take_tuser, take_tlast, take_count, take_tdata};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_span <= '0;
        end else begin
            credit_span <= SPAN_STAGES'({credit_span, text_credit});
        end
    end

    assign returned = credit_span[SPAN_STAGES-1];
    assign credits_next = credits - TEXT_COUNT_BITS'(take) + TEXT_COUNT_BITS'(returned);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turn <= 1'b0;
            text_valid <= 1'b0;
            credits <= TEXT_COUNT_BITS'(TEXT_CREDITS);
            lane_text_ready <= 2'b00;
        end else begin
            turn <= turn_next;
            text_valid <= take;
            credits <= credits_next;
            lane_text_ready[0] <= !turn_next && (credits_next != '0);
            lane_text_ready[1] <= turn_next && (credits_next != '0);
        end
    end

endmodule
