// Miss arbiter and fetch request port

module avc_miss_arbiter
    import avc_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               port_rst_n,
    input  logic               scan_en,
    input  logic [7:0]         miss_valid,
    input  logic [KEY_W-1:0]   miss_key [8],
    input  logic [ENTRY_W-1:0] miss_entry [8],
    output logic [7:0]         miss_credit,
    input  logic [39:3]        table_base,
    input  logic               owner_room,
    output logic               owner_push,
    output logic [7:0]         owner_word,
    output logic               fetch_req_valid,
    input  logic               fetch_req_ready,
    output logic [39:0]        fetch_req_data,
    output logic               idle
);

    localparam int MISS_W = KEY_W + ENTRY_W;

    logic [MISS_W-1:0] head [8];
    logic [1:0]        count [8];
    logic [7:0]        nonempty;
    logic [7:0]        grant;
    logic [7:0]        take;

    // Two-entry miss FIFO per slice at the spine end
    for (genvar k = 0; k < 8; k++) begin : g_slice
        avc_fifo #(
            .WIDTH (MISS_W),
            .DEPTH (2)
        ) u_miss_fifo (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .push       (miss_valid[k]),
            .write_data ({miss_key[k], miss_entry[k]}),
            .pop        (take[k]),
            .read_data  (head[k]),
            .count      (count[k])
        );

        assign nonempty[k] = count[k] != 2'd0;
    end

    // Round robin over slices with a waiting miss
    logic [7:0]  last_q;
    logic [7:0]  above;
    logic [15:0] double;
    logic [15:0] first;

    assign above = ~((last_q << 1) - 8'd1);
    assign double = {nonempty, nonempty & above};
    assign first = double & ~(double - 16'd1);
    assign grant = first[15:8] | first[7:0];

    // Grant only with room for the fetch and its owner, counting the stage
    logic [2:0] queue_count;
    logic       queue_room;
    logic       granted;
    logic       stage_valid_q;

    assign queue_room = (queue_count + 3'(stage_valid_q)) < 3'd4;
    assign granted = (nonempty != 8'd0) && queue_room && owner_room;
    assign take = granted ? grant : 8'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_q <= 8'h80;
            miss_credit <= 8'd0;
        end else begin
            if (granted)
                last_q <= grant;
            miss_credit <= take;
        end
    end

    logic [MISS_W-1:0] selected;
    logic [2:0]        selected_slice;

    always_comb begin
        selected = '0;
        selected_slice = '0;
        for (int k = 0; k < 8; k++) begin
            selected = selected | (head[k] & {MISS_W{grant[k]}});
            selected_slice = selected_slice | (3'(k) & {3{grant[k]}});
        end
    end

    // Winner stage ahead of the fetch queue and the owner FIFO
    logic [KEY_W-1:0] stage_key_q;
    logic [7:0]       stage_owner_q;

    always_ff @(posedge clk) begin
        if (!rst_n)
            stage_valid_q <= 1'b0;
        else
            stage_valid_q <= granted;
    end

    always_ff @(posedge clk) begin
        if (granted) begin
            stage_key_q <= selected[MISS_W-1 -: KEY_W];
            stage_owner_q <= {selected_slice, selected[ENTRY_W-1:0]};
        end
    end

    assign owner_push = stage_valid_q;
    assign owner_word = stage_owner_q;

    // Fetch queue of chunk addresses: TABLE_BASE + key * 8
    logic [39:3] stage_address;
    logic [39:3] queue_head;
    logic        queue_pop;
    logic        out_load;

    assign stage_address = table_base + 37'(stage_key_q);

    avc_fifo #(
        .WIDTH (37),
        .DEPTH (4)
    ) u_fetch_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (stage_valid_q),
        .write_data (stage_address),
        .pop        (queue_pop),
        .read_data  (queue_head),
        .count      (queue_count)
    );

    // Port register
    logic        out_valid_q;
    logic [39:3] out_address_q;

    assign out_load = !out_valid_q || fetch_req_ready;
    assign queue_pop = out_load && (queue_count != 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_address_q <= '0;
        end else if (out_load) begin
            out_valid_q <= queue_count != 3'd0;
            if (queue_count != 3'd0)
                out_address_q <= queue_head;
        end
    end

    assign fetch_req_valid = out_valid_q && port_rst_n;
    assign fetch_req_data = {out_address_q, 3'b000};
    assign idle = (nonempty == 8'd0) && !stage_valid_q && (queue_count == 3'd0) && !out_valid_q;

endmodule
