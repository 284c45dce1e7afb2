// Small FIFO with clock-gated entries

module avc_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       push,
    input  logic [WIDTH-1:0]           write_data,
    input  logic                       pop,
    output logic [WIDTH-1:0]           read_data,
    output logic [$clog2(DEPTH):0]     count
);

    localparam int PTR_W = $clog2(DEPTH);

    logic [PTR_W-1:0] write_ptr;
    logic [PTR_W-1:0] read_ptr;
    logic [WIDTH-1:0] entry [DEPTH];

    // Pointers and fill level
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr <= '0;
            count <= '0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 1'b1;
            if (pop)
                read_ptr <= read_ptr + 1'b1;
            if (push && !pop)
                count <= count + 1'b1;
            else if (pop && !push)
                count <= count - 1'b1;
        end
    end

    // Storage, one clock gate per entry
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             entry_enable;
        logic             entry_clk;
        logic [WIDTH-1:0] value_q;

        assign entry_enable = push && (write_ptr == PTR_W'(i));

        avc_clock_gate u_gate (
            .clk          (clk),
            .enable       (entry_enable),
            .test_enable  (scan_en),
            .reset_active (1'b0),
            .gclk         (entry_clk)
        );

        always_ff @(posedge entry_clk)
            value_q <= write_data;

        assign entry[i] = value_q;
    end

    assign read_data = entry[read_ptr];

endmodule
