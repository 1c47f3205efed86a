// East-edge egress port of one text stream.
// Beats from the station's span are written into a FIFO and leave through a
// skid buffer whose output register drives the AXI4-Stream pins. tready only
// decides whether the output register holds, and a credit goes back to the
// station for each beat taken at the port.
module jtx_egress_port #(
    parameter int SPAN_STAGES = 1,
    parameter int CREDITS = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         enable,
    input  logic         scan_en,

    input  logic         span_valid,
    input  logic [263:0] span_beat,
    output logic         credit,

    output logic [255:0] egress_tdata,
    output logic [31:0]  egress_tkeep,
    output logic         egress_tlast,
    output logic         egress_tuser,
    output logic         egress_tvalid,
    input  logic         egress_tready
);

    // Span and FIFO
    // The output register and the skid hold two of the credited beats.
    logic         arriving_valid;
    logic [263:0] arriving_beat;
    logic [263:0] fifo_head;
    logic         fifo_valid;
    logic         fifo_pop;

    jtx_span #(
        .WIDTH     (264),
        .REGISTERS (SPAN_STAGES - 1)
    ) u_span (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (span_valid),
        .in_data   (span_beat),
        .out_valid (arriving_valid),
        .out_data  (arriving_beat)
    );

    jtx_fifo #(
        .WIDTH (264),
        .DEPTH (CREDITS - 2)
    ) u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push        (arriving_valid),
        .push_data   (arriving_beat),
        .pop         (fifo_pop),
        .head        (fifo_head),
        .head_valid  (fifo_valid),
        .next_tag    (),
        .two_or_more ()
    );

    // Feed into the skid
    logic         skid_valid;
    logic         feed_take;

    assign feed_take = fifo_valid && !skid_valid;
    assign fifo_pop = feed_take;

    // Output register and skid
    logic         out_free;
    logic         out_load;
    logic         skid_load;
    logic         out_clk;
    logic         skid_clk;
    logic [263:0] skid_beat;
    logic [263:0] next_beat;
    logic [31:0]  next_keep;

    assign out_free = !egress_tvalid || egress_tready;
    assign out_load = out_free && (skid_valid || feed_take);
    assign skid_load = feed_take && !out_free;
    assign next_beat = skid_valid ? skid_beat : fifo_head;

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            next_keep[i] = (next_beat[261:256] > 6'(i));
        end
    end

    jtx_clock_gate u_out_gate (
        .clk     (clk),
        .enable  (out_load || !rst_n),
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
        egress_tdata <= next_beat[255:0];
    end

    // Side-band bits are reset so they are never unknown at the port
    always_ff @(posedge out_clk) begin
        if (!rst_n) begin
            egress_tkeep <= '0;
            egress_tlast <= 1'b0;
            egress_tuser <= 1'b0;
        end else begin
            egress_tkeep <= next_keep;
            egress_tlast <= next_beat[262];
            egress_tuser <= next_beat[263];
        end
    end

    always_ff @(posedge skid_clk) begin
        skid_beat <= fifo_head;
    end

    // tvalid is cleared from the edge that first samples rst_n low, while the
    // reset is still on its way to this port's leaf
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            egress_tvalid <= 1'b0;
            skid_valid <= 1'b0;
            credit <= 1'b0;
        end else begin
            egress_tvalid <= enable && (out_free ? (skid_valid || feed_take) : 1'b1);
            skid_valid <= skid_valid ? !out_free : skid_load;
            credit <= egress_tvalid && egress_tready;
        end
    end

endmodule
