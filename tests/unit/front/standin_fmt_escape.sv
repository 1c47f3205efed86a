// Behavioural stand-in for jtx_fmt_escape, used until the real unit builds

module jtx_fmt_escape #(
    parameter int ESC_BYTES = 16
) (
    input  logic                    clk,
    input  logic                    scan_en,
    input  logic                    advance,
    input  logic [ESC_BYTES*8-1:0]  in_bytes,
    input  logic [4:0]              in_count,
    output logic [ESC_BYTES*48-1:0] text,
    output logic [7:0]              length
);

    logic [ESC_BYTES*48-1:0] stage_text [6];
    logic [7:0]              stage_length [6];
    logic [ESC_BYTES*48-1:0] now_text;
    logic [7:0]              now_length;

    function automatic logic [7:0] hex(input logic [3:0] v);
        return (v < 10) ? 8'h30 + 8'(v) : 8'h57 + 8'(v);
    endfunction

    always_comb begin
        logic [7:0] b;
        now_text   = '0;
        now_length = 0;
        for (int i = 0; i < ESC_BYTES; i++) begin
            if (i < in_count) begin
                b = in_bytes[8 * i +: 8];
                if ((b == 8'h22) || (b == 8'h5c)) begin
                    now_text[8 * now_length +: 8]       = 8'h5c;
                    now_text[8 * (now_length + 1) +: 8] = b;
                    now_length += 2;
                end else if (b < 8'h20) begin
                    now_text[8 * now_length +: 8]       = 8'h5c;
                    now_text[8 * (now_length + 1) +: 8] = 8'h75;
                    now_text[8 * (now_length + 2) +: 8] = 8'h30;
                    now_text[8 * (now_length + 3) +: 8] = 8'h30;
                    now_text[8 * (now_length + 4) +: 8] = hex(b[7:4]);
                    now_text[8 * (now_length + 5) +: 8] = hex(b[3:0]);
                    now_length += 6;
                end else begin
                    now_text[8 * now_length +: 8] = b;
                    now_length += 1;
                end
            end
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
