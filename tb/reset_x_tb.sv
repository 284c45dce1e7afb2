// Four-state reset bench

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 0.909;
  localparam real CLK_HIGH = 0.454;
  localparam real RESET_NS = 50.0;
  localparam int CONTROLS = 10;
  localparam int PASS_DELAY = 2;
  localparam int READ_LIMIT = 64;
  localparam logic [11:0] REGISTERS [15] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h024, 12'h028,
    12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h0FC
  };

  int cycles = 600;

  // Clocks, the APB clock out of phase with the core clock
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin : core_clock
    forever begin
      #(CLK_PERIOD - CLK_HIGH) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #3.3;
    forever begin
      apb_pclk = 1'b1;
      #5.0;
      apb_pclk = 1'b0;
      #5.0;
    end
  end

  // Inputs at their idle values
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [575:0] pass_in = '0;
  wire req0_ready;
  wire req1_ready;
  wire rsp0_valid;
  wire rsp1_valid;
  wire fetch_req_valid;
  wire fetch_rtn_ready;
  wire shootdown_ready;
  wire shootdown_done;
  wire apb_pready;
  wire apb_pslverr;
  wire [19:0] rsp0_data;
  wire [19:0] rsp1_data;
  wire [39:0] fetch_req_data;
  wire [31:0] apb_prdata;
  wire [575:0] pass_out;
  wire [9:0] scan_out;

  avc_top u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .req0_valid      (1'b0),
    .req0_ready      (req0_ready),
    .req0_data       (48'h0),
    .req1_valid      (1'b0),
    .req1_ready      (req1_ready),
    .req1_data       (48'h0),
    .rsp0_valid      (rsp0_valid),
    .rsp0_ready      (1'b1),
    .rsp0_data       (rsp0_data),
    .rsp1_valid      (rsp1_valid),
    .rsp1_ready      (1'b1),
    .rsp1_data       (rsp1_data),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (1'b1),
    .fetch_req_data  (fetch_req_data),
    .fetch_rtn_valid (1'b0),
    .fetch_rtn_ready (fetch_rtn_ready),
    .fetch_rtn_data  (72'h0),
    .shootdown_valid (1'b0),
    .shootdown_ready (shootdown_ready),
    .shootdown_range (32'h0),
    .shootdown_done  (shootdown_done),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (1'b0),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (32'h0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .pass_in         (pass_in),
    .pass_out        (pass_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (10'h0),
    .scan_out        (scan_out)
  );

  wire [CONTROLS-1:0] controls = {
    req0_ready, req1_ready, rsp0_valid, rsp1_valid, fetch_req_valid,
    fetch_rtn_ready, shootdown_ready, shootdown_done, apb_pready, apb_pslverr
  };
  string names [CONTROLS] = '{
    "req0_ready", "req1_ready", "rsp0_valid", "rsp1_valid", "fetch_req_valid",
    "fetch_rtn_ready", "shootdown_ready", "shootdown_done", "apb_pready", "apb_pslverr"
  };

  // Change the pass-through input after every rising edge, so that its delay shows.
  // The history starts at the value that pass_in holds until the first edge.
  logic [575:0] pass_history [PASS_DELAY + 1] = '{default: '0};
  int edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    #0.1;
    for (int word = 0; word < 18; word++)
      pass_in[32 * word +: 32] = $urandom();
  end

  // Count unknown samples of every control output from the release of the resets
  int unknown [CONTROLS];
  int last_unknown [CONTROLS];
  int pass_checked = 0;
  int pass_wrong = 0;
  int pass_unknown = 0;
  int sample = 0;
  bit released = 1'b0;
  logic [CONTROLS-1:0] idle_values;

  always @(negedge clk) begin
    for (int i = PASS_DELAY; i > 0; i--)
      pass_history[i] = pass_history[i - 1];
    pass_history[0] = pass_in;
    if (released) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[CONTROLS - 1 - i])) begin
          unknown[i]++;
          last_unknown[i] = sample;
        end
      end
      sample++;
    end
    if (edges >= PASS_DELAY) begin
      pass_checked++;
      if ($isunknown(pass_out))
        pass_unknown++;
      else if (pass_out !== pass_history[PASS_DELAY])
        pass_wrong++;
    end
  end

  // One APB read, sampled in the middle of the clock period; the data is
  // printed with the number of wait states, or the limit if none ended it
  task automatic read_register(input logic [11:0] address);
    int waited = 0;
    @(posedge apb_pclk);
    #1;
    apb_paddr = address;
    apb_psel = 1'b1;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready !== 1'b0 || waited == READ_LIMIT)
        break;
      waited++;
    end
    $display("READ %h %h %b %b %0d", address, apb_prdata, apb_pready, apb_pslverr, waited);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      last_unknown[i] = -1;
    end

    // Both resets with both clocks running, then idle
    $display("reset: both resets low for %0.0f ns", RESET_NS);
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    released = 1'b1;
    $display("reset: released at %0.3f ns, running %0d core cycles", $realtime, cycles);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk);
      if (cycle % 200 == 0)
        $display("reset: cycle %0d of %0d", cycle, cycles);
    end

    @(negedge clk);
    idle_values = controls;

    // Read every register once; the outputs stay under watch
    $display("reset: reading %0d registers", $size(REGISTERS));
    foreach (REGISTERS[i])
      read_register(REGISTERS[i]);
    @(negedge clk);
    #0.1;

    for (int i = 0; i < CONTROLS; i++)
      $display("OUTPUT %s %b %0d %0d", names[i], idle_values[CONTROLS - 1 - i],
               unknown[i], last_unknown[i]);
    $display("PASS_OUT %0d %0d %0d", pass_checked, pass_unknown, pass_wrong);
    $display("RESET DONE %0d", sample);
    $finish;
  end

endmodule
