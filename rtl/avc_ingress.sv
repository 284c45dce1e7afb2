// Request ingress skid buffer

module avc_ingress
    import avc_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  port_rst_n,
    input  logic                  open,
    input  logic                  req_valid,
    input  logic [47:0]           req_data,
    output logic                  req_ready,
    output logic                  accepted,
    input  logic                  pop,
    output logic                  head_valid,
    output logic [LANE_REQ_W-1:0] head_lane,
    output logic [7:0]            head_slice,
    output logic                  idle
);

    localparam int BUFFER_W = LANE_REQ_W + 8;

    // Lane word and one-hot slice of the incoming request
    logic [TXN_W-1:0]    txn;
    logic [1:0]          checks;
    logic [KEY_W-1:0]    key;
    logic [SLICE_W-1:0]  slice;
    logic [BUFFER_W-1:0] incoming;

    assign txn = req_data[47:30];
    assign checks = req_data[29:28];
    assign key = {req_data[15:0], req_data[27:21]};
    assign slice = hash_slice(key);
    assign incoming = {8'(1 << slice), txn, checks, req_data[20:16], key[22:11], hash_set(key)};

    // Two entries that never move; the pointers select them
    logic                ready_q;
    logic                write_ptr_q;
    logic                read_ptr_q;
    logic [1:0]          count_q;
    logic [1:0]          count_next;
    logic [BUFFER_W-1:0] entry0_q;
    logic [BUFFER_W-1:0] entry1_q;
    logic [BUFFER_W-1:0] head;

    assign accepted = req_valid && ready_q;
    assign count_next = count_q + 2'(accepted) - 2'(pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr_q <= 1'b0;
            read_ptr_q <= 1'b0;
            count_q <= 2'd0;
            ready_q <= 1'b0;
        end else begin
            if (accepted)
                write_ptr_q <= !write_ptr_q;
            if (pop)
                read_ptr_q <= !read_ptr_q;
            count_q <= count_next;
            ready_q <= open && (count_next != 2'd2);
        end
    end

    // While ready is high the entry under the write pointer is free, so it
    // takes the port data every cycle and req_valid only moves the pointer.
    always_ff @(posedge clk) begin
        if (ready_q && !write_ptr_q)
            entry0_q <= incoming;
        if (ready_q && write_ptr_q)
            entry1_q <= incoming;
    end

    assign head = read_ptr_q ? entry1_q : entry0_q;
    assign req_ready = ready_q && port_rst_n;
    assign head_valid = count_q != 2'd0;
    assign head_slice = head[BUFFER_W-1 -: 8];
    assign head_lane = head[LANE_REQ_W-1:0];
    assign idle = !ready_q && (count_q == 2'd0);

endmodule
