// Fetch return check and fill broadcast

module avc_table_reader
    import avc_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               port_rst_n,
    input  logic               scan_en,
    input  logic               initialized,
    input  logic               owner_push,
    input  logic [7:0]         owner_word,
    output logic               owner_room,
    input  logic               fetch_rtn_valid,
    output logic               fetch_rtn_ready,
    input  logic [71:0]        fetch_rtn_data,
    output logic               fill_valid,
    output logic [SLICE_W-1:0] fill_slice,
    output logic [ENTRY_W-1:0] fill_entry,
    output logic [63:0]        fill_data,
    output logic               fill_error,
    output logic               fill_corrected_event,
    output logic               fill_uncorrectable_event,
    output logic               idle
);

    // Owners of outstanding fetches, in request order
    logic [7:0] owner_head;
    logic [5:0] owner_count;
    logic       owner_pop;

    avc_fifo #(
        .WIDTH (8),
        .DEPTH (32)
    ) u_owner_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (owner_push),
        .write_data (owner_word),
        .pop        (owner_pop),
        .read_data  (owner_head),
        .count      (owner_count)
    );

    // Leave room for the owner still in the arbiter's stage
    assign owner_room = (owner_count + 6'(owner_push)) < 6'd32;

    // Return port register
    logic        ready_q;
    logic        return_valid_q;
    logic [71:0] return_data_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            return_valid_q <= 1'b0;
        end else begin
            ready_q <= initialized;
            return_valid_q <= fetch_rtn_valid && ready_q;
        end
    end

    always_ff @(posedge clk)
        return_data_q <= fetch_rtn_data;

    // A return without an owner cannot belong to any fetch and is dropped
    assign owner_pop = return_valid_q && (owner_count != 6'd0);

    // Check and correct with the (72,64) code
    logic [7:0]  syndrome;
    logic [63:0] flip;
    logic        check_bit_error;
    logic        correctable;
    logic        uncorrectable;

    assign syndrome = return_data_q[71:64] ^ ecc72_check(return_data_q[63:0]);

    always_comb begin
        for (int j = 0; j < 64; j++) begin
            logic [7:0] column;
            for (int i = 0; i < 8; i++)
                column[i] = ECC72_MASK[i][j];
            flip[j] = syndrome == column;
        end
    end

    assign check_bit_error = (syndrome & (syndrome - 8'd1)) == 8'd0;
    assign correctable = (flip != 64'd0) || check_bit_error;
    assign uncorrectable = !correctable;

    // Fill broadcast register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_valid <= 1'b0;
            fill_corrected_event <= 1'b0;
            fill_uncorrectable_event <= 1'b0;
        end else begin
            fill_valid <= owner_pop;
            fill_corrected_event <= return_valid_q && (syndrome != 8'd0) && correctable;
            fill_uncorrectable_event <= return_valid_q && uncorrectable;
        end
    end

    logic fill_clk;

    avc_clock_gate u_fill_gate (
        .clk          (clk),
        .enable       (owner_pop),
        .test_enable  (scan_en),
        .reset_active (1'b0),
        .gclk         (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
        fill_slice <= owner_head[7:5];
        fill_entry <= owner_head[4:0];
        fill_data <= return_data_q[63:0] ^ flip;
        fill_error <= uncorrectable;
    end

    assign fetch_rtn_ready = ready_q && port_rst_n;
    assign idle = (owner_count == 6'd0) && !return_valid_q && !fill_valid;

endmodule
