// Behavioural stand-in for jtx_fmt_decimal, used until the real unit builds

module jtx_fmt_decimal (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         advance,
    input  logic [63:0]  value,
    input  logic [1:0]   mode,
    output logic [159:0] text,
    output logic [4:0]   length
);

    logic [159:0] stage_text [6];
    logic [4:0]   stage_length [6];
    logic [159:0] now_text;
    logic [4:0]   now_length;

    always_comb begin
        logic [63:0] magnitude;
        logic        negative;
        logic [7:0]  digits [20];
        int          count;
        negative  = 1'b0;
        magnitude = value;
        if (mode == 2'd2) begin
            magnitude = (value >> 1) ^ (-(value & 64'd1));
        end
        if ((mode != 2'd1) && magnitude[63]) begin
            negative  = 1'b1;
            magnitude = -magnitude;
        end
        count = 0;
        do begin
            digits[count] = 8'h30 + 8'(magnitude % 10);
            magnitude     = magnitude / 10;
            count++;
        end while (magnitude != 0);
        now_text   = '0;
        now_length = 0;
        if (negative) begin
            now_text[7:0] = 8'h2d;
            now_length    = 1;
        end
        for (int i = count - 1; i >= 0; i--) begin
            now_text[8 * now_length +: 8] = digits[i];
            now_length++;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage_text[0]   <= now_text;
            stage_length[0] <= now_length;
            for (int s = 1; s < 6; s++) begin
                stage_text[s]   <= stage_text[s - 1];
                stage_length[s] <= stage_length[s - 1];
            end
        end
    end

    assign text   = stage_text[5];
    assign length = stage_length[5];

endmodule
