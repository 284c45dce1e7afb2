// Testbench agents for the access-vector cache

package avc_tb_pkg;

  import avc_ref_pkg::*;

  // Stimulus generator, the same sequence in every simulator
  class avc_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return limit == 0 ? 0 : int'(next() % limit);
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef struct {
    logic [47:0] word;
    bit exact;
    logic [1:0] expected;
  } request_item_t;

  // Requests for one channel: directed items first, then a random stream over a key list
  class avc_request_source;
    avc_random random;
    request_item_t directed[$];
    logic [22:0] keys[$];
    bit streaming;
    int valid_percent;
    int malformed_percent;
    int single_check_percent;

    function new(avc_random random);
      this.random = random;
      streaming = 0;
      valid_percent = 100;
      malformed_percent = 0;
      single_check_percent = 50;
    endfunction

    function logic [47:0] random_request(logic [22:0] key);
      logic [11:0] port;
      logic read;
      logic write;
      port = {key[6:0], 5'(random.below(32))};
      if (random.chance(malformed_percent)) begin
        read = 0;
        write = 0;
      end else if (random.chance(single_check_percent)) begin
        read = random.chance(50);
        write = !read;
      end else begin
        read = 1;
        write = 1;
      end
      return request_word('0, write, read, port, key[22:7]);
    endfunction

    function bit next(output request_item_t item);
      item.exact = 0;
      item.expected = '0;
      if (directed.size() != 0) begin
        item = directed.pop_front();
        return 1;
      end
      if (!streaming || keys.size() == 0 || !random.chance(valid_percent))
        return 0;
      item.word = random_request(keys[random.below(keys.size())]);
      return 1;
    endfunction
  endclass

  // Memory controller front end: in-order returns after a random latency
  class avc_memory_model;
    typedef struct {
      logic [39:0] address;
      logic [71:0] word;
      longint due;
      int flipped;
      bit check_bit;
    } return_t;

    typedef struct {
      logic [39:0] address;
      int first_bit;
      int second_bit;
    } corruption_t;

    avc_table dram;
    avc_random random;
    return_t pending[$];
    corruption_t corruptions[$];

    int latency_min;
    int latency_max;
    bit hold;
    int release_budget;
    int ready_percent;
    int stall_percent;
    int stall_min;
    int stall_max;
    int stall_left;

    bit request_ready;
    bit return_valid;
    logic [71:0] return_word;

    int fetches;
    int corrected_returns;
    int check_bit_returns;
    int uncorrectable_returns;
    int fetches_by_address[bit [39:0]];
    logic [39:0] fetch_order[$];
    longint return_edges[$];

    function new(avc_table dram, avc_random random);
      this.dram = dram;
      this.random = random;
      latency_min = 2;
      latency_max = 12;
      hold = 0;
      release_budget = -1;
      ready_percent = 100;
      stall_percent = 0;
      stall_min = 1;
      stall_max = 1;
      stall_left = 0;
      request_ready = 0;
      return_valid = 0;
      return_word = '0;
      clear_counts();
    endfunction

    function void clear_counts();
      fetches = 0;
      corrected_returns = 0;
      check_bit_returns = 0;
      uncorrectable_returns = 0;
      fetches_by_address.delete();
    endfunction

    // Held in reset with rst_n, so no return outlives a core reset
    function void reset();
      pending.delete();
      request_ready = 0;
      return_valid = 0;
      stall_left = 0;
    endfunction

    function void corrupt(logic [39:0] address, int first_bit, int second_bit);
      corruption_t corruption;
      corruption.address = address;
      corruption.first_bit = first_bit;
      corruption.second_bit = second_bit;
      corruptions.push_back(corruption);
    endfunction

    function int fetches_of(logic [39:0] address);
      return fetches_by_address.exists(address) ? fetches_by_address[address] : 0;
    endfunction

    // Fetch request handshake: read the table now and queue the return; gives the fetches out
    function int take_request(logic [39:0] address, longint at_edge);
      return_t entry;
      entry.address = address;
      entry.word = ecc72_encode(dram.read(address, at_edge));
      entry.due = at_edge + random.between(latency_min, latency_max);
      entry.flipped = 0;
      entry.check_bit = 0;
      foreach (corruptions[i])
        if (corruptions[i].address == address) begin
          entry.word[corruptions[i].first_bit] ^= 1'b1;
          entry.flipped = 1;
          entry.check_bit = corruptions[i].first_bit >= 64;
          if (corruptions[i].second_bit >= 0) begin
            entry.word[corruptions[i].second_bit] ^= 1'b1;
            entry.flipped = 2;
          end
          corruptions.delete(i);
          break;
        end
      pending.push_back(entry);
      fetch_order.push_back(address);
      fetches++;
      if (fetches_by_address.exists(address))
        fetches_by_address[address]++;
      else
        fetches_by_address[address] = 1;
      return pending.size();
    endfunction

    // Return handshake
    function return_t complete_return(longint at_edge);
      return_t completed;
      completed = pending.pop_front();
      return_edges.push_back(at_edge);
      if (release_budget > 0)
        release_budget--;
      if (completed.flipped == 2)
        uncorrectable_returns++;
      else if (completed.flipped == 1 && completed.check_bit)
        check_bit_returns++;
      else if (completed.flipped == 1)
        corrected_returns++;
      return completed;
    endfunction

    // Port values for the next cycle, also given back through the arguments because the
    // caller must see them after this call; a presented return stays until taken
    function void advance(longint at_edge, bit return_taken, output bit next_request_ready,
                          output bit next_return_valid, output logic [71:0] next_return_word);
      next_request_ready = 0;
      next_return_valid = 0;
      next_return_word = '0;
      if (stall_left > 0) begin
        stall_left--;
        request_ready = 0;
      end else if (random.chance(stall_percent)) begin
        stall_left = random.between(stall_min, stall_max);
        request_ready = 0;
      end else begin
        request_ready = random.chance(ready_percent);
      end

      if (!return_valid || return_taken) begin
        return_valid = !hold && release_budget != 0 && pending.size() != 0 && pending[0].due <= at_edge + 1;
        if (return_valid)
          return_word = pending[0].word;
      end
      next_request_ready = request_ready;
      next_return_valid = return_valid;
      next_return_word = return_word;
    endfunction
  endclass

endpackage
