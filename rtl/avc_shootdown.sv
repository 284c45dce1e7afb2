// Shootdown sequencer and ingress gate

module avc_shootdown (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        shootdown_valid,
    output logic        shootdown_ready,
    input  logic [31:0] shootdown_range,
    output logic        shootdown_done,
    input  logic        initialized,
    input  logic        config_loaded,
    input  logic        table_valid,
    input  logic        clear_request,
    input  logic        ingress_idle,
    output logic        ingress_open,
    input  logic [7:0]  slice_done,
    input  logic        responses_drained,
    output logic [7:0]  barrier_valid,
    output logic [31:0] barrier_range,
    output logic [7:0]  done_seen,
    output logic [7:0]  done_pulse,
    output logic        tracking,
    output logic        busy,
    output logic        completed
);

    typedef enum logic [1:0] {
        IDLE,
        CLOSE,
        HANDSHAKE,
        WAIT
    } state_t;

    // Port registers at the north edge
    logic        request_q;
    logic        ready_q;
    logic        accept_q;
    logic [31:0] range_q;
    logic        done_q;

    // Sequencer at the spine centre
    state_t      state_q;
    logic        clear_q;
    logic        close_q;
    logic        clear_pending_q;
    logic        ask_ready_q;
    logic        finish_q;
    logic        open_q;
    logic [7:0]  done_in_q;
    logic [7:0]  seen_q;

    logic        start;
    logic        start_clear;
    logic        send;
    logic        finish;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            ready_q <= 1'b0;
            accept_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            request_q <= shootdown_valid && !ready_q;
            ready_q <= ask_ready_q;
            accept_q <= shootdown_valid && ready_q;
            done_q <= finish_q;
        end
    end

    always_ff @(posedge clk)
        range_q <= shootdown_range;

    // Choose the next barrier: the internal clear goes first
    assign start_clear = initialized && clear_pending_q;
    assign start = (state_q == IDLE) && (start_clear || (initialized && request_q));

    // Send once the ingress is shut and empty
    assign send = ((state_q == CLOSE) && clear_q && ingress_idle && !open_q)
               || ((state_q == HANDSHAKE) && accept_q);

    assign finish = (state_q == WAIT) && (&seen_q) && (clear_q || responses_drained);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q <= IDLE;
            clear_q <= 1'b0;
            close_q <= 1'b0;
            ask_ready_q <= 1'b0;
            finish_q <= 1'b0;
        end else begin
            ask_ready_q <= 1'b0;
            finish_q <= 1'b0;
            case (state_q)
                IDLE: begin
                    if (start) begin
                        state_q <= CLOSE;
                        clear_q <= start_clear;
                        close_q <= 1'b1;
                    end
                end
                CLOSE: begin
                    if (send) begin
                        state_q <= WAIT;
                        close_q <= 1'b0;
                    end else if (ingress_idle && !open_q) begin
                        state_q <= HANDSHAKE;
                        ask_ready_q <= 1'b1;
                    end
                end
                HANDSHAKE: begin
                    if (send) begin
                        state_q <= WAIT;
                        close_q <= 1'b0;
                    end
                end
                WAIT: begin
                    if (finish) begin
                        state_q <= IDLE;
                        finish_q <= !clear_q;
                    end
                end
                default: state_q <= IDLE;
            endcase
        end
    end

    // A rise of TABLE_VALID asks for a full-range clear
    always_ff @(posedge clk) begin
        if (!rst_n)
            clear_pending_q <= 1'b0;
        else if (clear_request)
            clear_pending_q <= 1'b1;
        else if (send && clear_q)
            clear_pending_q <= 1'b0;
    end

    // Collect the slices' done pulses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_in_q <= 8'd0;
            seen_q <= 8'd0;
        end else begin
            done_in_q <= slice_done;
            if (send)
                seen_q <= 8'd0;
            else
                seen_q <= seen_q | done_in_q;
        end
    end

    // Barrier to all slices
    always_ff @(posedge clk) begin
        if (!rst_n)
            barrier_valid <= 8'd0;
        else
            barrier_valid <= {8{send}};
    end

    always_ff @(posedge clk) begin
        if (send)
            barrier_range <= clear_q ? 32'hffff_0000 : range_q;
    end

    // Ingress opens only with the table valid and no barrier being set up.
    // The clear request comes with the rise of the table copy, one cycle
    // before the pending flag, so it closes the ingress itself.
    always_ff @(posedge clk) begin
        if (!rst_n)
            open_q <= 1'b0;
        else
            open_q <= initialized && config_loaded && table_valid && !clear_request
                      && !clear_pending_q && !close_q && !(clear_q && (state_q != IDLE));
    end

    assign ingress_open = open_q;
    assign shootdown_ready = ready_q && port_rst_n;
    assign shootdown_done = done_q && port_rst_n;
    assign done_seen = seen_q;
    assign done_pulse = done_in_q;
    assign tracking = (state_q == WAIT) && !clear_q;
    assign busy = (state_q != IDLE) || clear_pending_q;
    assign completed = finish_q;

endmodule
