// Reference model of the cache at its ports
package l1d_ref_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOAD_PORTS = 4;
  localparam int TAGS = 64;
  localparam int L2_CREDITS = 8;

  // Revision under test: the final revision reads ldN_req_op as an opcode
`ifdef L1D_FINAL
  localparam bit FINAL_REVISION = 1;
`else
  localparam bit FINAL_REVISION = 0;
`endif
  localparam logic [1:0] OP_FETCH_ADD = 2'd1;

  // Bench-wide state shared by the testbench, the L2 agent and the register host
  longint      cycle_now = 0;
  int unsigned error_count = 0;
  int unsigned error_print_limit = 60;
  bit          checks_on = 0;

  // Cycles in which only the two-slot rule held a bank's replayed store back, counted where the
  // scheduler's pin monitor is bound
  bit          two_slot_monitor_bound = 0;
  int unsigned two_slot_refusals = 0;
  int unsigned atomic_rsv_meets = 0;

  // Cycles with five port registers, eleven requests before the grants and five grants to five banks,
  // counted where the scheduler's ready monitor is bound
  bit          ready_monitor_bound = 0;
  int unsigned full_grant_cycles = 0;

  // Outputs are judged only once a reset has acted
  function automatic void bench_error(string text);
    if (!checks_on) begin
      return;
    end
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("ERROR cycle %0d: %s", cycle_now, text);
    end
    if (error_count >= 100) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // Address fields
  function automatic logic [31:0] make_address(logic [16:0] tag, logic [6:0] set, logic [2:0] bank,
                                               logic [1:0] word, logic [2:0] offset);
    return {tag, set, bank, word, offset};
  endfunction

  function automatic logic [2:0] bank_of(logic [31:0] address);
    return address[7:5];
  endfunction

  // Initial memory contents, shared by L2 and the model
  function automatic logic [63:0] initial_word(logic [28:0] word);
    logic [63:0] z;
    z = {35'd0, word} * 64'h9E37_79B9_7F4A_7C15 + 64'hD1AD_0000_5EED_0001;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] initial_line(logic [26:0] line);
    logic [255:0] value;
    for (int k = 0; k < 4; k++) begin
      value[64*k +: 64] = initial_word({line, k[1:0]});
    end
    return value;
  endfunction

  function automatic logic [63:0] extract_load(logic [63:0] word, logic [2:0] offset,
                                               logic [1:0] size, logic sign);
    int          bytes;
    int          start;
    logic [63:0] shifted;
    logic [63:0] result;
    bytes = 1 << size;
    start = int'(offset) & ~(bytes - 1);
    shifted = word >> (8 * start);
    result = shifted;
    if (bytes < 8) begin
      result = shifted & ((64'd1 << (8 * bytes)) - 64'd1);
      if (sign && shifted[8 * bytes - 1]) begin
        result = result | ~((64'd1 << (8 * bytes)) - 64'd1);
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] merge_store(logic [63:0] old, logic [63:0] data, logic [7:0] mask);
    logic [63:0] merged;
    merged = old;
    for (int i = 0; i < 8; i++) begin
      if (mask[i]) begin
        merged[8*i +: 8] = data[8*i +: 8];
      end
    end
    return merged;
  endfunction

  function automatic string request_kind(bit atomic);
    if (atomic) begin
      return "atomic";
    end
    return "load";
  endfunction

  // Deterministic generator (xorshift64*), independent of the simulator's own
  class l1d_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function logic [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      if (limit <= 1) begin
        return 0;
      end
      value = next64();
      return int'(value[63:32] % limit);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef struct {
    bit          busy;
    logic [31:0] address;
    logic [1:0]  size;
    logic        sign;
    logic [63:0] expected;
    int          version;
    longint      accepted;
    bit          probe;
    bit          atomic;
    bit          slow;
  } load_record_t;

  class l1d_ref_model;
    // Memory image: words written since the last core reset, else L2's content
    logic [63:0] image [logic [28:0]];
    logic [63:0] history [logic [28:0]][$];
    int          observed [logic [28:0]];
    int          written_back [logic [28:0]];
    load_record_t loads [LOAD_PORTS][TAGS];
    bit          touched [logic [26:0]];
    int unsigned  outstanding;

    function new();
      drop_outstanding();
    endfunction

    function logic [63:0] word_value(logic [28:0] word);
      if (image.exists(word)) begin
        return image[word];
      end
      return initial_word(word);
    endfunction

    function int version_of(logic [28:0] word);
      if (history.exists(word)) begin
        return history[word].size() - 1;
      end
      return 0;
    endfunction

    function void store(logic [31:0] address, logic [63:0] data, logic [7:0] mask);
      logic [28:0] word;
      logic [63:0] old;
      word = address[31:3];
      touched[address[31:5]] = 1;
      old = word_value(word);
      if (!history.exists(word)) begin
        history[word].push_back(old);
      end
      image[word] = merge_store(old, data, mask);
      history[word].push_back(image[word]);
    endfunction

    function logic [63:0] load_value(logic [31:0] address, logic [1:0] size, logic sign);
      return extract_load(word_value(address[31:3]), address[2:0], size, sign);
    endfunction

    function bit tag_busy(int port, logic [5:0] tag);
      return loads[port][tag].busy;
    endfunction

    function bit is_atomic(logic [1:0] op);
      return FINAL_REVISION && op == OP_FETCH_ADD;
    endfunction

    // A fetch-and-add returns the whole word before the add and writes the sum at once, so the
    // requests behind it at the same edge see the sum. Bits [2:0], size and sign do not matter.
    function void accept_load(int port, logic [5:0] tag, logic [31:0] address, logic [1:0] size,
                              logic sign, bit probe, logic [1:0] op = 2'd0, logic [63:0] operand = 64'd0,
                              bit slow = 0);
      bit          atomic;
      logic [63:0] old;
      if (loads[port][tag].busy) begin
        bench_error($sformatf("bench reused tag %0d on port %0d", tag, port));
      end
      atomic = is_atomic(op);
      touched[address[31:5]] = 1;
      loads[port][tag].busy = 1;
      loads[port][tag].address = address;
      loads[port][tag].size = atomic ? 2'd3 : size;
      loads[port][tag].sign = atomic ? 1'b0 : sign;
      loads[port][tag].atomic = atomic;
      loads[port][tag].slow = slow;
      loads[port][tag].version = version_of(address[31:3]);
      if (atomic) begin
        old = word_value(address[31:3]);
        loads[port][tag].expected = old;
        store(address, old + operand, 8'hFF);
      end else begin
        loads[port][tag].expected = load_value(address, size, sign);
      end
      loads[port][tag].accepted = cycle_now + 1;
      loads[port][tag].probe = probe;
      outstanding++;
    endfunction

    // Returns the latency, or -1 for a response that no load expects
    function int respond(int port, logic [5:0] tag, logic [63:0] data);
      logic [28:0] word;
      int          latency;
      int          seen;
      if (!loads[port][tag].busy) begin
        bench_error($sformatf("port %0d response with tag %0d that has no load outstanding (data %h)",
                              port, tag, data));
        return -1;
      end
      // Both ends counted at the edge where the core samples them
      latency = int'(cycle_now + 1 - loads[port][tag].accepted);
      word = loads[port][tag].address[31:3];
      // The sum of an answered atomic is in the cache, so L2 must see it after an evict
      seen = loads[port][tag].version + (loads[port][tag].atomic ? 1 : 0);
      if (data !== loads[port][tag].expected) begin
        bench_error($sformatf("port %0d tag %0d %s %h size %0d signed %0d accepted at %0d: expected %h, seen %h",
                              port, tag, request_kind(loads[port][tag].atomic),
                              loads[port][tag].address, loads[port][tag].size,
                              loads[port][tag].sign, loads[port][tag].accepted,
                              loads[port][tag].expected, data));
      end else if (!observed.exists(word) || observed[word] < seen) begin
        observed[word] = seen;
      end
      if (loads[port][tag].slow && latency <= 7) begin
        bench_error($sformatf("port %0d tag %0d %s %h accepted at %0d answered at A+%0d, must be later than A+7",
                              port, tag, request_kind(loads[port][tag].atomic),
                              loads[port][tag].address, loads[port][tag].accepted, latency));
      end
      loads[port][tag].busy = 0;
      outstanding--;
      return latency;
    endfunction

    function void drop_outstanding();
      for (int p = 0; p < LOAD_PORTS; p++) begin
        for (int t = 0; t < TAGS; t++) begin
          loads[p][t].busy = 0;
          loads[p][t].probe = 0;
          loads[p][t].slow = 0;
        end
      end
      outstanding = 0;
    endfunction

    function void report_outstanding(longint older_than);
      for (int p = 0; p < LOAD_PORTS; p++) begin
        for (int t = 0; t < TAGS; t++) begin
          if (loads[p][t].busy && loads[p][t].accepted < older_than) begin
            bench_error($sformatf("port %0d tag %0d %s %h accepted at %0d never answered",
                                  p, t, request_kind(loads[p][t].atomic), loads[p][t].address,
                                  loads[p][t].accepted));
            loads[p][t].busy = 0;
            outstanding--;
          end
        end
      end
    endfunction

    // Oldest version not below floor whose value is seen, or -1
    function int match_version(logic [28:0] word, logic [63:0] value, int floor);
      if (!history.exists(word)) begin
        return (value === initial_word(word) || value === word_value(word)) ? 0 : -1;
      end
      for (int j = floor; j < history[word].size(); j++) begin
        if (history[word][j] === value) begin
          return j;
        end
      end
      return -1;
    endfunction

    function int floor_of(logic [28:0] word);
      int floor;
      floor = 0;
      if (observed.exists(word)) begin
        floor = observed[word];
      end
      if (written_back.exists(word) && written_back[word] > floor) begin
        floor = written_back[word];
      end
      return floor;
    endfunction

    // An evict carries, word by word, a value that the core could still see
    function void check_evict(logic [26:0] line, logic [255:0] data);
      logic [28:0] word;
      int          version;
      for (int k = 0; k < 4; k++) begin
        word = {line, k[1:0]};
        version = match_version(word, data[64*k +: 64], floor_of(word));
        if (version < 0) begin
          bench_error($sformatf("evict of line %h word %0d: data %h is no value at or after version %0d (current %h)",
                                line, k, data[64*k +: 64], floor_of(word), word_value(word)));
        end else begin
          written_back[word] = version;
        end
      end
    endfunction

    // A read from L2 must find every store that a load has already seen
    function void check_read(logic [26:0] line, logic [255:0] memory);
      logic [28:0] word;
      for (int k = 0; k < 4; k++) begin
        word = {line, k[1:0]};
        if (observed.exists(word) && match_version(word, memory[64*k +: 64], observed[word]) < 0) begin
          bench_error($sformatf("L2 read of line %h while word %0d is dirty in L1 and not written back: L2 has %h, version %0d seen by a load was %h",
                                line, k, memory[64*k +: 64], observed[word], history[word][observed[word]]));
        end
      end
    endfunction

    // After a core reset the memory is what L2 holds
    function void rebase(logic [255:0] lines [logic [26:0]]);
      image.delete();
      history.delete();
      observed.delete();
      written_back.delete();
      foreach (lines[line]) begin
        for (int k = 0; k < 4; k++) begin
          image[{line, k[1:0]}] = lines[line][64*k +: 64];
        end
      end
    endfunction
  endclass

  l1d_ref_model model;

endpackage
