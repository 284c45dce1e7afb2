// Read-modify-write sequencer

module avc_slice_rmw (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         init_done,
    input  logic         walk_active,
    input  logic         walk_ready,
    input  logic         l2_repair,
    input  logic [7:0]   l2_set,
    input  logic         l2_repair_hard,
    input  logic [3:0]   l2_repair_clear,
    input  logic         install_valid,
    input  logic [4:0]   install_entry,
    input  logic [19:0]  install_key,
    input  logic [63:0]  install_data,
    input  logic         install_cancel,
    input  logic [127:0] tag_row,
    input  logic [127:0] data0_row,
    input  logic [127:0] data1_row,
    input  logic [3:0]   way_error,
    input  logic [3:0]   way_uncorrectable,
    input  logic [127:0] corrected_row,
    input  logic         flip_active,
    input  logic         flip_array,
    input  logic [5:0]   flip_bit,
    output logic         port_claim,
    output logic         port_write,
    output logic [7:0]   port_set,
    output logic         port_tag,
    output logic         port_data0,
    output logic         port_data1,
    output logic [127:0] tag_wdata,
    output logic [127:0] data_wdata,
    output logic         busy,
    output logic         installing,
    output logic [4:0]   entry,
    output logic         repair_pending,
    output logic         install_done,
    output logic         flip_used
);

    import avc_pkg::*;

    // Queue repair requests, at most three in flight
    logic [7:0] repair_set [4];
    logic       repair_hard [4];
    logic [3:0] repair_clear [4];
    logic [1:0] repair_write;
    logic [1:0] repair_read;
    logic [2:0] repair_count;
    logic       repair_pop;

    always_ff @(posedge clk) begin
        if (l2_repair) begin
            repair_set[repair_write] <= l2_set;
            repair_hard[repair_write] <= l2_repair_hard;
            repair_clear[repair_write] <= l2_repair_clear;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            repair_write <= 2'd0;
            repair_read <= 2'd0;
            repair_count <= 3'd0;
        end else begin
            if (l2_repair)
                repair_write <= repair_write + 2'd1;
            if (repair_pop)
                repair_read <= repair_read + 2'd1;
            repair_count <= repair_count + 3'(l2_repair) - 3'(repair_pop);
        end
    end

    // Step through read, wait, modify and write
    typedef enum logic [2:0] {
        IDLE,
        READ,
        WAIT,
        MODIFY,
        WRITE
    } state_t;

    state_t      state;
    logic        op_install;
    logic        op_hard;
    logic [3:0]  op_clear;
    logic [11:0] op_tag;
    logic [63:0] op_data;
    logic        start_repair;
    logic        start_install;

    assign start_repair = (state == IDLE) & init_done & !walk_active & (repair_count != 0);
    assign start_install = (state == IDLE) & init_done & !walk_active & !walk_ready
                         & (repair_count == 0) & install_valid;
    assign repair_pop = start_repair;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (start_repair | start_install)
                        state <= READ;
                READ:
                    state <= WAIT;
                WAIT:
                    state <= MODIFY;
                MODIFY:
                    state <= WRITE;
                default:
                    state <= IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (start_repair) begin
            op_install <= 1'b0;
            port_set <= repair_set[repair_read];
            op_hard <= repair_hard[repair_read];
            op_clear <= repair_clear[repair_read];
        end else if (start_install) begin
            op_install <= 1'b1;
            port_set <= install_key[7:0];
            op_tag <= install_key[19:8];
            op_data <= install_data;
            entry <= install_entry;
        end
    end

    // Prepare the installed way word while the row is read
    logic [26:0] install_word;

    always_ff @(posedge clk) begin
        if (state == READ)
            install_word <= {way_check({byte_parity(op_data), op_tag, 1'b1}), byte_parity(op_data), op_tag, 1'b1};
    end

    // Choose the chunk's own way, else an invalid one, else the victim
    logic [1:0] victim;
    logic [3:0] own_way;
    logic [3:0] free_way;
    logic [1:0] pick;
    logic       use_victim;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            own_way[w] = tag_row[32*w] & (tag_row[32*w+1 +: 12] == op_tag);
            free_way[w] = !tag_row[32*w];
        end
        use_victim = 1'b0;
        if (own_way[0])
            pick = 2'd0;
        else if (own_way[1])
            pick = 2'd1;
        else if (own_way[2])
            pick = 2'd2;
        else if (own_way[3])
            pick = 2'd3;
        else if (free_way[0])
            pick = 2'd0;
        else if (free_way[1])
            pick = 2'd1;
        else if (free_way[2])
            pick = 2'd2;
        else if (free_way[3])
            pick = 2'd3;
        else begin
            pick = victim;
            use_victim = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            victim <= 2'd0;
        else if (state == MODIFY & op_install & use_victim)
            victim <= victim + 2'd1;
    end

    // Single-bit injection into the installed word
    logic [31:0] tag_flip;
    logic [63:0] data_flip;

    always_comb begin
        for (int b = 0; b < 32; b++)
            tag_flip[b] = flip_active & !flip_array & (flip_bit == 6'(b));
        for (int b = 0; b < 64; b++)
            data_flip[b] = flip_active & flip_array & (flip_bit == 6'(b));
    end

    // Modified rows
    logic [127:0] repaired_row;
    logic [127:0] installed_row;
    logic [127:0] data_row;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            logic zero;
            zero = op_clear[w] | (way_error[w] & (op_hard | way_uncorrectable[w]));
            if (zero)
                repaired_row[32*w +: 32] = 32'b0;
            else if (way_error[w])
                repaired_row[32*w +: 32] = corrected_row[32*w +: 32];
            else
                repaired_row[32*w +: 32] = tag_row[32*w +: 32];
            if (pick == 2'(w))
                installed_row[32*w +: 32] = {5'b0, install_word} ^ tag_flip;
            else
                installed_row[32*w +: 32] = tag_row[32*w +: 32];
        end
        data_row = pick[1] ? data1_row : data0_row;
        if (pick[0])
            data_row[127:64] = op_data ^ data_flip;
        else
            data_row[63:0] = op_data ^ data_flip;
    end

    // Register the row copies as write data
    logic row_clk;
    logic write_data0;
    logic write_data1;
    logic flipped;

    avc_clock_gate u_row_gate (
        .clk          (clk),
        .enable       (state == MODIFY),
        .test_enable  (scan_en),
        .reset_active (!rst_n),
        .gclk         (row_clk)
    );

    always_ff @(posedge row_clk) begin
        tag_wdata <= op_install ? installed_row : repaired_row;
        data_wdata <= data_row;
        write_data0 <= op_install & !pick[1];
        write_data1 <= op_install & pick[1];
        flipped <= op_install & flip_active;
    end

    // Drive the SRAM port. A cancelled install writes nothing.
    logic cancel;
    logic port_read;

    assign cancel = op_install & install_cancel;
    assign port_claim = (state == READ) | (state == WRITE);
    assign port_read = state == READ;
    assign port_write = (state == WRITE) & !cancel;
    assign port_tag = port_read | port_write;
    assign port_data0 = (port_read & op_install) | (port_write & write_data0);
    assign port_data1 = (port_read & op_install) | (port_write & write_data1);
    assign busy = state != IDLE;
    assign installing = busy & op_install;
    assign repair_pending = (repair_count != 0) | (busy & !op_install);
    assign install_done = (state == WRITE) & op_install;

    always_ff @(posedge clk) begin
        if (!rst_n)
            flip_used <= 1'b0;
        else
            flip_used <= port_write & flipped;
    end

endmodule
