// Initialization and shootdown walks

module avc_slice_walk (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sd_mark,
    input  logic [15:0]  range_first,
    input  logic [15:0]  range_last,
    input  logic         barrier_at_head,
    input  logic         pipeline_empty,
    input  logic         rmw_idle,
    input  logic         retry_any,
    input  logic         waiting_any,
    input  logic         answer_valid,
    input  logic [127:0] tag_row,
    input  logic [3:0]   way_error,
    output logic         init_done,
    output logic         init_active,
    output logic         walk_active,
    output logic         walk_ready,
    output logic         port_read,
    output logic         port_write,
    output logic [7:0]   port_set,
    output logic [127:0] wdata,
    output logic         barrier_clear,
    output logic         sd_done
);

    // Zero every set after reset
    logic [7:0] init_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_count <= 8'd0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            init_count <= init_count + 8'd1;
            if (init_count == 8'hff)
                init_done <= 1'b1;
        end
    end

    assign init_active = !init_done;

    // Walk set pairs as read s, read s+1, write s, write s+1
    logic       barrier_pending;
    logic [8:0] walk_count;
    logic       walked;
    logic       walk_start;
    logic       finish;

    // The sequencer starts no install once the walk is ready, so it drains
    assign walk_ready = barrier_pending & !walk_active & !walked & init_done & barrier_at_head
                      & pipeline_empty & !retry_any;
    assign walk_start = walk_ready & rmw_idle;
    assign finish = barrier_pending & walked & !waiting_any & !answer_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            barrier_pending <= 1'b0;
            walk_active <= 1'b0;
            walked <= 1'b0;
            walk_count <= 9'd0;
            sd_done <= 1'b0;
        end else begin
            if (sd_mark)
                barrier_pending <= 1'b1;
            else if (finish)
                barrier_pending <= 1'b0;
            if (walk_start) begin
                walk_active <= 1'b1;
                walk_count <= 9'd0;
            end else if (walk_active) begin
                walk_count <= walk_count + 9'd1;
                if (walk_count == 9'h1ff) begin
                    walk_active <= 1'b0;
                    walked <= 1'b1;
                end
            end else if (finish) begin
                walked <= 1'b0;
            end
            sd_done <= finish;
        end
    end

    assign barrier_clear = finish;

    // SRAM port during either walk
    logic [7:0] walk_set;

    assign walk_set = {walk_count[8:2], walk_count[0]};
    assign port_read = walk_active & !walk_count[1];
    assign port_write = init_active | (walk_active & walk_count[1]);
    assign port_set = init_active ? init_count : walk_set;

    // Clear ways in range or with a bad word, from the read register
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            logic [11:0] tag;
            logic [15:0] segment;
            logic        clear;
            tag = tag_row[32*w+1 +: 12];
            segment = {tag, walk_set[7:4] ^ tag[7:4] ^ tag[11:8]};
            clear = way_error[w] | ((segment >= range_first) & (segment <= range_last));
            wdata[32*w +: 32] = (init_active | clear) ? 32'b0 : tag_row[32*w +: 32];
        end
    end

endmodule
