// Install order monitor

module avc_install_order_monitor #(
    parameter int MERGE_ENTRIES = 24
) (
    input logic                     clk,
    input logic                     rst_n,
    input logic [MERGE_ENTRIES-1:0] valid,
    input logic [MERGE_ENTRIES-1:0] owner,
    input logic [MERGE_ENTRIES-1:0] filled,
    input logic [MERGE_ENTRIES-1:0] installed,
    input logic [MERGE_ENTRIES-1:0] stale,
    input logic [MERGE_ENTRIES-1:0] error,
    input logic                     install_done,
    input logic [4:0]               rmw_entry
);

    localparam int BOUND = MERGE_ENTRIES - 1;

    logic [MERGE_ENTRIES-1:0] waiting;
    logic [MERGE_ENTRIES-1:0] waited;
    int ahead [MERGE_ENTRIES];
    int longest;
    int longest_entry;
    longint unsigned longest_cycle;
    longint unsigned cycles;
    longint unsigned installs;
    longint unsigned waits;
    longint unsigned over_bound;

    assign waiting = valid & owner & filled & ~installed & ~stale & ~error;

    initial begin
        foreach (ahead[e])
            ahead[e] = 0;
        waited = '0;
        longest = 0;
        longest_entry = 0;
        longest_cycle = 0;
        cycles = 0;
        installs = 0;
        waits = 0;
        over_bound = 0;
    end

    // Count the installs of other entries during each wait
    always @(posedge clk) begin
        if (!rst_n) begin
            foreach (ahead[e])
                ahead[e] = 0;
            waited = '0;
        end else begin
            cycles++;
            if (install_done)
                installs++;
            for (int e = 0; e < MERGE_ENTRIES; e++) begin
                if (waiting[e] && !waited[e])
                    waits++;
                if (!waiting[e])
                    ahead[e] = 0;
                else if (install_done && rmw_entry != 5'(e)) begin
                    ahead[e]++;
                    if (ahead[e] > longest) begin
                        longest = ahead[e];
                        longest_entry = e;
                        longest_cycle = cycles;
                    end
                    if (ahead[e] == BOUND + 1) begin
                        over_bound++;
                        $display("INSTALL_ORDER %m OVER entry %0d has %0d installs ahead at cycle %0d, bound %0d",
                                 e, ahead[e], cycles, BOUND);
                    end
                end
            end
            waited = waiting;
        end
    end

    // Print the largest count of this merge buffer at the end of the run
    final
        $display("INSTALL_ORDER %m entries %0d bound %0d cycles %0d installs %0d waits %0d longest %0d entry %0d cycle %0d over %0d",
                 MERGE_ENTRIES, BOUND, cycles, installs, waits, longest, longest_entry, longest_cycle, over_bound);

endmodule

bind avc_slice_merge avc_install_order_monitor #(.MERGE_ENTRIES(MERGE_ENTRIES)) u_install_order_monitor (.*);
