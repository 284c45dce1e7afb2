// Pipestone-AVC top level

module avc_top
    import avc_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         req0_valid,
    output logic         req0_ready,
    input  logic [47:0]  req0_data,
    input  logic         req1_valid,
    output logic         req1_ready,
    input  logic [47:0]  req1_data,
    output logic         rsp0_valid,
    input  logic         rsp0_ready,
    output logic [19:0]  rsp0_data,
    output logic         rsp1_valid,
    input  logic         rsp1_ready,
    output logic [19:0]  rsp1_data,
    output logic         fetch_req_valid,
    input  logic         fetch_req_ready,
    output logic [39:0]  fetch_req_data,
    input  logic         fetch_rtn_valid,
    output logic         fetch_rtn_ready,
    input  logic [71:0]  fetch_rtn_data,
    input  logic         shootdown_valid,
    output logic         shootdown_ready,
    input  logic [31:0]  shootdown_range,
    output logic         shootdown_done,
    input  logic         apb_pclk,
    input  logic         apb_presetn,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic [575:0] pass_in,
    output logic [575:0] pass_out,
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]   scan_out
);

    // Resets
    logic       west_port_rst_n;
    logic       east_port_rst_n;
    logic       north_port_rst_n;
    logic       spine_rst_n;
    logic [7:0] slice_rst_n;
    logic       apb_rst_n;

    avc_reset_tree u_reset_tree (
        .clk             (clk),
        .rst_n           (rst_n),
        .apb_pclk        (apb_pclk),
        .apb_presetn     (apb_presetn),
        .test_mode       (test_mode),
        .west_port_rst_n  (west_port_rst_n),
        .east_port_rst_n  (east_port_rst_n),
        .north_port_rst_n (north_port_rst_n),
        .spine_rst_n     (spine_rst_n),
        .slice_rst_n     (slice_rst_n),
        .apb_rst_n       (apb_rst_n)
    );

    // Slice-side nets
    logic [1:0]              slice_in_valid [8];
    logic [2*LANE_REQ_W-1:0] slice_in_req [8];
    logic [1:0]              credit_return [8];
    logic [7:0]              init_done;
    logic [7:0]              barrier_valid;
    logic [31:0]             barrier_range;
    logic [7:0]              slice_done;
    logic [1:0]              slice_out_valid [8];
    logic [2*LANE_RSP_W-1:0] slice_out_rsp [8];
    logic [1:0]              slice_out_credit [8];
    logic [7:0]              miss_valid;
    logic [KEY_W-1:0]        miss_key [8];
    logic [ENTRY_W-1:0]      miss_entry [8];
    logic [7:0]              miss_credit;
    logic                    fill_valid;
    logic [SLICE_W-1:0]      fill_slice;
    logic [ENTRY_W-1:0]      fill_entry;
    logic [63:0]             fill_data;
    logic                    fill_error;
    logic                    inject_arm;
    logic [13:0]             inject_cfg;
    logic [4:0]              slice_event [8];
    logic [3:0]              slice_scan_out [8];

    // Ingress
    logic [1:0]            accepted;
    logic [1:0]            pop;
    logic [1:0]            head_valid;
    logic [LANE_REQ_W-1:0] head_lane [2];
    logic [7:0]            head_slice [2];
    logic [1:0]            ingress_idle;
    logic                  open;

    avc_ingress u_ingress0 (
        .clk        (clk),
        .rst_n      (spine_rst_n),
        .port_rst_n (west_port_rst_n),
        .open       (open),
        .req_valid  (req0_valid),
        .req_data   (req0_data),
        .req_ready  (req0_ready),
        .accepted   (accepted[0]),
        .pop        (pop[0]),
        .head_valid (head_valid[0]),
        .head_lane  (head_lane[0]),
        .head_slice (head_slice[0]),
        .idle       (ingress_idle[0])
    );

    avc_ingress u_ingress1 (
        .clk        (clk),
        .rst_n      (spine_rst_n),
        .port_rst_n (west_port_rst_n),
        .open       (open),
        .req_valid  (req1_valid),
        .req_data   (req1_data),
        .req_ready  (req1_ready),
        .accepted   (accepted[1]),
        .pop        (pop[1]),
        .head_valid (head_valid[1]),
        .head_lane  (head_lane[1]),
        .head_slice (head_slice[1]),
        .idle       (ingress_idle[1])
    );

    // Distributor
    avc_distributor u_distributor (
        .clk            (clk),
        .rst_n          (spine_rst_n),
        .scan_en        (scan_en),
        .head_valid     (head_valid),
        .head_lane      (head_lane),
        .head_slice     (head_slice),
        .pop            (pop),
        .credit_return  (credit_return),
        .slice_in_valid (slice_in_valid),
        .slice_in_req   (slice_in_req)
    );

    // Core-side registers
    logic        config_valid;
    logic [52:0] config_hold;
    logic        config_ack;
    logic        count_request;
    logic [2:0]  count_index;
    logic        count_ack;
    logic [31:0] count_snapshot;
    logic        initialized;
    logic        config_loaded;
    logic        table_valid;
    logic [39:3] table_base;
    logic        clear_request;
    logic        fill_corrected_event;
    logic        fill_uncorrectable_event;
    logic        shootdown_event;
    logic [1:0]  sent;
    logic        fetch_idle;
    logic        miss_idle;
    logic        reader_idle;
    logic        sequencer_busy;
    logic        status_ready;
    logic        status_busy;
    logic        status_drained;

    assign fetch_idle = miss_idle && reader_idle;

    avc_core_regs u_core_regs (
        .clk                      (clk),
        .rst_n                    (spine_rst_n),
        .scan_en                  (scan_en),
        .config_valid             (config_valid),
        .config_hold              (config_hold),
        .config_ack               (config_ack),
        .count_request            (count_request),
        .count_index              (count_index),
        .count_ack                (count_ack),
        .count_snapshot           (count_snapshot),
        .init_done                (init_done),
        .initialized              (initialized),
        .config_loaded            (config_loaded),
        .table_valid              (table_valid),
        .table_base               (table_base),
        .inject_cfg               (inject_cfg),
        .inject_arm               (inject_arm),
        .clear_request            (clear_request),
        .slice_event              (slice_event),
        .fill_corrected_event     (fill_corrected_event),
        .fill_uncorrectable_event (fill_uncorrectable_event),
        .shootdown_event          (shootdown_event),
        .accepted                 (accepted),
        .sent                     (sent),
        .fetch_idle               (fetch_idle),
        .ingress_open             (open),
        .sequencer_busy           (sequencer_busy),
        .status_ready             (status_ready),
        .status_busy              (status_busy),
        .status_drained           (status_drained)
    );

    // Shootdown sequencer
    logic [7:0] done_seen;
    logic [7:0] done_pulse;
    logic       tracking;
    logic       responses_drained;

    avc_shootdown u_shootdown (
        .clk               (clk),
        .rst_n             (spine_rst_n),
        .port_rst_n        (north_port_rst_n),
        .shootdown_valid   (shootdown_valid),
        .shootdown_ready   (shootdown_ready),
        .shootdown_range   (shootdown_range),
        .shootdown_done    (shootdown_done),
        .initialized       (initialized),
        .config_loaded     (config_loaded),
        .table_valid       (table_valid),
        .clear_request     (clear_request),
        .ingress_idle      (&ingress_idle),
        .ingress_open      (open),
        .slice_done        (slice_done),
        .responses_drained (responses_drained),
        .barrier_valid     (barrier_valid),
        .barrier_range     (barrier_range),
        .done_seen         (done_seen),
        .done_pulse        (done_pulse),
        .tracking          (tracking),
        .busy              (sequencer_busy),
        .completed         (shootdown_event)
    );

    // Response collector and egress
    avc_collector u_collector (
        .clk               (clk),
        .rst_n             (spine_rst_n),
        .port_rst_n        (west_port_rst_n),
        .scan_en           (scan_en),
        .slice_out_valid   (slice_out_valid),
        .slice_out_rsp     (slice_out_rsp),
        .slice_out_credit  (slice_out_credit),
        .rsp0_valid        (rsp0_valid),
        .rsp0_ready        (rsp0_ready),
        .rsp0_data         (rsp0_data),
        .rsp1_valid        (rsp1_valid),
        .rsp1_ready        (rsp1_ready),
        .rsp1_data         (rsp1_data),
        .sent              (sent),
        .tracking          (tracking),
        .done_pulse        (done_pulse),
        .done_seen         (done_seen),
        .responses_drained (responses_drained)
    );

    // Miss arbiter and table reader
    logic       owner_room;
    logic       owner_push;
    logic [7:0] owner_word;

    avc_miss_arbiter u_miss_arbiter (
        .clk             (clk),
        .rst_n           (spine_rst_n),
        .port_rst_n      (east_port_rst_n),
        .scan_en         (scan_en),
        .miss_valid      (miss_valid),
        .miss_key        (miss_key),
        .miss_entry      (miss_entry),
        .miss_credit     (miss_credit),
        .table_base      (table_base),
        .owner_room      (owner_room),
        .owner_push      (owner_push),
        .owner_word      (owner_word),
        .fetch_req_valid (fetch_req_valid),
        .fetch_req_ready (fetch_req_ready),
        .fetch_req_data  (fetch_req_data),
        .idle            (miss_idle)
    );

    avc_table_reader u_table_reader (
        .clk                      (clk),
        .rst_n                    (spine_rst_n),
        .port_rst_n               (east_port_rst_n),
        .scan_en                  (scan_en),
        .initialized              (initialized),
        .owner_push               (owner_push),
        .owner_word               (owner_word),
        .owner_room               (owner_room),
        .fetch_rtn_valid          (fetch_rtn_valid),
        .fetch_rtn_ready          (fetch_rtn_ready),
        .fetch_rtn_data           (fetch_rtn_data),
        .fill_valid               (fill_valid),
        .fill_slice               (fill_slice),
        .fill_entry               (fill_entry),
        .fill_data                (fill_data),
        .fill_error               (fill_error),
        .fill_corrected_event     (fill_corrected_event),
        .fill_uncorrectable_event (fill_uncorrectable_event),
        .idle                     (reader_idle)
    );

    // APB registers
    avc_apb_regs u_apb_regs (
        .apb_pclk       (apb_pclk),
        .rst_n          (apb_rst_n),
        .scan_en        (scan_en),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .config_valid   (config_valid),
        .config_hold    (config_hold),
        .config_ack     (config_ack),
        .count_request  (count_request),
        .count_index    (count_index),
        .count_ack      (count_ack),
        .count_snapshot (count_snapshot),
        .core_rst_n     (spine_rst_n),
        .status_ready   (status_ready),
        .status_busy    (status_busy),
        .status_drained (status_drained)
    );

    // Pass-through
    avc_pass_through u_pass_through (
        .clk      (clk),
        .pass_in  (pass_in),
        .pass_out (pass_out)
    );

    // Slices, pair p holds slices 2p and 2p+1

    avc_slice u_slice0 (
        .clk           (clk),
        .rst_n         (slice_rst_n[0]),
        .slice_id      (3'd0),
        .in_valid      (slice_in_valid[0]),
        .in_req        (slice_in_req[0]),
        .credit_return (credit_return[0]),
        .init_done     (init_done[0]),
        .sd_valid      (barrier_valid[0]),
        .sd_range      (barrier_range),
        .sd_done       (slice_done[0]),
        .out_valid     (slice_out_valid[0]),
        .out_rsp       (slice_out_rsp[0]),
        .out_credit    (slice_out_credit[0]),
        .miss_valid    (miss_valid[0]),
        .miss_key      (miss_key[0]),
        .miss_entry    (miss_entry[0]),
        .miss_credit   (miss_credit[0]),
        .fill_valid    (fill_valid),
        .fill_slice    (fill_slice),
        .fill_entry    (fill_entry),
        .fill_data     (fill_data),
        .fill_error    (fill_error),
        .inject_arm    (inject_arm),
        .inject_cfg    (inject_cfg),
        .event_out     (slice_event[0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[0][2:0], scan_in[0]}),
        .scan_out      (slice_scan_out[0])
    );

    avc_slice u_slice1 (
        .clk           (clk),
        .rst_n         (slice_rst_n[1]),
        .slice_id      (3'd1),
        .in_valid      (slice_in_valid[1]),
        .in_req        (slice_in_req[1]),
        .credit_return (credit_return[1]),
        .init_done     (init_done[1]),
        .sd_valid      (barrier_valid[1]),
        .sd_range      (barrier_range),
        .sd_done       (slice_done[1]),
        .out_valid     (slice_out_valid[1]),
        .out_rsp       (slice_out_rsp[1]),
        .out_credit    (slice_out_credit[1]),
        .miss_valid    (miss_valid[1]),
        .miss_key      (miss_key[1]),
        .miss_entry    (miss_entry[1]),
        .miss_credit   (miss_credit[1]),
        .fill_valid    (fill_valid),
        .fill_slice    (fill_slice),
        .fill_entry    (fill_entry),
        .fill_data     (fill_data),
        .fill_error    (fill_error),
        .inject_arm    (inject_arm),
        .inject_cfg    (inject_cfg),
        .event_out     (slice_event[1]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[1][2:0], scan_in[1]}),
        .scan_out      (slice_scan_out[1])
    );

    avc_slice u_slice2 (
        .clk           (clk),
        .rst_n         (slice_rst_n[2]),
        .slice_id      (3'd2),
        .in_valid      (slice_in_valid[2]),
        .in_req        (slice_in_req[2]),
        .credit_return (credit_return[2]),
        .init_done     (init_done[2]),
        .sd_valid      (barrier_valid[2]),
        .sd_range      (barrier_range),
        .sd_done       (slice_done[2]),
        .out_valid     (slice_out_valid[2]),
        .out_rsp       (slice_out_rsp[2]),
        .out_credit    (slice_out_credit[2]),
        .miss_valid    (miss_valid[2]),
        .miss_key      (miss_key[2]),
        .miss_entry    (miss_entry[2]),
        .miss_credit   (miss_credit[2]),
        .fill_valid    (fill_valid),
        .fill_slice    (fill_slice),
        .fill_entry    (fill_entry),
        .fill_data     (fill_data),
        .fill_error    (fill_error),
        .inject_arm    (inject_arm),
        .inject_cfg    (inject_cfg),
        .event_out     (slice_event[2]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[2][2:0], scan_in[2]}),
        .scan_out      (slice_scan_out[2])
    );

    avc_slice u_slice3 (
        .clk           (clk),
        .rst_n         (slice_rst_n[3]),
        .slice_id      (3'd3),
        .in_valid      (slice_in_valid[3]),
        .in_req        (slice_in_req[3]),
        .credit_return (credit_return[3]),
        .init_done     (init_done[3]),
        .sd_valid      (barrier_valid[3]),
        .sd_range      (barrier_range),
        .sd_done       (slice_done[3]),
        .out_valid     (slice_out_valid[3]),
        .out_rsp       (slice_out_rsp[3]),
        .out_credit    (slice_out_credit[3]),
        .miss_valid    (miss_valid[3]),
        .miss_key      (miss_key[3]),
        .miss_entry    (miss_entry[3]),
        .miss_credit   (miss_credit[3]),
        .fill_valid    (fill_valid),
        .fill_slice    (fill_slice),
        .fill_entry    (fill_entry),
        .fill_data     (fill_data),
        .fill_error    (fill_error),
        .inject_arm    (inject_arm),
        .inject_cfg    (inject_cfg),
        .event_out     (slice_event[3]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[3][2:0], scan_in[3]}),
        .scan_out      (slice_scan_out[3])
    );

    avc_slice u_slice4 (
        .clk           (clk),
        .rst_n         (slice_rst_n[4]),
        .slice_id      (3'd4),
        .in_valid      (slice_in_valid[4]),
        .in_req        (slice_in_req[4]),
        .credit_return (credit_return[4]),
        .init_done     (init_done[4]),
        .sd_valid      (barrier_valid[4]),
        .sd_range      (barrier_range),
        .sd_done       (slice_done[4]),
        .out_valid     (slice_out_valid[4]),
        .out_rsp       (slice_out_rsp[4]),
        .out_credit    (slice_out_credit[4]),
        .miss_valid    (miss_valid[4]),
        .miss_key      (miss_key[4]),
        .miss_entry    (miss_entry[4]),
        .miss_credit   (miss_credit[4]),
        .fill_valid    (fill_valid),
        .fill_slice    (fill_slice),
        .fill_entry    (fill_entry),
        .fill_data     (fill_data),
        .fill_error    (fill_error),
        .inject_arm    (inject_arm),
        .inject_cfg    (inject_cfg),
        .event_out     (slice_event[4]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[4][2:0], scan_in[4]}),
        .scan_out      (slice_scan_out[4])
    );

    avc_slice u_slice5 (
        .clk           (clk),
        .rst_n         (slice_rst_n[5]),
        .slice_id      (3'd5),
        .in_valid      (slice_in_valid[5]),
        .in_req        (slice_in_req[5]),
        .credit_return (credit_return[5]),
        .init_done     (init_done[5]),
        .sd_valid      (barrier_valid[5]),
        .sd_range      (barrier_range),
        .sd_done       (slice_done[5]),
        .out_valid     (slice_out_valid[5]),
        .out_rsp       (slice_out_rsp[5]),
        .out_credit    (slice_out_credit[5]),
        .miss_valid    (miss_valid[5]),
        .miss_key      (miss_key[5]),
        .miss_entry    (miss_entry[5]),
        .miss_credit   (miss_credit[5]),
        .fill_valid    (fill_valid),
        .fill_slice    (fill_slice),
        .fill_entry    (fill_entry),
        .fill_data     (fill_data),
        .fill_error    (fill_error),
        .inject_arm    (inject_arm),
        .inject_cfg    (inject_cfg),
        .event_out     (slice_event[5]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[5][2:0], scan_in[5]}),
        .scan_out      (slice_scan_out[5])
    );

    avc_slice u_slice6 (
        .clk           (clk),
        .rst_n         (slice_rst_n[6]),
        .slice_id      (3'd6),
        .in_valid      (slice_in_valid[6]),
        .in_req        (slice_in_req[6]),
        .credit_return (credit_return[6]),
        .init_done     (init_done[6]),
        .sd_valid      (barrier_valid[6]),
        .sd_range      (barrier_range),
        .sd_done       (slice_done[6]),
        .out_valid     (slice_out_valid[6]),
        .out_rsp       (slice_out_rsp[6]),
        .out_credit    (slice_out_credit[6]),
        .miss_valid    (miss_valid[6]),
        .miss_key      (miss_key[6]),
        .miss_entry    (miss_entry[6]),
        .miss_credit   (miss_credit[6]),
        .fill_valid    (fill_valid),
        .fill_slice    (fill_slice),
        .fill_entry    (fill_entry),
        .fill_data     (fill_data),
        .fill_error    (fill_error),
        .inject_arm    (inject_arm),
        .inject_cfg    (inject_cfg),
        .event_out     (slice_event[6]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[6][2:0], scan_in[6]}),
        .scan_out      (slice_scan_out[6])
    );

    avc_slice u_slice7 (
        .clk           (clk),
        .rst_n         (slice_rst_n[7]),
        .slice_id      (3'd7),
        .in_valid      (slice_in_valid[7]),
        .in_req        (slice_in_req[7]),
        .credit_return (credit_return[7]),
        .init_done     (init_done[7]),
        .sd_valid      (barrier_valid[7]),
        .sd_range      (barrier_range),
        .sd_done       (slice_done[7]),
        .out_valid     (slice_out_valid[7]),
        .out_rsp       (slice_out_rsp[7]),
        .out_credit    (slice_out_credit[7]),
        .miss_valid    (miss_valid[7]),
        .miss_key      (miss_key[7]),
        .miss_entry    (miss_entry[7]),
        .miss_credit   (miss_credit[7]),
        .fill_valid    (fill_valid),
        .fill_slice    (fill_slice),
        .fill_entry    (fill_entry),
        .fill_data     (fill_data),
        .fill_error    (fill_error),
        .inject_arm    (inject_arm),
        .inject_cfg    (inject_cfg),
        .event_out     (slice_event[7]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[7][2:0], scan_in[7]}),
        .scan_out      (slice_scan_out[7])
    );

    // Scan: each slice's four chains in series; the top's own chains are stitched later
    for (genvar k = 0; k < 8; k++) begin : g_scan
        assign scan_out[k] = slice_scan_out[k][3];
    end

    assign scan_out[9:8] = 2'b00;

endmodule
