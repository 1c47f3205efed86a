// Mid-span registers on a long spine wire, data banks gated on valid
module jtx_span #(
    parameter int WIDTH = 8,
    parameter int REGISTERS = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data
);

    if (REGISTERS == 0) begin : g_wire
        assign out_valid = in_valid;
        assign out_data = in_data;
    end else begin : g_registers
        logic             stage_valid [REGISTERS];
        logic [WIDTH-1:0] stage_data [REGISTERS];

        for (genvar i = 0; i < REGISTERS; i++) begin : g_stage
            logic             source_valid;
            logic [WIDTH-1:0] source_data;
            logic             stage_clk;

            if (i == 0) begin : g_first
                assign source_valid = in_valid;
                assign source_data = in_data;
            end else begin : g_next
                assign source_valid = stage_valid[i-1];
                assign source_data = stage_data[i-1];
            end

            jtx_clock_gate u_gate (
                .clk     (clk),
                .enable  (source_valid),
                .scan_en (scan_en),
                .gclk    (stage_clk)
            );

            always_ff @(posedge stage_clk) begin
                stage_data[i] <= source_data;
            end

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    stage_valid[i] <= 1'b0;
                end else begin
                    stage_valid[i] <= source_valid;
                end
            end
        end

        assign out_valid = stage_valid[REGISTERS-1];
        assign out_data = stage_data[REGISTERS-1];
    end

endmodule
