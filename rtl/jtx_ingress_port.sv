// West-edge ingress port of one record stream.
// The port captures an offered record straight into the launch register that
// drives the span to its station, and counts credits for the station FIFO.
// Ready is a register, so it is raised only when a credit is left for the
// record that may be taken in the current cycle as well as for the next one.
module jtx_ingress_port #(
    parameter int SPAN_STAGES = 1,
    parameter int CREDITS = 5
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         enable,
    input  logic         scan_en,

    input  logic [255:0] ingress_data,
    input  logic         ingress_valid,
    output logic         ingress_ready,

    input  logic         room,
    output logic         launch_valid,
    output logic [149:0] launch_record,
    input  logic         credit
);

    localparam int COUNT_BITS = $clog2(CREDITS + 1);

    logic                   take;
    logic                   launch_clk;
    logic [SPAN_STAGES-1:0] credit_span;
    logic                   returned;
    logic [COUNT_BITS-1:0]  credits;
    logic [COUNT_BITS-1:0]  credits_next;
    logic                   ready_next;

    // Launch register
    // Reserved bits 255:153 and 135:133 are not carried.
    assign take = ingress_valid && ingress_ready;

    jtx_clock_gate u_launch_gate (
        .clk     (clk),
        .enable  (take),
        .scan_en (scan_en),
        .gclk    (launch_clk)
    );

    always_ff @(posedge launch_clk) begin
        launch_record <= {ingress_data[152:136], ingress_data[132:0]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            launch_valid <= 1'b0;
        end else begin
            launch_valid <= take;
        end
    end

    // Credit return span
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_span <= '0;
        end else begin
            credit_span <= SPAN_STAGES'({credit_span, credit});
        end
    end

    assign returned = credit_span[SPAN_STAGES-1];

    // Credits and ready
    assign credits_next = credits - COUNT_BITS'(launch_valid) + COUNT_BITS'(returned);
    assign ready_next = enable && room && (credits_next > COUNT_BITS'(ingress_ready));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= COUNT_BITS'(CREDITS);
            ingress_ready <= 1'b0;
        end else begin
            credits <= credits_next;
            ingress_ready <= ready_next;
        end
    end

endmodule
