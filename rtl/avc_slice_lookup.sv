// Tag compare and bit select

module avc_slice_lookup (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          rows_read,
    input  logic [127:0]  tag_rdata,
    input  logic [127:0]  data0_rdata,
    input  logic [127:0]  data1_rdata,
    input  logic [1:0]    l0_valid,
    input  logic [36:0]   l0_lane0,
    input  logic [36:0]   l0_lane1,
    input  logic [7:0]    l0_set,
    input  logic          l0_lane1_first,
    input  logic          l0_relook,
    input  logic [4:0]    l0_entry,
    output logic [127:0]  tag_row,
    output logic [127:0]  data0_row,
    output logic [127:0]  data1_row,
    output logic [3:0]    way_error,
    output logic [3:0]    way_uncorrectable,
    output logic [127:0]  corrected_row,
    output logic          l1_busy,
    output logic [19:0]   l1_key0,
    output logic [19:0]   l1_key1,
    output logic [1:0]    l2_valid,
    output logic [1:0]    l2_respond,
    output logic [1:0]    l2_retry,
    output logic [1:0]    l2_miss,
    output logic [3:0]    l2_status,
    output logic [36:0]   l2_lane0,
    output logic [36:0]   l2_lane1,
    output logic [7:0]    l2_set,
    output logic          l2_lane1_first,
    output logic          l2_relook,
    output logic [4:0]    l2_entry,
    output logic          l2_repair,
    output logic          l2_repair_hard,
    output logic [3:0]    l2_repair_clear,
    output logic          l2_corrected,
    output logic          l2_hard,
    output logic          l2_parity
);

    import avc_pkg::*;

    // Check-matrix column of way-word bit j
    function automatic logic [5:0] way_column(input logic [4:0] j);
        logic [5:0] column;
        for (int i = 0; i < 6; i++)
            column[i] = WAY_MASK[i][j];
        return column;
    endfunction

    // Read register, loaded the cycle after any SRAM read
    logic read_done;
    logic read_clk;

    always_ff @(posedge clk) begin
        if (!rst_n)
            read_done <= 1'b0;
        else
            read_done <= rows_read;
    end

    avc_clock_gate u_read_gate (
        .clk          (clk),
        .enable       (read_done),
        .test_enable  (scan_en),
        .reset_active (!rst_n),
        .gclk         (read_clk)
    );

    always_ff @(posedge read_clk) begin
        tag_row <= tag_rdata;
        data0_row <= data0_rdata;
        data1_row <= data1_rdata;
    end

    // Lookup stage beside the read register
    logic [1:0]  l1_valid;
    logic [36:0] l1_lane0;
    logic [36:0] l1_lane1;
    logic [7:0]  l1_set;
    logic        l1_lane1_first;
    logic        l1_relook;
    logic [4:0]  l1_entry;

    always_ff @(posedge clk) begin
        if (!rst_n)
            l1_valid <= 2'b00;
        else
            l1_valid <= l0_valid;
    end

    always_ff @(posedge clk) begin
        if (|l0_valid) begin
            l1_lane0 <= l0_lane0;
            l1_lane1 <= l0_lane1;
            l1_set <= l0_set;
            l1_lane1_first <= l0_lane1_first;
            l1_relook <= l0_relook;
            l1_entry <= l0_entry;
        end
    end

    assign l1_busy = |l1_valid;
    assign l1_key0 = {l1_lane0[11:0], l1_set};
    assign l1_key1 = {l1_lane1[11:0], l1_set};

    // Syndrome and correction of each way word
    logic [31:0] word [4];
    logic [63:0] way_data [4];
    logic [3:0]  parity_ok;

    assign way_data[0] = data0_row[63:0];
    assign way_data[1] = data0_row[127:64];
    assign way_data[2] = data1_row[63:0];
    assign way_data[3] = data1_row[127:64];

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            logic [5:0]  syndrome;
            logic [20:0] flip;
            logic        check_bit_error;

            word[w] = tag_row[32*w +: 32];
            syndrome = way_check(word[w][20:0]) ^ word[w][26:21];
            for (int j = 0; j < 21; j++)
                flip[j] = (syndrome == way_column(5'(j)));
            check_bit_error = 1'b0;
            for (int i = 0; i < 6; i++)
                check_bit_error = check_bit_error | (syndrome == 6'(1 << i));
            way_error[w] = |syndrome;
            way_uncorrectable[w] = (|syndrome) & !(|flip) & !check_bit_error;
            corrected_row[32*w +: 32] = {5'b0, word[w][26:21] ^ (check_bit_error ? syndrome : 6'b0),
                                         word[w][20:0] ^ flip};
            parity_ok[w] = byte_parity(way_data[w]) == word[w][20:13];
        end
    end

    // Hit, permission and parity for each lane
    logic       tag_error;
    logic       all_correctable;
    logic [1:0] lane_valid;
    logic [1:0] malformed;
    logic [1:0] hit;
    logic [1:0] parity_bad;
    logic [1:0] permit;
    logic [3:0] hit_way [2];
    logic [1:0] respond;
    logic [1:0] retry;
    logic [1:0] miss;
    logic [3:0] status;

    assign tag_error = |way_error;
    assign all_correctable = !(|way_uncorrectable);
    assign lane_valid = l1_valid;

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            logic [18:0] lane;
            logic [11:0] tag;
            logic [4:0]  portbit;
            logic        read;
            logic        write;
            logic        read_bit;
            logic        write_bit;

            lane = c == 0 ? l1_lane0[18:0] : l1_lane1[18:0];
            tag = lane[11:0];
            portbit = lane[16:12];
            read = lane[17];
            write = lane[18];
            read_bit = 1'b0;
            write_bit = 1'b0;
            parity_bad[c] = 1'b0;
            for (int w = 0; w < 4; w++) begin
                hit_way[c][w] = word[w][0] & (word[w][12:1] == tag);
                read_bit = read_bit | (hit_way[c][w] & way_data[w][{portbit, 1'b0}]);
                write_bit = write_bit | (hit_way[c][w] & way_data[w][{portbit, 1'b1}]);
                parity_bad[c] = parity_bad[c] | (hit_way[c][w] & !parity_ok[w]);
            end
            hit[c] = |hit_way[c];
            malformed[c] = !read & !write;
            permit[c] = (!read | read_bit) & (!write | write_bit);
            respond[c] = malformed[c] | (!tag_error & hit[c] & !parity_bad[c]);
            retry[c] = !malformed[c] & tag_error & all_correctable & !l1_relook;
            miss[c] = !malformed[c] & !respond[c] & !retry[c];
            if (malformed[c])
                status[2*c +: 2] = STATUS_MALFORMED;
            else if (permit[c])
                status[2*c +: 2] = STATUS_PERMIT;
            else
                status[2*c +: 2] = STATUS_DENY;
        end
    end

    // Repair request for the set, one per lookup
    logic [1:0] checked;
    logic       repair;
    logic       repair_hard;
    logic [3:0] repair_clear;
    logic [1:0] parity_lane;

    assign checked = lane_valid & ~malformed;
    assign parity_lane = checked & ~{2{tag_error}} & hit & parity_bad;
    assign repair_hard = !all_correctable | l1_relook;
    assign repair = (|checked & tag_error) | (|parity_lane);
    assign repair_clear = ({4{parity_lane[0]}} & hit_way[0]) | ({4{parity_lane[1]}} & hit_way[1]);

    // Result register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l2_valid <= 2'b00;
            l2_respond <= 2'b00;
            l2_retry <= 2'b00;
            l2_miss <= 2'b00;
            l2_repair <= 1'b0;
            l2_corrected <= 1'b0;
            l2_hard <= 1'b0;
            l2_parity <= 1'b0;
        end else begin
            l2_valid <= lane_valid;
            l2_respond <= lane_valid & respond;
            l2_retry <= lane_valid & retry;
            l2_miss <= lane_valid & miss;
            l2_repair <= repair;
            l2_corrected <= |checked & tag_error & !repair_hard;
            l2_hard <= |checked & tag_error & repair_hard;
            l2_parity <= |parity_lane;
        end
    end

    always_ff @(posedge clk) begin
        if (|lane_valid) begin
            l2_status <= status;
            l2_lane0 <= l1_lane0;
            l2_lane1 <= l1_lane1;
            l2_set <= l1_set;
            l2_lane1_first <= l1_lane1_first;
            l2_relook <= l1_relook;
            l2_entry <= l1_entry;
            l2_repair_hard <= repair_hard & tag_error;
            l2_repair_clear <= repair_clear;
        end
    end

endmodule
