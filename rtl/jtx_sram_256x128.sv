// 256 x 128 single-port SRAM, chip enable blocked during scan shift
module jtx_sram_256x128 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata
);

    logic ce_func;

    // Shift toggles every flop, so the macro would see random writes
    assign ce_func = ce & ~scan_en;

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (ce_func),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
