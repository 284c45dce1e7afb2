// Core-side configuration copy, counters and status

module avc_core_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        config_valid,
    input  logic [52:0] config_hold,
    output logic        config_ack,
    input  logic        count_request,
    input  logic [2:0]  count_index,
    output logic        count_ack,
    output logic [31:0] count_snapshot,
    input  logic [7:0]  init_done,
    output logic        initialized,
    output logic        config_loaded,
    output logic        table_valid,
    output logic [39:3] table_base,
    output logic [13:0] inject_cfg,
    output logic        inject_arm,
    output logic        clear_request,
    input  logic [4:0]  slice_event [8],
    input  logic        fill_corrected_event,
    input  logic        fill_uncorrectable_event,
    input  logic        shootdown_event,
    input  logic [1:0]  accepted,
    input  logic [1:0]  sent,
    input  logic        fetch_idle,
    input  logic        ingress_open,
    input  logic        sequencer_busy,
    output logic        status_ready,
    output logic        status_busy,
    output logic        status_drained
);

    // Slices finished their initialization walk
    logic [7:0] init_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_q <= 8'd0;
            initialized <= 1'b0;
        end else begin
            init_q <= init_done;
            initialized <= &init_q;
        end
    end

    // Configuration copy: load once each time the held copy is offered
    logic config_valid_sync;
    logic load;

    avc_sync u_config_valid_sync (
        .clk (clk),
        .d   (config_valid),
        .q   (config_valid_sync)
    );

    assign load = config_valid_sync && !config_ack;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            config_ack <= 1'b0;
            config_loaded <= 1'b0;
            inject_arm <= 1'b0;
            clear_request <= 1'b0;
        end else begin
            config_ack <= config_valid_sync;
            if (load)
                config_loaded <= 1'b1;
            inject_arm <= load && config_loaded && config_hold[52];
            clear_request <= load && config_loaded && config_hold[0] && !table_valid;
        end
    end

    logic config_clk;

    avc_clock_gate u_config_gate (
        .clk          (clk),
        .enable       (load),
        .test_enable  (scan_en),
        .reset_active (!rst_n),
        .gclk         (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (!rst_n) begin
            table_valid <= 1'b0;
            table_base <= '0;
            inject_cfg <= '0;
        end else begin
            table_valid <= config_hold[0];
            table_base <= config_hold[37:1];
            inject_cfg <= config_hold[51:38];
        end
    end

    // Event pulses registered at the spine, then summed per counter
    logic [4:0] event_q [8];
    logic [3:0] increment [8];
    logic [3:0] increment_q [8];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 0; k < 8; k++)
                event_q[k] <= 5'd0;
        end else begin
            for (int k = 0; k < 8; k++)
                event_q[k] <= slice_event[k];
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++)
            increment[i] = 4'd0;
        for (int k = 0; k < 8; k++) begin
            increment[0] = increment[0] + 4'(event_q[k][0]);
            increment[1] = increment[1] + 4'(event_q[k][1]);
            increment[2] = increment[2] + 4'(event_q[k][2]);
            increment[5] = increment[5] + 4'(event_q[k][3]);
            increment[6] = increment[6] + 4'(event_q[k][4]);
        end
        increment[3] = 4'(fill_corrected_event);
        increment[4] = 4'(fill_uncorrectable_event);
        increment[7] = 4'(shootdown_event);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < 8; i++)
                increment_q[i] <= 4'd0;
        end else begin
            for (int i = 0; i < 8; i++)
                increment_q[i] <= increment[i];
        end
    end

    // Error and event counters, each gated while idle
    logic [31:0] counter [8];

    for (genvar i = 0; i < 8; i++) begin : g_counter
        logic        counter_clk;
        logic [31:0] value_q;

        avc_clock_gate u_gate (
            .clk          (clk),
            .enable       (increment_q[i] != 4'd0),
            .test_enable  (scan_en),
            .reset_active (!rst_n),
            .gclk         (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (!rst_n)
                value_q <= 32'd0;
            else
                value_q <= value_q + 32'(increment_q[i]);
        end

        assign counter[i] = value_q;
    end

    // Counter read: snapshot held until the request drops. Reads wait for the
    // initialization walk so that a snapshot never changes soon after a core
    // reset, while the register side may still be sampling the previous one.
    logic count_request_sync;
    logic take_snapshot;

    avc_sync u_count_request_sync (
        .clk (clk),
        .d   (count_request),
        .q   (count_request_sync)
    );

    assign take_snapshot = count_request_sync && !count_ack && initialized;

    always_ff @(posedge clk) begin
        if (!rst_n)
            count_ack <= 1'b0;
        else if (take_snapshot)
            count_ack <= 1'b1;
        else if (!count_request_sync)
            count_ack <= 1'b0;
    end

    logic snapshot_clk;

    avc_clock_gate u_snapshot_gate (
        .clk          (clk),
        .enable       (take_snapshot),
        .test_enable  (scan_en),
        .reset_active (1'b0),
        .gclk         (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk)
        count_snapshot <= counter[count_index];

    // Requests accepted and not yet answered
    logic [1:0] accepted_q;
    logic [1:0] sent_q;
    logic [9:0] in_flight_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accepted_q <= 2'b00;
            sent_q <= 2'b00;
            in_flight_q <= 10'd0;
        end else begin
            accepted_q <= accepted;
            sent_q <= sent;
            in_flight_q <= in_flight_q + 10'(accepted_q[0]) + 10'(accepted_q[1]) - 10'(sent_q[0]) - 10'(sent_q[1]);
        end
    end

    // Status levels for the register side
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_ready <= 1'b0;
            status_busy <= 1'b0;
            status_drained <= 1'b1;
        end else begin
            status_ready <= ingress_open;
            status_busy <= sequencer_busy;
            status_drained <= (in_flight_q == 10'd0) && (accepted_q == 2'b00) && fetch_idle;
        end
    end

endmodule
