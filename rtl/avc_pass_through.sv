// Read-return pass-through, two register rows

module avc_pass_through (
    input  logic         clk,
    input  logic [575:0] pass_in,
    output logic [575:0] pass_out
);

    logic [575:0] south_q;
    logic [575:0] north_q;

    always_ff @(posedge clk) begin
        south_q <= pass_in;
        north_q <= south_q;
    end

    assign pass_out = north_q;

endmodule
