// Error injection and event pulses

module avc_slice_errors (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [2:0]   slice_id,
    input  logic         inject_arm,
    input  logic [13:0]  inject_cfg,
    input  logic         flip_used,
    input  logic         tag_corrected,
    input  logic         tag_hard,
    input  logic         parity_error,
    input  logic         miss_sent,
    input  logic [1:0]   park_count,
    output logic         flip_active,
    output logic         flip_array,
    output logic [5:0]   flip_bit,
    output logic [127:0] force_tag,
    output logic [127:0] force_data0,
    output logic [127:0] force_data1,
    output logic [4:0]   event_out
);

    // Injection settings held at the slice
    logic [13:3] cfg;
    logic        armed;
    logic        mine;
    logic        enable;
    logic        stuck;
    logic [1:0]  way;

    // Compare the slice number as the settings are loaded, so that the
    // port does not reach the SRAM write data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg <= 11'd0;
            mine <= 1'b0;
        end
        else begin
            cfg <= inject_cfg[13:3];
            mine <= inject_cfg[2:0] == slice_id;
        end
    end

    assign enable = cfg[13] & mine;
    assign stuck = enable & cfg[12];
    assign way = cfg[4:3];
    assign flip_array = cfg[5];
    assign flip_bit = cfg[11:6];

    // Arm a single flip for the next install
    always_ff @(posedge clk) begin
        if (!rst_n)
            armed <= 1'b0;
        else if (inject_arm)
            armed <= inject_cfg[13] & !inject_cfg[12] & (inject_cfg[2:0] == slice_id);
        else if (flip_used)
            armed <= 1'b0;
    end

    assign flip_active = armed & enable & !cfg[12];

    // Force the stuck bit on every write of the chosen way
    always_comb begin
        for (int b = 0; b < 128; b++) begin
            force_tag[b] = stuck & !flip_array & (way == 2'(b / 32)) & (flip_bit == 6'(b % 32));
            force_data0[b] = stuck & flip_array & !way[1] & (way[0] == (b >= 64)) & (flip_bit == 6'(b % 64));
            force_data1[b] = stuck & flip_array & way[1] & (way[0] == (b >= 64)) & (flip_bit == 6'(b % 64));
        end
    end

    // Count merge pulses owed when both lanes park at once
    logic [5:0] merges_owed;
    logic       merge_pulse;

    assign merge_pulse = (merges_owed != 0) | (park_count != 0);

    always_ff @(posedge clk) begin
        if (!rst_n)
            merges_owed <= 6'd0;
        else
            merges_owed <= merges_owed + 6'(park_count) - 6'(merge_pulse);
    end

    // Event register
    always_ff @(posedge clk) begin
        if (!rst_n)
            event_out <= 5'd0;
        else
            event_out <= {merge_pulse, miss_sent, parity_error, tag_hard, tag_corrected};
    end

endmodule
