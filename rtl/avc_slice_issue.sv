// Lookup issue

module avc_slice_issue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init_done,
    input  logic        cand0_valid,
    input  logic [45:0] cand0,
    input  logic        cand1_valid,
    input  logic [45:0] cand1,
    input  logic        retry_valid,
    input  logic [4:0]  retry_entry,
    input  logic [45:0] retry_req,
    input  logic        port_busy,
    input  logic        rmw_busy,
    input  logic [7:0]  rmw_set,
    input  logic        repair_block,
    input  logic        answer_hold,
    input  logic        avail_one,
    input  logic        avail_two,
    input  logic [1:0]  rsp_ok,
    output logic [1:0]  take_count,
    output logic        retry_issue,
    output logic        lookup_read,
    output logic [7:0]  lookup_set,
    output logic [1:0]  reserve,
    output logic [1:0]  l0_valid,
    output logic [36:0] l0_lane0,
    output logic [36:0] l0_lane1,
    output logic [7:0]  l0_set,
    output logic        l0_lane1_first,
    output logic        l0_relook,
    output logic [4:0]  l0_entry
);

    // Request word fields
    logic       channel0;
    logic       channel1;
    logic       retry_channel;
    logic [7:0] set0;
    logic [7:0] set1;
    logic [7:0] retry_set;

    assign channel0 = cand0[45];
    assign channel1 = cand1[45];
    assign retry_channel = retry_req[45];
    assign set0 = cand0[7:0];
    assign set1 = cand1[7:0];
    assign retry_set = retry_req[7:0];

    // Retries are older than anything in the queue and go alone
    logic retry_go;
    logic single_go;
    logic pair_go;
    logic common_ok;

    assign common_ok = init_done & !port_busy & !repair_block;
    assign retry_go = retry_valid & common_ok & !(rmw_busy & (retry_set == rmw_set));
    assign single_go = cand0_valid & !retry_valid & common_ok & !answer_hold
                     & !(rmw_busy & (set0 == rmw_set)) & avail_one & rsp_ok[channel0];

    // Pair the two oldest when they share a set and come on different channels
    assign pair_go = single_go & cand1_valid & (set1 == set0) & (channel1 != channel0)
                   & avail_two & rsp_ok[channel1];

    assign take_count = {1'b0, single_go} + {1'b0, pair_go};
    assign retry_issue = retry_go;
    assign lookup_read = retry_go | single_go;
    assign lookup_set = retry_valid ? retry_set : set0;

    // Lanes follow the channel
    logic [1:0] lane_from_first;
    logic [1:0] lane_from_second;

    assign lane_from_first = {single_go & channel0, single_go & !channel0};
    assign lane_from_second = {pair_go & channel1, pair_go & !channel1};
    assign reserve = lane_from_first | lane_from_second;

    logic [36:0] word0;
    logic [36:0] word1;
    logic [36:0] retry_word;

    assign word0 = cand0[44:8];
    assign word1 = cand1[44:8];
    assign retry_word = retry_req[44:8];

    always_ff @(posedge clk) begin
        if (!rst_n)
            l0_valid <= 2'b00;
        else
            l0_valid <= reserve | {retry_go & retry_channel, retry_go & !retry_channel};
    end

    always_ff @(posedge clk) begin
        if (lookup_read) begin
            l0_set <= lookup_set;
            l0_relook <= retry_go;
            l0_entry <= retry_entry;
            l0_lane1_first <= retry_go ? retry_channel : channel0;
            if (retry_go)
                l0_lane0 <= retry_word;
            else if (lane_from_first[0])
                l0_lane0 <= word0;
            else
                l0_lane0 <= word1;
            if (retry_go)
                l0_lane1 <= retry_word;
            else if (lane_from_first[1])
                l0_lane1 <= word0;
            else
                l0_lane1 <= word1;
        end
    end

endmodule
