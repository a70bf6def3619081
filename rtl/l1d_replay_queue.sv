// Replay queue of the scheduler
//
// Sixteen entries hold the port register requests that lost their first
// arbitration. An age matrix orders them by acceptance, and each entry keeps a
// row of same-word dependencies on the older entries it must wait for, built
// when it is written, so the wait of an entry is one masked OR. The queue also
// compares every port register with every entry to find the same-word waits of
// the port registers, and offers the oldest entry of each port.
module l1d_replay_queue
  import l1d_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [4:0]           port_reg_valid,
  input  logic [4:0][23:0]     port_reg_line,
  input  logic [4:0][7:0]      port_reg_bank,
  input  logic [4:0][1:0]      port_reg_word,
  input  logic [3:0][2:0]      port_reg_byte,
  input  logic [3:0][1:0]      port_reg_size,
  input  logic [3:0]           port_reg_signed,
  input  logic [3:0][5:0]      port_reg_tag,
  input  logic [63:0]          port_reg_data,
  input  logic [7:0]           port_reg_mask,

  input  logic [4:0]           enter,
  input  logic [4:0]           leave,

  output logic [4:0]           port_reg_wait,
  output logic [4:0]           has_entry,
  output logic [4:0][4:0]      entry_older,
  output logic [4:0]           entry_wait,
  output logic [4:0][23:0]     entry_line,
  output logic [4:0][7:0]      entry_bank,
  output logic [4:0][1:0]      entry_word,
  output logic [3:0][2:0]      entry_byte,
  output logic [3:0][1:0]      entry_size,
  output logic [3:0]           entry_signed,
  output logic [3:0][5:0]      entry_tag,
  output logic [63:0]          entry_data,
  output logic [7:0]           entry_mask,
  output logic [4:0]           entry_count
);

  localparam int N = REPLAY_ENTRIES;
  localparam int AGE_BITS = N * (N - 1) / 2;

  // Entry state
  logic [N-1:0]            valid_q;
  logic [N-1:0][4:0]       port_q;
  logic [N-1:0][23:0]      line_q;
  logic [N-1:0][7:0]       bank_q;
  logic [N-1:0][1:0]       word_q;
  logic [N-1:0][2:0]       byte_q;
  logic [N-1:0][1:0]       size_q;
  logic [N-1:0]            signed_q;
  logic [N-1:0][5:0]       tag_q;
  logic [N-1:0][63:0]      data_q;
  logic [N-1:0][7:0]       mask_q;
  logic [N-1:0][N-1:0]     depend_q;
  logic [AGE_BITS-1:0]     age_q;

  // Age matrix: older[i][j] when entry i was accepted before entry j
  logic [N-1:0][N-1:0] older;

  for (genvar i = 0; i < N; i++) begin : g_older_row
    for (genvar j = 0; j < N; j++) begin : g_older_col
      if (i < j) begin : g_upper
        assign older[i][j] = age_q[i * (2 * N - i - 1) / 2 + j - i - 1];
      end else if (i > j) begin : g_lower
        assign older[i][j] = ~age_q[j * (2 * N - j - 1) / 2 + i - j - 1];
      end else begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // Oldest entry of each port
  logic [4:0][N-1:0] port_entry;
  logic [N-1:0][4:0] older_than_port;
  logic [4:0][N-1:0] oldest;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      for (int i = 0; i < N; i++) begin
        port_entry[p][i] = valid_q[i] & port_q[i][p];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int p = 0; p < 5; p++) begin
        older_than_port[i][p] = &(~port_entry[p] | older[i] | (N'(1) << i));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      for (int i = 0; i < N; i++) begin
        oldest[p][i] = port_entry[p][i] & older_than_port[i][p];
      end
      has_entry[p] = |port_entry[p];
    end
  end

  // Order between the ports' oldest entries
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      for (int d = 0; d < 5; d++) begin
        entry_older[c][d] = 1'b0;
        for (int i = 0; i < N; i++) begin
          entry_older[c][d] = entry_older[c][d] | (oldest[c][i] & older_than_port[i][d]);
        end
      end
    end
  end

  // Same-word wait of each entry
  // A dependency bit can outlive its target: the target entry may leave and
  // be written again later. The rewritten entry is younger, so masking with
  // the age matrix drops such stale bits without clearing columns.
  logic [N-1:0] wait_vector;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      wait_vector[i] = 1'b0;
      for (int j = 0; j < N; j++) begin
        wait_vector[i] = wait_vector[i] | (depend_q[i][j] & valid_q[j] & older[j][i]);
      end
    end
  end

  // Candidate fields of each port
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      entry_wait[p] = |(oldest[p] & wait_vector);
      entry_line[p] = '0;
      entry_bank[p] = '0;
      entry_word[p] = '0;
      for (int i = 0; i < N; i++) begin
        entry_line[p] = entry_line[p] | ({24{oldest[p][i]}} & line_q[i]);
        entry_bank[p] = entry_bank[p] | ({8{oldest[p][i]}} & bank_q[i]);
        entry_word[p] = entry_word[p] | ({2{oldest[p][i]}} & word_q[i]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      entry_byte[p] = '0;
      entry_size[p] = '0;
      entry_signed[p] = 1'b0;
      entry_tag[p] = '0;
      for (int i = 0; i < N; i++) begin
        entry_byte[p] = entry_byte[p] | ({3{oldest[p][i]}} & byte_q[i]);
        entry_size[p] = entry_size[p] | ({2{oldest[p][i]}} & size_q[i]);
        entry_signed[p] = entry_signed[p] | (oldest[p][i] & signed_q[i]);
        entry_tag[p] = entry_tag[p] | ({6{oldest[p][i]}} & tag_q[i]);
      end
    end
  end

  always_comb begin
    entry_data = '0;
    entry_mask = '0;
    for (int i = 0; i < N; i++) begin
      entry_data = entry_data | ({64{oldest[4][i]}} & data_q[i]);
      entry_mask = entry_mask | ({8{oldest[4][i]}} & mask_q[i]);
    end
  end

  // Port registers against entries
  logic [4:0][N-1:0] same_word;
  logic [4:0][N-1:0] port_reg_depend;
  logic [3:0]        store_after_load;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      for (int j = 0; j < N; j++) begin
        same_word[r][j] = (port_reg_line[r] == line_q[j]) & (|(port_reg_bank[r] & bank_q[j])) & (port_reg_word[r] == word_q[j]);
        if (r == 4) begin
          port_reg_depend[r][j] = valid_q[j] & same_word[r][j];
        end else begin
          port_reg_depend[r][j] = valid_q[j] & same_word[r][j] & port_q[j][4];
        end
      end
    end
  end

  // A store waits for a load of the same cycle to its word in any port register
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      store_after_load[r] = port_reg_valid[r] & (port_reg_line[4] == port_reg_line[r]) & (|(port_reg_bank[4] & port_reg_bank[r])) & (port_reg_word[4] == port_reg_word[r]);
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      port_reg_wait[r] = |port_reg_depend[r];
    end
    port_reg_wait[4] = (|port_reg_depend[4]) | (|store_after_load);
  end

  // Allocation
  // Port r takes the r-th free entry in index order, whether or not it enters.
  // This keeps allocation off the grant path, and a lower index then always
  // belongs to the earlier port of the same cycle.
  logic [N-1:0][4:0] allocate;

  always_comb begin
    logic [4:0] rank;
    rank = 5'b00001;
    for (int i = 0; i < N; i++) begin
      allocate[i] = {5{~valid_q[i]}} & rank;
      if (!valid_q[i]) begin
        rank = {rank[3:0], 1'b0};
      end
    end
  end

  // An allocated entry loads its fields whenever its port register is valid,
  // granted or not, so the clock gates see an early enable. Only the valid
  // bit and the age matrix wait for the grant.
  logic [N-1:0] load;
  logic [N-1:0] load_store;
  logic [N-1:0] write;
  logic [N-1:0] remove;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      load[i] = |(allocate[i] & port_reg_valid);
      load_store[i] = allocate[i][4] & port_reg_valid[4];
      write[i] = |(allocate[i] & enter);
      remove[i] = 1'b0;
      for (int p = 0; p < 5; p++) begin
        remove[i] = remove[i] | (oldest[p][i] & leave[p]);
      end
    end
  end

  // Dependency row of a new entry
  logic [N-1:0] store_depend_new;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      store_depend_new[j] = |(allocate[j][3:0] & store_after_load);
    end
  end

  // Valid bits and age matrix
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~remove) | write;
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_age_row
    for (genvar j = i + 1; j < N; j++) begin : g_age_col
      always_ff @(posedge clk) begin
        if (write[j]) begin
          age_q[i * (2 * N - i - 1) / 2 + j - i - 1] <= 1'b1;
        end else if (write[i]) begin
          age_q[i * (2 * N - i - 1) / 2 + j - i - 1] <= 1'b0;
        end
      end
    end
  end

  // Entry fields
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic entry_clk;
    logic [23:0] line_new;
    logic [7:0]  bank_new;
    logic [1:0]  word_new;
    logic [2:0]  byte_new;
    logic [1:0]  size_new;
    logic        signed_new;
    logic [5:0]  tag_new;
    logic [N-1:0] depend_new;

    l1d_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_comb begin
      line_new = '0;
      bank_new = '0;
      word_new = '0;
      depend_new = '0;
      for (int r = 0; r < 5; r++) begin
        line_new = line_new | ({24{allocate[i][r]}} & port_reg_line[r]);
        bank_new = bank_new | ({8{allocate[i][r]}} & port_reg_bank[r]);
        word_new = word_new | ({2{allocate[i][r]}} & port_reg_word[r]);
        depend_new = depend_new | ({N{allocate[i][r]}} & port_reg_depend[r]);
      end
      depend_new = depend_new | ({N{allocate[i][4]}} & store_depend_new);
      byte_new = '0;
      size_new = '0;
      signed_new = 1'b0;
      tag_new = '0;
      for (int r = 0; r < 4; r++) begin
        byte_new = byte_new | ({3{allocate[i][r]}} & port_reg_byte[r]);
        size_new = size_new | ({2{allocate[i][r]}} & port_reg_size[r]);
        signed_new = signed_new | (allocate[i][r] & port_reg_signed[r]);
        tag_new = tag_new | ({6{allocate[i][r]}} & port_reg_tag[r]);
      end
    end

    logic [4:0]   port_reg;
    logic [23:0]  line_reg;
    logic [7:0]   bank_reg;
    logic [1:0]   word_reg;
    logic [2:0]   byte_reg;
    logic [1:0]   size_reg;
    logic         signed_reg;
    logic [5:0]   tag_reg;
    logic [N-1:0] depend_reg;

    always_ff @(posedge entry_clk) begin
      port_reg <= allocate[i];
      line_reg <= line_new;
      bank_reg <= bank_new;
      word_reg <= word_new;
      byte_reg <= byte_new;
      size_reg <= size_new;
      signed_reg <= signed_new;
      tag_reg <= tag_new;
      depend_reg <= depend_new;
    end

    assign port_q[i] = port_reg;
    assign line_q[i] = line_reg;
    assign bank_q[i] = bank_reg;
    assign word_q[i] = word_reg;
    assign byte_q[i] = byte_reg;
    assign size_q[i] = size_reg;
    assign signed_q[i] = signed_reg;
    assign tag_q[i] = tag_reg;
    assign depend_q[i] = depend_reg;

    // The store port takes the fifth free entry, so entries 0 to 3 never
    // hold a store and have no store fields.
    if (i >= 4) begin : g_store_fields
      logic        store_clk;
      logic [63:0] data_reg;
      logic [7:0]  mask_reg;

      l1d_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (load_store[i]),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
      );

      always_ff @(posedge store_clk) begin
        data_reg <= port_reg_data;
        mask_reg <= port_reg_mask;
      end

      assign data_q[i] = data_reg;
      assign mask_q[i] = mask_reg;
    end else begin : g_no_store_fields
      assign data_q[i] = '0;
      assign mask_q[i] = '0;
    end
  end

  // Occupancy
  always_comb begin
    entry_count = '0;
    for (int i = 0; i < N; i++) begin
      entry_count = entry_count + 5'(valid_q[i]);
    end
  end

endmodule
