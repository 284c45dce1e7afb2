// Access-vector cache slice

module avc_slice #(
    parameter int MERGE_ENTRIES = 24,
    parameter int QUEUE_DEPTH = 16,
    parameter int RSP_DEPTH = 8,
    parameter int MISS_CREDITS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [2:0]  slice_id,
    input  logic [1:0]  in_valid,
    input  logic [89:0] in_req,
    output logic [1:0]  credit_return,
    output logic        init_done,
    input  logic        sd_valid,
    input  logic [31:0] sd_range,
    output logic        sd_done,
    output logic [1:0]  out_valid,
    output logic [39:0] out_rsp,
    input  logic [1:0]  out_credit,
    output logic        miss_valid,
    output logic [22:0] miss_key,
    output logic [4:0]  miss_entry,
    input  logic        miss_credit,
    input  logic        fill_valid,
    input  logic [2:0]  fill_slice,
    input  logic [4:0]  fill_entry,
    input  logic [63:0] fill_data,
    input  logic        fill_error,
    input  logic        inject_arm,
    input  logic [13:0] inject_cfg,
    output logic [4:0]  event_out,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // Leave the chains to the flow, which stitches them
    logic unused_scan;

    assign unused_scan = ^{scan_in, test_mode};
    assign scan_out = 4'b0;

    // Queue and barrier
    logic        cand0_valid;
    logic [45:0] cand0;
    logic        cand1_valid;
    logic [45:0] cand1;
    logic        barrier_at_head;
    logic        sd_mark;
    logic [15:0] range_first;
    logic [15:0] range_last;
    logic        barrier_clear;
    logic [1:0]  take_count;

    avc_slice_queue #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .in_valid        (in_valid),
        .in_req          (in_req),
        .sd_valid        (sd_valid),
        .sd_range        (sd_range),
        .init_done       (init_done),
        .barrier_clear   (barrier_clear),
        .take_count      (take_count),
        .cand0_valid     (cand0_valid),
        .cand0           (cand0),
        .cand1_valid     (cand1_valid),
        .cand1           (cand1),
        .barrier_at_head (barrier_at_head),
        .sd_mark         (sd_mark),
        .range_first     (range_first),
        .range_last      (range_last),
        .credit_return   (credit_return)
    );

    // Lookup issue
    logic        retry_valid;
    logic [4:0]  retry_entry;
    logic [45:0] retry_req;
    logic        port_busy;
    logic        rmw_busy;
    logic [7:0]  rmw_set;
    logic        repair_block;
    logic        answer_hold;
    logic        avail_one;
    logic        avail_two;
    logic [1:0]  rsp_ok;
    logic        retry_issue;
    logic        lookup_read;
    logic [7:0]  lookup_set;
    logic [1:0]  reserve;
    logic [1:0]  l0_valid;
    logic [36:0] l0_lane0;
    logic [36:0] l0_lane1;
    logic [7:0]  l0_set;
    logic        l0_lane1_first;
    logic        l0_relook;
    logic [4:0]  l0_entry;

    avc_slice_issue u_issue (
        .clk            (clk),
        .rst_n          (rst_n),
        .init_done      (init_done),
        .cand0_valid    (cand0_valid),
        .cand0          (cand0),
        .cand1_valid    (cand1_valid),
        .cand1          (cand1),
        .retry_valid    (retry_valid),
        .retry_entry    (retry_entry),
        .retry_req      (retry_req),
        .port_busy      (port_busy),
        .rmw_busy       (rmw_busy),
        .rmw_set        (rmw_set),
        .repair_block   (repair_block),
        .answer_hold    (answer_hold),
        .avail_one      (avail_one),
        .avail_two      (avail_two),
        .rsp_ok         (rsp_ok),
        .take_count     (take_count),
        .retry_issue    (retry_issue),
        .lookup_read    (lookup_read),
        .lookup_set     (lookup_set),
        .reserve        (reserve),
        .l0_valid       (l0_valid),
        .l0_lane0       (l0_lane0),
        .l0_lane1       (l0_lane1),
        .l0_set         (l0_set),
        .l0_lane1_first (l0_lane1_first),
        .l0_relook      (l0_relook),
        .l0_entry       (l0_entry)
    );

    // SRAMs
    logic         tag_ce;
    logic         tag_we;
    logic         data0_ce;
    logic         data0_we;
    logic         data1_ce;
    logic         data1_we;
    logic [7:0]   sram_addr;
    logic [127:0] tag_wdata;
    logic [127:0] data0_wdata;
    logic [127:0] data1_wdata;
    logic [127:0] tag_rdata;
    logic [127:0] data0_rdata;
    logic [127:0] data1_rdata;

    avc_sram u_tag_ram (
        .clk   (clk),
        .ce    (tag_ce),
        .we    (tag_we),
        .addr  (sram_addr),
        .wdata (tag_wdata),
        .rdata (tag_rdata)
    );

    avc_sram u_data_ram0 (
        .clk   (clk),
        .ce    (data0_ce),
        .we    (data0_we),
        .addr  (sram_addr),
        .wdata (data0_wdata),
        .rdata (data0_rdata)
    );

    avc_sram u_data_ram1 (
        .clk   (clk),
        .ce    (data1_ce),
        .we    (data1_we),
        .addr  (sram_addr),
        .wdata (data1_wdata),
        .rdata (data1_rdata)
    );

    // Read register, compare and result register
    logic [127:0] tag_row;
    logic [127:0] data0_row;
    logic [127:0] data1_row;
    logic [3:0]   way_error;
    logic [3:0]   way_uncorrectable;
    logic [127:0] corrected_row;
    logic         l1_busy;
    logic [19:0]  l1_key0;
    logic [19:0]  l1_key1;
    logic [1:0]   l2_valid;
    logic [1:0]   l2_respond;
    logic [1:0]   l2_retry;
    logic [1:0]   l2_miss;
    logic [3:0]   l2_status;
    logic [36:0]  l2_lane0;
    logic [36:0]  l2_lane1;
    logic [7:0]   l2_set;
    logic         l2_lane1_first;
    logic         l2_relook;
    logic [4:0]   l2_entry;
    logic         l2_repair;
    logic         l2_repair_hard;
    logic [3:0]   l2_repair_clear;
    logic         l2_corrected;
    logic         l2_hard;
    logic         l2_parity;

    avc_slice_lookup u_lookup (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .rows_read         (tag_ce & !tag_we),
        .tag_rdata         (tag_rdata),
        .data0_rdata       (data0_rdata),
        .data1_rdata       (data1_rdata),
        .l0_valid          (l0_valid),
        .l0_lane0          (l0_lane0),
        .l0_lane1          (l0_lane1),
        .l0_set            (l0_set),
        .l0_lane1_first    (l0_lane1_first),
        .l0_relook         (l0_relook),
        .l0_entry          (l0_entry),
        .tag_row           (tag_row),
        .data0_row         (data0_row),
        .data1_row         (data1_row),
        .way_error         (way_error),
        .way_uncorrectable (way_uncorrectable),
        .corrected_row     (corrected_row),
        .l1_busy           (l1_busy),
        .l1_key0           (l1_key0),
        .l1_key1           (l1_key1),
        .l2_valid          (l2_valid),
        .l2_respond        (l2_respond),
        .l2_retry          (l2_retry),
        .l2_miss           (l2_miss),
        .l2_status         (l2_status),
        .l2_lane0          (l2_lane0),
        .l2_lane1          (l2_lane1),
        .l2_set            (l2_set),
        .l2_lane1_first    (l2_lane1_first),
        .l2_relook         (l2_relook),
        .l2_entry          (l2_entry),
        .l2_repair         (l2_repair),
        .l2_repair_hard    (l2_repair_hard),
        .l2_repair_clear   (l2_repair_clear),
        .l2_corrected      (l2_corrected),
        .l2_hard           (l2_hard),
        .l2_parity         (l2_parity)
    );

    // Miss-merge buffer
    logic        answer_take;
    logic        rmw_installing;
    logic [4:0]  rmw_entry;
    logic        install_done;
    logic        install_cancel;
    logic        retry_any;
    logic        waiting_any;
    logic        answer_valid;
    logic        answer_channel;
    logic [19:0] answer_rsp;
    logic        install_valid;
    logic [4:0]  install_entry;
    logic [19:0] install_key;
    logic [63:0] install_data;
    logic [1:0]  park_count;

    avc_slice_merge #(
        .MERGE_ENTRIES (MERGE_ENTRIES),
        .MISS_CREDITS  (MISS_CREDITS)
    ) u_merge (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .slice_id       (slice_id),
        .l1_key0        (l1_key0),
        .l1_key1        (l1_key1),
        .l2_respond     (l2_respond),
        .l2_retry       (l2_retry),
        .l2_miss        (l2_miss),
        .l2_lane0       (l2_lane0),
        .l2_lane1       (l2_lane1),
        .l2_set         (l2_set),
        .l2_lane1_first (l2_lane1_first),
        .l2_relook      (l2_relook),
        .l2_entry       (l2_entry),
        .take_count     (take_count),
        .retry_issue    (retry_issue),
        .fill_valid     (fill_valid),
        .fill_slice     (fill_slice),
        .fill_entry     (fill_entry),
        .fill_data      (fill_data),
        .fill_error     (fill_error),
        .sd_mark        (sd_mark),
        .range_first    (range_first),
        .range_last     (range_last),
        .answer_take    (answer_take),
        .miss_credit    (miss_credit),
        .rmw_installing (rmw_installing),
        .rmw_entry      (rmw_entry),
        .install_done   (install_done),
        .install_cancel (install_cancel),
        .avail_one      (avail_one),
        .avail_two      (avail_two),
        .retry_valid    (retry_valid),
        .retry_entry    (retry_entry),
        .retry_req      (retry_req),
        .retry_any      (retry_any),
        .waiting_any    (waiting_any),
        .answer_valid   (answer_valid),
        .answer_channel (answer_channel),
        .answer_rsp     (answer_rsp),
        .miss_valid     (miss_valid),
        .miss_key       (miss_key),
        .miss_entry     (miss_entry),
        .install_valid  (install_valid),
        .install_entry  (install_entry),
        .install_key    (install_key),
        .install_data   (install_data),
        .park_count     (park_count)
    );

    // Read-modify-write sequencer
    logic         init_active;
    logic         walk_active;
    logic         walk_ready;
    logic         flip_active;
    logic         flip_array;
    logic [5:0]   flip_bit;
    logic         rmw_claim;
    logic         rmw_write;
    logic         rmw_tag;
    logic         rmw_data0;
    logic         rmw_data1;
    logic [127:0] rmw_tag_wdata;
    logic [127:0] rmw_data_wdata;
    logic         repair_pending;
    logic         flip_used;

    avc_slice_rmw u_rmw (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .init_done         (init_done),
        .walk_active       (walk_active),
        .walk_ready        (walk_ready),
        .l2_repair         (l2_repair),
        .l2_set            (l2_set),
        .l2_repair_hard    (l2_repair_hard),
        .l2_repair_clear   (l2_repair_clear),
        .install_valid     (install_valid),
        .install_entry     (install_entry),
        .install_key       (install_key),
        .install_data      (install_data),
        .install_cancel    (install_cancel),
        .tag_row           (tag_row),
        .data0_row         (data0_row),
        .data1_row         (data1_row),
        .way_error         (way_error),
        .way_uncorrectable (way_uncorrectable),
        .corrected_row     (corrected_row),
        .flip_active       (flip_active),
        .flip_array        (flip_array),
        .flip_bit          (flip_bit),
        .port_claim        (rmw_claim),
        .port_write        (rmw_write),
        .port_set          (rmw_set),
        .port_tag          (rmw_tag),
        .port_data0        (rmw_data0),
        .port_data1        (rmw_data1),
        .tag_wdata         (rmw_tag_wdata),
        .data_wdata        (rmw_data_wdata),
        .busy              (rmw_busy),
        .installing        (rmw_installing),
        .entry             (rmw_entry),
        .repair_pending    (repair_pending),
        .install_done      (install_done),
        .flip_used         (flip_used)
    );

    // Initialization and shootdown walks
    logic         pipeline_empty;
    logic         walk_read;
    logic         walk_write;
    logic [7:0]   walk_set;
    logic [127:0] walk_wdata;

    assign pipeline_empty = !(|l0_valid) & !l1_busy & !(|l2_valid);

    avc_slice_walk u_walk (
        .clk             (clk),
        .rst_n           (rst_n),
        .sd_mark         (sd_mark),
        .range_first     (range_first),
        .range_last      (range_last),
        .barrier_at_head (barrier_at_head),
        .pipeline_empty  (pipeline_empty),
        .rmw_idle        (!rmw_busy & !repair_pending),
        .retry_any       (retry_any),
        .waiting_any     (waiting_any),
        .answer_valid    (answer_valid),
        .tag_row         (tag_row),
        .way_error       (way_error),
        .init_done       (init_done),
        .init_active     (init_active),
        .walk_active     (walk_active),
        .walk_ready      (walk_ready),
        .port_read       (walk_read),
        .port_write      (walk_write),
        .port_set        (walk_set),
        .wdata           (walk_wdata),
        .barrier_clear   (barrier_clear),
        .sd_done         (sd_done)
    );

    // Responses
    avc_slice_output #(
        .RSP_DEPTH (RSP_DEPTH)
    ) u_output (
        .clk            (clk),
        .rst_n          (rst_n),
        .l2_respond     (l2_respond),
        .l2_miss        (l2_miss),
        .l2_status      (l2_status),
        .l2_txn0        (l2_lane0[36:19]),
        .l2_txn1        (l2_lane1[36:19]),
        .reserve        (reserve),
        .answer_valid   (answer_valid),
        .answer_channel (answer_channel),
        .answer_rsp     (answer_rsp),
        .out_credit     (out_credit),
        .answer_take    (answer_take),
        .answer_hold    (answer_hold),
        .rsp_ok         (rsp_ok),
        .out_valid      (out_valid),
        .out_rsp        (out_rsp)
    );

    // Injection and events
    logic [127:0] force_tag;
    logic [127:0] force_data0;
    logic [127:0] force_data1;

    avc_slice_errors u_errors (
        .clk           (clk),
        .rst_n         (rst_n),
        .slice_id      (slice_id),
        .inject_arm    (inject_arm),
        .inject_cfg    (inject_cfg),
        .flip_used     (flip_used),
        .tag_corrected (l2_corrected),
        .tag_hard      (l2_hard),
        .parity_error  (l2_parity),
        .miss_sent     (miss_valid),
        .park_count    (park_count),
        .flip_active   (flip_active),
        .flip_array    (flip_array),
        .flip_bit      (flip_bit),
        .force_tag     (force_tag),
        .force_data0   (force_data0),
        .force_data1   (force_data1),
        .event_out     (event_out)
    );

    // Give the SRAM port to the walks, then the sequencer, then lookups
    logic walking;

    assign walking = init_active | walk_active;
    assign port_busy = walking | rmw_claim;
    assign repair_block = l2_repair | repair_pending;
    assign sram_addr = walking ? walk_set : (rmw_claim ? rmw_set : lookup_set);

    assign tag_ce = walk_read | walk_write | rmw_tag | lookup_read;
    assign tag_we = walk_write | rmw_write;
    assign data0_ce = init_active | rmw_data0 | lookup_read;
    assign data0_we = init_active | (rmw_write & rmw_data0);
    assign data1_ce = init_active | rmw_data1 | lookup_read;
    assign data1_we = init_active | (rmw_write & rmw_data1);

    // Take write data from registers and force stuck bits
    assign tag_wdata = (walking ? walk_wdata : rmw_tag_wdata) | force_tag;
    assign data0_wdata = (init_active ? 128'b0 : rmw_data_wdata) | force_data0;
    assign data1_wdata = (init_active ? 128'b0 : rmw_data_wdata) | force_data1;

endmodule
