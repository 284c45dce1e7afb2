// Clock gate wrapper

module avc_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    input  logic reset_active,
    output logic gclk
);

    // Run the clock while the local reset is asserted, so that a gated
    // register with a synchronous reset leaves its power-up state.
    logic enable_or_reset;

    assign enable_or_reset = enable | reset_active;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable_or_reset),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
