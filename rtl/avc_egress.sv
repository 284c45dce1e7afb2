// Response egress arbiter for one channel

module avc_egress
    import avc_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  port_rst_n,
    input  logic [7:0]            request,
    input  logic [LANE_RSP_W-1:0] head [8],
    output logic [7:0]            pop,
    output logic                  load,
    output logic                  rsp_valid,
    input  logic                  rsp_ready,
    output logic [LANE_RSP_W-1:0] rsp_data,
    output logic                  sent
);

    logic [7:0]            last_q;
    logic                  valid_q;
    logic [LANE_RSP_W-1:0] data_q;

    // Round robin: slices above the last winner first, then from slice 0
    logic [7:0]  above;
    logic [7:0]  masked;
    logic [15:0] double;
    logic [15:0] first;
    logic [7:0]  grant;

    assign above = ~((last_q << 1) - 8'd1);
    assign masked = request & above;
    assign double = {request, masked};
    assign first = double & ~(double - 16'd1);
    assign grant = first[15:8] | first[7:0];

    // Load when the register is empty or being taken
    assign load = !valid_q || rsp_ready;
    assign pop = load ? grant : 8'd0;
    assign sent = valid_q && rsp_ready;

    logic [LANE_RSP_W-1:0] selected;

    always_comb begin
        selected = '0;
        for (int k = 0; k < 8; k++)
            selected = selected | (head[k] & {LANE_RSP_W{grant[k]}});
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_q <= 8'h80;
            valid_q <= 1'b0;
            data_q <= '0;
        end else if (load) begin
            valid_q <= request != 8'd0;
            if (request != 8'd0) begin
                last_q <= grant;
                data_q <= selected;
            end
        end
    end

    assign rsp_valid = valid_q && port_rst_n;
    assign rsp_data = data_q;

endmodule
