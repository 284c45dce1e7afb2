// Miss-merge buffer

module avc_slice_merge #(
    parameter int MERGE_ENTRIES = 16,
    parameter int MISS_CREDITS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [2:0]  slice_id,
    input  logic [19:0] l1_key0,
    input  logic [19:0] l1_key1,
    input  logic [1:0]  l2_respond,
    input  logic [1:0]  l2_retry,
    input  logic [1:0]  l2_miss,
    input  logic [36:0] l2_lane0,
    input  logic [36:0] l2_lane1,
    input  logic [7:0]  l2_set,
    input  logic        l2_lane1_first,
    input  logic        l2_relook,
    input  logic [4:0]  l2_entry,
    input  logic [1:0]  take_count,
    input  logic        retry_issue,
    input  logic        fill_valid,
    input  logic [2:0]  fill_slice,
    input  logic [4:0]  fill_entry,
    input  logic [63:0] fill_data,
    input  logic        fill_error,
    input  logic        sd_mark,
    input  logic [15:0] range_first,
    input  logic [15:0] range_last,
    input  logic        answer_take,
    input  logic        miss_credit,
    input  logic        rmw_installing,
    input  logic [4:0]  rmw_entry,
    input  logic        install_done,
    output logic        install_cancel,
    output logic        avail_one,
    output logic        avail_two,
    output logic        retry_valid,
    output logic [4:0]  retry_entry,
    output logic [45:0] retry_req,
    output logic        retry_any,
    output logic        waiting_any,
    output logic        answer_valid,
    output logic        answer_channel,
    output logic [19:0] answer_rsp,
    output logic        miss_valid,
    output logic [22:0] miss_key,
    output logic [4:0]  miss_entry,
    output logic        install_valid,
    output logic [4:0]  install_entry,
    output logic [19:0] install_key,
    output logic [63:0] install_data,
    output logic [1:0]  park_count
);

    import avc_pkg::*;

    localparam int N = MERGE_ENTRIES;
    localparam int IW = $clog2(MERGE_ENTRIES);
    localparam int COUNT_W = $clog2(MERGE_ENTRIES + 1);
    localparam int CREDIT_W = $clog2(MISS_CREDITS + 1);

    function automatic logic [IW-1:0] lowest_index(input logic [N-1:0] bits);
        logic [IW-1:0] index;
        index = '0;
        for (int e = N - 1; e >= 0; e--)
            if (bits[e])
                index = IW'(e);
        return index;
    endfunction

    function automatic logic [IW-1:0] onehot_index(input logic [N-1:0] bits);
        logic [IW-1:0] index;
        index = '0;
        for (int e = 0; e < N; e++)
            if (bits[e])
                index = index | IW'(e);
        return index;
    endfunction

    function automatic logic [N-1:0] decode(input logic [4:0] index);
        logic [N-1:0] bits;
        for (int e = 0; e < N; e++)
            bits[e] = (index == 5'(e));
        return bits;
    endfunction

    // Entry state
    logic [N-1:0] valid;
    logic [N-1:0] owner;
    logic [N-1:0] retry;
    logic [N-1:0] inflight;
    logic [N-1:0] waiting;
    logic [N-1:0] ready;
    logic [N-1:0] need_fetch;
    logic [N-1:0] fetching;
    logic [N-1:0] filled;
    logic [N-1:0] error;
    logic [N-1:0] stale;
    logic [N-1:0] drop;
    logic [N-1:0] installed;
    logic [IW-1:0] owner_index [N];

    // Request bank as {channel, txn, write, read, portbit, tag, set}
    logic [45:0]  request [N];
    logic [63:0]  chunk [N];

    // Fill register, with the owner entry decoded on the way in
    logic [N-1:0] fill_hit;
    logic [N-1:0] fill_hit_error;
    logic [4:0]   fill_entry_q;
    logic         fill_error_q;
    logic [63:0]  fill_data_q;
    logic         fill_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_hit <= '0;
            fill_hit_error <= '0;
        end else if (fill_valid & (fill_slice == slice_id)) begin
            fill_hit <= decode(fill_entry);
            fill_hit_error <= fill_error ? decode(fill_entry) : '0;
        end else begin
            fill_hit <= '0;
            fill_hit_error <= '0;
        end
    end

    always_ff @(posedge clk) begin
        fill_entry_q <= fill_entry;
        fill_error_q <= fill_error;
    end

    avc_clock_gate u_fill_gate (
        .clk          (clk),
        .enable       (fill_valid),
        .test_enable  (scan_en),
        .reset_active (!rst_n),
        .gclk         (fill_clk)
    );

    always_ff @(posedge fill_clk)
        fill_data_q <= fill_data;

    // Returning fill
    logic [N-1:0] fill_taken;
    logic [N-1:0] fill_good;
    logic [N-1:0] fill_bad;
    logic         fill_answers;

    assign fill_taken = fill_hit & fetching & ~drop;
    assign fill_good = fill_taken & ~fill_hit_error;
    assign fill_bad = fill_hit_error & fetching & ~drop;
    assign fill_answers = |fill_taken;

    // Pick entries for new misses and retries
    logic [1:0]    goes;
    logic [1:0]    alloc;
    logic [N-1:0]  first_free;
    logic [N-1:0]  second_free;
    logic [IW-1:0] first_index;
    logic [IW-1:0] second_index;
    logic [N-1:0]  slot [2];
    logic [IW-1:0] slot_index [2];

    assign goes = l2_retry | l2_miss;
    assign alloc = goes & {2{!l2_relook}};
    assign first_index = lowest_index(~valid);
    assign first_free = decode(5'(first_index));
    assign second_index = lowest_index(~valid & ~first_free);
    assign second_free = decode(5'(second_index));

    always_comb begin
        slot[0] = '0;
        slot[1] = '0;
        slot_index[0] = first_index;
        slot_index[1] = alloc[0] ? second_index : first_index;
        if (l2_relook) begin
            slot_index[0] = IW'(l2_entry);
            slot_index[1] = IW'(l2_entry);
            slot[0] = goes[0] ? decode(l2_entry) : '0;
            slot[1] = goes[1] ? decode(l2_entry) : '0;
        end else begin
            slot[0] = alloc[0] ? first_free : '0;
            slot[1] = alloc[1] ? (alloc[0] ? second_free : first_free) : '0;
        end
    end

    // Compare the keys with every entry a stage early, so that the write
    // stage only qualifies the registered result with the entry state. An
    // entry allocated at the same edge still holds its old key in the bank,
    // so its match comes from a compare with the lane that wrote it.
    logic [36:0]  lane_word [2];
    logic [19:0]  l1_key [2];
    logic [19:0]  new_key [2];
    logic [N-1:0] allocated;
    logic [N-1:0] bank_match [2];
    logic [1:0]   lane_match [2];
    logic [N-1:0] fresh [2];
    logic [N-1:0] key_match [2];

    assign lane_word[0] = l2_lane0;
    assign lane_word[1] = l2_lane1;
    assign l1_key[0] = l1_key0;
    assign l1_key[1] = l1_key1;
    assign new_key[0] = {l2_lane0[11:0], l2_set};
    assign new_key[1] = {l2_lane1[11:0], l2_set};

    always_ff @(posedge clk) begin
        for (int c = 0; c < 2; c++) begin
            for (int e = 0; e < N; e++)
                bank_match[c][e] <= request[e][19:0] == l1_key[c];
            lane_match[c][0] <= new_key[0] == l1_key[c];
            lane_match[c][1] <= new_key[1] == l1_key[c];
            fresh[c] <= slot[c] & allocated;
        end
    end

    always_comb begin
        for (int c = 0; c < 2; c++)
            key_match[c] = (bank_match[c] & ~fresh[0] & ~fresh[1])
                         | (fresh[0] & {N{lane_match[c][0]}})
                         | (fresh[1] & {N{lane_match[c][1]}});
    end

    // Qualify the matches with live owners
    logic [N-1:0]  matchable;
    logic [N-1:0]  match [2];
    logic [N-1:0]  usable;
    logic [1:0]    found;
    logic [IW-1:0] match_index [2];
    logic [1:0]    match_ready;

    assign matchable = valid & owner & ~error & ~stale & ~fill_bad;
    assign usable = filled | fill_good;

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            match[c] = matchable & key_match[c];
            found[c] = |match[c];
            match_index[c] = onehot_index(match[c]);
            match_ready[c] = |(match[c] & usable);
        end
    end

    // Park or own, the older lane first
    logic       older;
    logic       younger;
    logic       same_key;
    logic [1:0] park;
    logic [1:0] own;
    logic [IW-1:0] target [2];
    logic [1:0] park_ready;

    assign older = l2_lane1_first;
    assign younger = !l2_lane1_first;
    assign same_key = l2_lane0[11:0] == l2_lane1[11:0];

    always_comb begin
        park = 2'b00;
        target[0] = match_index[0];
        target[1] = match_index[1];
        park_ready = match_ready;
        park[older] = l2_miss[older] & found[older];
        if (found[younger]) begin
            park[younger] = l2_miss[younger];
        end else if (l2_miss[older] & same_key) begin
            park[younger] = l2_miss[younger];
            target[younger] = slot_index[older];
            park_ready[younger] = 1'b0;
        end
        own = l2_miss & ~park;
    end

    assign park_count = {1'b0, park[0]} + {1'b0, park[1]};

    // Pick a ready entry, then select its chunk bit
    logic         b_valid;
    logic [IW-1:0] b_entry;
    logic [IW-1:0] b_owner;
    logic [25:0]  b_request;
    logic [N-1:0] b_onehot;
    logic [N-1:0] answer_candidates;
    logic [IW-1:0] answer_pick;
    logic         answer_load;
    logic [N-1:0] answered;

    assign b_onehot = b_valid ? decode(5'(b_entry)) : '0;
    assign answer_candidates = ready & ~b_onehot;
    assign answer_pick = lowest_index(answer_candidates);
    assign answer_load = !b_valid | answer_take;
    assign answered = answer_take ? b_onehot : '0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            b_valid <= 1'b0;
        else if (answer_load)
            b_valid <= |answer_candidates;
    end

    always_ff @(posedge clk) begin
        if (answer_load) begin
            b_entry <= answer_pick;
            b_owner <= owner_index[answer_pick];
            b_request <= request[answer_pick][45:20];
        end
    end

    logic [63:0] b_chunk;
    logic        b_error;
    logic [4:0]  b_portbit;
    logic        b_read;
    logic        b_write;
    logic        b_permit;
    logic [1:0]  b_status;

    // Read an index past the last entry as zero
    assign b_chunk = (b_owner < 5'(MERGE_ENTRIES)) ? chunk[b_owner] : 64'd0;
    assign b_error = (b_owner < 5'(MERGE_ENTRIES)) ? error[b_owner] : 1'b0;
    assign b_portbit = b_request[4:0];
    assign b_read = b_request[5];
    assign b_write = b_request[6];
    assign b_permit = (!b_read | b_chunk[{b_portbit, 1'b0}]) & (!b_write | b_chunk[{b_portbit, 1'b1}]);

    always_comb begin
        if (b_error)
            b_status = STATUS_TABLE_ERROR;
        else if (b_permit)
            b_status = STATUS_PERMIT;
        else
            b_status = STATUS_DENY;
    end

    assign answer_valid = b_valid;
    assign answer_channel = b_request[25];
    assign answer_rsp = {b_request[24:7], b_status};

    // Fetch requests, one a cycle against the miss credits
    logic [CREDIT_W-1:0] miss_credits;
    logic [IW-1:0]       send_index;
    logic                send;
    logic [N-1:0]        sent;
    logic [19:0]         send_key;

    assign send_index = lowest_index(need_fetch);
    assign send = |need_fetch & (miss_credits != 0);
    assign sent = send ? decode(5'(send_index)) : '0;
    assign send_key = request[send_index][19:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            miss_credits <= CREDIT_W'(MISS_CREDITS);
            miss_valid <= 1'b0;
        end else begin
            miss_credits <= miss_credits - CREDIT_W'(send) + CREDIT_W'(miss_credit);
            miss_valid <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            miss_key <= rebuild_key(slice_id, send_key[7:0], send_key[19:8]);
            miss_entry <= 5'(send_index);
        end
    end

    // Install request for the sequencer
    logic [N-1:0] installable;

    assign installable = valid & owner & filled & ~installed & ~stale & ~error;
    assign install_valid = |installable;
    logic [IW-1:0] install_index;

    assign install_index = lowest_index(installable);
    assign install_entry = 5'(install_index);
    assign install_key = request[install_index][19:0];
    assign install_data = chunk[install_index];
    assign install_cancel = |(stale & decode(rmw_entry));

    // Retry selection, registered ahead of issue
    logic [N-1:0] retry_candidates;

    assign retry_candidates = valid & retry & ~inflight & ~(retry_issue ? decode(retry_entry) : '0);

    always_ff @(posedge clk) begin
        if (!rst_n)
            retry_valid <= 1'b0;
        else
            retry_valid <= |retry_candidates;
    end

    always_ff @(posedge clk) begin
        retry_entry <= 5'(lowest_index(retry_candidates));
        retry_req <= request[lowest_index(retry_candidates)];
    end

    assign retry_any = |(valid & retry);
    assign waiting_any = |(valid & waiting);

    // Segment range of each chunk for the barrier
    logic [N-1:0] in_range;

    always_comb begin
        for (int e = 0; e < N; e++) begin
            logic [11:0] tag;
            logic [15:0] segment;
            tag = request[e][19:8];
            segment = {tag, request[e][7:4] ^ tag[7:4] ^ tag[11:8]};
            in_range[e] = (segment >= range_first) & (segment <= range_last);
        end
    end

    // Owners still referenced by parked entries
    logic [N-1:0] children;
    logic [N-1:0] matched_now;
    logic [N-1:0] holding;
    logic [N-1:0] owner_free;
    logic [N-1:0] relook_free;
    logic [N-1:0] freed;

    always_comb begin
        children = '0;
        for (int x = 0; x < N; x++)
            for (int e = 0; e < N; e++)
                if (valid[x] & !owner[x] & !retry[x] & (owner_index[x] == IW'(e)))
                    children[e] = 1'b1;
    end

    assign matched_now = (key_match[0] & {N{l2_miss[0]}}) | (key_match[1] & {N{l2_miss[1]}});
    assign holding = rmw_installing ? decode(rmw_entry) : '0;
    assign owner_free = valid & owner & ~waiting & filled & (installed | stale | error)
                      & ~children & ~matched_now & ~holding;
    assign relook_free = (l2_relook & |(l2_respond)) ? decode(l2_entry) : '0;
    assign freed = (answered & ~owner) | owner_free | relook_free;

    // Entries that can still be reserved
    // Freed entries return to the count a cycle late, which keeps the
    // owner release logic off the counter's path.
    logic [COUNT_W-1:0] avail;
    logic [1:0]         released;
    logic [N-1:0]       freed_q;
    logic [COUNT_W-1:0] freed_count;

    assign released = l2_relook ? 2'd0 : {1'b0, l2_respond[0]} + {1'b0, l2_respond[1]};

    always_comb begin
        freed_count = '0;
        for (int e = 0; e < N; e++)
            freed_count = freed_count + COUNT_W'(freed_q[e]);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            avail <= COUNT_W'(N);
            freed_q <= '0;
        end else begin
            avail <= avail - COUNT_W'(take_count) + COUNT_W'(released) + freed_count;
            freed_q <= freed;
        end
    end

    assign avail_one = avail != 0;
    assign avail_two = avail > 1;

    // Entry state update
    logic [N-1:0] written;
    logic [N-1:0] marked;
    logic [N-1:0] ready_set;
    logic [N-1:0] installed_now;
    logic [N-1:0] relook_sent;

    assign written = slot[0] | slot[1];
    assign allocated = written & {N{!l2_relook}};
    assign marked = sd_mark ? (valid & owner & ~installed & in_range) : '0;
    assign installed_now = install_done ? decode(rmw_entry) : '0;
    assign relook_sent = retry_issue ? decode(retry_entry) : '0;

    always_comb begin
        for (int e = 0; e < N; e++)
            ready_set[e] = valid[e] & waiting[e] & !owner[e] & !retry[e] & fill_answers
                         & (5'(owner_index[e]) == fill_entry_q);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
            owner <= '0;
            retry <= '0;
            inflight <= '0;
            waiting <= '0;
            ready <= '0;
            need_fetch <= '0;
            fetching <= '0;
            filled <= '0;
            error <= '0;
            stale <= '0;
            drop <= '0;
            installed <= '0;
        end else begin
            for (int e = 0; e < N; e++) begin
                if (written[e]) begin
                    valid[e] <= 1'b1;
                    retry[e] <= l2_retry[slot[1][e]];
                    inflight[e] <= 1'b0;
                    waiting[e] <= 1'b1;
                    owner[e] <= own[slot[1][e]];
                    ready[e] <= park[slot[1][e]] & park_ready[slot[1][e]];
                    need_fetch[e] <= own[slot[1][e]];
                    fetching[e] <= 1'b0;
                    filled[e] <= 1'b0;
                    error[e] <= 1'b0;
                    stale[e] <= 1'b0;
                    drop[e] <= 1'b0;
                    installed[e] <= 1'b0;
                end else begin
                    if (freed[e])
                        valid[e] <= 1'b0;
                    if (relook_sent[e])
                        inflight[e] <= 1'b1;
                    if (answered[e]) begin
                        waiting[e] <= 1'b0;
                        ready[e] <= 1'b0;
                    end else if (ready_set[e] | (fill_taken[e] & waiting[e])) begin
                        ready[e] <= 1'b1;
                    end
                    if (sent[e]) begin
                        need_fetch[e] <= 1'b0;
                        fetching[e] <= 1'b1;
                    end
                    if (fill_hit[e] & fetching[e]) begin
                        fetching[e] <= 1'b0;
                        if (drop[e]) begin
                            drop[e] <= 1'b0;
                            need_fetch[e] <= 1'b1;
                        end else begin
                            filled[e] <= 1'b1;
                            error[e] <= fill_error_q;
                        end
                    end
                    if (marked[e]) begin
                        stale[e] <= 1'b1;
                        if (fetching[e] & !fill_hit[e])
                            drop[e] <= 1'b1;
                    end
                    if (installed_now[e])
                        installed[e] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < N; e++) begin
            if (written[e])
                owner_index[e] <= own[slot[1][e]] ? IW'(e) : target[slot[1][e]];
        end
    end

    // Request and chunk banks, clocked only when written
    for (genvar e = 0; e < N; e++) begin : g_entry
        logic request_write;
        logic chunk_write;
        logic request_clk;
        logic chunk_clk;
        logic from_lane1;

        assign from_lane1 = slot[1][e];
        assign request_write = allocated[e];
        assign chunk_write = fill_hit[e] & fetching[e] & !drop[e];

        avc_clock_gate u_request_gate (
            .clk          (clk),
            .enable       (request_write),
            .test_enable  (scan_en),
            .reset_active (!rst_n),
            .gclk         (request_clk)
        );

        logic [45:0] request_stored;
        logic [63:0] chunk_stored;

        always_ff @(posedge request_clk)
            request_stored <= {from_lane1, lane_word[from_lane1], l2_set};

        assign request[e] = request_stored;

        avc_clock_gate u_chunk_gate (
            .clk          (clk),
            .enable       (chunk_write),
            .test_enable  (scan_en),
            .reset_active (!rst_n),
            .gclk         (chunk_clk)
        );

        always_ff @(posedge chunk_clk)
            chunk_stored <= fill_data_q;

        assign chunk[e] = chunk_stored;
    end

endmodule
