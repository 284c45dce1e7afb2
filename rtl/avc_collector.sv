// Response collector and egress

module avc_collector
    import avc_pkg::*;
(
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    port_rst_n,
    input  logic                    scan_en,
    input  logic [1:0]              slice_out_valid [8],
    input  logic [2*LANE_RSP_W-1:0] slice_out_rsp [8],
    output logic [1:0]              slice_out_credit [8],
    output logic                    rsp0_valid,
    input  logic                    rsp0_ready,
    output logic [LANE_RSP_W-1:0]   rsp0_data,
    output logic                    rsp1_valid,
    input  logic                    rsp1_ready,
    output logic [LANE_RSP_W-1:0]   rsp1_data,
    output logic [1:0]              sent,
    input  logic                    tracking,
    input  logic [7:0]              done_pulse,
    input  logic [7:0]              done_seen,
    output logic                    responses_drained
);

    logic [LANE_RSP_W-1:0] head [2][8];
    logic [3:0]            count [2][8];
    logic [7:0]            nonempty [2];
    logic [7:0]            pop [2];
    logic [1:0]            load;
    logic [1:0]            rsp_valid;

    // Buffers written straight from the slice output lanes
    for (genvar c = 0; c < 2; c++) begin : g_channel
        for (genvar k = 0; k < 8; k++) begin : g_slice
            avc_fifo #(
                .WIDTH (LANE_RSP_W),
                .DEPTH (8)
            ) u_buffer (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push       (slice_out_valid[k][c]),
                .write_data (slice_out_rsp[k][c*LANE_RSP_W +: LANE_RSP_W]),
                .pop        (pop[c][k]),
                .read_data  (head[c][k]),
                .count      (count[c][k])
            );

            assign nonempty[c][k] = count[c][k] != 4'd0;
        end
    end

    avc_egress u_egress0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .port_rst_n (port_rst_n),
        .request    (nonempty[0]),
        .head       (head[0]),
        .pop        (pop[0]),
        .load       (load[0]),
        .rsp_valid  (rsp_valid[0]),
        .rsp_ready  (rsp0_ready),
        .rsp_data   (rsp0_data),
        .sent       (sent[0])
    );

    avc_egress u_egress1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .port_rst_n (port_rst_n),
        .request    (nonempty[1]),
        .head       (head[1]),
        .pop        (pop[1]),
        .load       (load[1]),
        .rsp_valid  (rsp_valid[1]),
        .rsp_ready  (rsp1_ready),
        .rsp_data   (rsp1_data),
        .sent       (sent[1])
    );

    assign rsp0_valid = rsp_valid[0];
    assign rsp1_valid = rsp_valid[1];

    // Return a credit per entry that leaves
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 0; k < 8; k++)
                slice_out_credit[k] <= 2'b00;
        end else begin
            for (int k = 0; k < 8; k++)
                slice_out_credit[k] <= {pop[1][k], pop[0][k]};
        end
    end

    // Responses still owed to a shootdown. When a slice reports done, every
    // response ahead of its barrier is already in its buffers, so the count
    // taken then is the number of pops that still belong to the barrier.
    logic [3:0] owed_q [2][8];
    logic [1:0] owed_held_q;
    logic [7:0] owed_now [2];
    logic [1:0] pop_owed;

    for (genvar c = 0; c < 2; c++) begin : g_owed
        for (genvar k = 0; k < 8; k++) begin : g_slice
            assign owed_now[c][k] = !done_seen[k] || (owed_q[c][k] != 4'd0);

            always_ff @(posedge clk) begin
                if (!rst_n || !tracking)
                    owed_q[c][k] <= 4'd0;
                else if (done_pulse[k])
                    owed_q[c][k] <= count[c][k] - 4'(pop[c][k]);
                else if (pop[c][k] && (owed_q[c][k] != 4'd0))
                    owed_q[c][k] <= owed_q[c][k] - 4'd1;
            end
        end

        assign pop_owed[c] = (pop[c] & owed_now[c]) != 8'd0;

        // Whatever sits in the egress register before tracking starts is owed
        always_ff @(posedge clk) begin
            if (!rst_n)
                owed_held_q[c] <= 1'b0;
            else if (!tracking)
                owed_held_q[c] <= !load[c] || (nonempty[c] != 8'd0);
            else if (load[c])
                owed_held_q[c] <= pop_owed[c];
        end
    end

    logic owed_any;

    always_comb begin
        owed_any = owed_held_q != 2'b00;
        for (int c = 0; c < 2; c++)
            for (int k = 0; k < 8; k++)
                owed_any = owed_any || (owed_q[c][k] != 4'd0);
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            responses_drained <= 1'b0;
        else
            responses_drained <= tracking && (&done_seen) && !owed_any;
    end

endmodule
