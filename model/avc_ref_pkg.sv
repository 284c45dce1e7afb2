// Access-vector cache reference model

package avc_ref_pkg;

  localparam logic [1:0] STATUS_DENY = 2'b00;
  localparam logic [1:0] STATUS_PERMIT = 2'b01;
  localparam logic [1:0] STATUS_TABLE_ERROR = 2'b10;
  localparam logic [1:0] STATUS_MALFORMED = 2'b11;

  localparam int TABLE_SPAN_BITS = 26;

  // Request word fields
  function automatic logic [47:0] request_word(logic [17:0] txn, logic write, logic read,
                                               logic [11:0] port, logic [15:0] segment);
    return {txn, write, read, port, segment};
  endfunction

  function automatic logic [17:0] request_txn(logic [47:0] word);
    return word[47:30];
  endfunction

  function automatic bit request_malformed(logic [47:0] word);
    return word[29:28] == 2'b00;
  endfunction

  // Chunk key
  function automatic logic [22:0] chunk_key(logic [15:0] segment, logic [11:0] port);
    return {segment, port[11:5]};
  endfunction

  function automatic logic [22:0] request_key(logic [47:0] word);
    return chunk_key(word[15:0], word[27:16]);
  endfunction

  function automatic logic [15:0] key_segment(logic [22:0] key);
    return key[22:7];
  endfunction

  // Distributor hash
  function automatic logic [2:0] tag_fold(logic [11:0] tag);
    return {tag[3] ^ tag[5] ^ tag[9] ^ tag[11],
            tag[1] ^ tag[4] ^ tag[7] ^ tag[10],
            tag[0] ^ tag[2] ^ tag[6] ^ tag[8]};
  endfunction

  function automatic logic [7:0] hash_set(logic [22:0] key);
    logic [11:0] tag;
    tag = key[22:11];
    return key[10:3] ^ tag[7:0] ^ {tag[11:8], tag[11:8]};
  endfunction

  function automatic logic [2:0] hash_slice(logic [22:0] key);
    return key[2:0] ^ key[9:7] ^ tag_fold(key[22:11]);
  endfunction

  // Key that lands on a chosen slice and set
  function automatic logic [22:0] compose_key(logic [2:0] slice, logic [7:0] set, logic [11:0] tag);
    logic [22:0] key;
    key[22:11] = tag;
    key[10:3] = set ^ tag[7:0] ^ {tag[11:8], tag[11:8]};
    key[2:0] = slice ^ key[9:7] ^ tag_fold(tag);
    return key;
  endfunction

  // Table reader address, a 40-bit sum
  function automatic logic [39:0] fetch_address(logic [39:0] base, logic [22:0] key);
    return base + {14'd0, key[22:7], 10'd0} + {30'd0, key[6:0], 3'd0};
  endfunction

  // (72,64) check bits
  // Data bit j is covered by the j-th subset of the check-bit indices: the subsets of three in
  // lexicographic order, then those of five in the same order.
  function automatic logic [7:0] ecc72_check(logic [63:0] data);
    logic [7:0] check;
    logic [7:0] members;
    int column;
    check = '0;
    column = 0;
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++)
        for (int c = b + 1; c < 8; c++) begin
          members = 8'(1 << a) | 8'(1 << b) | 8'(1 << c);
          if (data[column])
            check ^= members;
          column++;
        end
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++)
        for (int c = b + 1; c < 8; c++)
          for (int d = c + 1; d < 8; d++)
            for (int e = d + 1; e < 8; e++) begin
              members = 8'(1 << a) | 8'(1 << b) | 8'(1 << c) | 8'(1 << d) | 8'(1 << e);
              if (column < 64 && data[column])
                check ^= members;
              column++;
            end
    return check;
  endfunction

  function automatic logic [71:0] ecc72_encode(logic [63:0] data);
    return {ecc72_check(data), data};
  endfunction

  // Permission check
  function automatic logic [1:0] permission(logic [63:0] chunk, logic [47:0] word);
    logic read;
    logic write;
    int position;
    write = word[29];
    read = word[28];
    position = 2 * int'(word[20:16]);
    if (!read && !write)
      return STATUS_MALFORMED;
    if ((read && !chunk[position]) || (write && !chunk[position + 1]))
      return STATUS_DENY;
    return STATUS_PERMIT;
  endfunction

  // Table contents before any write, spread over all bit patterns
  function automatic logic [63:0] initial_chunk(logic [39:0] address);
    logic [63:0] mixed;
    mixed = {24'd0, address} + 64'h9e37_79b9_7f4a_7c15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    return mixed ^ (mixed >> 31);
  endfunction

  // Permission table in memory, with its history and the history of TABLE_BASE
  class avc_table;
    typedef struct {
      longint at_edge;
      logic [63:0] value;
    } version_t;

    version_t versions[bit [39:0]][$];
    longint base_edges[$];
    longint base_settle[$];
    logic [39:0] bases[$];

    function new();
      base_edges.push_back(0);
      base_settle.push_back(0);
      bases.push_back('0);
    endfunction

    // The core may keep using the previous base for settle edges after at_edge
    function void set_base(logic [39:0] base, longint at_edge, longint settle);
      base_edges.push_back(at_edge);
      base_settle.push_back(settle);
      bases.push_back(base);
    endfunction

    // Whether base i can be in use at some edge of [first, last]
    function bit base_possible(int i, longint first, longint last);
      if (base_edges[i] > last)
        return 1'b0;
      return i + 1 == bases.size() || base_edges[i + 1] + base_settle[i + 1] > first;
    endfunction

    function logic [39:0] base_at(longint at_edge);
      for (int i = bases.size() - 1; i > 0; i--)
        if (base_edges[i] <= at_edge)
          return bases[i];
      return bases[0];
    endfunction

    function void write(logic [39:0] address, logic [63:0] value, longint at_edge);
      version_t version;
      version.at_edge = at_edge;
      version.value = value;
      versions[address].push_back(version);
    endfunction

    function logic [63:0] read(logic [39:0] address, longint at_edge);
      if (versions.exists(address))
        for (int i = versions[address].size() - 1; i >= 0; i--)
          if (versions[address][i].at_edge <= at_edge)
            return versions[address][i].value;
      return initial_chunk(address);
    endfunction

    function logic [63:0] chunk(logic [22:0] key, longint at_edge);
      return read(fetch_address(base_at(at_edge), key), at_edge);
    endfunction
  endclass

  // Scoreboard: each response against the table that its acceptance edge allows
  class avc_scoreboard;
    typedef struct {
      logic [47:0] word;
      int channel;
      longint accepted;
      bit exact;
      logic [1:0] expected;
    } request_t;

    typedef struct {
      longint at_edge;
      logic [15:0] first;
      logic [15:0] last;
    } barrier_t;

    avc_table dram;
    request_t outstanding[int];
    int waiting_by_key[bit [22:0]];
    barrier_t barriers[$];
    longint error_returns[bit [39:0]][$];
    int accepted_total;
    int answered_total;

    function new(avc_table dram);
      this.dram = dram;
      accepted_total = 0;
      answered_total = 0;
    endfunction

    static function int slot(int channel, logic [17:0] txn);
      return (channel << 18) | int'(txn);
    endfunction

    function bit busy(int channel, logic [17:0] txn);
      return outstanding.exists(slot(channel, txn));
    endfunction

    function void accept(int channel, logic [47:0] word, longint at_edge, bit exact, logic [1:0] expected);
      request_t request;
      request.word = word;
      request.channel = channel;
      request.accepted = at_edge;
      request.exact = exact;
      request.expected = expected;
      outstanding[slot(channel, request_txn(word))] = request;
      accepted_total++;
      if (!request_malformed(word)) begin
        if (waiting_by_key.exists(request_key(word)))
          waiting_by_key[request_key(word)]++;
        else
          waiting_by_key[request_key(word)] = 1;
      end
    endfunction

    // A shootdown range, an internal clear or a core reset
    function void add_barrier(longint at_edge, logic [15:0] first, logic [15:0] last);
      barrier_t barrier;
      barrier.at_edge = at_edge;
      barrier.first = first;
      barrier.last = last;
      barriers.push_back(barrier);
    endfunction

    function void add_error_return(logic [39:0] address, longint at_edge);
      error_returns[address].push_back(at_edge);
    endfunction

    // Requests in flight at a core reset are never answered
    function void drop_all();
      outstanding.delete();
      waiting_by_key.delete();
    endfunction

    function longint visible_from(logic [15:0] segment, longint accepted);
      for (int i = barriers.size() - 1; i >= 0; i--)
        if (barriers[i].at_edge <= accepted && segment >= barriers[i].first && segment <= barriers[i].last)
          return barriers[i].at_edge;
      return 0;
    endfunction

    // Every status that the chunk's contents at some edge from the last barrier before
    // acceptance up to the answer can give, under every base in use in that window
    function logic [3:0] allowed_statuses(request_t request, longint answered);
      logic [22:0] key;
      longint start;
      logic [39:0] address;
      logic [3:0] allowed;
      avc_table::version_t history[$];
      longint returns[$];

      if (request_malformed(request.word))
        return 4'b1000;
      key = request_key(request.word);
      start = visible_from(key_segment(key), request.accepted);
      allowed = '0;

      for (int i = 0; i < dram.bases.size(); i++) begin
        if (!dram.base_possible(i, start, answered))
          continue;
        address = fetch_address(dram.bases[i], key);
        allowed[permission(dram.read(address, start > dram.base_edges[i] ? start : dram.base_edges[i]),
                           request.word)] = 1'b1;
        if (dram.versions.exists(address)) begin
          history = dram.versions[address];
          foreach (history[j])
            if (history[j].at_edge > start && history[j].at_edge <= answered)
              allowed[permission(history[j].value, request.word)] = 1'b1;
        end
        if (error_returns.exists(address)) begin
          returns = error_returns[address];
          foreach (returns[j])
            if (returns[j] >= request.accepted && returns[j] <= answered)
              allowed[STATUS_TABLE_ERROR] = 1'b1;
        end
      end
      return allowed;
    endfunction

    // Empty string when the response is allowed
    function string respond(int channel, logic [19:0] response, longint at_edge, output longint accepted,
                            output logic [47:0] word);
      request_t request;
      logic [3:0] allowed;
      int index;
      logic [22:0] key;

      accepted = -1;
      word = '0;
      index = slot(channel, response[19:2]);
      if (!outstanding.exists(index))
        return $sformatf("response %05h/%0d on channel %0d matches no outstanding request",
                         response[19:2], response[1:0], channel);
      request = outstanding[index];
      outstanding.delete(index);
      answered_total++;
      accepted = request.accepted;
      word = request.word;
      key = request_key(request.word);
      if (!request_malformed(request.word)) begin
        waiting_by_key[key]--;
        if (waiting_by_key[key] == 0)
          waiting_by_key.delete(key);
      end

      allowed = allowed_statuses(request, at_edge);
      if (!allowed[response[1:0]] || (request.exact && response[1:0] != request.expected))
        return $sformatf("channel %0d tag %05h key %06h (segment %04h port %03h read %0d write %0d) accepted at edge %0d: status %0d, allowed set %04b%s; chunk %016h at %010h",
                         channel, response[19:2], key, request.word[15:0], request.word[27:16],
                         request.word[28], request.word[29], request.accepted, response[1:0], allowed,
                         request.exact ? $sformatf(", expected exactly %0d", request.expected) : "",
                         dram.chunk(key, at_edge), fetch_address(dram.base_at(at_edge), key));
      return "";
    endfunction

    // A fetch must be for a chunk that a waiting request needs, under a base of its window
    function string check_fetch(logic [39:0] address, longint at_edge);
      longint oldest;
      logic [39:0] offset;
      oldest = at_edge;
      foreach (outstanding[i])
        if (outstanding[i].accepted < oldest)
          oldest = outstanding[i].accepted;
      for (int i = 0; i < dram.bases.size(); i++) begin
        if (!dram.base_possible(i, oldest, at_edge))
          continue;
        offset = address - dram.bases[i];
        if (offset[2:0] == 3'd0 && offset < (40'd1 << TABLE_SPAN_BITS)
            && waiting_by_key.exists(offset[25:3]))
          return "";
      end
      return $sformatf("fetch of %010h is for no waiting request under the current TABLE_BASE", address);
    endfunction

    function int waiting_before(longint at_edge);
      int count;
      count = 0;
      foreach (outstanding[i])
        if (outstanding[i].accepted < at_edge)
          count++;
      return count;
    endfunction

    function void describe_outstanding(int limit);
      int shown;
      shown = 0;
      foreach (outstanding[i]) begin
        if (shown == limit)
          break;
        $display("  waiting: channel %0d tag %05h key %06h accepted at edge %0d", outstanding[i].channel,
                 request_txn(outstanding[i].word), request_key(outstanding[i].word), outstanding[i].accepted);
        shown++;
      end
    endfunction
  endclass

endpackage
