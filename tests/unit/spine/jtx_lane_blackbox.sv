// Port list of jtx_lane, held as a black box in the spine synthesis estimate
(* blackbox *)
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
endmodule
