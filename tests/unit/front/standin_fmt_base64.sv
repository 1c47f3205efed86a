// Behavioural stand-in for jtx_fmt_base64, used until the real unit builds

module jtx_fmt_base64 (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         advance,
    input  logic         in_valid,
    input  logic [127:0] in_bytes,
    input  logic [4:0]   in_count,
    input  logic         in_first,
    input  logic         in_last,
    output logic [191:0] text,
    output logic [4:0]   length
);

    logic [191:0] stage_text [6];
    logic [4:0]   stage_length [6];
    logic [15:0]  carry;
    logic [1:0]   carry_count;
    logic [191:0] now_text;
    logic [4:0]   now_length;
    logic [15:0]  next_carry;
    logic [1:0]   next_carry_count;

    function automatic logic [7:0] letter(input logic [5:0] v);
        if (v < 26) return 8'h41 + 8'(v);
        if (v < 52) return 8'h61 + 8'(v - 26);
        if (v < 62) return 8'h30 + 8'(v - 52);
        if (v == 62) return 8'h2b;
        return 8'h2f;
    endfunction

    always_comb begin
        logic [7:0]  pool [18];
        int          pool_count;
        logic [23:0] group;
        pool_count = 0;
        if (!in_first) begin
            for (int i = 0; i < 2; i++) begin
                if (i < carry_count) begin
                    pool[pool_count] = carry[8 * i +: 8];
                    pool_count++;
                end
            end
        end
        for (int i = 0; i < 16; i++) begin
            if (i < in_count) begin
                pool[pool_count] = in_bytes[8 * i +: 8];
                pool_count++;
            end
        end
        now_text   = '0;
        now_length = 0;
        for (int g = 0; g + 3 <= pool_count; g += 3) begin
            group = {pool[g], pool[g + 1], pool[g + 2]};
            for (int k = 0; k < 4; k++) begin
                now_text[8 * now_length +: 8] = letter(group[23 - 6 * k -: 6]);
                now_length++;
            end
        end
        next_carry       = '0;
        next_carry_count = 2'(pool_count % 3);
        for (int i = 0; i < 2; i++) begin
            if (i < next_carry_count) begin
                next_carry[8 * i +: 8] = pool[pool_count - next_carry_count + i];
            end
        end
        if (in_last && (next_carry_count != 0)) begin
            group = {next_carry[7:0], (next_carry_count == 2) ? next_carry[15:8] : 8'd0, 8'd0};
            now_text[8 * now_length +: 8]       = letter(group[23:18]);
            now_text[8 * (now_length + 1) +: 8] = letter(group[17:12]);
            now_text[8 * (now_length + 2) +: 8] = (next_carry_count == 2) ? letter(group[11:6]) : 8'h3d;
            now_text[8 * (now_length + 3) +: 8] = 8'h3d;
            now_length += 4;
            next_carry_count = 0;
        end
        if (!in_valid) begin
            now_length = 0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            carry_count <= 0;
            carry       <= 0;
        end else if (advance && in_valid) begin
            carry       <= next_carry;
            carry_count <= next_carry_count;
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
