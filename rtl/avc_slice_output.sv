// Response output and response credits

module avc_slice_output #(
    parameter int RSP_DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  l2_respond,
    input  logic [1:0]  l2_miss,
    input  logic [3:0]  l2_status,
    input  logic [17:0] l2_txn0,
    input  logic [17:0] l2_txn1,
    input  logic [1:0]  reserve,
    input  logic        answer_valid,
    input  logic        answer_channel,
    input  logic [19:0] answer_rsp,
    input  logic [1:0]  out_credit,
    output logic        answer_take,
    output logic        answer_hold,
    output logic [1:0]  rsp_ok,
    output logic [1:0]  out_valid,
    output logic [39:0] out_rsp
);

    localparam int CREDIT_W = $clog2(RSP_DEPTH + 1);

    // Count unreserved credits per channel
    logic [CREDIT_W-1:0] free [2];
    logic [1:0]          answer_lane;
    logic [1:0]          answer_sent;

    assign answer_lane = {answer_valid & answer_channel, answer_valid & !answer_channel};
    assign answer_take = |(answer_lane & ~l2_respond & {free[1] != 0, free[0] != 0});
    assign answer_sent = answer_take ? answer_lane : 2'b00;

    // A waiting answer keeps one credit from new lookups
    assign rsp_ok[0] = answer_lane[0] ? (free[0] > 1) : (free[0] != 0);
    assign rsp_ok[1] = answer_lane[1] ? (free[1] > 1) : (free[1] != 0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free[0] <= CREDIT_W'(RSP_DEPTH);
            free[1] <= CREDIT_W'(RSP_DEPTH);
        end else begin
            for (int c = 0; c < 2; c++)
                free[c] <= free[c] - CREDIT_W'(reserve[c]) + CREDIT_W'(l2_miss[c])
                         - CREDIT_W'(answer_sent[c]) + CREDIT_W'(out_credit[c]);
        end
    end

    // Hold new lookups for a cycle when an answer could not leave
    always_ff @(posedge clk) begin
        if (!rst_n)
            answer_hold <= 1'b0;
        else
            answer_hold <= answer_valid & !answer_take;
    end

    // Output register
    always_ff @(posedge clk) begin
        if (!rst_n)
            out_valid <= 2'b00;
        else
            out_valid <= l2_respond | answer_sent;
    end

    always_ff @(posedge clk) begin
        out_rsp[19:0] <= l2_respond[0] ? {l2_txn0, l2_status[1:0]} : answer_rsp;
        out_rsp[39:20] <= l2_respond[1] ? {l2_txn1, l2_status[3:2]} : answer_rsp;
    end

endmodule
