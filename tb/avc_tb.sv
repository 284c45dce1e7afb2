// Pipestone-AVC top-level testbench

module avc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import avc_ref_pkg::*;
  import avc_tb_pkg::*;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_TABLE_BASE_LO = 12'h004;
  localparam logic [11:0] ADDR_TABLE_BASE_HI = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERR_INJECT = 12'h010;
  localparam logic [11:0] ADDR_CNT_TAG_CORRECTED = 12'h020;
  localparam logic [11:0] ADDR_CNT_TAG_HARD = 12'h024;
  localparam logic [11:0] ADDR_CNT_DATA_PARITY = 12'h028;
  localparam logic [11:0] ADDR_CNT_FILL_CORRECTED = 12'h02C;
  localparam logic [11:0] ADDR_CNT_FILL_UNCORRECTABLE = 12'h030;
  localparam logic [11:0] ADDR_CNT_MISSES = 12'h034;
  localparam logic [11:0] ADDR_CNT_MERGES = 12'h038;
  localparam logic [11:0] ADDR_CNT_SHOOTDOWNS = 12'h03C;
  localparam logic [11:0] ADDR_ID = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4156_4301;
  localparam logic [31:0] INJECT_ENABLE = 32'h0000_2000;

  localparam int INIT_EDGES = 256;
  localparam int HIT_LATENCY_LIMIT = 12;
  localparam int HIT_LATENCY = 9;
  localparam int SHOOTDOWN_LIMIT = 600;
  localparam logic [39:0] DEFAULT_BASE = 40'h5B_1234_5678;

  // Core edges within which a TABLE_BASE change made in mid-traffic reaches the table reader
  localparam int BASE_SETTLE = 400;

  // Clocks
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin : core_clock
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The APB clock starts out of phase with the core clock
  initial begin : apb_clock
    #3.3;
    forever begin
      apb_pclk = 1'b1;
      #5.0;
      apb_pclk = 1'b0;
      #5.0;
    end
  end

  // Design ports
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic [1:0] req_valid = '0;
  logic [1:0][47:0] req_data = '0;
  wire [1:0] req_ready;
  wire [1:0] rsp_valid;
  logic [1:0] rsp_ready = '0;
  wire [1:0][19:0] rsp_data;
  wire fetch_req_valid;
  logic fetch_req_ready = 1'b0;
  wire [39:0] fetch_req_data;
  logic fetch_rtn_valid = 1'b0;
  wire fetch_rtn_ready;
  logic [71:0] fetch_rtn_data = '0;
  logic shootdown_valid = 1'b0;
  wire shootdown_ready;
  logic [31:0] shootdown_range = '0;
  wire shootdown_done;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic [575:0] pass_in = '0;
  wire [575:0] pass_out;
  wire [9:0] scan_out;

  avc_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .req0_valid       (req_valid[0]),
    .req0_ready       (req_ready[0]),
    .req0_data        (req_data[0]),
    .req1_valid       (req_valid[1]),
    .req1_ready       (req_ready[1]),
    .req1_data        (req_data[1]),
    .rsp0_valid       (rsp_valid[0]),
    .rsp0_ready       (rsp_ready[0]),
    .rsp0_data        (rsp_data[0]),
    .rsp1_valid       (rsp_valid[1]),
    .rsp1_ready       (rsp_ready[1]),
    .rsp1_data        (rsp_data[1]),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_data   (fetch_req_data),
    .fetch_rtn_valid  (fetch_rtn_valid),
    .fetch_rtn_ready  (fetch_rtn_ready),
    .fetch_rtn_data   (fetch_rtn_data),
    .shootdown_valid  (shootdown_valid),
    .shootdown_ready  (shootdown_ready),
    .shootdown_range  (shootdown_range),
    .shootdown_done   (shootdown_done),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .pass_in          (pass_in),
    .pass_out         (pass_out),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (10'd0),
    .scan_out         (scan_out)
  );

  // Agents; the cycle process draws from its own generator, so the test's choices do not
  // depend on the simulator's timing
  avc_random random;
  avc_random traffic_random;
  avc_table dram;
  avc_scoreboard scoreboard;
  avc_memory_model memory;
  avc_request_source sources[2];

  // Run state
  string test_name = "";
  longint edge_count = 0;
  longint watchdog_edges = 40000;
  int violations = 0;
  longint first_violation_edge = 0;
  logic [39:0] current_base = '0;

  // Reset tracking
  int reset_low_edges = 0;
  longint edges_since_release = 0;
  bit ports_closed_expected = 1'b0;
  bit opened_since_reset = 1'b0;
  longint open_edge = 0;
  longint first_accept_after_open[2] = '{-1, -1};
  logic [1:0][47:0] first_accept_word = '0;

  // Handshake rule tracking
  logic [1:0][575:0] pass_history = '0;
  logic [1:0] rsp_held = '0;
  logic [1:0][19:0] rsp_held_data = '0;
  bit fetch_held = 1'b0;
  logic [39:0] fetch_held_data = '0;
  request_item_t current_item[2];
  logic [17:0] next_txn[2] = '{18'd0, 18'd0};

  // Response ready shaping
  int rsp_ready_percent[2] = '{100, 100};
  int rsp_stall_percent[2] = '{0, 0};
  int rsp_stall_min = 1;
  int rsp_stall_max = 1;
  int rsp_stall_left[2] = '{0, 0};
  bit rsp_hold_low[2] = '{1'b0, 1'b0};

  // Shootdown port
  bit shootdown_request = 1'b0;
  logic [31:0] shootdown_request_range = '0;
  bit shootdown_busy = 1'b0;
  longint valid_edge = 0;
  longint handshake_edge = 0;
  longint done_edge = 0;
  int handshake_count = 0;
  int done_count = 0;

  // Measurements
  bit window_active = 1'b0;
  longint window_accepted = 0;
  longint window_channel[2] = '{0, 0};
  longint window_answered = 0;
  bit measure_latency = 1'b0;
  bit log_answers = 1'b0;
  int answer_slices[$];
  longint latency_low = 0;
  longint latency_high = 0;

  // Expected error counters since the last core reset
  longint tag_corrected_low = 0;
  longint tag_corrected_high = 0;
  longint tag_hard_low = 0;
  longint tag_hard_high = 0;
  longint data_parity_low = 0;
  longint data_parity_high = 0;

  // Keys placed by the running test
  int set_occupancy[int];
  bit used_keys[bit [22:0]];

  function automatic void violation(string message);
    if (violations == 0)
      first_violation_edge = edge_count;
    violations++;
    $display("ERROR at edge %0d (%0t): %s", edge_count, $realtime, message);
  endfunction

  // Print the verdict once only, since one simulator finishes the time step after $finish
  bit run_ended = 1'b0;

  task automatic end_run();
    if (run_ended)
      return;
    run_ended = 1'b1;
    if (violations == 0) begin
      $display("%s: %0d requests accepted, %0d answered, %0d edges", test_name,
               scoreboard.accepted_total, scoreboard.answered_total, edge_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d violations, the first at edge %0d", violations, first_violation_edge);
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  // Stop shortly after the first violation, or at the watchdog
  always @(negedge clk) begin : supervisor
    if (violations != 0 && edge_count >= first_violation_edge + 20)
      end_run();
    if (edge_count >= watchdog_edges) begin
      violation($sformatf("watchdog: %s still running after %0d edges", test_name, edge_count));
      scoreboard.describe_outstanding(8);
      end_run();
    end
  end

  function automatic logic [17:0] allocate_txn(int channel);
    do
      next_txn[channel] = next_txn[channel] + 18'd1;
    while (scoreboard.busy(channel, next_txn[channel]));
    return next_txn[channel];
  endfunction

  function automatic void core_reset_seen();
    scoreboard.drop_all();
    scoreboard.add_barrier(edge_count, 16'h0000, 16'hFFFF);
    memory.reset();
    memory.clear_counts();
    shootdown_busy = 1'b0;
    done_count = 0;
    tag_corrected_low = 0;
    tag_corrected_high = 0;
    tag_hard_low = 0;
    tag_hard_high = 0;
    data_parity_low = 0;
    data_parity_high = 0;
  endfunction

  // Cycle process: sample at the edge, check, then drive the next values
  always @(posedge clk) begin : cycle
    logic [1:0] accepted;
    longint accepted_edge;
    logic [47:0] answered_word;
    longint latency;
    bit return_taken;
    int fetches_out;
    avc_memory_model::return_t returned;
    bit next_request_ready;
    bit next_return_valid;
    logic [71:0] next_return_word;
    string message;
    request_item_t item;

    edge_count = edge_count + 1;
    accepted = '0;

    // Pass-through, exactly two cycles
    if (edge_count >= 3 && pass_out !== pass_history[1])
      violation("pass_out differs from pass_in of two cycles before");
    pass_history[1] = pass_history[0];
    pass_history[0] = pass_in;
    pass_in <= {traffic_random.next(), traffic_random.next(), traffic_random.next(),
                traffic_random.next(), traffic_random.next(), traffic_random.next(),
                traffic_random.next(), traffic_random.next(), traffic_random.next()};

    // Core reset
    if (!rst_n) begin
      if (reset_low_edges == 0)
        core_reset_seen();
      reset_low_edges++;
      edges_since_release = 0;
      opened_since_reset = 1'b0;
      if (edge_count >= 4
          && {req_ready, rsp_valid, fetch_req_valid, fetch_rtn_ready, shootdown_ready, shootdown_done} !== '0)
        violation("a handshake output is not low while rst_n is asserted");
    end else begin
      reset_low_edges = 0;
      edges_since_release++;
      if (edges_since_release <= INIT_EDGES && (fetch_rtn_ready !== 1'b0 || shootdown_ready !== 1'b0))
        violation("fetch_rtn_ready or shootdown_ready is high while the slices initialize");
    end

    // Unknown control outputs
    if (edge_count >= 4) begin
      if ($isunknown({req_ready, rsp_valid, fetch_req_valid, fetch_rtn_ready, shootdown_ready, shootdown_done}))
        violation("a control output is unknown");
      for (int c = 0; c < 2; c++)
        if (rsp_valid[c] === 1'b1 && $isunknown(rsp_data[c]))
          violation($sformatf("rsp%0d_data is unknown while valid", c));
      if (fetch_req_valid === 1'b1 && $isunknown(fetch_req_data))
        violation("fetch_req_data is unknown while valid");
    end

    // Request handshakes
    for (int c = 0; c < 2; c++)
      if (req_valid[c] && req_ready[c] === 1'b1) begin
        accepted[c] = 1'b1;
        if (!rst_n || edges_since_release <= INIT_EDGES)
          violation($sformatf("channel %0d accepted a request while in reset or initializing", c));
        if (ports_closed_expected)
          violation($sformatf("channel %0d accepted a request while the ports must be closed", c));
        scoreboard.accept(c, req_data[c], edge_count, current_item[c].exact, current_item[c].expected);
        if (window_active) begin
          window_accepted++;
          window_channel[c]++;
        end
        if (opened_since_reset && first_accept_after_open[c] < 0) begin
          first_accept_after_open[c] = edge_count;
          first_accept_word[c] = req_data[c];
        end
      end
    if (rst_n && !opened_since_reset && req_ready === 2'b11) begin
      opened_since_reset = 1'b1;
      open_edge = edge_count;
      first_accept_after_open = '{-1, -1};
      for (int c = 0; c < 2; c++)
        if (accepted[c]) begin
          first_accept_after_open[c] = edge_count;
          first_accept_word[c] = req_data[c];
        end
    end

    // Response handshakes and the hold rule
    for (int c = 0; c < 2; c++) begin
      if (rsp_valid[c] === 1'b1 && rsp_ready[c]) begin
        message = scoreboard.respond(c, rsp_data[c], edge_count, accepted_edge, answered_word);
        if (log_answers && c == 0)
          answer_slices.push_back(hash_slice(request_key(answered_word)));
        if (message != "")
          violation(message);
        else if (measure_latency) begin
          latency = edge_count - accepted_edge;
          if (latency_high == 0 || latency < latency_low)
            latency_low = latency;
          if (latency > latency_high)
            latency_high = latency;
        end
        if (window_active)
          window_answered++;
      end
      if (rst_n && rsp_held[c] && !(rsp_valid[c] === 1'b1 && rsp_data[c] === rsp_held_data[c]))
        violation($sformatf("rsp%0d withdrawn or changed before its handshake", c));
      rsp_held[c] = rst_n && rsp_valid[c] === 1'b1 && !rsp_ready[c];
      rsp_held_data[c] = rsp_data[c];
    end

    // Fetch request port
    if (rst_n && fetch_req_valid === 1'b1 && fetch_req_ready) begin
      message = scoreboard.check_fetch(fetch_req_data, edge_count);
      if (message != "")
        violation(message);
      fetches_out = memory.take_request(fetch_req_data, edge_count);
      if (fetches_out > 32)
        violation($sformatf("%0d fetches outstanding, more than 32", fetches_out));
    end
    if (rst_n && fetch_held && !(fetch_req_valid === 1'b1 && fetch_req_data === fetch_held_data))
      violation("fetch request withdrawn or changed before its handshake");
    fetch_held = rst_n && fetch_req_valid === 1'b1 && !fetch_req_ready;
    fetch_held_data = fetch_req_data;

    // Fetch return port
    return_taken = rst_n && fetch_rtn_valid && fetch_rtn_ready === 1'b1 && memory.pending.size() != 0;
    if (return_taken) begin
      returned = memory.complete_return(edge_count);
      if (returned.flipped == 2)
        scoreboard.add_error_return(returned.address, edge_count);
    end
    if (!rst_n)
      memory.reset();
    memory.advance(edge_count, return_taken && rst_n, next_request_ready, next_return_valid, next_return_word);
    fetch_req_ready <= next_request_ready && rst_n;
    fetch_rtn_valid <= next_return_valid && rst_n;
    fetch_rtn_data <= next_return_word;

    // Shootdown port
    if (rst_n && shootdown_ready === 1'b1 && !shootdown_valid)
      violation("shootdown_ready is high without a command");
    if (shootdown_valid && shootdown_ready === 1'b1) begin
      if (shootdown_busy)
        violation("a second shootdown was accepted before shootdown_done");
      if (accepted != 2'b00)
        violation("a request was accepted in the shootdown handshake cycle");
      shootdown_busy = 1'b1;
      handshake_edge = edge_count;
      handshake_count++;
      scoreboard.add_barrier(edge_count, shootdown_range[15:0], shootdown_range[31:16]);
      shootdown_valid <= 1'b0;
    end
    if (rst_n && shootdown_done === 1'b1) begin
      if (!shootdown_busy)
        violation("shootdown_done without an accepted shootdown");
      else begin
        if (scoreboard.waiting_before(handshake_edge) != 0) begin
          violation($sformatf("shootdown_done with %0d earlier requests unanswered",
                              scoreboard.waiting_before(handshake_edge)));
          scoreboard.describe_outstanding(4);
        end
        shootdown_busy = 1'b0;
        done_edge = edge_count;
        done_count++;
      end
    end
    if (shootdown_request && !shootdown_valid) begin
      shootdown_valid <= 1'b1;
      shootdown_range <= shootdown_request_range;
      shootdown_request = 1'b0;
      valid_edge = edge_count + 1;
    end

    // Next requests
    for (int c = 0; c < 2; c++)
      if (!req_valid[c] || accepted[c]) begin
        if (sources[c].next(item)) begin
          item.word[47:30] = allocate_txn(c);
          current_item[c] = item;
          req_valid[c] <= 1'b1;
          req_data[c] <= item.word;
        end else begin
          req_valid[c] <= 1'b0;
        end
      end

    // Response ready
    for (int c = 0; c < 2; c++)
      if (rsp_hold_low[c]) begin
        rsp_ready[c] <= 1'b0;
      end else if (rsp_stall_left[c] > 0) begin
        rsp_stall_left[c]--;
        rsp_ready[c] <= 1'b0;
      end else if (traffic_random.chance(rsp_stall_percent[c])) begin
        rsp_stall_left[c] = traffic_random.between(rsp_stall_min, rsp_stall_max);
        rsp_ready[c] <= 1'b0;
      end else begin
        rsp_ready[c] <= traffic_random.chance(rsp_ready_percent[c]);
      end
  end

  // APB unknown outputs once its reset has acted
  int apb_edges = 0;
  always @(posedge apb_pclk) begin : apb_monitor
    apb_edges++;
    if (apb_edges >= 4 && $isunknown({apb_pready, apb_pslverr}))
      violation("apb_pready or apb_pslverr is unknown");
  end

  // Sequencing helpers

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, input bit release_reset = 1'b0);
    int waited;
    @(posedge apb_pclk);
    if (release_reset)
      apb_presetn <= 1'b1;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 400);
    if (waited >= 400)
      violation($sformatf("APB access to %03h never completed", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0,
                           bit release_reset = 1'b0);
    logic [31:0] ignored;
    bit error;
    apb_transfer(1'b1, address, data, ignored, error, release_reset);
    if (error !== expect_error)
      violation($sformatf("APB write of %08h to %03h: pslverr %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error !== expect_error)
      violation($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask))
      violation($sformatf("APB register %03h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
  endtask

  task automatic program_base(logic [39:0] base);
    apb_write(ADDR_TABLE_BASE_LO, base[31:0]);
    apb_write(ADDR_TABLE_BASE_HI, {24'd0, base[39:32]});
    dram.set_base(base, edge_count + 1, 0);
    current_base = base;
  endtask

  task automatic wait_open(int limit);
    int waited;
    waited = 0;
    while (req_ready !== 2'b11) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        violation($sformatf("request ports still closed after %0d cycles", limit));
        return;
      end
    end
  endtask

  // Raise TABLE_VALID: the internal clear is a barrier for every later request
  task automatic open_ports();
    apb_write(ADDR_CTRL, 32'd1);
    scoreboard.add_barrier(edge_count + 1, 16'h0000, 16'hFFFF);
    ports_closed_expected = 1'b0;
    wait_open(5000);
  endtask

  task automatic close_ports();
    apb_write(ADDR_CTRL, 32'd0);
    cycles(300);
    ports_closed_expected = 1'b1;
    apb_expect(ADDR_STATUS, 32'd0, 32'd1);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (4)
      @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (4)
      @(posedge apb_pclk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    $display("%s: out of reset at edge %0d", test_name, edge_count);
  endtask

  task automatic standard_start();
    power_on();
    program_base(DEFAULT_BASE);
    open_ports();
    $display("%s: ports open at edge %0d", test_name, edge_count);
  endtask

  task automatic wait_drained(int limit);
    int waited;
    sources[0].streaming = 1'b0;
    sources[1].streaming = 1'b0;
    waited = 0;
    while (!(sources[0].directed.size() == 0 && sources[1].directed.size() == 0 && req_valid == 2'b00
             && scoreboard.outstanding.size() == 0 && memory.pending.size() == 0)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        violation($sformatf("traffic did not drain in %0d cycles (%0d requests waiting, %0d fetches out)",
                            limit, scoreboard.outstanding.size(), memory.pending.size()));
        scoreboard.describe_outstanding(8);
        return;
      end
    end
  endtask

  // Every accepted request answered and every fetch returned, with requests still offered
  task automatic wait_answered(int limit);
    int waited;
    waited = 0;
    while (scoreboard.outstanding.size() != 0 || memory.pending.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        violation($sformatf("%0d requests still unanswered after %0d cycles", scoreboard.outstanding.size(), limit));
        scoreboard.describe_outstanding(8);
        return;
      end
    end
  endtask

  task automatic wait_fetches(int count, int limit);
    int waited;
    waited = 0;
    while (memory.pending.size() < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        violation($sformatf("only %0d of %0d fetches issued after %0d cycles", memory.pending.size(), count, limit));
        return;
      end
    end
  endtask

  // Keys: at most limit keys of one test share a slice and set, so nothing is evicted
  function automatic bit place_key(logic [22:0] key, int limit);
    int index;
    index = {hash_slice(key), hash_set(key)};
    if (used_keys.exists(key) || (set_occupancy.exists(index) && set_occupancy[index] >= limit))
      return 1'b0;
    used_keys[key] = 1'b1;
    if (set_occupancy.exists(index))
      set_occupancy[index]++;
    else
      set_occupancy[index] = 1;
    return 1'b1;
  endfunction

  function automatic logic [22:0] fresh_key(int limit);
    logic [22:0] key;
    do
      key = 23'(random.next());
    while (!place_key(key, limit));
    return key;
  endfunction

  function automatic logic [22:0] key_with_segment(logic [15:0] segment, int limit);
    logic [22:0] key;
    do
      key = {segment, 7'(random.next())};
    while (!place_key(key, limit));
    return key;
  endfunction

  function automatic logic [22:0] key_in_slice(int slice, int limit);
    logic [22:0] key;
    do
      key = 23'(random.next());
    while (hash_slice(key) != 3'(slice) || !place_key(key, limit));
    return key;
  endfunction

  // A chunk in a chosen slice and set, which may fill the set
  function automatic logic [22:0] key_in_set(int slice, int set);
    logic [22:0] key;
    do
      key = compose_key(3'(slice), 8'(set), 12'(random.next()));
    while (!place_key(key, 8));
    return key;
  endfunction

  // A slice and set that hold none of the test's chunks, as {slice, set}
  function automatic int empty_set();
    int index;
    do
      index = random.below(2048);
    while (set_occupancy.exists(index));
    return index;
  endfunction

  function automatic logic [22:0] key_outside(logic [15:0] first, logic [15:0] last, int limit);
    logic [22:0] key;
    do
      key = 23'(random.next());
    while ((key[22:7] >= first && key[22:7] <= last) || !place_key(key, limit));
    return key;
  endfunction

  function automatic logic [47:0] single_check(logic [22:0] key, bit write);
    return request_word('0, write, !write, {key[6:0], 5'(random.below(32))}, key[22:7]);
  endfunction

  function automatic void queue_request(int channel, logic [47:0] word, bit exact = 1'b0,
                                        logic [1:0] expected = STATUS_DENY);
    request_item_t item;
    item.word = word;
    item.exact = exact;
    item.expected = expected;
    sources[channel].directed.push_back(item);
  endfunction

  function automatic logic [39:0] address_of(logic [22:0] key);
    return fetch_address(current_base, key);
  endfunction

  function automatic void change_chunk(logic [22:0] key, logic [63:0] value);
    dram.write(address_of(key), value, edge_count + 1);
  endfunction

  function automatic logic [63:0] chunk_now(logic [22:0] key);
    return dram.chunk(key, edge_count + 1);
  endfunction

  function automatic void stream(logic [22:0] keys[$]);
    for (int c = 0; c < 2; c++) begin
      sources[c].keys = keys;
      sources[c].streaming = 1'b1;
    end
  endfunction

  task automatic shootdown_start(logic [15:0] first, logic [15:0] last);
    int waited;
    int count;
    count = handshake_count;
    shootdown_request_range = {last, first};
    shootdown_request = 1'b1;
    waited = 0;
    while (handshake_count == count) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        violation("shootdown_ready never rose");
        return;
      end
    end
  endtask

  task automatic shootdown_finish();
    int waited;
    waited = 0;
    while (shootdown_busy) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        violation("shootdown_done never came");
        return;
      end
    end
  endtask

  task automatic shootdown(logic [15:0] first, logic [15:0] last);
    shootdown_start(first, last);
    shootdown_finish();
    $display("%s: shootdown %04h..%04h, handshake %0d cycles after valid, done %0d cycles after handshake",
             test_name, first, last, handshake_edge - valid_edge, done_edge - handshake_edge);
  endtask

  task automatic check_counter(logic [11:0] address, string name, longint low, longint high);
    logic [31:0] value;
    apb_read(address, value);
    if (value < low || value > high)
      violation($sformatf("%s counter reads %0d, expected %0d..%0d", name, value, low, high));
  endtask

  // Compare every counter with the bench's own count since the last core reset
  task automatic check_counters(longint merges = -1);
    check_counter(ADDR_CNT_TAG_CORRECTED, "tag corrected", tag_corrected_low, tag_corrected_high);
    check_counter(ADDR_CNT_TAG_HARD, "tag hard", tag_hard_low, tag_hard_high);
    check_counter(ADDR_CNT_DATA_PARITY, "data parity", data_parity_low, data_parity_high);
    check_counter(ADDR_CNT_FILL_CORRECTED, "fill corrected", memory.corrected_returns,
                  memory.corrected_returns + memory.check_bit_returns);
    check_counter(ADDR_CNT_FILL_UNCORRECTABLE, "fill uncorrectable", memory.uncorrectable_returns,
                  memory.uncorrectable_returns);
    check_counter(ADDR_CNT_MISSES, "miss", memory.fetches, memory.fetches);
    if (merges >= 0)
      check_counter(ADDR_CNT_MERGES, "merge", merges, merges);
    check_counter(ADDR_CNT_SHOOTDOWNS, "shootdown", done_count, done_count);
    $display("%s: counters checked (%0d misses, %0d shootdowns)", test_name, memory.fetches, done_count);
  endtask

  function automatic logic [31:0] inject_value(int slice, int way, bit data_array, int bit_index, bit stuck);
    return {18'd0, 1'b1, stuck, 6'(bit_index), data_array, 2'(way), 3'(slice)};
  endfunction

  task automatic arm_injection(logic [31:0] value);
    apb_write(ADDR_ERR_INJECT, value);
    cycles(250);
  endtask

  task automatic ask(int channel, logic [47:0] word, bit exact = 1'b0, logic [1:0] expected = STATUS_DENY);
    queue_request(channel, word, exact, expected);
    wait_drained(3000);
  endtask

  function automatic void expect_fetches(logic [22:0] key, int count, string what);
    if (memory.fetches_of(address_of(key)) != count)
      violation($sformatf("%s: chunk %06h fetched %0d times, expected %0d", what, key,
                          memory.fetches_of(address_of(key)), count));
  endfunction

  // Runs

  // Both channels stream spread hits; gives the throughput figure and the power activity
  task automatic run_workload();
    localparam int WINDOW = 6000;
    logic [22:0] pool[$];
    logic [31:0] misses_before;
    logic [31:0] merges_before;
    int fetches_before;
    real rate;
    realtime window_start_ns;

    standard_start();
    for (int i = 0; i < 384; i++)
      pool.push_back(fresh_key(2));
    $display("workload: warming %0d chunks", pool.size());
    foreach (pool[i])
      queue_request(i % 2, sources[i % 2].random_request(pool[i]));
    wait_drained(20000);
    if (memory.fetches != pool.size())
      violation($sformatf("warm-up fetched %0d times for %0d cold chunks", memory.fetches, pool.size()));

    $display("workload: streaming both channels");
    stream(pool);
    cycles(1000);
    apb_read(ADDR_CNT_MISSES, misses_before);
    apb_read(ADDR_CNT_MERGES, merges_before);
    fetches_before = memory.fetches;
    cycles(1);
    window_accepted = 0;
    window_answered = 0;
    latency_low = 0;
    latency_high = 0;
    window_active = 1'b1;
    measure_latency = 1'b1;
    window_start_ns = $realtime;
    cycles(WINDOW);
    window_active = 1'b0;
    measure_latency = 1'b0;
    $display("FIGURE workload_window_start_ns %.1f", window_start_ns);
    $display("FIGURE workload_window_end_ns %.1f", $realtime);
    rate = real'(window_accepted) / WINDOW;
    $display("workload: %0d accepted and %0d answered in %0d cycles, latency %0d to %0d cycles",
             window_accepted, window_answered, WINDOW, latency_low, latency_high);
    apb_expect(ADDR_CNT_MISSES, misses_before);
    apb_expect(ADDR_CNT_MERGES, merges_before);
    if (memory.fetches != fetches_before)
      violation($sformatf("%0d fetches in the steady window", memory.fetches - fetches_before));
    $display("FIGURE checks_per_cycle %.3f", rate);
    if (rate < 2.0)
      violation($sformatf("throughput %.3f checks per cycle is below 2.0", rate));
    wait_drained(2000);
    check_counters(merges_before);
  endtask

  // One chunk key on both channels still gives two checks a cycle
  task automatic run_hot_chunk();
    localparam int WINDOW = 3000;
    logic [22:0] hot[$];
    int fetches_before;
    real rate;

    standard_start();
    hot.push_back(fresh_key(1));
    ask(0, single_check(hot[0], 1'b0));
    $display("hot_chunk: streaming chunk %06h on both channels", hot[0]);
    stream(hot);
    cycles(500);
    fetches_before = memory.fetches;
    cycles(1);
    window_accepted = 0;
    window_answered = 0;
    window_active = 1'b1;
    cycles(WINDOW);
    window_active = 1'b0;
    rate = real'(window_accepted) / WINDOW;
    $display("hot_chunk: %.3f checks per cycle (%0d accepted, %0d answered in %0d cycles)", rate,
             window_accepted, window_answered, WINDOW);
    if (rate < 2.0)
      violation($sformatf("one hot chunk gives %.3f checks per cycle, below 2.0", rate));
    if (memory.fetches != fetches_before)
      violation("the hot chunk was fetched again during the window");

    // Both channels keep a fair share when their slice is short of credits; symmetric load
    // must not favour one channel by more than 55 to 45
    rsp_ready_percent = '{50, 50};
    cycles(200);
    window_channel = '{0, 0};
    window_active = 1'b1;
    cycles(WINDOW);
    window_active = 1'b0;
    rsp_ready_percent = '{100, 100};
    $display("hot_chunk: with rsp_ready at 50%%, channel 0 got %0d and channel 1 got %0d requests",
             window_channel[0], window_channel[1]);
    if (window_channel[0] * 100 < (window_channel[0] + window_channel[1]) * 45
        || window_channel[1] * 100 < (window_channel[0] + window_channel[1]) * 45)
      violation("one channel starves the other when their slice is short of credits");
    wait_drained(2000);
    check_counters();
  endtask

  // Single hits with nothing else in flight
  task automatic run_latency();
    logic [22:0] keys[$];
    int fetches_before;

    standard_start();
    for (int i = 0; i < 8; i++) begin
      keys.push_back(key_in_slice(i, 1));
      ask(i % 2, single_check(keys[i], 1'b0));
    end
    fetches_before = memory.fetches;
    measure_latency = 1'b1;
    latency_low = 0;
    latency_high = 0;
    for (int i = 0; i < 40; i++) begin
      if (i % 5 == 4)
        queue_request(i % 2, request_word('0, 1'b0, 1'b0, {keys[i % 8][6:0], 5'(i)}, keys[i % 8][22:7]));
      else
        queue_request(i % 2, sources[i % 2].random_request(keys[i % 8]));
      wait_drained(200);
      cycles(i % 7);
    end
    measure_latency = 1'b0;

    // A response is offered while rsp_ready is low
    for (int c = 0; c < 2; c++) begin
      rsp_hold_low[c] = 1'b1;
      queue_request(c, single_check(keys[c], 1'b0));
      cycles(HIT_LATENCY_LIMIT + 4);
      if (rsp_valid[c] !== 1'b1)
        violation($sformatf("rsp%0d_valid waits for rsp%0d_ready", c, c));
      rsp_hold_low[c] = 1'b0;
      wait_drained(200);
    end

    // Responses buffered in every slice leave channel 0 in round-robin order
    for (int i = 0; i < 24; i++) begin
      keys.push_back(key_in_slice(i % 8, 1));
      queue_request(i % 2, single_check(keys[8 + i], 1'b0));
    end
    wait_drained(2000);
    fetches_before = memory.fetches;
    rsp_hold_low[0] = 1'b1;
    for (int i = 0; i < 24; i++)
      queue_request(0, single_check(keys[8 + i], 1'b1));
    cycles(80);
    answer_slices.delete();
    log_answers = 1'b1;
    rsp_hold_low[0] = 1'b0;
    wait_drained(500);
    log_answers = 1'b0;
    for (int i = 0; i < answer_slices.size(); i++)
      for (int j = i - i % 8; j < i; j++)
        if (answer_slices[j] == answer_slices[i])
          violation($sformatf("response %0d after the release came from slice %0d again within eight", i, answer_slices[i]));
    if (answer_slices.size() != 24)
      violation($sformatf("%0d of 24 buffered responses logged", answer_slices.size()));

    if (memory.fetches != fetches_before)
      violation("a warmed chunk missed during the latency run");
    $display("latency: hits and malformed requests answered %0d to %0d cycles after acceptance", latency_low, latency_high);
    $display("FIGURE hit_latency_cycles %0d", latency_high);
    if (latency_high > HIT_LATENCY_LIMIT || latency_high == 0)
      violation($sformatf("hit latency %0d cycles is above %0d", latency_high, HIT_LATENCY_LIMIT));

    // Every slice answers an uncontended hit at the same edge
    if (latency_low != HIT_LATENCY || latency_high != HIT_LATENCY)
      violation($sformatf("uncontended hits took %0d to %0d cycles, not exactly %0d", latency_low, latency_high,
                          HIT_LATENCY));
    check_counters(0);
  endtask

  // Empty, narrow and full-range shootdowns; the full range gives the figure
  task automatic run_shootdown();
    logic [22:0] keys[$];
    logic [15:0] low;
    int fetches_before;
    logic [31:0] status;

    standard_start();
    low = 16'h1000 + 16'(random.below(16'hD000));
    for (int i = 0; i < 8; i++)
      keys.push_back(key_with_segment(low + 16'(i), 2));
    for (int i = 0; i < 56; i++)
      keys.push_back(key_outside(low, low + 16'd7, 2));
    $display("shootdown: warming 64 chunks, 8 in segments %04h..%04h", low, low + 16'd7);
    foreach (keys[i])
      queue_request(i % 2, single_check(keys[i], i % 3 == 0));
    wait_drained(5000);

    // Empty range clears nothing
    shootdown(16'h0001, 16'h0000);
    fetches_before = memory.fetches;
    foreach (keys[i])
      queue_request(i % 2, single_check(keys[i], i % 2 == 0));
    wait_drained(5000);
    if (memory.fetches != fetches_before)
      violation($sformatf("an empty range cleared %0d cached chunks", memory.fetches - fetches_before));

    // Narrow range clears exactly its chunks
    for (int i = 0; i < 8; i++)
      change_chunk(keys[i], ~chunk_now(keys[i]));
    shootdown(low, low + 16'd7);
    fetches_before = memory.fetches;
    foreach (keys[i])
      queue_request(i % 2, single_check(keys[i], i % 3 == 1));
    wait_drained(5000);
    if (memory.fetches - fetches_before != 8)
      violation($sformatf("a range of 8 cached chunks caused %0d fetches", memory.fetches - fetches_before));

    // Full range with no miss outstanding
    for (int i = 8; i < 16; i++)
      change_chunk(keys[i], ~chunk_now(keys[i]));
    shootdown_start(16'h0000, 16'hFFFF);
    cycles(100);
    apb_read(ADDR_STATUS, status);
    if (!shootdown_busy || status[1] !== 1'b1)
      violation($sformatf("STATUS %08h during a shootdown walk", status));
    shootdown_finish();
    $display("shootdown: full range, handshake %0d and done %0d cycles after the first cycle of shootdown_valid",
             handshake_edge - valid_edge, done_edge - valid_edge);
    $display("FIGURE shootdown_cycles %0d", done_edge - valid_edge);
    if (done_edge - valid_edge > SHOOTDOWN_LIMIT)
      violation($sformatf("full-range shootdown took %0d cycles, above %0d", done_edge - valid_edge, SHOOTDOWN_LIMIT));
    cycles(50);
    apb_expect(ADDR_STATUS, 32'h5, 32'hF);
    fetches_before = memory.fetches;
    foreach (keys[i])
      queue_request(i % 2, single_check(keys[i], i % 3 == 2));
    wait_drained(5000);
    if (memory.fetches - fetches_before != 64)
      violation($sformatf("after a full-range shootdown 64 chunks caused %0d fetches", memory.fetches - fetches_before));
    check_counters();
  endtask

  // Requests around the handshake to a revoked chunk, fills around the barrier
  task automatic run_shootdown_race();
    logic [22:0] revoked[$];
    logic [22:0] late[$];
    logic [63:0] late_value[$];
    logic [22:0] spread[$];
    logic [47:0] word;
    logic [22:0] outside[$];
    logic [22:0] hot[$];
    logic [22:0] stalled;
    logic [15:0] low;
    longint delay;
    int lead;
    int outside_fetches;
    bit covered;

    standard_start();
    low = 16'h0400 + 16'(random.below(16'hE000));
    revoked.push_back(key_with_segment(low, 2));
    for (int i = 1; i <= 20; i++)
      revoked.push_back(key_with_segment(low + 16'(i % 4), 2));
    for (int i = 0; i < 8; i++)
      outside.push_back(key_with_segment(low + 16'd16 + 16'(3 * i), 1));
    hot.push_back(revoked[0]);
    change_chunk(revoked[0], '1);
    queue_request(0, single_check(revoked[0], 1'b0));
    foreach (outside[i])
      queue_request(i % 2, single_check(outside[i], 1'b0));
    wait_drained(3000);

    // Handshake delay under traffic
    stream(outside);
    cycles(20);
    shootdown(16'h0001, 16'h0000);
    delay = handshake_edge - valid_edge;
    wait_drained(3000);

    // Twenty fills held back to return around the barrier and six until well after it, the
    // table changed, then the stream and the shootdown
    $display("shootdown_race: 26 fetches held in segments %04h..%04h", low, low + 16'd3);
    memory.hold = 1'b1;
    for (int i = 1; i <= 20; i++)
      queue_request(i % 2, single_check(revoked[i], i % 2 == 0));
    for (int i = 1; i <= 5; i++)
      queue_request((i + 1) % 2, single_check(revoked[i], i % 2 == 1));
    wait_fetches(20, 2000);
    for (int i = 0; i < 6; i++) begin
      late.push_back(key_with_segment(low + 16'(i % 4), 2));
      late_value.push_back(~chunk_now(late[i]));
    end
    for (int i = 0; i < 12; i++) begin
      word = single_check(late[i % 6], i >= 6);
      queue_request(i % 2, word, 1'b1, permission(late_value[i % 6], word));
    end
    wait_fetches(26, 2000);
    cycles(40);
    change_chunk(revoked[0], '0);
    for (int i = 1; i <= 20; i++)
      change_chunk(revoked[i], ~chunk_now(revoked[i]));
    for (int i = 0; i < 6; i++)
      change_chunk(late[i], late_value[i]);
    memory.latency_min = 0;
    memory.latency_max = 0;
    memory.release_budget = 20;
    stream(hot);
    cycles(6);
    lead = 6 - int'(delay);
    if (lead >= 0) begin
      memory.hold = 1'b0;
      cycles(lead);
      shootdown_start(low, low + 16'd3);
    end else begin
      shootdown_request_range = {low + 16'd3, low};
      shootdown_request = 1'b1;
      cycles(-lead);
      memory.hold = 1'b0;
      while (shootdown_request || shootdown_valid)
        @(negedge clk);
    end
    cycles(30);
    sources[0].streaming = 1'b0;
    sources[1].streaming = 1'b0;

    // Fills in flight long after the barrier are dropped and fetched again
    while (edge_count < handshake_edge + 150)
      @(negedge clk);
    memory.release_budget = -1;
    shootdown_finish();
    foreach (late[i])
      if (memory.fetches_of(address_of(late[i])) < 2)
        violation($sformatf("chunk %06h in flight across the barrier was not fetched again", late[i]));
    $display("shootdown_race: handshake at edge %0d, done after %0d cycles", handshake_edge, done_edge - handshake_edge);
    for (longint offset = -4; offset <= 4; offset++) begin
      covered = 1'b0;
      foreach (memory.return_edges[i])
        if (memory.return_edges[i] == handshake_edge + offset)
          covered = 1'b1;
      if (!covered)
        violation($sformatf("no fill returned at handshake offset %0d", offset));
    end
    wait_drained(5000);
    memory.latency_min = 2;
    memory.latency_max = 12;

    // The range is revoked afterwards, the rest still cached
    outside_fetches = memory.fetches;
    foreach (revoked[i])
      for (int j = 0; j < 3; j++)
        queue_request((i + j) % 2, single_check(revoked[i], j == 1));
    foreach (outside[i])
      queue_request(i % 2, single_check(outside[i], 1'b1));
    wait_drained(5000);
    foreach (outside[i])
      if (memory.fetches_of(address_of(outside[i])) != 1)
        violation($sformatf("chunk %06h outside the range was fetched again", outside[i]));

    // A fill whose answers wait on rsp0_ready across the whole walk
    stalled = key_with_segment(low + 16'd200, 1);
    $display("shootdown_race: fill of %06h stalled behind rsp0_ready", stalled);
    rsp_hold_low[0] = 1'b1;
    for (int i = 0; i < 12; i++)
      queue_request(0, single_check(stalled, i % 2 == 1));
    wait_fetches(1, 500);
    while (memory.pending.size() != 0)
      @(negedge clk);
    cycles(40);
    change_chunk(stalled, ~chunk_now(stalled));
    shootdown_start(low + 16'd200, low + 16'd200);
    queue_request(1, single_check(stalled, 1'b0));
    queue_request(1, single_check(stalled, 1'b1));
    while (edge_count < handshake_edge + 700)
      @(negedge clk);
    rsp_hold_low[0] = 1'b0;
    shootdown_finish();
    wait_drained(3000);

    // Every slice done while answers still wait in the collector for rsp_ready, with eight
    // answers from one slice on one channel and one from each other buffer
    for (int s = 0; s < 8; s++)
      spread.push_back(key_in_slice(s, 1));
    foreach (spread[i])
      queue_request(i % 2, single_check(spread[i], 1'b0));
    wait_drained(2000);
    $display("shootdown_race: answers held behind rsp_ready across a shootdown, one heavy slice at a time");
    for (int heavy = 0; heavy < 16; heavy++) begin
      rsp_hold_low = '{1'b1, 1'b1};
      for (int c = 0; c < 2; c++)
        for (int s = 0; s < 8; s++)
          for (int i = 0; i < (s == heavy % 8 && c == heavy / 8 ? 8 : 1); i++)
            queue_request(c, single_check(spread[s], i % 2 == 1));
      cycles(40);
      shootdown_start(low + 16'd300, low + 16'd301);
      while (edge_count < handshake_edge + 560)
        @(negedge clk);
      rsp_hold_low = '{1'b0, 1'b0};
      shootdown_finish();
      wait_drained(3000);
    end
    check_counters();
  endtask

  // Merge buffer bursts, same-set misses and an uncorrectable fill under a stream
  task automatic run_merge();
    logic [22:0] burst;
    logic [22:0] owners[$];
    logic [22:0] same_set[$];
    logic [22:0] cold[$];
    logic [22:0] failing[$];
    logic [22:0] scrubbed[$];
    logic [22:0] in_flight[$];
    logic [22:0] first;
    logic [22:0] second;
    logic [22:0] warm;
    logic [47:0] word;
    int slice;
    int set;
    int uncorrectable_before;
    int fetches_before;
    bit later_fetch;

    standard_start();

    // Fetches wait with valid high while fetch_req_ready is low, then go round robin over slices
    $display("merge: two misses in each slice with fetch_req_ready low");
    memory.ready_percent = 0;
    for (int i = 0; i < 16; i++)
      queue_request(i % 2, single_check(key_in_slice(i % 8, 1), 1'b0));
    cycles(60);
    if (fetch_req_valid !== 1'b1)
      violation("fetch_req_valid waits for fetch_req_ready");
    memory.ready_percent = 100;
    wait_drained(2000);
    for (int i = 1; i < memory.fetch_order.size(); i++)
      if (hash_slice(23'((memory.fetch_order[i] - current_base) >> 3))
          == hash_slice(23'((memory.fetch_order[i - 1] - current_base) >> 3)))
        violation($sformatf("fetches %0d and %0d come from one slice while others wait", i - 1, i));

    // Forty requests to one cold chunk while its fill is held
    burst = fresh_key(1);
    $display("merge: 40 requests to chunk %06h with the fill held", burst);
    memory.hold = 1'b1;
    for (int i = 0; i < 40; i++)
      queue_request(i % 2, single_check(burst, i % 3 == 0));
    cycles(300);
    expect_fetches(burst, 1, "burst to one chunk with its fill held");
    memory.hold = 1'b0;
    wait_drained(3000);
    expect_fetches(burst, 1, "burst to one chunk");

    // Twenty-five cold chunks in every slice fill each merge buffer with owners. Two chunks of
    // slice 0 with a flipped tag bit follow its 16th and 21st owner, so that their second looks
    // come from entry 16 and from an entry above 20.
    for (int i = 0; i < 200; i++)
      owners.push_back(key_in_slice(i % 8, 1));
    for (int i = 0; i < 2; i++) begin
      scrubbed.push_back(key_in_slice(0, 1));
      arm_injection(inject_value(0, 0, 1'b0, 5 + i, 1'b0));
      ask(0, single_check(scrubbed[i], 1'b0));
    end
    $display("merge: 25 cold chunks in every slice with fills held, two scrubs in slice 0 behind them");
    memory.hold = 1'b1;
    foreach (owners[i]) begin
      queue_request(i % 2, single_check(owners[i], 1'b0));
      if (i == 8 * 15 || i == 8 * 20)
        queue_request(0, single_check(scrubbed[i / 160], 1'b1));
    end
    cycles(400);
    foreach (owners[i])
      if (memory.fetches_of(address_of(owners[i])) > 1)
        violation($sformatf("chunk %06h fetched twice while its fill was held", owners[i]));
    $display("merge: %0d fetches out with the merge buffer full", memory.pending.size());
    memory.hold = 1'b0;
    foreach (owners[i])
      queue_request(i % 2, single_check(owners[i], 1'b1));
    wait_drained(5000);
    foreach (owners[i])
      queue_request(i % 2, single_check(owners[i], 1'b0));
    wait_drained(3000);
    foreach (owners[i])
      expect_fetches(owners[i], 1, "cold chunk asked again once its fill returned");
    foreach (scrubbed[i])
      expect_fetches(scrubbed[i], 1, "scrubbed chunk behind a full merge buffer");
    tag_corrected_low += 2;
    tag_corrected_high += 2;

    // Thirty fetches, sixteen of them from slice 0, are held across a full-range barrier and
    // fetched again. The chunks cached above miss once more.
    for (int i = 0; i < 30; i++)
      in_flight.push_back(key_in_slice(i < 16 ? 0 : (i - 14) / 2, 1));
    $display("merge: 30 fetches in flight across a full-range shootdown");
    memory.hold = 1'b1;
    foreach (in_flight[i]) begin
      word = single_check(in_flight[i], i % 3 == 0);
      queue_request(i % 2, word, 1'b1, permission(~chunk_now(in_flight[i]), word));
    end
    wait_fetches(30, 1000);
    foreach (in_flight[i])
      change_chunk(in_flight[i], ~chunk_now(in_flight[i]));
    foreach (owners[i])
      change_chunk(owners[i], ~chunk_now(owners[i]));
    shootdown_start(16'h0000, 16'hFFFF);
    cycles(20);
    memory.hold = 1'b0;
    shootdown_finish();
    wait_drained(3000);
    foreach (in_flight[i])
      expect_fetches(in_flight[i], 2, "chunk in flight across the barrier");
    foreach (owners[i])
      queue_request(i % 2, single_check(owners[i], i % 2 == 0));
    wait_drained(5000);
    foreach (owners[i])
      expect_fetches(owners[i], 2, "cached chunk after a full-range shootdown");

    // In every slice two uncorrectable owners take entries 0 and 1, with requests parked on both
    $display("merge: two uncorrectable fills in every slice with misses behind them");
    memory.latency_min = 0;
    memory.latency_max = 0;
    for (int s = 0; s < 8; s++) begin
      first = key_in_slice(s, 1);
      second = key_in_slice(s, 1);
      memory.corrupt(address_of(first), 3, 40);
      memory.corrupt(address_of(second), 9, 61);
      cold.delete();
      for (int i = 0; i < 8; i++)
        cold.push_back(key_in_slice(s, 1));
      memory.hold = 1'b1;
      queue_request(0, single_check(first, 1'b0), 1'b1, STATUS_TABLE_ERROR);
      for (int i = 0; i < 7; i++)
        queue_request(0, single_check(second, i % 2 == 1), 1'b1, STATUS_TABLE_ERROR);
      queue_request(0, single_check(first, 1'b1), 1'b1, STATUS_TABLE_ERROR);
      wait_fetches(2, 500);
      cycles(30);
      memory.release_budget = 2;
      memory.hold = 1'b0;
      foreach (cold[i])
        queue_request(1, single_check(cold[i], 1'b0));
      cycles(60);
      memory.release_budget = -1;
      wait_drained(2000);
    end

    // In every slice an uncorrectable owner in entry 5 with one request parked in entry 8 on
    // channel 1, whose answer waits for a response credit while misses on channel 0 take the
    // free entries. The owner must stay until that answer has left with table error.
    $display("merge: an uncorrectable fill whose last answer waits for rsp1_ready, in every slice");
    for (int s = 0; s < 8; s++) begin
      warm = key_in_slice(s, 1);
      ask(1, single_check(warm, 1'b0));
      first = key_in_slice(s, 1);
      memory.corrupt(address_of(first), 17, 50);
      cold.delete();
      for (int i = 0; i < 17; i++)
        cold.push_back(key_in_slice(s, 1));
      memory.hold = 1'b1;
      rsp_hold_low[1] = 1'b1;
      for (int i = 0; i < 7; i++) begin
        if (i == 5)
          queue_request(0, single_check(first, 1'b0), 1'b1, STATUS_TABLE_ERROR);
        queue_request(0, single_check(cold[i], 1'b0));
      end
      wait_fetches(8, 500);
      queue_request(1, single_check(first, 1'b1), 1'b1, STATUS_TABLE_ERROR);

      // Nine held hits fill the slice's channel 1 buffer in the collector and the rsp1 register
      for (int i = 0; i < 9; i++)
        queue_request(1, single_check(warm, i % 2 == 1));
      cycles(40);
      memory.hold = 1'b0;
      for (int i = 7; i < 17; i++)
        queue_request(0, single_check(cold[i], 1'b0));
      cycles(100);
      rsp_hold_low[1] = 1'b0;
      wait_drained(2000);
    end
    memory.latency_min = 2;
    memory.latency_max = 12;

    // Six chunks of one set, back to back, with fills returning among the lookups
    set = empty_set();
    slice = set >> 8;
    set = set % 256;
    for (int i = 0; i < 6; i++)
      same_set.push_back(key_in_set(slice, set));
    $display("merge: six chunks of slice %0d set %0d", slice, set);
    memory.latency_min = 1;
    memory.latency_max = 8;
    for (int i = 0; i < 80; i++)
      queue_request(i % 2, single_check(same_set[random.below(6)], random.chance(50)));
    wait_drained(5000);

    // Two installs into a full set take two different victims
    set = empty_set();
    slice = set >> 8;
    set = set % 256;
    same_set.delete();
    for (int i = 0; i < 6; i++)
      same_set.push_back(key_in_set(slice, set));
    $display("merge: six chunks installed one by one in slice %0d set %0d", slice, set);
    foreach (same_set[i])
      ask(i % 2, single_check(same_set[i], 1'b0));
    fetches_before = memory.fetches;
    ask(0, single_check(same_set[4], 1'b1));
    ask(1, single_check(same_set[5], 1'b1));
    if (memory.fetches != fetches_before)
      violation("the fifth chunk of a full set was evicted by the sixth");

    // In every slice, merge entries freed and taken again while a fill, good or uncorrectable,
    // still answers its parked requests, which slow response ports keep waiting
    $display("merge: entries reused behind a fill with parked requests, in every slice");
    memory.latency_min = 12;
    memory.latency_max = 16;
    rsp_ready_percent = '{30, 30};
    for (int s = 0; s < 16; s++) begin
      cold.delete();
      for (int i = 0; i < 11; i++)
        cold.push_back(key_in_slice(s % 8, 1));
      if (s >= 8)
        memory.corrupt(address_of(cold[0]), 3, 30);
      for (int i = 0; i < 14; i++)
        queue_request(i % 2, single_check(cold[0], i % 3 == 0));
      for (int i = 1; i < 11; i++)
        queue_request(i % 2, single_check(cold[i], i % 2 == 0));
      wait_drained(2000);
      if (s < 8)
        expect_fetches(cold[0], 1, "chunk with parked requests");
    end
    rsp_ready_percent = '{100, 100};
    cold.delete();

    // Back-to-back misses to one chunk with short fills
    cold.push_back(fresh_key(1));
    memory.latency_min = 1;
    memory.latency_max = 3;
    stream(cold);
    cycles(200);
    wait_drained(3000);
    expect_fetches(cold[0], 1, "stream to one cold chunk");

    // An uncorrectable fill under a sustained stream of one chunk
    failing.push_back(fresh_key(1));
    memory.latency_min = 10;
    memory.latency_max = 20;
    memory.corrupt(address_of(failing[0]), 7, 51);
    uncorrectable_before = memory.uncorrectable_returns;
    $display("merge: uncorrectable fill of chunk %06h under a stream", failing[0]);
    stream(failing);
    cycles(400);
    wait_drained(3000);
    later_fetch = memory.fetches_of(address_of(failing[0])) >= 2;
    if (memory.uncorrectable_returns != uncorrectable_before + 1)
      violation("the corrupted fill was not returned");
    if (!later_fetch)
      violation("no later fetch after the uncorrectable fill");
    memory.latency_min = 2;
    memory.latency_max = 12;

    // Sweep the late request around the fill, because it parks only when it looks up in the
    // cycle after the fill reaches the slice (offset 0 here)
    for (int offset = -3; offset <= 3; offset++) begin
      $display("merge: entry reuse behind a parked answer in slice 0, late request at offset %0d", offset);
      reuse_behind_parked_answer(offset);
    end
    check_counters();
  endtask

  // An owner must stay while a request parked on it waits for its answer. In slice 0 the late
  // chunk's owner takes entry 8 and a request that parks on it after its fill takes entry 3.
  // That answer waits for a response credit of channel 1 while a miss of another chunk takes
  // the next free entry and is filled. The other chunk holds the inverse bitmap, so an answer
  // read from a reused entry shows in its status.
  task automatic reuse_behind_parked_answer(int offset);
    logic [22:0] owners[$];
    logic [22:0] held;
    logic [22:0] late;
    logic [22:0] warm;
    logic [22:0] follower;
    int set;
    int release_at;
    int send_at;

    for (int i = 0; i < 8; i++)
      owners.push_back(key_in_slice(0, 1));
    late = key_in_slice(0, 1);
    held = key_in_slice(0, 1);
    do
      set = random.below(256);
    while (set_occupancy.exists(set));
    warm = key_in_set(0, set);
    follower = key_in_set(0, set);
    change_chunk(follower, ~chunk_now(late));
    ask(1, single_check(warm, 1'b0));

    // Fill entries 0 to 8, then return every fill but the late chunk's
    memory.latency_min = 0;
    memory.latency_max = 0;
    memory.hold = 1'b1;
    foreach (owners[i])
      queue_request(0, single_check(owners[i], 1'b0));
    queue_request(0, single_check(late, 1'b0));
    wait_fetches(9, 500);
    memory.release_budget = 8;
    memory.hold = 1'b0;
    while (memory.pending.size() > 1)
      @(negedge clk);
    cycles(80);

    // Park seven requests on the held chunk and one on the late chunk, in entry 3
    for (int i = 0; i < 8; i++)
      queue_request(0, single_check(i == 3 ? late : held, i % 2 == 1));
    cycles(60);

    // Leave slice 0 one credit on channel 1: one answer in the egress register, seven buffered
    rsp_hold_low[1] = 1'b1;
    for (int i = 0; i < 8; i++)
      queue_request(1, single_check(warm, i % 2 == 1));
    cycles(60);

    // Return the late chunk's fill, then send its second request with a hit behind it on
    // channel 1 and the follower three cycles later on channel 0
    release_at = offset < 0 ? -offset : 0;
    send_at = release_at + offset;
    for (int t = 0; t <= send_at + 3; t++) begin
      if (t == release_at)
        memory.release_budget = 1;
      if (t == send_at) begin
        queue_request(1, single_check(late, 1'b1));
        queue_request(1, single_check(warm, 1'b0));
      end
      if (t == send_at + 3)
        queue_request(0, single_check(follower, 1'b0));
      cycles(1);
    end
    cycles(60);
    memory.release_budget = -1;
    cycles(60);
    rsp_hold_low[1] = 1'b0;
    wait_drained(3000);
    memory.latency_min = 2;
    memory.latency_max = 12;
  endtask

  // Error injection through ERR_INJECT and corrupted fetch returns
  task automatic run_errors();
    logic [22:0] key;
    logic [22:0] bystander;
    logic [22:0] neighbours[$];
    logic [22:0] full_set[$];
    int set;
    int stuck_slice;
    logic [22:0] scrubbed[$];
    logic [22:0] fill_keys[$];
    logic [22:0] merge_keys[$];
    logic [22:0] companions[$];
    logic [22:0] parity_keys[$];
    logic [22:0] hits[$];
    int slice;
    int fetches_before;
    logic [31:0] value;
    logic [31:0] setting;

    standard_start();

    // Single tag bit, scrubbed on the next lookup, which keeps the three chunks already in its
    // set. An install in another slice is untouched.
    set = empty_set();
    slice = set >> 8;
    for (int i = 0; i < 3; i++) begin
      companions.push_back(key_in_set(slice, set % 256));
      ask(i % 2, single_check(companions[i], 1'b0));
    end
    key = key_in_set(slice, set % 256);
    $display("errors: tag bit 5 flipped in chunk %06h, slice %0d, the fourth way of its set", key, slice);
    arm_injection(inject_value(slice, 0, 1'b0, 5, 1'b0));
    bystander = key_in_slice((slice + 3) % 8, 1);
    ask(1, single_check(bystander, 1'b0));
    ask(0, single_check(bystander, 1'b1));
    expect_fetches(bystander, 1, "install in another slice");
    ask(0, single_check(key, 1'b0));
    ask(1, single_check(key, 1'b1));
    ask(0, single_check(key, 1'b0));
    expect_fetches(key, 1, "scrubbed tag");
    foreach (companions[i])
      queue_request(i % 2, single_check(companions[i], 1'b1));
    wait_drained(1000);
    foreach (companions[i])
      expect_fetches(companions[i], 1, "chunk in the set of a scrubbed way");
    tag_corrected_low += 1;
    tag_corrected_high += 1;

    // In every slice a scrub and its second look with hits and two misses queued behind; the
    // way field, which single mode ignores, names each way in turn, and four later installs
    // into one set, whose chunks all hold 0 in the chosen bit, fill every way untouched
    $display("errors: a scrub under load in every slice");
    for (int s = 0; s < 8; s++) begin
      neighbours.delete();
      full_set.delete();
      for (int i = 0; i < 8; i++) begin
        neighbours.push_back(key_in_slice(s, 1));
        if (i < 6)
          queue_request(i % 2, single_check(neighbours[i], 1'b0));
      end
      wait_drained(1000);
      do
        set = empty_set();
      while (set >> 8 != s);
      while (full_set.size() < 4) begin
        key = compose_key(3'(s), 8'(set % 256), 12'(random.next()));
        if (chunk_now(key)[17] == 1'b0 && place_key(key, 4))
          full_set.push_back(key);
      end
      key = key_in_slice(s, 1);
      arm_injection(inject_value(s, 3 - s % 4, 1'b0, 17, 1'b0));
      ask(1, single_check(key, 1'b1));
      fetches_before = memory.fetches;
      for (int i = 0; i < 40; i++)
        queue_request(i % 2, single_check(i % 4 == 0 ? key : i == 1 ? neighbours[6] : i == 2 ? neighbours[7]
                                          : neighbours[random.below(6)], random.chance(50)));
      wait_drained(2000);
      if (memory.fetches - fetches_before != 2)
        violation($sformatf("a scrub under load in slice %0d with two misses caused %0d fetches", s,
                            memory.fetches - fetches_before));
      for (int pass = 0; pass < 2; pass++) begin
        foreach (full_set[i])
          queue_request(i % 2, single_check(full_set[i], pass == 1));
        wait_drained(1000);
      end
      foreach (full_set[i])
        expect_fetches(full_set[i], 1, "install after a single flip was used");
      tag_corrected_low += 1;
      tag_corrected_high += 10;
    end

    // Single data bit: parity error, the chunk is fetched again
    key = fresh_key(1);
    slice = hash_slice(key);
    $display("errors: data bit 37 flipped in chunk %06h, slice %0d", key, slice);
    arm_injection(inject_value(slice, 0, 1'b1, 37, 1'b0));
    ask(0, single_check(key, 1'b0));
    ask(1, single_check(key, 1'b0));
    ask(0, single_check(key, 1'b1));
    expect_fetches(key, 2, "data parity");
    data_parity_low += 1;
    data_parity_high += 1;
    check_counters(0);

    // Stuck tag bit 9 of way 3, then check bit 26 of way 2, in two slices in turn. Every request
    // is still answered and counted as a hard error, and a full set in each other slice, whose
    // chunks all hold 0 in the chosen bit, is untouched.
    stuck_slice = random.below(8);
    for (int pass = 0; pass < 2; pass++) begin
      int stuck_bit;
      stuck_bit = pass == 0 ? 9 : 26;
      slice = (stuck_slice + 4 * pass) % 8;
      key = key_in_slice(slice, 1);
      $display("errors: tag bit %0d of way %0d stuck in slice %0d, chunk %06h", stuck_bit, 3 - pass, slice, key);
      full_set.delete();
      for (int s = 0; s < 8; s++) begin
        if (s == slice)
          continue;
        do
          set = empty_set();
        while (set >> 8 != s);
        for (int i = 0; i < 4; i++) begin
          do
            bystander = compose_key(3'(s), 8'(set % 256), 12'(random.next()));
          while (chunk_now(bystander)[stuck_bit] != 1'b0 || !place_key(bystander, 4));
          full_set.push_back(bystander);
        end
      end
      for (int i = 0; i < full_set.size(); i++)
        if (i % 4 < 2)
          queue_request(i % 2, single_check(full_set[i], 1'b0));
      wait_drained(1000);
      arm_injection(inject_value(slice, 3 - pass, 1'b0, stuck_bit, 1'b1));

      // Install the third ways before the fourth are looked up, so that the lookup reads a row
      // that an install wrote while the bit was stuck elsewhere
      for (int way = 2; way < 4; way++) begin
        for (int i = way; i < full_set.size(); i += 4)
          queue_request(i % 2, single_check(full_set[i], 1'b0));
        wait_drained(1000);
      end
      ask(0, single_check(key, 1'b0));
      for (int i = 0; i < 3; i++)
        ask(i % 2, single_check(key, i == 1));
      expect_fetches(key, 4, "stuck tag bit");
      foreach (full_set[i])
        queue_request(i % 2, single_check(full_set[i], 1'b1));
      wait_drained(1000);
      foreach (full_set[i])
        expect_fetches(full_set[i], 1, "full set in another slice while a bit is stuck");
      tag_hard_low += 3;
      tag_hard_high += 3;
      tag_corrected_low += 3;
      tag_corrected_high += 3;
      arm_injection(32'd0);
      ask(1, single_check(key, 1'b0));
      ask(0, single_check(key, 1'b1));
      expect_fetches(key, 4, "stuck bit released");
      tag_corrected_low += 1;
      tag_corrected_high += 1;
      check_counters(0);
    end

    // Stuck data bit 54 of way 2, then 29 of way 3. In the chosen slice the chunk installed in
    // that way takes a parity error, and so does its next install, while a full set in every
    // other slice, whose chunks all hold 0 in the chosen bit, is untouched. Clearing only the
    // enable bit stops the forcing.
    for (int pass = 0; pass < 2; pass++) begin
      int stuck_way;
      int stuck_bit;
      logic [22:0] victim;
      stuck_way = 2 + pass;
      stuck_bit = pass == 0 ? 54 : 29;
      slice = random.below(8);
      full_set.delete();
      for (int s = 0; s < 8; s++) begin
        do
          set = empty_set();
        while (set >> 8 != s);
        for (int i = 0; i < 4; i++) begin
          do
            bystander = compose_key(3'(s), 8'(set % 256), 12'(random.next()));
          while (chunk_now(bystander)[stuck_bit] != 1'b0 || !place_key(bystander, 4));
          full_set.push_back(bystander);
        end
      end
      victim = full_set[4 * slice + stuck_way];
      $display("errors: data bit %0d of way %0d stuck in slice %0d, chunk %06h", stuck_bit, stuck_way, slice, victim);
      for (int i = 0; i < full_set.size(); i++)
        if (i % 4 < 2)
          queue_request(i % 2, single_check(full_set[i], 1'b0));
      wait_drained(1000);
      setting = inject_value(slice, stuck_way, 1'b1, stuck_bit, 1'b1);
      arm_injection(setting);
      for (int i = 0; i < full_set.size(); i++)
        if (i % 4 >= 2)
          queue_request(i % 2, single_check(full_set[i], 1'b0));
      wait_drained(1000);
      foreach (full_set[i])
        queue_request(i % 2, single_check(full_set[i], 1'b1));
      wait_drained(1000);
      foreach (full_set[i])
        expect_fetches(full_set[i], full_set[i] == victim ? 2 : 1, "full sets while a data bit is stuck");
      arm_injection(setting & ~INJECT_ENABLE);
      ask(0, single_check(victim, 1'b0));
      ask(1, single_check(victim, 1'b1));
      expect_fetches(victim, 3, "stuck data bit released");
      data_parity_low += 2;
      data_parity_high += 2;
      check_counters(0);
    end

    // Tag error in an in-range chunk, then a shootdown of that segment only
    key = fresh_key(1);
    slice = hash_slice(key);
    $display("errors: tag bit 3 flipped in chunk %06h, then segment %04h shot down", key, key[22:7]);
    arm_injection(inject_value(slice, 0, 1'b0, 3, 1'b0));
    ask(0, single_check(key, 1'b0));
    change_chunk(key, ~chunk_now(key));
    shootdown(key[22:7], key[22:7]);
    ask(1, single_check(key, 1'b0));
    ask(0, single_check(key, 1'b1));
    expect_fetches(key, 2, "corrupted tag after shootdown");
    check_counters(0);

    // A parity error in the last lookup ahead of a barrier, which a low rsp0_ready holds back in
    // the queue. The walk must wait until the repair has cleared the way. The refetch is
    // uncorrectable, so a way left uncleared would give a second parity error.
    slice = random.below(8);
    hits.delete();
    for (int i = 0; i < 12; i++) begin
      hits.push_back(key_in_slice(slice, 1));
      queue_request(i % 2, single_check(hits[i], 1'b0));
    end
    wait_drained(1000);
    key = key_in_slice(slice, 1);
    $display("errors: parity error in chunk %06h just ahead of a barrier in slice %0d", key, slice);
    arm_injection(inject_value(slice, 0, 1'b1, 12, 1'b0));
    ask(0, single_check(key, 1'b0));
    memory.corrupt(address_of(key), 5, 40);
    rsp_hold_low[0] = 1'b1;
    foreach (hits[i])
      queue_request(0, single_check(hits[i], 1'b1));
    queue_request(0, single_check(key, 1'b0));
    cycles(60);
    shootdown_start(16'h0001, 16'h0000);
    cycles(40);
    rsp_hold_low[0] = 1'b0;
    shootdown_finish();
    wait_drained(1000);
    ask(1, single_check(key, 1'b1));
    expect_fetches(key, 3, "parity error ahead of a barrier");
    data_parity_low += 1;
    data_parity_high += 1;
    check_counters(0);

    // Corrupted fetch returns: double, single data bit, single check bit
    key = fresh_key(1);
    $display("errors: double-bit fill of chunk %06h", key);
    memory.corrupt(address_of(key), 12, 70);
    ask(0, single_check(key, 1'b0), 1'b1, STATUS_TABLE_ERROR);
    ask(1, single_check(key, 1'b1));
    expect_fetches(key, 2, "uncorrectable fill");
    key = fresh_key(1);
    memory.corrupt(address_of(key), 44, -1);
    ask(1, single_check(key, 1'b0));
    ask(0, single_check(key, 1'b1));
    expect_fetches(key, 1, "corrected fill");
    key = fresh_key(1);
    memory.corrupt(address_of(key), 67, -1);
    ask(0, single_check(key, 1'b1));
    ask(1, single_check(key, 1'b0));
    expect_fetches(key, 1, "check-bit fill");
    check_counters(0);

    // A parity error and a scrub in each slice, in two sets that reach the slice in one cycle,
    // the parity error first. The scrubbed chunk must wait for both repairs before its second
    // look, or it would see its bad word again and be fetched.
    for (int s = 0; s < 8; s++) begin
      parity_keys.push_back(key_in_slice(s, 1));
      arm_injection(inject_value(s, 0, 1'b1, 2 + 7 * s, 1'b0));
      ask(s % 2, single_check(parity_keys[s], 1'b0));
      scrubbed.push_back(key_in_slice(s, 1));
      arm_injection(inject_value(s, 0, 1'b0, 1 + 3 * s, 1'b0));
      ask(s % 2, single_check(scrubbed[s], 1'b0));
    end
    $display("errors: eight parity errors and eight scrubs in consecutive cycles");
    for (int s = 0; s < 8; s++) begin
      queue_request(0, single_check(parity_keys[s], 1'b1));
      queue_request(1, single_check(scrubbed[s], 1'b1));
    end
    wait_drained(2000);
    for (int s = 0; s < 8; s++) begin
      expect_fetches(parity_keys[s], 2, "parity error beside a scrub");
      expect_fetches(scrubbed[s], 1, "scrub behind a parity repair");
    end
    tag_corrected_low += 8;
    tag_corrected_high += 8;
    data_parity_low += 8;
    data_parity_high += 8;

    // Eight fill errors and eight misses in consecutive cycles
    for (int s = 0; s < 8; s++) begin
      fill_keys.push_back(key_in_slice(s, 1));
      if (s < 4)
        memory.corrupt(address_of(fill_keys[s]), s, 20 + s);
      else
        memory.corrupt(address_of(fill_keys[s]), 8 * s, -1);
    end
    $display("errors: eight fill errors in consecutive cycles");
    memory.hold = 1'b1;
    for (int s = 0; s < 8; s++)
      queue_request(s % 2, single_check(fill_keys[s], 1'b0), s < 4, STATUS_TABLE_ERROR);
    wait_fetches(8, 500);
    memory.latency_min = 0;
    memory.latency_max = 0;
    memory.hold = 1'b0;
    wait_drained(2000);
    memory.latency_min = 2;
    memory.latency_max = 12;

    // Merges in two slices in consecutive cycles
    merge_keys.push_back(key_in_slice(0, 1));
    merge_keys.push_back(key_in_slice(5, 1));
    memory.hold = 1'b1;
    for (int i = 0; i < 8; i++)
      queue_request(i % 2, single_check(merge_keys[i % 2], i >= 4));
    cycles(100);
    memory.hold = 1'b0;
    wait_drained(2000);

    apb_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      violation($sformatf("ID reads %08h", value));
    check_counters(6);
  endtask

  // Core reset alone in mid-traffic, once long and once as short as allowed
  task automatic run_core_reset();
    logic [22:0] pool[$];
    logic [31:0] value;
    bit error;
    longint release_edge;
    logic [15:0] low;

    standard_start();
    for (int i = 0; i < 160; i++)
      pool.push_back(fresh_key(4));
    low = pool[0][22:7];
    memory.latency_min = 40;
    memory.latency_max = 120;
    for (int pulse = 0; pulse < 2; pulse++) begin
      stream(pool);
      cycles(400);
      $display("core_reset: rst_n asserted with %0d requests waiting and %0d fetches out",
               scoreboard.outstanding.size(), memory.pending.size());
      if (memory.pending.size() == 0 || scoreboard.outstanding.size() < 4)
        violation("nothing was in flight at the core reset");
      if (pulse == 0) begin
        // Assert rst_n while a counter read waits for the core; the read still completes
        fork
          apb_transfer(1'b0, ADDR_CNT_MISSES, '0, value, error);
          begin
            repeat (2)
              @(posedge apb_pclk);
            #1.3;
            rst_n = 1'b0;
          end
        join
        if (error && value !== 32'd0)
          violation($sformatf("counter read cut by the core reset gives %08h with pslverr", value));
        cycles(60);
        apb_read(ADDR_CNT_MISSES, value, 1'b1);
        if (value !== 32'd0)
          violation($sformatf("counter read in core reset gives %08h", value));
        apb_expect(ADDR_STATUS, 32'h8, 32'h9);
        cycles(40);
      end else begin
        #(period_ns * 0.4);
        rst_n = 1'b0;
        #(period_ns);
      end
      rst_n = 1'b1;
      release_edge = edge_count;
      $display("core_reset: rst_n released at edge %0d", edge_count);

      // A shootdown offered at once waits for the initialization
      if (pulse == 1) begin
        shootdown(low, low);
        if (handshake_edge - release_edge <= INIT_EDGES)
          violation($sformatf("shootdown accepted %0d cycles after the core reset", handshake_edge - release_edge));
      end
      wait_open(3000);
      $display("core_reset: ports open %0d cycles after release", edges_since_release);
      cycles(20);
      if (first_accept_after_open[0] != open_edge || first_accept_after_open[1] != open_edge)
        violation("the first cycle with the ports open accepted no request");
      cycles(300);
      for (int c = 0; c < 2; c++)
        if (memory.fetches_of(address_of(request_key(first_accept_word[c]))) == 0)
          violation($sformatf("the first request on channel %0d after the reset was not fetched from the programmed base", c));
    end
    wait_drained(5000);
    apb_expect(ADDR_TABLE_BASE_LO, current_base[31:0]);
    apb_expect(ADDR_TABLE_BASE_HI, {24'd0, current_base[39:32]});
    apb_expect(ADDR_CTRL, 32'd1);
    check_counters();
  endtask

  // APB reset alone in mid-traffic
  task automatic run_apb_reset();
    logic [22:0] pool[$];
    logic [31:0] value;

    standard_start();
    for (int i = 0; i < 160; i++)
      pool.push_back(fresh_key(4));
    memory.latency_min = 5;
    memory.latency_max = 40;
    stream(pool);
    cycles(400);

    // Asserted between clock edges, released with an access in the same cycle
    $display("apb_reset: apb_presetn asserted at edge %0d", edge_count);
    @(negedge apb_pclk);
    #1.7;
    apb_presetn = 1'b0;
    dram.set_base('0, edge_count + 1, BASE_SETTLE);
    repeat (3)
      @(posedge apb_pclk);
    apb_write(ADDR_TABLE_BASE_LO, current_base[31:0], 1'b0, 1'b1);
    dram.set_base({8'd0, current_base[31:0]}, edge_count + 1, BASE_SETTLE);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_TABLE_BASE_LO, current_base[31:0]);
    apb_expect(ADDR_CTRL, 32'd0);
    apb_expect(ADDR_ERR_INJECT, 32'd0);
    apb_write(ADDR_TABLE_BASE_HI, {24'd0, current_base[39:32]});
    dram.set_base(current_base, edge_count + 1, BASE_SETTLE);
    cycles(300);
    ports_closed_expected = 1'b1;
    opened_since_reset = 1'b0;
    apb_expect(ADDR_STATUS, 32'd0, 32'd1);
    sources[0].streaming = 1'b0;
    sources[1].streaming = 1'b0;
    wait_answered(3000);
    cycles(20);
    check_counters();

    // Reopen with a request waiting on each channel
    queue_request(0, single_check(pool[0], 1'b0));
    queue_request(1, single_check(pool[1], 1'b1));
    open_ports();
    cycles(20);
    if (first_accept_after_open[0] != open_edge || first_accept_after_open[1] != open_edge)
      violation("the first cycle with the ports reopened accepted no request");
    $display("apb_reset: ports reopened at edge %0d", open_edge);
    stream(pool);
    cycles(300);
    wait_drained(3000);
    check_counters();
  endtask

  // Random ready on every port
  task automatic run_backpressure();
    logic [22:0] pool[$];

    standard_start();
    for (int i = 0; i < 160; i++)
      pool.push_back(fresh_key(6));
    memory.latency_min = 1;
    memory.latency_max = 60;
    memory.ready_percent = 70;
    memory.stall_percent = 2;
    memory.stall_min = 10;
    memory.stall_max = 60;
    rsp_ready_percent = '{75, 60};
    rsp_stall_percent = '{2, 3};
    rsp_stall_min = 5;
    rsp_stall_max = 80;
    for (int c = 0; c < 2; c++) begin
      sources[c].valid_percent = 85;
      sources[c].malformed_percent = 5;
    end
    $display("backpressure: random ready on responses and fetches");
    stream(pool);
    cycles(8000);
    rsp_ready_percent = '{100, 100};
    rsp_stall_percent = '{0, 0};
    memory.ready_percent = 100;
    memory.stall_percent = 0;
    wait_drained(5000);
    check_counters();
  endtask

  // TABLE_VALID gates the ports; TABLE_BASE only changes with the ports closed
  task automatic run_table_valid();
    logic [22:0] keys[$];
    logic [39:0] other_base;
    logic [31:0] value;
    int fetches_before;
    longint clear_edge;

    power_on();
    ports_closed_expected = 1'b1;
    queue_request(0, single_check(fresh_key(1), 1'b0));
    queue_request(1, single_check(fresh_key(1), 1'b1));

    // Register map
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_CTRL, 32'd0);
    for (int i = 0; i < 4; i++) begin
      logic [11:0] unmapped;
      unmapped = i == 0 ? 12'h014 : i == 1 ? 12'h044 : i == 2 ? 12'h800 : 12'hFFC;
      apb_read(unmapped, value, 1'b1);
      if (value !== 32'd0)
        violation($sformatf("unmapped offset %03h reads %08h", unmapped, value));
      apb_write(unmapped, 32'hFFFF_FFFF, 1'b1);
    end
    apb_write(ADDR_TABLE_BASE_LO, 32'hFFFF_FFFF);
    apb_expect(ADDR_TABLE_BASE_LO, 32'hFFFF_FFF8);
    apb_write(ADDR_TABLE_BASE_HI, 32'hFFFF_FFFF);
    apb_expect(ADDR_TABLE_BASE_HI, 32'hFF);
    program_base(DEFAULT_BASE);
    apb_expect(ADDR_TABLE_BASE_LO, DEFAULT_BASE[31:0]);
    apb_expect(ADDR_TABLE_BASE_HI, {24'd0, DEFAULT_BASE[39:32]});
    cycles(1500);
    apb_expect(ADDR_STATUS, 32'd0, 32'd1);
    if (scoreboard.accepted_total != 0)
      violation("requests accepted before TABLE_VALID");
    open_ports();
    $display("table_valid: ports open at edge %0d", edge_count);

    // TABLE_BASE is locked while TABLE_VALID is set
    apb_write(ADDR_TABLE_BASE_LO, 32'h0000_1000, 1'b1);
    apb_write(ADDR_TABLE_BASE_HI, 32'h0000_0012, 1'b1);
    apb_expect(ADDR_TABLE_BASE_LO, DEFAULT_BASE[31:0]);
    apb_expect(ADDR_TABLE_BASE_HI, {24'd0, DEFAULT_BASE[39:32]});
    apb_expect(ADDR_STATUS, 32'd1, 32'd1);

    // Warm chunks under the first base
    for (int i = 0; i < 64; i++) begin
      keys.push_back(fresh_key(2));
      queue_request(i % 2, single_check(keys[i], i % 2 == 0));
    end
    wait_drained(5000);

    // Setting TABLE_VALID again clears nothing
    apb_write(ADDR_CTRL, 32'd1);
    cycles(300);
    fetches_before = memory.fetches;
    foreach (keys[i])
      queue_request(i % 2, single_check(keys[i], i % 2 == 1));
    wait_drained(5000);
    if (memory.fetches != fetches_before)
      violation("writing TABLE_VALID again cleared cached chunks");

    // New base, close to the top of the address space so that addresses wrap
    close_ports();
    wait_drained(3000);
    other_base = 40'hFF_FE00_0008;
    program_base(other_base);
    apb_expect(ADDR_TABLE_BASE_LO, other_base[31:0]);
    foreach (keys[i])
      queue_request(i % 2, single_check(keys[i], i % 2 == 1));
    fetches_before = memory.fetches;
    open_ports();
    wait_drained(5000);
    if (memory.fetches - fetches_before != 64)
      violation($sformatf("64 chunks under a new base caused %0d fetches", memory.fetches - fetches_before));

    // A shootdown offered while the clear of a TABLE_VALID rise runs waits for it
    close_ports();
    apb_write(ADDR_CTRL, 32'd1);
    clear_edge = edge_count;
    scoreboard.add_barrier(edge_count + 1, 16'h0000, 16'hFFFF);
    ports_closed_expected = 1'b0;
    cycles(150);
    apb_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1)
      violation($sformatf("STATUS %08h while the clear of a TABLE_VALID rise runs", value));
    shootdown(keys[0][22:7], keys[0][22:7]);
    if (handshake_edge - clear_edge < 512)
      violation($sformatf("shootdown accepted %0d cycles into the clear of a TABLE_VALID rise", handshake_edge - clear_edge));
    wait_open(2000);
    check_counters();
  endtask

  // Random traffic, table changes, shootdowns, corrupted fills and back-pressure together
  task automatic run_mixed();
    logic [22:0] pool[$];
    logic [15:0] low;
    logic [15:0] first;
    logic [15:0] last;
    logic [22:0] key;

    standard_start();
    low = 16'h0100 + 16'(random.below(16'hF000));
    for (int i = 0; i < 200; i++)
      pool.push_back(key_with_segment(low + 16'(random.below(16)), 6));
    memory.latency_min = 1;
    memory.latency_max = 40;
    memory.ready_percent = 90;
    memory.stall_percent = 1;
    memory.stall_min = 5;
    memory.stall_max = 40;
    rsp_ready_percent = '{85, 90};
    rsp_stall_percent = '{1, 1};
    rsp_stall_min = 5;
    rsp_stall_max = 40;
    for (int c = 0; c < 2; c++) begin
      sources[c].valid_percent = 90;
      sources[c].malformed_percent = 3;
    end
    $display("mixed: 200 chunks in segments %04h..%04h", low, low + 16'd15);
    stream(pool);
    for (int round = 0; round < 8; round++) begin
      cycles(random.between(300, 900));
      key = pool[random.below(pool.size())];
      memory.corrupt(address_of(key), random.below(64), round % 2 == 0 ? -1 : 64 + int'(random.below(8)));
      for (int i = 0; i < 6; i++) begin
        key = pool[random.below(pool.size())];
        change_chunk(key, {random.next()});
      end
      first = low + 16'(random.below(16));
      last = round == 3 ? first - 16'd1 : round == 6 ? 16'hFFFF : first + 16'(random.below(6));
      shootdown(round == 6 ? 16'h0000 : first, last);
    end
    rsp_ready_percent = '{100, 100};
    rsp_stall_percent = '{0, 0};
    memory.ready_percent = 100;
    memory.stall_percent = 0;
    wait_drained(5000);
    check_counters();
  endtask

  // Run selection

  initial begin : run_selection
    longint seed;
    avc_random memory_random;
    avc_random source_random[2];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed));
    traffic_random = new(64'(seed) + 64'd55);
    dram = new();
    scoreboard = new(dram);
    memory_random = new(64'(seed) + 64'd77);
    memory = new(dram, memory_random);
    for (int c = 0; c < 2; c++) begin
      source_random[c] = new(64'(seed) + 64'(101 * (c + 1)));
      sources[c] = new(source_random[c]);
    end
    current_item[0] = '{word: '0, exact: 1'b0, expected: '0};
    current_item[1] = '{word: '0, exact: 1'b0, expected: '0};

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("%s: seed %0d, clock period %.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": begin
        watchdog_edges = 20000;
        run_workload();
      end
      "hot_chunk": begin
        watchdog_edges = 10000;
        run_hot_chunk();
      end
      "latency": begin
        watchdog_edges = 10000;
        run_latency();
      end
      "shootdown": begin
        watchdog_edges = 20000;
        run_shootdown();
      end
      "shootdown_race": begin
        watchdog_edges = 20000;
        run_shootdown_race();
      end
      "merge": begin
        watchdog_edges = 20000;
        run_merge();
      end
      "errors": begin
        watchdog_edges = 45000;
        run_errors();
      end
      "core_reset": begin
        watchdog_edges = 20000;
        run_core_reset();
      end
      "apb_reset": begin
        watchdog_edges = 20000;
        run_apb_reset();
      end
      "backpressure": begin
        watchdog_edges = 30000;
        run_backpressure();
      end
      "table_valid": begin
        watchdog_edges = 20000;
        run_table_valid();
      end
      "mixed": begin
        watchdog_edges = 30000;
        run_mixed();
      end
      default:
        violation($sformatf("unknown run %s", test_name));
    endcase

    if (scoreboard.outstanding.size() != 0) begin
      violation($sformatf("%0d requests never answered", scoreboard.outstanding.size()));
      scoreboard.describe_outstanding(8);
    end
    end_run();
  end

endmodule
