// Reset synchronizers and distribution

module avc_reset_tree (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       apb_pclk,
    input  logic       apb_presetn,
    input  logic       test_mode,
    output logic       west_port_rst_n,
    output logic       east_port_rst_n,
    output logic       north_port_rst_n,
    output logic       spine_rst_n,
    output logic [7:0] slice_rst_n,
    output logic       apb_rst_n
);

    // Core clock
    logic core_sync_n;
    logic core_stage_q;

    avc_reset_sync u_core_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_sync_n)
    );

    always_ff @(posedge clk) begin
        core_stage_q <= core_sync_n;
        spine_rst_n <= core_stage_q;
        slice_rst_n <= {8{core_stage_q}};
    end

    // Force the port handshakes low from the first cycle of reset. Each edge
    // has its own synchronizer beside its ports, so that the release path
    // from the synchronizer to the port is short.
    avc_reset_sync u_west_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (west_port_rst_n)
    );

    avc_reset_sync u_east_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (east_port_rst_n)
    );

    avc_reset_sync u_north_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (north_port_rst_n)
    );

    // APB clock
    logic apb_sync_n;

    avc_reset_sync u_apb_sync (
        .clk       (apb_pclk),
        .rst_n_in  (apb_presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_sync_n)
    );

    always_ff @(posedge apb_pclk)
        apb_rst_n <= apb_sync_n;

endmodule
