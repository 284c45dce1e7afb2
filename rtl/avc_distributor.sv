// Request distributor and slice queue credits

module avc_distributor
    import avc_pkg::*;
(
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic [1:0]              head_valid,
    input  logic [LANE_REQ_W-1:0]   head_lane [2],
    input  logic [7:0]              head_slice [2],
    output logic [1:0]              pop,
    input  logic [1:0]              credit_return [8],
    output logic [1:0]              slice_in_valid [8],
    output logic [2*LANE_REQ_W-1:0] slice_in_req [8]
);

    logic [1:0] credit_in_q [8];
    logic [4:0] credit_q [8];
    logic [7:0] has_one;
    logic [7:0] has_two;
    logic       priority_q;

    // Register returned credits at the spine
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 0; k < 8; k++)
                credit_in_q[k] <= 2'b00;
        end else begin
            for (int k = 0; k < 8; k++)
                credit_in_q[k] <= credit_return[k];
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_credit_flags
        assign has_one[k] = credit_q[k] != 5'd0;
        assign has_two[k] = credit_q[k][4:1] != 4'd0;
    end

    // Grant each channel against its slice's credits
    logic same_slice;
    logic first_ok;
    logic first_ok_two;
    logic second_ok;
    logic conflict;

    assign same_slice = head_valid[0] && head_valid[1] && ((head_slice[0] & head_slice[1]) != 8'd0);
    assign first_ok = (head_slice[0] & has_one) != 8'd0;
    assign first_ok_two = (head_slice[0] & has_two) != 8'd0;
    assign second_ok = (head_slice[1] & has_one) != 8'd0;
    assign conflict = same_slice && first_ok && !first_ok_two;

    always_comb begin
        if (same_slice) begin
            pop[0] = first_ok && (first_ok_two || !priority_q);
            pop[1] = first_ok && (first_ok_two || priority_q);
        end else begin
            pop[0] = head_valid[0] && first_ok;
            pop[1] = head_valid[1] && second_ok;
        end
    end

    // Alternate the channel that wins a single credit
    always_ff @(posedge clk) begin
        if (!rst_n)
            priority_q <= 1'b0;
        else if (conflict)
            priority_q <= !priority_q;
    end

    // Per-slice credit counts
    logic [1:0] grant [8];

    // The grant arrives late, so it only picks among precomputed counts
    for (genvar k = 0; k < 8; k++) begin : g_credit
        logic [4:0] plus;
        logic [4:0] less_one;
        logic [4:0] less_two;

        assign grant[k] = {pop[1] && head_slice[1][k], pop[0] && head_slice[0][k]};
        assign plus = credit_q[k] + 5'(credit_in_q[k][0]) + 5'(credit_in_q[k][1]);
        assign less_one = plus - 5'd1;
        assign less_two = plus - 5'd2;

        always_ff @(posedge clk) begin
            if (!rst_n)
                credit_q[k] <= 5'd0;
            else if (grant[k] == 2'b11)
                credit_q[k] <= less_two;
            else if (grant[k] != 2'b00)
                credit_q[k] <= less_one;
            else
                credit_q[k] <= plus;
        end
    end

    // Output registers, one copy per slice and lane
    for (genvar k = 0; k < 8; k++) begin : g_slice
        always_ff @(posedge clk) begin
            if (!rst_n)
                slice_in_valid[k] <= 2'b00;
            else
                slice_in_valid[k] <= grant[k];
        end

        for (genvar c = 0; c < 2; c++) begin : g_lane
            logic                  lane_clk;
            logic [LANE_REQ_W-1:0] lane_q;

            avc_clock_gate u_gate (
                .clk          (clk),
                .enable       (grant[k][c]),
                .test_enable  (scan_en),
                .reset_active (1'b0),
                .gclk         (lane_clk)
            );

            always_ff @(posedge lane_clk)
                lane_q <= head_lane[c];

            assign slice_in_req[k][c*LANE_REQ_W +: LANE_REQ_W] = lane_q;
        end
    end

endmodule
