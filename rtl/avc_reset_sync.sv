// Reset synchronizer

module avc_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1_qn;
    logic stage1_q;
    logic stage2_qn;
    logic stage2_q;
    logic one;

    assign one = 1'b1;

    // Assert asynchronously, release on the second clock edge
    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .CLK    (clk),
        .D      (one),
        .RESETN (rst_n_in),
        .SETN   (one),
        .QN     (stage1_qn)
    );

    assign stage1_q = ~stage1_qn;

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
        .CLK    (clk),
        .D      (stage1_q),
        .RESETN (rst_n_in),
        .SETN   (one),
        .QN     (stage2_qn)
    );

    assign stage2_q = ~stage2_qn;

    // Hand the reset straight to the scan controls in test mode
    assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
