// Slice input queue

module avc_slice_queue #(
    parameter int QUEUE_DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [1:0]  in_valid,
    input  logic [89:0] in_req,
    input  logic        sd_valid,
    input  logic [31:0] sd_range,
    input  logic        init_done,
    input  logic        barrier_clear,
    input  logic [1:0]  take_count,
    output logic        cand0_valid,
    output logic [45:0] cand0,
    output logic        cand1_valid,
    output logic [45:0] cand1,
    output logic        barrier_at_head,
    output logic        sd_mark,
    output logic [15:0] range_first,
    output logic [15:0] range_last,
    output logic [1:0]  credit_return
);

    localparam int D = QUEUE_DEPTH;
    localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

    // Pointers are one-hot, so that reading the head is a plain and-or
    function automatic logic [D-1:0] step(input logic [D-1:0] pointer);
        return {pointer[D-2:0], pointer[D-1]};
    endfunction

    function automatic logic [45:0] read_at(input logic [D-1:0] pointer, input logic [45:0] words [D]);
        logic [45:0] word;
        word = '0;
        for (int e = 0; e < D; e++)
            word = word | (words[e] & {46{pointer[e]}});
        return word;
    endfunction

    // Input register
    logic [1:0]  in_valid_q;
    logic [44:0] lane0_q;
    logic [44:0] lane1_q;

    always_ff @(posedge clk) begin
        if (!rst_n)
            in_valid_q <= 2'b00;
        else
            in_valid_q <= in_valid;
    end

    always_ff @(posedge clk) begin
        lane0_q <= in_req[44:0];
        lane1_q <= in_req[89:45];
    end

    // Barrier register
    logic sd_q;

    always_ff @(posedge clk) begin
        if (!rst_n)
            sd_q <= 1'b0;
        else
            sd_q <= sd_valid;
    end

    always_ff @(posedge clk) begin
        if (sd_valid) begin
            range_first <= sd_range[15:0];
            range_last <= sd_range[31:16];
        end
    end

    assign sd_mark = sd_q;

    // Order the input lanes, channel 0 first
    logic        first_in_valid;
    logic [45:0] first_in;
    logic        second_in_valid;
    logic [45:0] second_in;

    assign first_in_valid = |in_valid_q;
    assign first_in = in_valid_q[0] ? {1'b0, lane0_q} : {1'b1, lane1_q};
    assign second_in_valid = &in_valid_q;
    assign second_in = {1'b1, lane1_q};

    // Queue state
    logic [45:0]        entries [D];
    logic [D-1:0]       head;
    logic [D-1:0]       tail;
    logic [COUNT_W-1:0] count;
    logic [45:0]        head_word;
    logic [45:0]        next_word;

    assign head_word = read_at(head, entries);
    assign next_word = read_at(step(head), entries);

    // Two oldest requests, queue first, then the input register
    logic raw0_valid;
    logic raw1_valid;

    always_comb begin
        if (count == 0) begin
            raw0_valid = first_in_valid;
            cand0 = first_in;
            raw1_valid = second_in_valid;
            cand1 = second_in;
        end else if (count == 1) begin
            raw0_valid = 1'b1;
            cand0 = head_word;
            raw1_valid = first_in_valid;
            cand1 = first_in;
        end else begin
            raw0_valid = 1'b1;
            cand0 = head_word;
            raw1_valid = 1'b1;
            cand1 = next_word;
        end
    end

    // Hold requests behind the barrier
    logic               barrier_q;
    logic [COUNT_W-1:0] ahead_q;
    logic               limited;
    logic [COUNT_W-1:0] limit;

    assign limited = barrier_q | sd_q;
    assign limit = barrier_q ? ahead_q : count;
    assign cand0_valid = raw0_valid & (!limited | limit != 0);
    assign cand1_valid = raw1_valid & (!limited | limit > 1);
    assign barrier_at_head = barrier_q & (ahead_q == 0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            barrier_q <= 1'b0;
            ahead_q <= '0;
        end else begin
            if (sd_q)
                barrier_q <= 1'b1;
            else if (barrier_clear)
                barrier_q <= 1'b0;
            if (limited)
                ahead_q <= limit - COUNT_W'(take_count);
        end
    end

    // Store every input request, also those that issue straight from the
    // input register, so that the write does not wait for the issue decision.
    // The head then steps over the ones already issued. The credits bound the
    // queue and the input register together to the queue depth.
    logic [1:0] in_count;

    assign in_count = {1'b0, in_valid_q[0]} + {1'b0, in_valid_q[1]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head <= D'(1);
            tail <= D'(1);
            count <= '0;
        end else begin
            if (take_count == 2'd2)
                head <= step(step(head));
            else if (take_count == 2'd1)
                head <= step(head);
            if (in_count == 2'd2)
                tail <= step(step(tail));
            else if (in_count == 2'd1)
                tail <= step(tail);
            count <= count + COUNT_W'(in_count) - COUNT_W'(take_count);
        end
    end

    // Queue storage, one gated bank per entry
    logic [D-1:0] second_slot;

    assign second_slot = step(tail);

    for (genvar e = 0; e < D; e++) begin : g_entry
        logic write_here;
        logic second_here;
        logic entry_clk;

        assign second_here = second_in_valid & second_slot[e];
        assign write_here = (first_in_valid & tail[e]) | second_here;

        avc_clock_gate u_gate (
            .clk          (clk),
            .enable       (write_here),
            .test_enable  (scan_en),
            .reset_active (!rst_n),
            .gclk         (entry_clk)
        );

        logic [45:0] stored;

        always_ff @(posedge entry_clk)
            stored <= second_here ? second_in : first_in;

        assign entries[e] = stored;
    end

    // Return credits, the initial ones after the walk, then one per dequeue
    logic [COUNT_W-1:0] owed;
    logic [1:0]         returned;

    always_comb begin
        if (!init_done)
            returned = 2'd0;
        else if (owed >= 2)
            returned = 2'd2;
        else
            returned = owed[1:0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed <= COUNT_W'(QUEUE_DEPTH);
            credit_return <= 2'b00;
        end else begin
            owed <= owed - COUNT_W'(returned) + COUNT_W'(take_count);
            credit_return <= {returned == 2'd2, returned != 2'd0};
        end
    end

endmodule
