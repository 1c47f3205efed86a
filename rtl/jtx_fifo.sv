// Register FIFO for the spine, one clock gate per entry and a one-hot read select
module jtx_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic             head_valid,
    output logic             next_tag,
    output logic             two_or_more
);

    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [DEPTH-1:0]      write_select;
    logic [DEPTH-1:0]      read_select;
    logic [COUNT_BITS-1:0] count;
    logic [WIDTH-1:0]      entry [DEPTH];

    // Storage
    // Each entry loads from its own gated clock, so no entry needs a hold mux.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] value;

        jtx_clock_gate u_gate (
            .clk     (clk),
            .enable  (push && write_select[i]),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= push_data;
        end

        assign entry[i] = value;
    end

    // Read as an AND-OR over the one-hot select. Of the entry behind the head
    // only the top bit is read, as the tag that the stations set on push.
    always_comb begin
        head = '0;
        next_tag = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            head = head | (entry[i] & {WIDTH{read_select[i]}});
            next_tag = next_tag | (entry[i][WIDTH-1] & read_select[(i + DEPTH - 1) % DEPTH]);
        end
    end

    assign head_valid = (count != '0);
    assign two_or_more = (count > COUNT_BITS'(1));

    // Selects and count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_select <= DEPTH'(1);
            read_select <= DEPTH'(1);
            count <= '0;
        end else begin
            if (push) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
        end
    end

    // The credit loops upstream must keep these from ever firing
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && !pop && count == COUNT_BITS'(DEPTH)))
                else $error("jtx_fifo overflow");
            assert (!(pop && count == '0))
                else $error("jtx_fifo underflow");
        end
    end

endmodule
