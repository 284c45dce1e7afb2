// APB register block

module avc_apb_regs (
    input  logic        apb_pclk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        config_valid,
    output logic [52:0] config_hold,
    input  logic        config_ack,
    output logic        count_request,
    output logic [2:0]  count_index,
    input  logic        count_ack,
    input  logic [31:0] count_snapshot,
    input  logic        core_rst_n,
    input  logic        status_ready,
    input  logic        status_busy,
    input  logic        status_drained
);

    localparam logic [31:0] ID_VALUE = 32'h4156_4301;

    // Levels from the core domain
    logic config_ack_sync;
    logic count_ack_sync;
    logic core_rst_n_sync;
    logic ready_sync;
    logic busy_sync;
    logic drained_sync;

    avc_sync u_config_ack_sync (
        .clk (apb_pclk),
        .d   (config_ack),
        .q   (config_ack_sync)
    );

    avc_sync u_count_ack_sync (
        .clk (apb_pclk),
        .d   (count_ack),
        .q   (count_ack_sync)
    );

    avc_sync u_core_reset_sync (
        .clk (apb_pclk),
        .d   (core_rst_n),
        .q   (core_rst_n_sync)
    );

    avc_sync u_ready_sync (
        .clk (apb_pclk),
        .d   (status_ready),
        .q   (ready_sync)
    );

    avc_sync u_busy_sync (
        .clk (apb_pclk),
        .d   (status_busy),
        .q   (busy_sync)
    );

    avc_sync u_drained_sync (
        .clk (apb_pclk),
        .d   (status_drained),
        .q   (drained_sync)
    );

    // Address decode. A transfer whose setup phase fell in reset starts in its access phase.
    logic       active_q;
    logic       start;
    logic       aligned;
    logic [9:0] word;
    logic       is_ctrl;
    logic       is_base_low;
    logic       is_base_high;
    logic       is_status;
    logic       is_inject;
    logic       is_counter;
    logic       is_id;
    logic       is_config;
    logic       mapped;

    assign start = apb_psel && !active_q;
    assign aligned = apb_paddr[1:0] == 2'b00;
    assign word = apb_paddr[11:2];
    assign is_ctrl = aligned && (word == 10'h000);
    assign is_base_low = aligned && (word == 10'h001);
    assign is_base_high = aligned && (word == 10'h002);
    assign is_status = aligned && (word == 10'h003);
    assign is_inject = aligned && (word == 10'h004);
    assign is_counter = aligned && (word[9:3] == 7'h01);
    assign is_id = aligned && (word == 10'h010);
    assign is_config = is_ctrl || is_base_low || is_base_high || is_inject;
    assign mapped = is_config || is_status || is_counter || is_id;

    // Live registers
    logic        table_valid_q;
    logic [39:3] table_base_q;
    logic [13:0] inject_q;

    // Refuse writes to read-only registers and to TABLE_BASE while the table is valid
    logic refused;

    assign refused = !mapped
                  || (apb_pwrite && !is_config)
                  || (apb_pwrite && (is_base_low || is_base_high) && table_valid_q);

    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        if (is_ctrl)
            read_value = {31'd0, table_valid_q};
        if (is_base_low)
            read_value = {table_base_q[31:3], 3'b000};
        if (is_base_high)
            read_value = {24'd0, table_base_q[39:32]};
        if (is_status)
            read_value = {28'd0, !core_rst_n_sync, drained_sync, busy_sync, ready_sync};
        if (is_inject)
            read_value = {18'd0, inject_q};
        if (is_id)
            read_value = ID_VALUE;
    end

    // Transfer responses are registered in the cycle the transfer starts, so an
    // access completes in its first cycle unless it reads a counter.
    logic        ready_q;
    logic        error_q;
    logic [31:0] read_data_q;
    logic        count_wait_q;
    logic        counter_read;
    logic        complete;

    assign counter_read = start && !apb_pwrite && is_counter;
    assign complete = apb_psel && apb_penable && ready_q;

    always_ff @(posedge apb_pclk) begin
        if (!rst_n)
            active_q <= 1'b0;
        else if (complete)
            active_q <= 1'b0;
        else if (start)
            active_q <= 1'b1;
    end

    always_ff @(posedge apb_pclk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            error_q <= 1'b0;
            read_data_q <= 32'd0;
            count_wait_q <= 1'b0;
            count_request <= 1'b0;
        end else begin
            ready_q <= 1'b0;
            if (counter_read && !core_rst_n_sync) begin
                ready_q <= 1'b1;
                error_q <= 1'b1;
                read_data_q <= 32'd0;
            end else if (counter_read) begin
                count_wait_q <= 1'b1;
            end else if (start) begin
                ready_q <= 1'b1;
                error_q <= refused;
                read_data_q <= (apb_pwrite || refused) ? 32'd0 : read_value;
            end else if (count_wait_q && !core_rst_n_sync) begin
                ready_q <= 1'b1;
                error_q <= 1'b1;
                read_data_q <= 32'd0;
                count_wait_q <= 1'b0;
                count_request <= 1'b0;
            end else if (count_wait_q && count_request && count_ack_sync) begin
                ready_q <= 1'b1;
                error_q <= 1'b0;
                read_data_q <= count_snapshot;
                count_wait_q <= 1'b0;
                count_request <= 1'b0;
            end else if (count_wait_q && !count_request && !count_ack_sync) begin
                count_request <= 1'b1;
            end
        end
    end

    always_ff @(posedge apb_pclk) begin
        if (count_wait_q && !count_request && !count_ack_sync)
            count_index <= apb_paddr[4:2];
    end

    assign apb_pready = ready_q;
    assign apb_pslverr = error_q;
    assign apb_prdata = read_data_q;

    // Register writes at the end of the transfer
    logic write;

    assign write = complete && apb_pwrite && !error_q;

    always_ff @(posedge apb_pclk) begin
        if (!rst_n) begin
            table_valid_q <= 1'b0;
            table_base_q <= '0;
            inject_q <= '0;
        end else if (write) begin
            if (is_ctrl)
                table_valid_q <= apb_pwdata[0];
            if (is_base_low)
                table_base_q[31:3] <= apb_pwdata[31:3];
            if (is_base_high)
                table_base_q[39:32] <= apb_pwdata[7:0];
            if (is_inject)
                inject_q <= apb_pwdata[13:0];
        end
    end

    // Offer the core a held copy. To change it, withdraw the offer and wait
    // until the core has stopped loading, so the copy never moves under it.
    logic dirty_q;
    logic inject_new_q;
    logic offer;

    assign offer = dirty_q && !config_valid && !config_ack_sync;

    always_ff @(posedge apb_pclk) begin
        if (!rst_n) begin
            dirty_q <= 1'b1;
            inject_new_q <= 1'b0;
            config_valid <= 1'b0;
        end else begin
            if (write)
                dirty_q <= 1'b1;
            else if (offer)
                dirty_q <= 1'b0;
            if (write && is_inject)
                inject_new_q <= 1'b1;
            else if (offer)
                inject_new_q <= 1'b0;
            if (offer)
                config_valid <= 1'b1;
            else if (dirty_q)
                config_valid <= 1'b0;
        end
    end

    logic hold_clk;

    avc_clock_gate u_hold_gate (
        .clk          (apb_pclk),
        .enable       (offer),
        .test_enable  (scan_en),
        .reset_active (1'b0),
        .gclk         (hold_clk)
    );

    always_ff @(posedge hold_clk)
        config_hold <= {inject_new_q, inject_q, table_base_q, table_valid_q};

endmodule
