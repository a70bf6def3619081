// Cache bank: tag and data arrays, request queue and miss handling
//
// A request addresses the tag SRAM in T and compares its tags in C, where a hit
// reads the line (a store reads its word, merges in D and writes in the next
// cycle) and anything else takes a request queue entry. A miss owns a fill
// buffer and holds its set open until its entry retires. Victim reads and fill
// writes run in slots reserved two cycles ahead, and queue entries come back to
// the scheduler as replay offers, oldest ready entry first.
module l1d_bank
  import l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   way_lock,

  input  logic         req_valid,
  input  logic         req_replay,
  input  logic         req_store,
  input  logic [23:0]  req_line,
  input  logic [1:0]   req_word,
  input  logic [3:0]   req_load,
  input  logic [23:0]  req_tag,
  input  logic [19:0]  req_offset,
  input  logic [7:0]   req_size,
  input  logic [3:0]   req_signed,
  input  logic [63:0]  req_data,
  input  logic [7:0]   req_mask,

  output logic [1:0]   credit,
  output logic         rsv_now,
  output logic         rsv_next,
  output logic         replay_valid,
  output logic [2:0]   replay_port,
  output logic [5:0]   replay_tag,
  output logic [4:0]   replay_offset,
  output logic [1:0]   replay_size,
  output logic         replay_signed,
  output logic         replay_two_slot,
  output logic         line_valid,
  output logic [255:0] line_data,

  output logic         l2_valid,
  output logic         l2_write,
  output logic [23:0]  l2_line,
  output logic         l2_buffer,
  output logic [255:0] l2_data,
  input  logic         l2_accept,

  input  logic         fill_valid,
  input  logic         fill_buffer,
  input  logic [255:0] fill_data,

  output logic         miss_event
);

  localparam int DEPTH = BANK_QUEUE_DEPTH;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int SETS = 128;

  typedef logic [INDEX_WIDTH-1:0] index_t;

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_VICTIM,
    BUFFER_VICTIM_BUSY,
    BUFFER_EVICT,
    BUFFER_READ,
    BUFFER_WAIT,
    BUFFER_FILL,
    BUFFER_FILL_BUSY
  } buffer_state_t;

  // Pipeline registers
  logic         c_valid;
  logic         c_replay;
  index_t       c_index;
  logic         c_store;
  logic [3:0]   c_loads;
  logic [23:0]  c_line;
  logic [1:0]   c_word;
  logic [DEPTH-1:0] c_match_line;
  logic [DEPTH-1:0] c_match_set;

  logic         d_valid;
  index_t       d_index;
  logic         d_load_hit;
  logic         d_store_hit;
  logic [7:0]   d_address;
  logic [1:0]   d_word;

  // Reserved slots by stage (rsv_next, rsv_now, T, C, D)
  logic [4:0]   rsv_valid;
  logic [4:0]   rsv_fill;
  logic [4:0]   rsv_buffer;

  // Set state
  logic [SETS-1:0] way0_valid;
  logic [SETS-1:0] way1_valid;
  logic [SETS-1:0] way0_dirty;
  logic [SETS-1:0] way1_dirty;
  logic [SETS-1:0] set_lru;

  // Request queue control
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_owner;
  logic [DEPTH-1:0] entry_filled;
  logic [DEPTH-1:0] entry_buffer_wait;
  logic [DEPTH-1:0] entry_store;
  logic [3:0]       entry_loads [DEPTH];
  logic [DEPTH-1:0] entry_line_dep [DEPTH];
  logic [DEPTH-1:0] entry_set_dep [DEPTH];
  logic [DEPTH-1:0] entry_older [DEPTH];

  logic [DEPTH-1:0] entry_valid_next;
  logic [DEPTH-1:0] entry_owner_next;
  logic [DEPTH-1:0] entry_filled_next;
  logic [DEPTH-1:0] entry_buffer_wait_next;
  logic [DEPTH-1:0] entry_store_next;
  logic [3:0]       entry_loads_next [DEPTH];
  logic [DEPTH-1:0] entry_line_dep_next [DEPTH];
  logic [DEPTH-1:0] entry_set_dep_next [DEPTH];
  logic [DEPTH-1:0] entry_older_next [DEPTH];

  // Request queue payload
  logic [23:0]  entry_line [DEPTH];
  logic [1:0]   entry_word [DEPTH];
  logic [63:0]  entry_data [DEPTH];
  logic [7:0]   entry_mask [DEPTH];
  logic [23:0]  entry_tag [DEPTH];
  logic [19:0]  entry_offset [DEPTH];
  logic [7:0]   entry_size [DEPTH];
  logic [3:0]   entry_signed [DEPTH];

  // Entry fields selected by index
  logic         c_entry_owner;
  logic [3:0]   c_entry_loads;
  logic         c_entry_store;
  logic [23:0]  pick_line;
  logic [1:0]   pick_word;
  logic [23:0]  pick_tag;
  logic [19:0]  pick_offset;
  logic [7:0]   pick_size;
  logic [3:0]   pick_signed;

  // Fill and evict buffers
  buffer_state_t buffer_state [2];
  buffer_state_t buffer_state_next [2];
  logic [23:0]  buffer_line [2];
  logic         buffer_way [2];
  logic [16:0]  buffer_tag0 [2];
  logic [16:0]  buffer_tag1 [2];
  index_t       buffer_entry [2];
  logic [255:0] buffer_data [2];
  logic [255:0] evict_data [2];

  // Replay offer
  index_t       offer_index;
  logic [23:0]  offer_line;
  logic [1:0]   offer_word;

  // SRAM ports
  logic         tag_enable;
  logic         tag_write;
  logic [6:0]   tag_address;
  logic [63:0]  tag_write_data;
  logic [63:0]  tag_read_data;
  logic [3:0]   data_enable;
  logic [3:0]   data_write;
  logic [7:0]   data_address [4];
  logic [63:0]  data_write_data [4];
  logic [63:0]  data_read_data [4];

  // T stage

  logic         t_replay;
  logic         t_new;
  logic [3:0]   offer_loads;
  logic         offer_store;
  logic [23:0]  t_line;
  index_t       t_index;
  logic [DEPTH-1:0] entry_blocked;
  index_t       alloc_index;
  logic [DEPTH-1:0] entry_live;
  logic [DEPTH-1:0] t_match_line;
  logic [DEPTH-1:0] t_match_set;

  assign t_replay = req_valid & req_replay;
  assign t_new = req_valid & ~req_replay;
  assign offer_store = replay_port[2];
  assign offer_loads = replay_port[2] ? 4'b0000 : 4'b0001 << replay_port[1:0];
  assign t_line = req_replay ? offer_line : req_line;
  assign t_index = req_replay ? offer_index : alloc_index;

  // Free entry for a new request. The entries of the requests in C and D stay
  // blocked, because C may still take its entry and a store in D reads its data there.
  always_comb begin
    entry_blocked = entry_valid;
    for (int i = 0; i < DEPTH; i++) begin
      if (c_valid && !c_replay && c_index == index_t'(i)) begin
        entry_blocked[i] = 1'b1;
      end
      if (d_valid && d_index == index_t'(i)) begin
        entry_blocked[i] = 1'b1;
      end
    end
    alloc_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_blocked[i]) begin
        alloc_index = index_t'(i);
      end
    end
  end

  // Line and set match against the queue and the request in C
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_live[i] = entry_valid[i] | (c_valid & ~c_replay & (c_index == index_t'(i)));
      t_match_line[i] = entry_live[i] & (entry_line[i] == t_line);
      t_match_set[i] = entry_live[i] & (entry_line[i][6:0] == t_line[6:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= req_valid;
    end
    c_replay <= req_replay;
    c_index <= t_index;
    c_store <= req_replay ? offer_store : req_store;
    c_loads <= req_replay ? offer_loads : req_load;
    c_line <= t_line;
    c_word <= req_replay ? offer_word : req_word;
    c_match_line <= t_match_line;
    c_match_set <= t_match_set;
  end

  // Entry payload, written in T into the free entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [23:0] line_q;
    logic [1:0]  word_q;
    logic [63:0] data_q;
    logic [7:0]  mask_q;
    logic [23:0] tag_q;
    logic [19:0] offset_q;
    logic [7:0]  size_q;
    logic [3:0]  signed_q;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (t_new & (alloc_index == index_t'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      line_q <= req_line;
      word_q <= req_word;
      data_q <= req_data;
      mask_q <= req_mask;
      tag_q <= req_tag;
      offset_q <= req_offset;
      size_q <= req_size;
      signed_q <= req_signed;
    end

    assign entry_line[i] = line_q;
    assign entry_word[i] = word_q;
    assign entry_data[i] = data_q;
    assign entry_mask[i] = mask_q;
    assign entry_tag[i] = tag_q;
    assign entry_offset[i] = offset_q;
    assign entry_size[i] = size_q;
    assign entry_signed[i] = signed_q;
  end

  // Tag SRAM: lookup in T, fill write in the T of a reserved slot
  logic         fill_tag_buffer;
  logic [16:0]  fill_new_tag;

  assign fill_tag_buffer = rsv_buffer[2];
  assign fill_new_tag = buffer_line[fill_tag_buffer][23:7];
  assign tag_write = rsv_valid[2] & rsv_fill[2];
  assign tag_enable = req_valid | tag_write;
  assign tag_address = tag_write ? buffer_line[fill_tag_buffer][6:0] : t_line[6:0];

  // The tag SRAM has no write mask, so the fill rewrites the other way with
  // the tag read at the miss. No other miss can be open in the set meanwhile.
  always_comb begin
    tag_write_data = '0;
    if (buffer_way[fill_tag_buffer]) begin
      tag_write_data[16:0] = buffer_tag0[fill_tag_buffer];
      tag_write_data[48:32] = fill_new_tag;
    end else begin
      tag_write_data[16:0] = fill_new_tag;
      tag_write_data[48:32] = buffer_tag1[fill_tag_buffer];
    end
  end

  l1d_sram_128x64 u_tag (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  // C stage

  logic [6:0]   c_set;
  logic [16:0]  c_tag;
  logic [16:0]  read_tag0;
  logic [16:0]  read_tag1;
  logic         c_valid0;
  logic         c_valid1;
  logic         c_dirty0;
  logic         c_dirty1;
  logic         c_hit0;
  logic         c_hit1;
  logic         c_hit;
  logic         c_way;
  logic [DEPTH-1:0] c_self;
  logic [DEPTH-1:0] c_line_dep;
  logic [DEPTH-1:0] c_set_owners;
  logic         c_join;
  logic         c_set_open;
  logic         c_perform;
  logic         c_miss;
  logic         c_owner_replay;
  logic         c_start_miss;
  logic         c_enqueue;
  logic         c_retire;
  logic [3:0]   c_loads_left;
  logic         c_store_left;
  logic         victim_way;
  logic         victim_dirty;
  logic [1:0]   buffer_free;
  logic         buffer_free_any;
  logic         alloc_buffer;

  assign c_set = c_line[6:0];
  assign c_tag = c_line[23:7];
  assign read_tag0 = tag_read_data[16:0];
  assign read_tag1 = tag_read_data[48:32];
  assign c_valid0 = way0_valid[c_set];
  assign c_valid1 = way1_valid[c_set];
  assign c_dirty0 = way0_dirty[c_set];
  assign c_dirty1 = way1_dirty[c_set];
  assign c_hit0 = c_valid0 & (read_tag0 == c_tag);
  assign c_hit1 = c_valid1 & (read_tag1 == c_tag);
  assign c_hit = c_hit0 | c_hit1;
  assign c_way = c_hit1;

  assign c_self = DEPTH'(1) << c_index;
  assign c_line_dep = c_match_line & entry_valid;
  assign c_set_owners = c_match_set & entry_valid & entry_owner & ~c_self;

  // A new request to a line that is queued (or was in C just ahead) joins the
  // queue behind it even when the line is present, which keeps line order.
  assign c_join = ~c_replay & (|c_line_dep);
  assign c_set_open = |c_set_owners;
  assign c_perform = c_valid & ~c_join & c_hit;
  assign c_miss = c_valid & ~c_join & ~c_hit;

  // Entry of the request in C
  // Selects by comparison give 0 for an index past the last entry, which a
  // queue of other than a power of two leaves unused, instead of an unknown.
  always_comb begin
    c_entry_owner = 1'b0;
    c_entry_loads = '0;
    c_entry_store = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (c_index == index_t'(i)) begin
        c_entry_owner = entry_owner[i];
        c_entry_loads = entry_loads[i];
        c_entry_store = entry_store[i];
      end
    end
  end

  // An owner whose fill is not yet written can still have a second load
  // replay on its way. That replay misses and leaves the entry as it is.
  assign c_owner_replay = c_replay & c_entry_owner;
  assign c_start_miss = c_miss & ~c_owner_replay & ~c_set_open & buffer_free_any;
  assign c_enqueue = c_valid & ~c_replay & ~c_perform;
  assign c_loads_left = c_entry_loads & ~c_loads;
  assign c_store_left = c_entry_store & ~c_store;
  assign c_retire = c_perform & c_replay & ~(|c_loads_left) & ~c_store_left;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      buffer_free[f] = buffer_state[f] == BUFFER_FREE;
    end
  end

  assign buffer_free_any = |buffer_free;
  assign alloc_buffer = ~buffer_free[0];

  // Victim: never a locked way, then an invalid way, then LRU
  always_comb begin
    if (way_lock == 2'd1) begin
      victim_way = 1'b1;
    end else if (way_lock == 2'd2) begin
      victim_way = 1'b0;
    end else if (!c_valid0) begin
      victim_way = 1'b0;
    end else if (!c_valid1) begin
      victim_way = 1'b1;
    end else begin
      victim_way = set_lru[c_set];
    end
  end

  assign victim_dirty = victim_way ? (c_valid1 & c_dirty1) : (c_valid0 & c_dirty0);

  // Set state update, one change a cycle
  logic         fill_write;
  logic         rsv_c_buffer;
  logic [6:0]   fill_set;

  assign fill_write = rsv_valid[3] & rsv_fill[3];
  assign rsv_c_buffer = rsv_buffer[3];
  assign fill_set = buffer_line[rsv_c_buffer][6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      way0_valid <= '0;
      way1_valid <= '0;
    end else if (c_start_miss) begin
      if (victim_way) begin
        way1_valid[c_set] <= 1'b0;
      end else begin
        way0_valid[c_set] <= 1'b0;
      end
    end else if (fill_write) begin
      if (buffer_way[rsv_c_buffer]) begin
        way1_valid[fill_set] <= 1'b1;
      end else begin
        way0_valid[fill_set] <= 1'b1;
      end
    end
  end

  // Dirty and LRU change in C, so a miss two slots behind a store hit sees them
  always_ff @(posedge clk) begin
    if (c_start_miss) begin
      if (victim_way) begin
        way1_dirty[c_set] <= 1'b0;
      end else begin
        way0_dirty[c_set] <= 1'b0;
      end
    end else if (c_perform && c_store) begin
      if (c_way) begin
        way1_dirty[c_set] <= 1'b1;
      end else begin
        way0_dirty[c_set] <= 1'b1;
      end
    end
    if (c_perform) begin
      set_lru[c_set] <= ~c_way;
    end
  end

  // Credit, line and miss event registers
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 2'd0;
      miss_event <= 1'b0;
      d_valid <= 1'b0;
      d_load_hit <= 1'b0;
      d_store_hit <= 1'b0;
    end else begin
      credit <= {1'b0, (c_perform & ~c_replay) | c_retire};
      miss_event <= l2_accept & ~l2_write;
      d_valid <= c_valid;
      d_load_hit <= c_perform & (|c_loads);
      d_store_hit <= c_perform & c_store;
    end
    d_index <= c_index;
    d_address <= {c_set, c_way};
    d_word <= c_word;
  end

  // Request queue state

  index_t       fill_entry;

  assign fill_entry = buffer_entry[rsv_c_buffer];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_valid_next[i] = entry_valid[i];
      entry_owner_next[i] = entry_owner[i];
      entry_filled_next[i] = entry_filled[i];
      entry_buffer_wait_next[i] = entry_buffer_wait[i];
      entry_store_next[i] = entry_store[i];
      entry_loads_next[i] = entry_loads[i];
      entry_line_dep_next[i] = entry_line_dep[i];
      entry_set_dep_next[i] = entry_set_dep[i];
      entry_older_next[i] = entry_older[i];

      // a retiring entry no longer holds back the others
      if (c_retire) begin
        entry_line_dep_next[i] = entry_line_dep[i] & ~c_self;
        entry_set_dep_next[i] = entry_set_dep[i] & ~c_self;
      end

      // a new entry is younger than every other
      if (c_enqueue) begin
        entry_older_next[i] = entry_older[i] & ~c_self;
      end

      if (c_enqueue && c_index == index_t'(i)) begin
        entry_valid_next[i] = 1'b1;
        entry_owner_next[i] = c_start_miss;
        entry_filled_next[i] = 1'b0;
        entry_buffer_wait_next[i] = c_miss & ~c_set_open & ~buffer_free_any;
        entry_store_next[i] = c_store;
        entry_loads_next[i] = c_loads;
        entry_line_dep_next[i] = c_line_dep;
        entry_set_dep_next[i] = c_miss ? c_set_owners : '0;
        entry_older_next[i] = entry_valid;
      end

      if (c_valid && c_replay && c_index == index_t'(i)) begin
        if (c_perform) begin
          entry_loads_next[i] = entry_loads[i] & ~c_loads;
          entry_store_next[i] = entry_store[i] & ~c_store;
          if (c_retire) begin
            entry_valid_next[i] = 1'b0;
            entry_owner_next[i] = 1'b0;
          end
        end else if (!entry_owner[i]) begin
          if (c_set_open) begin
            entry_set_dep_next[i] = c_set_owners;
            entry_buffer_wait_next[i] = 1'b0;
          end else if (!buffer_free_any) begin
            entry_buffer_wait_next[i] = 1'b1;
          end else begin
            entry_owner_next[i] = 1'b1;
            entry_filled_next[i] = 1'b0;
            entry_buffer_wait_next[i] = 1'b0;
          end
        end
      end

      if (fill_write && fill_entry == index_t'(i)) begin
        entry_filled_next[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
    entry_owner <= entry_owner_next;
    entry_filled <= entry_filled_next;
    entry_buffer_wait <= entry_buffer_wait_next;
    entry_store <= entry_store_next;
    entry_loads <= entry_loads_next;
    entry_line_dep <= entry_line_dep_next;
    entry_set_dep <= entry_set_dep_next;
    entry_older <= entry_older_next;
  end

  // Replay offer

  logic [3:0]   open_loads [DEPTH];
  logic [DEPTH-1:0] open_store;
  logic [3:0]   c_busy_loads [DEPTH];
  logic [DEPTH-1:0] c_busy_store;
  logic [DEPTH-1:0] entry_waits;
  logic [DEPTH-1:0] entry_ready;
  logic [DEPTH-1:0] entry_first;
  logic [2:0]   entry_port [DEPTH];
  logic         offer_any;
  index_t       offer_pick;
  logic [2:0]   offer_port_pick;
  logic         offer_load;

  // The replay entering C next cycle, registered here to keep it off the offer path
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      c_busy_loads[i] <= (t_replay && offer_index == index_t'(i)) ? offer_loads : 4'b0000;
      c_busy_store[i] <= t_replay & (offer_index == index_t'(i)) & offer_store;
    end
  end

  // Requests of an entry already in T or C are not offered again. The offer
  // on the pins is left out whether or not it is granted now, because the
  // register only reloads when it is, and this keeps the pin off the path.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      open_loads[i] = entry_loads[i] & ~c_busy_loads[i];
      open_store[i] = entry_store[i] & ~c_busy_store[i];
      if (replay_valid && offer_index == index_t'(i)) begin
        open_loads[i] = open_loads[i] & ~offer_loads;
        open_store[i] = open_store[i] & ~offer_store;
      end
      entry_waits[i] = entry_owner[i] ? ~entry_filled[i] : (entry_buffer_wait[i] & ~buffer_free_any);
      entry_ready[i] = entry_valid[i]
                     & ((|open_loads[i]) | open_store[i])
                     & ~(|entry_line_dep[i])
                     & ~(|entry_set_dep[i])
                     & ~entry_waits[i];
      entry_port[i] = 3'd4;
      for (int p = 3; p >= 0; p--) begin
        if (open_loads[i][p]) begin
          entry_port[i] = 3'(p);
        end
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      entry_first[i] = entry_ready[i] & ~(|(entry_ready & entry_older[i]));
    end
  end

  // Oldest ready entry, and its lowest load port (or its store)
  always_comb begin
    offer_pick = '0;
    offer_port_pick = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_first[i]) begin
        offer_pick = offer_pick | index_t'(i);
        offer_port_pick = offer_port_pick | entry_port[i];
      end
    end
  end

  assign offer_any = |entry_ready;

  // An offer stays on the pins until the scheduler grants it
  assign offer_load = ~replay_valid | t_replay;

  // The port and two_slot bits are reset so that no control output is unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
      replay_port <= 3'd0;
      replay_two_slot <= 1'b0;
    end else if (offer_load) begin
      replay_valid <= offer_any;
      replay_port <= offer_port_pick;
      replay_two_slot <= offer_port_pick[2];
    end
  end

  logic offer_clock;

  l1d_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_load & offer_any),
    .test_enable (scan_en),
    .gated_clk   (offer_clock)
  );

  // Entry of the offer
  always_comb begin
    pick_line = '0;
    pick_word = '0;
    pick_tag = '0;
    pick_offset = '0;
    pick_size = '0;
    pick_signed = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (offer_pick == index_t'(i)) begin
        pick_line = entry_line[i];
        pick_word = entry_word[i];
        pick_tag = entry_tag[i];
        pick_offset = entry_offset[i];
        pick_size = entry_size[i];
        pick_signed = entry_signed[i];
      end
    end
  end

  always_ff @(posedge offer_clock) begin
    offer_index <= offer_pick;
    offer_line <= pick_line;
    offer_word <= pick_word;
    replay_tag <= pick_tag[6 * offer_port_pick[1:0] +: 6];
    replay_offset <= pick_offset[5 * offer_port_pick[1:0] +: 5];
    replay_size <= pick_size[2 * offer_port_pick[1:0] +: 2];
    replay_signed <= pick_signed[offer_port_pick[1:0]];
  end

  // Fill and evict buffers

  logic [1:0]   rsv_want_victim;
  logic [1:0]   rsv_want_fill;
  logic         rsv_pick;
  logic         rsv_pick_valid;
  logic         rsv_pick_fill;
  logic [1:0]   l2_candidate;
  logic         l2_pick;
  logic         victim_capture;
  logic         victim_buffer;
  logic [16:0]  victim_tag;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      rsv_want_victim[f] = buffer_state[f] == BUFFER_VICTIM;
      rsv_want_fill[f] = buffer_state[f] == BUFFER_FILL;
      l2_candidate[f] = (buffer_state[f] == BUFFER_EVICT) | (buffer_state[f] == BUFFER_READ);
    end
  end

  // Reserve victim reads ahead of fill writes, so reads reach L2 sooner
  always_comb begin
    rsv_pick_valid = 1'b1;
    rsv_pick_fill = 1'b0;
    rsv_pick = 1'b0;
    if (rsv_want_victim[0]) begin
      rsv_pick = 1'b0;
    end else if (rsv_want_victim[1]) begin
      rsv_pick = 1'b1;
    end else if (rsv_want_fill[0]) begin
      rsv_pick_fill = 1'b1;
      rsv_pick = 1'b0;
    end else if (rsv_want_fill[1]) begin
      rsv_pick_fill = 1'b1;
      rsv_pick = 1'b1;
    end else begin
      rsv_pick_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsv_valid <= '0;
    end else begin
      rsv_valid <= {rsv_valid[3:0], rsv_pick_valid};
    end
    rsv_fill <= {rsv_fill[3:0], rsv_pick_fill};
    rsv_buffer <= {rsv_buffer[3:0], rsv_pick};
  end

  assign rsv_next = rsv_valid[0];
  assign rsv_now = rsv_valid[1];

  assign victim_capture = rsv_valid[4] & ~rsv_fill[4];
  assign victim_buffer = rsv_buffer[4];

  // L2 requests, one at a time, with each buffer's evict ahead of its read
  assign l2_pick = ~l2_candidate[0];
  assign l2_valid = |l2_candidate;
  assign l2_write = buffer_state[l2_pick] == BUFFER_EVICT;
  assign l2_buffer = l2_pick;
  assign l2_data = evict_data[l2_pick];
  assign victim_tag = buffer_way[l2_pick] ? buffer_tag1[l2_pick] : buffer_tag0[l2_pick];
  assign l2_line = l2_write ? {victim_tag, buffer_line[l2_pick][6:0]} : buffer_line[l2_pick];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      buffer_state_next[f] = buffer_state[f];
      case (buffer_state[f])
        BUFFER_FREE: begin
          if (c_start_miss && alloc_buffer == 1'(f)) begin
            buffer_state_next[f] = victim_dirty ? BUFFER_VICTIM : BUFFER_READ;
          end
        end
        BUFFER_VICTIM: begin
          if (rsv_pick_valid && rsv_pick == 1'(f)) begin
            buffer_state_next[f] = BUFFER_VICTIM_BUSY;
          end
        end
        BUFFER_VICTIM_BUSY: begin
          if (victim_capture && victim_buffer == 1'(f)) begin
            buffer_state_next[f] = BUFFER_EVICT;
          end
        end
        BUFFER_EVICT: begin
          if (l2_accept && l2_pick == 1'(f)) begin
            buffer_state_next[f] = BUFFER_READ;
          end
        end
        BUFFER_READ: begin
          if (l2_accept && l2_pick == 1'(f)) begin
            buffer_state_next[f] = BUFFER_WAIT;
          end
        end
        BUFFER_WAIT: begin
          if (fill_valid && fill_buffer == 1'(f)) begin
            buffer_state_next[f] = BUFFER_FILL;
          end
        end
        BUFFER_FILL: begin
          if (rsv_pick_valid && rsv_pick == 1'(f)) begin
            buffer_state_next[f] = BUFFER_FILL_BUSY;
          end
        end
        default: begin
          if (fill_write && rsv_c_buffer == 1'(f)) begin
            buffer_state_next[f] = BUFFER_FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      if (rst) begin
        buffer_state[f] <= BUFFER_FREE;
      end else begin
        buffer_state[f] <= buffer_state_next[f];
      end
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_buffer
    logic miss_clock;
    logic fill_clock;
    logic evict_clock;

    l1d_clock_gate u_miss_gate (
      .clk         (clk),
      .enable      (c_start_miss & (alloc_buffer == 1'(f))),
      .test_enable (scan_en),
      .gated_clk   (miss_clock)
    );

    l1d_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_valid & (fill_buffer == 1'(f)) & (buffer_state[f] == BUFFER_WAIT)),
      .test_enable (scan_en),
      .gated_clk   (fill_clock)
    );

    l1d_clock_gate u_evict_gate (
      .clk         (clk),
      .enable      (victim_capture & (victim_buffer == 1'(f))),
      .test_enable (scan_en),
      .gated_clk   (evict_clock)
    );

    logic [23:0]  line_q;
    logic         way_q;
    logic [16:0]  tag0_q;
    logic [16:0]  tag1_q;
    index_t       entry_q;
    logic [255:0] fill_q;
    logic [255:0] evict_q;

    always_ff @(posedge miss_clock) begin
      line_q <= c_line;
      way_q <= victim_way;
      tag0_q <= read_tag0;
      tag1_q <= read_tag1;
      entry_q <= c_index;
    end

    always_ff @(posedge fill_clock) begin
      fill_q <= fill_data;
    end

    always_ff @(posedge evict_clock) begin
      evict_q <= {data_read_data[3], data_read_data[2], data_read_data[1], data_read_data[0]};
    end

    assign buffer_line[f] = line_q;
    assign buffer_way[f] = way_q;
    assign buffer_tag0[f] = tag0_q;
    assign buffer_tag1[f] = tag1_q;
    assign buffer_entry[f] = entry_q;
    assign buffer_data[f] = fill_q;
    assign evict_data[f] = evict_q;
  end

  // Data SRAMs
  //
  // A store reads its word in C, and D merges the mask's bytes straight from
  // the SRAM output and writes the word back in the slot the store also holds.

  logic [7:0]   fill_address;
  logic [63:0]  d_data;
  logic [7:0]   d_mask;
  logic [7:0]   c_address;

  assign fill_address = {buffer_line[rsv_c_buffer][6:0], buffer_way[rsv_c_buffer]};
  assign c_address = {c_set, c_way};
  always_comb begin
    d_data = '0;
    d_mask = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (d_index == index_t'(i)) begin
        d_data = entry_data[i];
        d_mask = entry_mask[i];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_data
    logic store_write;
    logic request_read;
    logic [63:0] merged;

    assign store_write = d_store_hit & (d_word == 2'(k));
    assign request_read = c_valid & ((|c_loads) | (c_store & (c_word == 2'(k))));

    for (genvar b = 0; b < 8; b++) begin : g_byte
      assign merged[8 * b +: 8] = d_mask[b] ? d_data[8 * b +: 8] : data_read_data[k][8 * b +: 8];
    end

    assign data_enable[k] = store_write | rsv_valid[3] | request_read;
    assign data_write[k] = store_write | fill_write;
    assign data_address[k] = store_write ? d_address : (rsv_valid[3] ? fill_address : c_address);
    assign data_write_data[k] = fill_write ? buffer_data[rsv_buffer[3]][64 * k +: 64] : merged;
  end

  l1d_sram_256x64 u_data0 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (data_write[0]),
    .address    (data_address[0]),
    .write_data (data_write_data[0]),
    .read_data  (data_read_data[0])
  );

  l1d_sram_256x64 u_data1 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (data_write[1]),
    .address    (data_address[1]),
    .write_data (data_write_data[1]),
    .read_data  (data_read_data[1])
  );

  l1d_sram_256x64 u_data2 (
    .clk        (clk),
    .enable     (data_enable[2]),
    .write      (data_write[2]),
    .address    (data_address[2]),
    .write_data (data_write_data[2]),
    .read_data  (data_read_data[2])
  );

  l1d_sram_256x64 u_data3 (
    .clk        (clk),
    .enable     (data_enable[3]),
    .write      (data_write[3]),
    .address    (data_address[3]),
    .write_data (data_write_data[3]),
    .read_data  (data_read_data[3])
  );

  // Line register

  logic line_clock;

  l1d_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (d_load_hit),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= d_load_hit;
    end
  end

  always_ff @(posedge line_clock) begin
    line_data <= {data_read_data[3], data_read_data[2], data_read_data[1], data_read_data[0]};
  end

endmodule
