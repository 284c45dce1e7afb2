// SRAM clock gate monitor

module avc_memory_gate_monitor (
    input logic clk,
    input logic rst_n,
    input logic init_active,
    input logic walk_read,
    input logic walk_write,
    input logic rmw_tag,
    input logic rmw_write,
    input logic rmw_data0,
    input logic rmw_data1,
    input logic lookup_read,
    input logic retry_issue,
    input logic tag_ce,
    input logic data0_ce,
    input logic data1_ce,
    input logic tag_clock_enable,
    input logic data_clock_enable
);

    // Access counts by kind
    longint unsigned init_writes;
    longint unsigned walk_reads;
    longint unsigned walk_writes;
    longint unsigned rmw_reads;
    longint unsigned rmw_writes;
    longint unsigned data_rmw;
    longint unsigned lookups;
    longint unsigned retries;
    longint unsigned tag_gated;
    longint unsigned data_gated;
    longint unsigned cycles;
    longint unsigned misses;

    initial begin
        init_writes = 0;
        walk_reads = 0;
        walk_writes = 0;
        rmw_reads = 0;
        rmw_writes = 0;
        data_rmw = 0;
        lookups = 0;
        retries = 0;
        tag_gated = 0;
        data_gated = 0;
        cycles = 0;
        misses = 0;
    end

    // Check each cycle that an access finds its SRAM clock enabled
    always @(posedge clk) begin
        if (rst_n) begin
            cycles++;
            if (tag_ce && !tag_clock_enable) begin
                misses++;
                $error("memory gate: tag SRAM accessed with its clock gated at %0t", $time);
            end
            if ((data0_ce || data1_ce) && !data_clock_enable) begin
                misses++;
                $error("memory gate: data SRAM accessed with its clock gated at %0t", $time);
            end
            if (init_active && tag_ce)
                init_writes++;
            if (walk_read && !init_active)
                walk_reads++;
            if (walk_write && !init_active)
                walk_writes++;
            if (rmw_tag && !rmw_write)
                rmw_reads++;
            if (rmw_tag && rmw_write)
                rmw_writes++;
            if (rmw_data0 || rmw_data1)
                data_rmw++;
            if (lookup_read && !retry_issue)
                lookups++;
            if (retry_issue)
                retries++;
            if (!tag_clock_enable)
                tag_gated++;
            if (!data_clock_enable)
                data_gated++;
        end
    end

    // Print the counts of this slice at the end of the run
    final
        $display("MEMORY_GATE %m cycles %0d tag_gated %0d data_gated %0d init %0d walk_read %0d walk_write %0d rmw_read %0d rmw_write %0d data_rmw %0d lookup %0d retry %0d misses %0d",
            cycles, tag_gated, data_gated, init_writes, walk_reads, walk_writes, rmw_reads, rmw_writes,
            data_rmw, lookups, retries, misses);

endmodule

bind avc_slice avc_memory_gate_monitor u_memory_gate_monitor (.*);
