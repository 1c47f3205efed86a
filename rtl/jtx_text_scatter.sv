// Scatter stage: each sent block waits in the slot of its bank pair for its write turn
//
// Block b of the ring is words 2b and 2b+1, so it lands in bank pair b mod 2,
// both banks at address b/2, and we keep one slot per pair. The ring writes a
// slot at the next edge at which the writer owns its pair, at most two edges
// after it was loaded, and blocks of one pair are two sends apart, so a slot is
// always free or being written when its next block arrives.
module jtx_text_scatter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         send_valid,
    input  logic [255:0] send_data,
    input  logic [9:0]   send_block,
    input  logic [5:0]   send_count,
    input  logic         send_cut,
    input  logic         send_last,
    input  logic         send_user,

    input  logic         bank_phase,
    output logic [1:0]   slot_valid,
    output logic [15:0]  slot_address,
    output logic [511:0] slot_data,

    output logic         cut_valid,
    output logic [9:0]   cut_block,
    output logic [5:0]   cut_count,
    output logic         cut_last,
    output logic         cut_user
);

    logic [1:0] slot_load;
    logic [1:0] slot_written;
    logic [1:0] slot_clk;
    logic       cut_clk;

    // Slots
    for (genvar p = 0; p < 2; p++) begin : g_slot
        assign slot_load[p] = send_valid & (send_block[0] == p[0]);
        assign slot_written[p] = slot_valid[p] & (bank_phase == p[0]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_valid[p] <= 1'b0;
            end else begin
                slot_valid[p] <= slot_load[p] | (slot_valid[p] & ~slot_written[p]);
            end
        end

        jtx_clock_gate u_slot_gate (
            .clk     (clk),
            .enable  (slot_load[p]),
            .scan_en (scan_en),
            .gclk    (slot_clk[p])
        );

        logic [7:0]   address;
        logic [255:0] data;

        always_ff @(posedge slot_clk[p]) begin
            address <= send_block[8:1];
            data <= send_data;
        end

        assign slot_address[p*8 +: 8] = address;
        assign slot_data[p*256 +: 256] = data;
    end

    // Framing of cut blocks
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cut_valid <= 1'b0;
        end else begin
            cut_valid <= send_valid & send_cut;
        end
    end

    jtx_clock_gate u_cut_gate (
        .clk     (clk),
        .enable  (send_valid & send_cut),
        .scan_en (scan_en),
        .gclk    (cut_clk)
    );

    always_ff @(posedge cut_clk) begin
        cut_block <= send_block;
        cut_count <= send_count;
        cut_last <= send_last;
        cut_user <= send_user;
    end

    // A slot is free, or written at this edge, when its next block arrives
    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int p = 0; p < 2; p++) begin
                assert (!(slot_load[p] && slot_valid[p] && !slot_written[p]));
            end
        end
    end

endmodule
