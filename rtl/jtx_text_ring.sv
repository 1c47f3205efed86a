// Text ring: the four 256x128 text banks and their fixed write and read turns
//
// Block b of the 16 KB ring is words 2b and 2b+1 in bank pair b mod 2 (pair 0
// is banks 0 and 1, pair 1 banks 2 and 3), at address b/2 in both banks. The
// writer owns pair bank_phase and the reader the other pair, and bank_phase
// toggles every cycle, so the two never meet on a bank. Blocks are written
// whole and in order, so the commit pointer moves on by one block at every
// write, and a block written at an edge can be read in the very next cycle.
module jtx_text_ring (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [1:0]   slot_valid,
    input  logic [15:0]  slot_address,
    input  logic [511:0] slot_data,

    output logic         bank_phase,
    output logic [9:0]   commit_block,

    input  logic [1:0]   read_enable,
    input  logic [7:0]   read_address,
    output logic [511:0] read_data
);

    logic write_now;

    assign write_now = slot_valid[bank_phase];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_phase <= 1'b0;
            commit_block <= 10'd0;
        end else begin
            bank_phase <= ~bank_phase;
            if (write_now) begin
                commit_block <= commit_block + 10'd1;
            end
        end
    end

    // Banks
    for (genvar b = 0; b < 4; b++) begin : g_bank
        localparam int PAIR = b / 2;

        logic       writer_turn;
        logic       bank_enable;
        logic [7:0] bank_address;

        assign writer_turn = (bank_phase == PAIR[0]);
        assign bank_enable = writer_turn ? slot_valid[PAIR] : read_enable[PAIR];
        assign bank_address = writer_turn ? slot_address[PAIR*8 +: 8] : read_address;

        jtx_sram_256x128 u_bank (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (bank_enable),
            .we      (writer_turn),
            .addr    (bank_address),
            .wdata   (slot_data[b*128 +: 128]),
            .rdata   (read_data[b*128 +: 128])
        );
    end

    // The reader asks only for its own pair
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!read_enable[bank_phase]);
        end
    end

endmodule
