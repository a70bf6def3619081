Made by eco/make_patch.sh from c282abb (base) to 8a59b59 (final); apply with patch -p1 in the repository root.

diff --git a/rtl/l1d_bank.sv b/rtl/l1d_bank.sv
index ab64960..064c41a 100644
--- a/rtl/l1d_bank.sv
+++ b/rtl/l1d_bank.sv
@@ -1,8 +1,8 @@
 // Cache bank: tag and data arrays, request queue and miss handling
 //
 // A request addresses the tag SRAM in T and compares its tags in C, where a hit
-// reads the line (a store reads its word, merges in D and writes in the next
-// cycle) and anything else takes a request queue entry. A miss owns a fill
+// reads the line (a store or an atomic reads its word, merges or adds in D and
+// writes in the next cycle) and anything else takes a request queue entry. A miss owns a fill
 // buffer and holds its set open until its entry retires. Victim reads and fill
 // writes run in slots reserved two cycles ahead, and queue entries come back to
 // the scheduler as replay offers, oldest ready entry first.
@@ -17,6 +17,7 @@ module l1d_bank
   input  logic         req_valid,
   input  logic         req_replay,
   input  logic         req_store,
+  input  logic [1:0]   req_op,
   input  logic [23:0]  req_line,
   input  logic [1:0]   req_word,
   input  logic [3:0]   req_load,
@@ -76,6 +77,7 @@ module l1d_bank
   logic         c_replay;
   index_t       c_index;
   logic         c_store;
+  logic         c_atomic;
   logic [3:0]   c_loads;
   logic [23:0]  c_line;
   logic [1:0]   c_word;
@@ -86,6 +88,7 @@ module l1d_bank
   index_t       d_index;
   logic         d_load_hit;
   logic         d_store_hit;
+  logic         d_atomic_hit;
   logic [7:0]   d_address;
   logic [1:0]   d_word;
 
@@ -107,6 +110,7 @@ module l1d_bank
   logic [DEPTH-1:0] entry_filled;
   logic [DEPTH-1:0] entry_buffer_wait;
   logic [DEPTH-1:0] entry_store;
+  logic [DEPTH-1:0] entry_atomic;
   logic [3:0]       entry_loads [DEPTH];
   logic [DEPTH-1:0] entry_line_dep [DEPTH];
   logic [DEPTH-1:0] entry_set_dep [DEPTH];
@@ -117,6 +121,7 @@ module l1d_bank
   logic [DEPTH-1:0] entry_filled_next;
   logic [DEPTH-1:0] entry_buffer_wait_next;
   logic [DEPTH-1:0] entry_store_next;
+  logic [DEPTH-1:0] entry_atomic_next;
   logic [3:0]       entry_loads_next [DEPTH];
   logic [DEPTH-1:0] entry_line_dep_next [DEPTH];
   logic [DEPTH-1:0] entry_set_dep_next [DEPTH];
@@ -177,6 +182,7 @@ module l1d_bank
   logic         t_new;
   logic [3:0]   offer_loads;
   logic         offer_store;
+  logic         offer_atomic;
   logic [23:0]  t_line;
   index_t       t_index;
   logic [DEPTH-1:0] entry_blocked;
@@ -188,6 +194,7 @@ module l1d_bank
   assign t_replay = req_valid & req_replay;
   assign t_new = req_valid & ~req_replay;
   assign offer_store = replay_port[2];
+  assign offer_atomic = replay_two_slot & ~replay_port[2];
   assign offer_loads = replay_port[2] ? 4'b0000 : 4'b0001 << replay_port[1:0];
   assign t_line = req_replay ? offer_line : req_line;
   assign t_index = req_replay ? offer_index : alloc_index;
@@ -230,6 +237,7 @@ module l1d_bank
     c_replay <= req_replay;
     c_index <= t_index;
     c_store <= req_replay ? offer_store : req_store;
+    c_atomic <= req_replay ? offer_atomic : (req_op == 2'd1);
     c_loads <= req_replay ? offer_loads : req_load;
     c_line <= t_line;
     c_word <= req_replay ? offer_word : req_word;
@@ -453,7 +461,7 @@ module l1d_bank
       end else begin
         way0_dirty[c_set] <= 1'b0;
       end
-    end else if (c_perform && c_store) begin
+    end else if (c_perform && (c_store || c_atomic)) begin
       if (c_way) begin
         way1_dirty[c_set] <= 1'b1;
       end else begin
@@ -473,12 +481,14 @@ module l1d_bank
       d_valid <= 1'b0;
       d_load_hit <= 1'b0;
       d_store_hit <= 1'b0;
+      d_atomic_hit <= 1'b0;
     end else begin
       credit <= {1'b0, (c_perform & ~c_replay) | c_retire};
       miss_event <= l2_accept & ~l2_write;
       d_valid <= c_valid;
       d_load_hit <= c_perform & (|c_loads);
       d_store_hit <= c_perform & c_store;
+      d_atomic_hit <= c_perform & c_atomic;
     end
     d_index <= c_index;
     d_address <= {c_set, c_way};
@@ -498,6 +508,7 @@ module l1d_bank
       entry_filled_next[i] = entry_filled[i];
       entry_buffer_wait_next[i] = entry_buffer_wait[i];
       entry_store_next[i] = entry_store[i];
+      entry_atomic_next[i] = entry_atomic[i];
       entry_loads_next[i] = entry_loads[i];
       entry_line_dep_next[i] = entry_line_dep[i];
       entry_set_dep_next[i] = entry_set_dep[i];
@@ -520,6 +531,7 @@ module l1d_bank
         entry_filled_next[i] = 1'b0;
         entry_buffer_wait_next[i] = c_miss & ~c_set_open & ~buffer_free_any;
         entry_store_next[i] = c_store;
+        entry_atomic_next[i] = c_atomic;
         entry_loads_next[i] = c_loads;
         entry_line_dep_next[i] = c_line_dep;
         entry_set_dep_next[i] = c_miss ? c_set_owners : '0;
@@ -564,6 +576,7 @@ module l1d_bank
     entry_filled <= entry_filled_next;
     entry_buffer_wait <= entry_buffer_wait_next;
     entry_store <= entry_store_next;
+    entry_atomic <= entry_atomic_next;
     entry_loads <= entry_loads_next;
     entry_line_dep <= entry_line_dep_next;
     entry_set_dep <= entry_set_dep_next;
@@ -583,6 +596,7 @@ module l1d_bank
   logic         offer_any;
   index_t       offer_pick;
   logic [2:0]   offer_port_pick;
+  logic         offer_atomic_pick;
   logic         offer_load;
 
   // The replay entering C next cycle, registered here to keep it off the offer path
@@ -626,10 +640,12 @@ module l1d_bank
   always_comb begin
     offer_pick = '0;
     offer_port_pick = '0;
+    offer_atomic_pick = 1'b0;
     for (int i = 0; i < DEPTH; i++) begin
       if (entry_first[i]) begin
         offer_pick = offer_pick | index_t'(i);
         offer_port_pick = offer_port_pick | entry_port[i];
+        offer_atomic_pick = offer_atomic_pick | entry_atomic[i];
       end
     end
   end
@@ -648,7 +664,7 @@ module l1d_bank
     end else if (offer_load) begin
       replay_valid <= offer_any;
       replay_port <= offer_port_pick;
-      replay_two_slot <= offer_port_pick[2];
+      replay_two_slot <= offer_port_pick[2] | offer_atomic_pick;
     end
   end
 
@@ -878,6 +894,7 @@ module l1d_bank
   //
   // A store reads its word in C, and D merges the mask's bytes straight from
   // the SRAM output and writes the word back in the slot the store also holds.
+  // An atomic does the same with the sum of the word and its operand.
 
   logic [7:0]   fill_address;
   logic [63:0]  d_data;
@@ -897,12 +914,21 @@ module l1d_bank
     end
   end
 
+  // Fetch-and-add, modulo 2^64
+  // The word is selected before the adder, so one adder serves all four SRAMs.
+  // It follows the SRAM's clock to output in D.
+  logic [63:0]  d_old_word;
+  logic [63:0]  d_sum;
+
+  assign d_old_word = data_read_data[d_word];
+  assign d_sum = d_old_word + d_data;
+
   for (genvar k = 0; k < 4; k++) begin : g_data
     logic store_write;
     logic request_read;
     logic [63:0] merged;
 
-    assign store_write = d_store_hit & (d_word == 2'(k));
+    assign store_write = (d_store_hit | d_atomic_hit) & (d_word == 2'(k));
     assign request_read = c_valid & ((|c_loads) | (c_store & (c_word == 2'(k))));
 
     for (genvar b = 0; b < 8; b++) begin : g_byte
@@ -912,7 +938,7 @@ module l1d_bank
     assign data_enable[k] = store_write | rsv_valid[3] | request_read;
     assign data_write[k] = store_write | fill_write;
     assign data_address[k] = store_write ? d_address : (rsv_valid[3] ? fill_address : c_address);
-    assign data_write_data[k] = fill_write ? buffer_data[rsv_buffer[3]][64 * k +: 64] : merged;
+    assign data_write_data[k] = fill_write ? buffer_data[rsv_buffer[3]][64 * k +: 64] : (d_atomic_hit ? d_sum : merged);
   end
 
   l1d_sram_256x64 u_data0 (
diff --git a/rtl/l1d_grant.sv b/rtl/l1d_grant.sv
index a00112f..7d51077 100644
--- a/rtl/l1d_grant.sv
+++ b/rtl/l1d_grant.sv
@@ -4,8 +4,9 @@
 // for it (lowest bank first), else its oldest replay queue entry, else its
 // port register. Each bank then grants its eligible bank replay, or else the
 // oldest eligible candidate, and joins every other eligible load candidate to
-// the same line into a load winner's slot. Candidates are chosen without
-// looking at eligibility, so no bank's decision depends on another's.
+// the same line into a load winner's slot. Stores and atomics hold two slots
+// and never share one. Candidates are chosen without looking at eligibility,
+// so no bank's decision depends on another's.
 module l1d_grant
   import l1d_pkg::*;
 (
@@ -17,6 +18,7 @@ module l1d_grant
   input  logic [7:0]          rsv_next,
   input  logic [7:0]          hold_last,
   input  logic [7:0]          credit_ok,
+  input  logic [3:0]          candidate_atomic,
 
   input  logic [4:0]          has_entry,
   input  logic [4:0][7:0]     entry_bank,
@@ -36,6 +38,7 @@ module l1d_grant
   output logic [4:0][23:0]    candidate_line,
   output logic [7:0][4:0]     first,
   output logic [7:0][4:0]     slot_grant,
+  output logic [7:0][4:0]     write_pick,
   output logic [4:0]          grant
 );
 
@@ -89,17 +92,17 @@ module l1d_grant
   end
 
   // Eligibility
-  // The store port's candidate holds two slots, so it also needs the next
-  // slot free.
+  // Stores and atomics hold two slots, so they also need the next slot free.
+  logic [4:0]      two_slot;
   logic [7:0][4:0] eligible;
 
+  assign two_slot = {1'b1, candidate_atomic};
+
   always_comb begin
     for (int b = 0; b < 8; b++) begin
       for (int p = 0; p < 5; p++) begin
-        eligible[b][p] = candidate_bank[p][b] & ~has_replay[p] & ~candidate_wait[p] & bank_open[b] & credit_ok[b];
-        if (p == 4) begin
-          eligible[b][p] = eligible[b][p] & ~rsv_next[b];
-        end
+        eligible[b][p] = candidate_bank[p][b] & ~has_replay[p] & ~candidate_wait[p] & bank_open[b] & credit_ok[b]
+                       & ~(two_slot[p] & rsv_next[b]);
       end
     end
   end
@@ -137,13 +140,39 @@ module l1d_grant
     end
   end
 
+  // Write data select
+  // A bank's data register takes the oldest store or atomic candidate to the
+  // bank whose port offers it and which does not wait. The bank's own terms
+  // are the same for all of them, so a write that wins is always this one,
+  // and the data muxes load this select instead of the arbitration's result,
+  // which keeps them off the grant loop.
+  logic [7:0][4:0] write_ready;
+
+  always_comb begin
+    for (int b = 0; b < 8; b++) begin
+      for (int p = 0; p < 5; p++) begin
+        write_ready[b][p] = two_slot[p] & candidate_bank[p][b] & ~has_replay[p] & ~candidate_wait[p];
+      end
+      for (int c = 0; c < 5; c++) begin
+        write_pick[b][c] = write_ready[b][c];
+        for (int d = 0; d < 5; d++) begin
+          if (d != c) begin
+            write_pick[b][c] = write_pick[b][c] & ~(write_ready[b][d] & ahead[d][c]);
+          end
+        end
+      end
+    end
+  end
+
   // Load combining
+  // Only loads share a slot, so an atomic neither joins a slot nor takes
+  // loads into its own. The pairs come from registers, ahead of the loop.
   logic [3:0][3:0] same_line;
 
   always_comb begin
     for (int c = 0; c < 4; c++) begin
       for (int d = 0; d < 4; d++) begin
-        same_line[c][d] = (candidate_line[c] == candidate_line[d]);
+        same_line[c][d] = (candidate_line[c] == candidate_line[d]) & ~candidate_atomic[c] & ~candidate_atomic[d];
       end
     end
   end
diff --git a/rtl/l1d_pkg.sv b/rtl/l1d_pkg.sv
index d5a6259..191088a 100644
--- a/rtl/l1d_pkg.sv
+++ b/rtl/l1d_pkg.sv
@@ -7,6 +7,6 @@ package l1d_pkg;
   localparam int NUM_BANKS = 8;
   localparam int NUM_LOAD_PORTS = 4;
   localparam int READY_FREE_MIN = 10;
-  localparam logic [31:0] ID_WORD = 32'hD1AD_0001;
+  localparam logic [31:0] ID_WORD = 32'hD1AD_0002;
 
 endpackage
diff --git a/rtl/l1d_replay_queue.sv b/rtl/l1d_replay_queue.sv
index 0e025d4..3de9363 100644
--- a/rtl/l1d_replay_queue.sv
+++ b/rtl/l1d_replay_queue.sv
@@ -1,7 +1,7 @@
 // Replay queue of the scheduler
 //
 // Sixteen entries hold the port register requests that lost their first
-// arbitration. An age matrix orders them by acceptance, and each entry keeps a
+// arbitration, a store's or an atomic's data included. An age matrix orders them by acceptance, and each entry keeps a
 // row of same-word dependencies on the older entries it must wait for, built
 // when it is written, so the wait of an entry is one masked OR. The queue also
 // compares every port register with every entry to find the same-word waits of
@@ -21,6 +21,8 @@ module l1d_replay_queue
   input  logic [3:0][1:0]      port_reg_size,
   input  logic [3:0]           port_reg_signed,
   input  logic [3:0][5:0]      port_reg_tag,
+  input  logic [3:0]           port_reg_atomic,
+  input  logic [3:0][63:0]     port_reg_operand,
   input  logic [63:0]          port_reg_data,
   input  logic [7:0]           port_reg_mask,
 
@@ -38,7 +40,8 @@ module l1d_replay_queue
   output logic [3:0][1:0]      entry_size,
   output logic [3:0]           entry_signed,
   output logic [3:0][5:0]      entry_tag,
-  output logic [63:0]          entry_data,
+  output logic [3:0]           entry_atomic,
+  output logic [4:0][63:0]     entry_data,
   output logic [7:0]           entry_mask,
   output logic [4:0]           entry_count
 );
@@ -46,6 +49,17 @@ module l1d_replay_queue
   localparam int N = REPLAY_ENTRIES;
   localparam int AGE_BITS = N * (N - 1) / 2;
 
+  // Entries a port can own
+  // Ready admits new requests only while at most N - READY_FREE_MIN entries
+  // are valid, so at most five more are valid when those requests allocate.
+  // Port p takes the (p+1)-th free entry, which then lies in entries p to
+  // p + OWN_SPAN. Fields, data and read-out exist only there.
+  localparam int OWN_SPAN = N - READY_FREE_MIN + 5;
+
+  function automatic logic owns(int p, int i);
+    return (i >= p) && (i <= p + OWN_SPAN);
+  endfunction
+
   // Entry state
   logic [N-1:0]            valid_q;
   logic [N-1:0][4:0]       port_q;
@@ -56,6 +70,7 @@ module l1d_replay_queue
   logic [N-1:0][1:0]       size_q;
   logic [N-1:0]            signed_q;
   logic [N-1:0][5:0]       tag_q;
+  logic [N-1:0]            atomic_q;
   logic [N-1:0][63:0]      data_q;
   logic [N-1:0][7:0]       mask_q;
   logic [N-1:0][N-1:0]     depend_q;
@@ -84,7 +99,7 @@ module l1d_replay_queue
   always_comb begin
     for (int p = 0; p < 5; p++) begin
       for (int i = 0; i < N; i++) begin
-        port_entry[p][i] = valid_q[i] & port_q[i][p];
+        port_entry[p][i] = owns(p, i) & valid_q[i] & port_q[i][p];
       end
     end
   end
@@ -154,54 +169,76 @@ module l1d_replay_queue
       entry_size[p] = '0;
       entry_signed[p] = 1'b0;
       entry_tag[p] = '0;
+      entry_atomic[p] = 1'b0;
       for (int i = 0; i < N; i++) begin
         entry_byte[p] = entry_byte[p] | ({3{oldest[p][i]}} & byte_q[i]);
         entry_size[p] = entry_size[p] | ({2{oldest[p][i]}} & size_q[i]);
         entry_signed[p] = entry_signed[p] | (oldest[p][i] & signed_q[i]);
         entry_tag[p] = entry_tag[p] | ({6{oldest[p][i]}} & tag_q[i]);
+        entry_atomic[p] = entry_atomic[p] | (oldest[p][i] & atomic_q[i]);
       end
     end
   end
 
   always_comb begin
-    entry_data = '0;
     entry_mask = '0;
     for (int i = 0; i < N; i++) begin
-      entry_data = entry_data | ({64{oldest[4][i]}} & data_q[i]);
       entry_mask = entry_mask | ({8{oldest[4][i]}} & mask_q[i]);
     end
+    for (int p = 0; p < 5; p++) begin
+      entry_data[p] = '0;
+      for (int i = 0; i < N; i++) begin
+        entry_data[p] = entry_data[p] | ({64{oldest[p][i]}} & data_q[i]);
+      end
+    end
   end
 
   // Port registers against entries
+  // Stores and atomics are writes, and only two loads to one word may pass.
+  logic [4:0]        port_reg_write;
+  logic [N-1:0]      entry_write;
   logic [4:0][N-1:0] same_word;
   logic [4:0][N-1:0] port_reg_depend;
-  logic [3:0]        store_after_load;
+
+  assign port_reg_write = {1'b1, port_reg_atomic};
+
+  always_comb begin
+    for (int j = 0; j < N; j++) begin
+      entry_write[j] = port_q[j][4] | atomic_q[j];
+    end
+  end
 
   always_comb begin
     for (int r = 0; r < 5; r++) begin
       for (int j = 0; j < N; j++) begin
         same_word[r][j] = (port_reg_line[r] == line_q[j]) & (|(port_reg_bank[r] & bank_q[j])) & (port_reg_word[r] == word_q[j]);
-        if (r == 4) begin
-          port_reg_depend[r][j] = valid_q[j] & same_word[r][j];
-        end else begin
-          port_reg_depend[r][j] = valid_q[j] & same_word[r][j] & port_q[j][4];
-        end
+        port_reg_depend[r][j] = valid_q[j] & same_word[r][j] & (port_reg_write[r] | entry_write[j]);
       end
     end
   end
 
-  // A store waits for a load of the same cycle to its word in any port register
+  // Port registers of one cycle are ordered by port, and a port register
+  // waits for any port register ahead of it to its word unless both are loads.
+  logic [4:0][4:0] port_reg_after;
+
   always_comb begin
-    for (int r = 0; r < 4; r++) begin
-      store_after_load[r] = port_reg_valid[r] & (port_reg_line[4] == port_reg_line[r]) & (|(port_reg_bank[4] & port_reg_bank[r])) & (port_reg_word[4] == port_reg_word[r]);
+    for (int r = 0; r < 5; r++) begin
+      for (int d = 0; d < 5; d++) begin
+        if (d < r) begin
+          port_reg_after[r][d] = port_reg_valid[d] & (port_reg_write[r] | port_reg_write[d])
+                               & (port_reg_line[r] == port_reg_line[d]) & (|(port_reg_bank[r] & port_reg_bank[d]))
+                               & (port_reg_word[r] == port_reg_word[d]);
+        end else begin
+          port_reg_after[r][d] = 1'b0;
+        end
+      end
     end
   end
 
   always_comb begin
-    for (int r = 0; r < 4; r++) begin
-      port_reg_wait[r] = |port_reg_depend[r];
+    for (int r = 0; r < 5; r++) begin
+      port_reg_wait[r] = (|port_reg_depend[r]) | (|port_reg_after[r]);
     end
-    port_reg_wait[4] = (|port_reg_depend[4]) | (|store_after_load);
   end
 
   // Allocation
@@ -214,7 +251,9 @@ module l1d_replay_queue
     logic [4:0] rank;
     rank = 5'b00001;
     for (int i = 0; i < N; i++) begin
-      allocate[i] = {5{~valid_q[i]}} & rank;
+      for (int p = 0; p < 5; p++) begin
+        allocate[i][p] = owns(p, i) & ~valid_q[i] & rank[p];
+      end
       if (!valid_q[i]) begin
         rank = {rank[3:0], 1'b0};
       end
@@ -225,6 +264,7 @@ module l1d_replay_queue
   // granted or not, so the clock gates see an early enable. Only the valid
   // bit and the age matrix wait for the grant.
   logic [N-1:0] load;
+  logic [N-1:0] load_data;
   logic [N-1:0] load_store;
   logic [N-1:0] write;
   logic [N-1:0] remove;
@@ -232,6 +272,7 @@ module l1d_replay_queue
   always_comb begin
     for (int i = 0; i < N; i++) begin
       load[i] = |(allocate[i] & port_reg_valid);
+      load_data[i] = |(allocate[i] & port_reg_valid & port_reg_write);
       load_store[i] = allocate[i][4] & port_reg_valid[4];
       write[i] = |(allocate[i] & enter);
       remove[i] = 1'b0;
@@ -241,12 +282,15 @@ module l1d_replay_queue
     end
   end
 
-  // Dependency row of a new entry
-  logic [N-1:0] store_depend_new;
+  // Dependency row of a new entry on the entries of the port registers ahead
+  // of it in the same cycle
+  logic [4:0][N-1:0] after_depend_new;
 
   always_comb begin
-    for (int j = 0; j < N; j++) begin
-      store_depend_new[j] = |(allocate[j][3:0] & store_after_load);
+    for (int r = 0; r < 5; r++) begin
+      for (int j = 0; j < N; j++) begin
+        after_depend_new[r][j] = |(allocate[j] & port_reg_after[r]);
+      end
     end
   end
 
@@ -281,6 +325,7 @@ module l1d_replay_queue
     logic [1:0]  size_new;
     logic        signed_new;
     logic [5:0]  tag_new;
+    logic        atomic_new;
     logic [N-1:0] depend_new;
 
     l1d_clock_gate u_entry_gate (
@@ -299,18 +344,19 @@ module l1d_replay_queue
         line_new = line_new | ({24{allocate[i][r]}} & port_reg_line[r]);
         bank_new = bank_new | ({8{allocate[i][r]}} & port_reg_bank[r]);
         word_new = word_new | ({2{allocate[i][r]}} & port_reg_word[r]);
-        depend_new = depend_new | ({N{allocate[i][r]}} & port_reg_depend[r]);
+        depend_new = depend_new | ({N{allocate[i][r]}} & (port_reg_depend[r] | after_depend_new[r]));
       end
-      depend_new = depend_new | ({N{allocate[i][4]}} & store_depend_new);
       byte_new = '0;
       size_new = '0;
       signed_new = 1'b0;
       tag_new = '0;
+      atomic_new = 1'b0;
       for (int r = 0; r < 4; r++) begin
         byte_new = byte_new | ({3{allocate[i][r]}} & port_reg_byte[r]);
         size_new = size_new | ({2{allocate[i][r]}} & port_reg_size[r]);
         signed_new = signed_new | (allocate[i][r] & port_reg_signed[r]);
         tag_new = tag_new | ({6{allocate[i][r]}} & port_reg_tag[r]);
+        atomic_new = atomic_new | (allocate[i][r] & port_reg_atomic[r]);
       end
     end
 
@@ -322,6 +368,7 @@ module l1d_replay_queue
     logic [1:0]   size_reg;
     logic         signed_reg;
     logic [5:0]   tag_reg;
+    logic         atomic_reg;
     logic [N-1:0] depend_reg;
 
     always_ff @(posedge entry_clk) begin
@@ -333,6 +380,7 @@ module l1d_replay_queue
       size_reg <= size_new;
       signed_reg <= signed_new;
       tag_reg <= tag_new;
+      atomic_reg <= atomic_new;
       depend_reg <= depend_new;
     end
 
@@ -344,31 +392,53 @@ module l1d_replay_queue
     assign size_q[i] = size_reg;
     assign signed_q[i] = signed_reg;
     assign tag_q[i] = tag_reg;
+    assign atomic_q[i] = atomic_reg;
     assign depend_q[i] = depend_reg;
 
+    // Data of a store or an atomic's operand
+    logic        data_clk;
+    logic [63:0] data_new;
+    logic [63:0] data_reg;
+
+    l1d_clock_gate u_data_gate (
+      .clk         (clk),
+      .enable      (load_data[i]),
+      .test_enable (scan_en),
+      .gated_clk   (data_clk)
+    );
+
+    always_comb begin
+      data_new = {64{allocate[i][4]}} & port_reg_data;
+      for (int r = 0; r < 4; r++) begin
+        data_new = data_new | ({64{allocate[i][r]}} & port_reg_operand[r]);
+      end
+    end
+
+    always_ff @(posedge data_clk) begin
+      data_reg <= data_new;
+    end
+
+    assign data_q[i] = data_reg;
+
     // The store port takes the fifth free entry, so entries 0 to 3 never
-    // hold a store and have no store fields.
-    if (i >= 4) begin : g_store_fields
-      logic        store_clk;
-      logic [63:0] data_reg;
-      logic [7:0]  mask_reg;
+    // hold a store and have no mask.
+    if (i >= 4) begin : g_mask
+      logic       mask_clk;
+      logic [7:0] mask_reg;
 
-      l1d_clock_gate u_store_gate (
+      l1d_clock_gate u_mask_gate (
         .clk         (clk),
         .enable      (load_store[i]),
         .test_enable (scan_en),
-        .gated_clk   (store_clk)
+        .gated_clk   (mask_clk)
       );
 
-      always_ff @(posedge store_clk) begin
-        data_reg <= port_reg_data;
+      always_ff @(posedge mask_clk) begin
         mask_reg <= port_reg_mask;
       end
 
-      assign data_q[i] = data_reg;
       assign mask_q[i] = mask_reg;
-    end else begin : g_no_store_fields
-      assign data_q[i] = '0;
+    end else begin : g_no_mask
       assign mask_q[i] = '0;
     end
   end
diff --git a/rtl/l1d_sched.sv b/rtl/l1d_sched.sv
index 039cfeb..7c15019 100644
--- a/rtl/l1d_sched.sv
+++ b/rtl/l1d_sched.sv
@@ -432,6 +432,8 @@ module l1d_sched
   logic [3:0][1:0]   load_req_size;
   logic [3:0]        load_req_signed;
   logic [3:0][5:0]   load_req_tag;
+  logic [3:0][1:0]   load_req_op;
+  logic [3:0][63:0]  load_req_operand;
 
   assign load_req_valid[0] = ld0_req_valid;
   assign load_req_valid[1] = ld1_req_valid;
@@ -458,6 +460,16 @@ module l1d_sched
   assign load_req_tag[2] = ld2_req_tag;
   assign load_req_tag[3] = ld3_req_tag;
 
+  assign load_req_op[0] = ld0_req_op;
+  assign load_req_op[1] = ld1_req_op;
+  assign load_req_op[2] = ld2_req_op;
+  assign load_req_op[3] = ld3_req_op;
+
+  assign load_req_operand[0] = ld0_req_operand;
+  assign load_req_operand[1] = ld1_req_operand;
+  assign load_req_operand[2] = ld2_req_operand;
+  assign load_req_operand[3] = ld3_req_operand;
+
   // Ready
   logic ready_q;
 
@@ -478,6 +490,8 @@ module l1d_sched
   logic [3:0][1:0]  port_reg_size;
   logic [3:0]       port_reg_signed;
   logic [3:0][5:0]  port_reg_tag;
+  logic [3:0]       port_reg_atomic;
+  logic [3:0][63:0] port_reg_operand;
   logic [63:0]      port_reg_data;
   logic [7:0]       port_reg_mask;
 
@@ -494,6 +508,8 @@ module l1d_sched
 
   for (genvar n = 0; n < 4; n++) begin : g_load_port
     logic        port_clk;
+    logic        operand_clk;
+    logic        atomic;
     logic [2:0]  size_mask;
     logic [23:0] line_reg;
     logic [7:0]  bank_reg;
@@ -502,6 +518,11 @@ module l1d_sched
     logic [1:0]  size_reg;
     logic        signed_reg;
     logic [5:0]  tag_reg;
+    logic        atomic_reg;
+    logic [63:0] operand_reg;
+
+    // Opcodes 2 and 3 are reserved and handled as loads
+    assign atomic = (load_req_op[n] == 2'd1);
 
     l1d_clock_gate u_port_gate (
       .clk         (clk),
@@ -510,17 +531,31 @@ module l1d_sched
       .gated_clk   (port_clk)
     );
 
-    // Address bits below the size are ignored
+    l1d_clock_gate u_operand_gate (
+      .clk         (clk),
+      .enable      (accept_load[n] & atomic),
+      .test_enable (scan_en),
+      .gated_clk   (operand_clk)
+    );
+
+    // Address bits below the size are ignored. An atomic takes the whole
+    // word, so it is recorded as an unsigned 8-byte access at offset 0 and the
+    // response path returns the word as it was read.
     assign size_mask = 3'b111 << load_req_size[n];
 
     always_ff @(posedge port_clk) begin
       line_reg <= load_req_addr[n][31:8];
       bank_reg <= 8'b1 << load_req_addr[n][7:5];
       word_reg <= load_req_addr[n][4:3];
-      byte_reg <= load_req_addr[n][2:0] & size_mask;
-      size_reg <= load_req_size[n];
-      signed_reg <= load_req_signed[n];
+      byte_reg <= atomic ? 3'd0 : (load_req_addr[n][2:0] & size_mask);
+      size_reg <= atomic ? 2'd3 : load_req_size[n];
+      signed_reg <= ~atomic & load_req_signed[n];
       tag_reg <= load_req_tag[n];
+      atomic_reg <= atomic;
+    end
+
+    always_ff @(posedge operand_clk) begin
+      operand_reg <= load_req_operand[n];
     end
 
     assign port_reg_line[n] = line_reg;
@@ -530,6 +565,8 @@ module l1d_sched
     assign port_reg_size[n] = size_reg;
     assign port_reg_signed[n] = signed_reg;
     assign port_reg_tag[n] = tag_reg;
+    assign port_reg_atomic[n] = atomic_reg;
+    assign port_reg_operand[n] = operand_reg;
   end
 
   logic        store_port_clk;
@@ -570,7 +607,8 @@ module l1d_sched
   logic [3:0][1:0]  entry_size;
   logic [3:0]       entry_signed;
   logic [3:0][5:0]  entry_tag;
-  logic [63:0]      entry_data;
+  logic [3:0]       entry_atomic;
+  logic [4:0][63:0] entry_data;
   logic [7:0]       entry_mask;
   logic [4:0]       entry_count;
 
@@ -586,6 +624,8 @@ module l1d_sched
     .port_reg_size   (port_reg_size),
     .port_reg_signed (port_reg_signed),
     .port_reg_tag    (port_reg_tag),
+    .port_reg_atomic (port_reg_atomic),
+    .port_reg_operand (port_reg_operand),
     .port_reg_data   (port_reg_data),
     .port_reg_mask   (port_reg_mask),
     .enter           (enter),
@@ -601,6 +641,7 @@ module l1d_sched
     .entry_size      (entry_size),
     .entry_signed    (entry_signed),
     .entry_tag       (entry_tag),
+    .entry_atomic    (entry_atomic),
     .entry_data      (entry_data),
     .entry_mask      (entry_mask),
     .entry_count     (entry_count)
@@ -618,6 +659,31 @@ module l1d_sched
     end
   end
 
+  // Entry or port register candidate of each port, as the grant loop takes it
+  logic [3:0]       candidate_atomic;
+  logic [4:0]       candidate_write;
+  logic [4:0][7:0]  candidate_bank;
+  logic [4:0][1:0]  candidate_word;
+  logic [4:0][63:0] candidate_data;
+
+  always_comb begin
+    for (int p = 0; p < 5; p++) begin
+      if (has_entry[p]) begin
+        candidate_bank[p] = entry_bank[p];
+        candidate_word[p] = entry_word[p];
+        candidate_data[p] = entry_data[p];
+      end else begin
+        candidate_bank[p] = port_reg_bank[p] & {8{port_reg_valid[p]}};
+        candidate_word[p] = port_reg_word[p];
+        candidate_data[p] = (p == 4) ? port_reg_data : port_reg_operand[p[1:0]];
+      end
+    end
+    for (int p = 0; p < 4; p++) begin
+      candidate_atomic[p] = has_entry[p] ? entry_atomic[p] : port_reg_atomic[p];
+    end
+    candidate_write = {1'b1, candidate_atomic};
+  end
+
   // Grant loop
   logic [4:0]       has_replay;
   logic [4:0][7:0]  replay_select;
@@ -626,6 +692,7 @@ module l1d_sched
   logic [4:0][23:0] candidate_line;
   logic [7:0][4:0]  first;
   logic [7:0][4:0]  slot_grant;
+  logic [7:0][4:0]  write_pick;
   logic [4:0]       grant;
 
   l1d_grant u_grant (
@@ -637,6 +704,7 @@ module l1d_sched
     .rsv_next       (bank_rsv_next),
     .hold_last      (hold_q),
     .credit_ok      (credit_ok),
+    .candidate_atomic (candidate_atomic),
     .has_entry      (has_entry),
     .entry_bank     (entry_bank),
     .entry_wait     (entry_wait),
@@ -653,6 +721,7 @@ module l1d_sched
     .candidate_line (candidate_line),
     .first          (first),
     .slot_grant     (slot_grant),
+    .write_pick     (write_pick),
     .grant          (grant)
   );
 
@@ -717,7 +786,7 @@ module l1d_sched
         offer_ignore_q[b] <= 1'b0;
       end else begin
         credit_q[b] <= credit_q[b] + CREDIT_BITS'(bank_credit[b]) - CREDIT_BITS'(took_credit);
-        hold_q[b] <= first[b][4] | (offer_grant[b] & bank_replay_two_slot[b]);
+        hold_q[b] <= (|(first[b] & candidate_write)) | (offer_grant[b] & bank_replay_two_slot[b]);
         offer_ignore_q[b] <= offer_grant[b];
       end
     end
@@ -727,6 +796,7 @@ module l1d_sched
   logic [7:0]       request_valid_q;
   logic [7:0]       request_replay_q;
   logic [7:0]       request_store_q;
+  logic [7:0]       request_atomic_q;
   logic [7:0][23:0] request_line_q;
   logic [7:0][3:0]  request_load_q;
   logic [7:0][23:0] request_line_next;
@@ -745,6 +815,7 @@ module l1d_sched
     for (int b = 0; b < 8; b++) begin
       request_replay_q[b] <= offer_grant[b];
       request_store_q[b] <= first[b][4];
+      request_atomic_q[b] <= |(first[b][3:0] & candidate_atomic);
       request_load_q[b] <= slot_grant[b][3:0];
     end
   end
@@ -762,59 +833,86 @@ module l1d_sched
     request_line_q <= request_line_next;
   end
 
-  // Store fields of the bank request
-  // One register cannot reach outputs spread over both side edges in time, so
-  // every row of banks has its own copy. A row is the pair of banks whose pins
-  // face each other across the block (3 and 5, 1 and 7, 0 and 6, 2 and 4 from
-  // the bottom), and its copy sits between them. All copies load together, so
-  // the eight buses carry the same store fields.
+  // Store and atomic fields of the bank request
+  // Each bank has its own word, data and mask register beside its pins,
+  // loaded from its own winner, so stores and atomics to different banks are
+  // granted in one cycle. The clock gate opens while any store or atomic
+  // candidate names the bank, which is known from registers alone, and the
+  // data follow the grant loop's write select rather than its winner.
   localparam int ROWS = 4;
   localparam logic [7:0][1:0] BANK_ROW = {2'd1, 2'd2, 2'd0, 2'd3, 2'd0, 2'd3, 2'd1, 2'd2};
 
-  logic                  store_candidate;
-  logic [1:0]            store_word_next;
-  logic [63:0]           store_data_next;
-  logic [7:0]            store_mask_next;
-  logic [ROWS-1:0][1:0]  request_word_q;
-  logic [ROWS-1:0][63:0] request_data_q;
-  logic [ROWS-1:0][7:0]  request_mask_q;
+  logic [7:0][1:0]  request_word_q;
+  logic [7:0][63:0] request_data_q;
+  logic [7:0][7:0]  request_mask_q;
 
-  assign store_candidate = has_entry[4] | port_reg_valid[4];
+  for (genvar b = 0; b < 8; b++) begin : g_write_fields
+    logic        write_clk;
+    logic        write_candidate;
+    logic [1:0]  word_next;
+    logic [63:0] data_next;
+    logic [1:0]  word_reg;
+    logic [63:0] data_reg;
 
-  always_comb begin
-    if (has_entry[4]) begin
-      store_word_next = entry_word[4];
-      store_data_next = entry_data;
-      store_mask_next = entry_mask;
-    end else begin
-      store_word_next = port_reg_word[4];
-      store_data_next = port_reg_data;
-      store_mask_next = port_reg_mask;
+    always_comb begin
+      write_candidate = 1'b0;
+      for (int p = 0; p < 5; p++) begin
+        write_candidate = write_candidate | (candidate_write[p] & candidate_bank[p][b]);
+      end
+    end
+
+    l1d_clock_gate u_write_gate (
+      .clk         (clk),
+      .enable      (write_candidate),
+      .test_enable (scan_en),
+      .gated_clk   (write_clk)
+    );
+
+    always_comb begin
+      word_next = '0;
+      data_next = '0;
+      for (int p = 0; p < 5; p++) begin
+        word_next = word_next | ({2{write_pick[b][p]}} & candidate_word[p]);
+        data_next = data_next | ({64{write_pick[b][p]}} & candidate_data[p]);
+      end
     end
+
+    always_ff @(posedge write_clk) begin
+      word_reg <= word_next;
+      data_reg <= data_next;
+    end
+
+    assign request_word_q[b] = word_reg;
+    assign request_data_q[b] = data_reg;
   end
 
-  for (genvar r = 0; r < ROWS; r++) begin : g_store_fields
-    logic        store_clk;
-    logic [1:0]  word_reg;
-    logic [63:0] data_reg;
-    logic [7:0]  mask_reg;
+  // Only a store reads the mask, so each row of banks keeps one copy, loaded
+  // with the store port's candidate as in the base revision.
+  logic              store_candidate;
+  logic [ROWS-1:0][7:0] request_mask_row_q;
 
-    l1d_clock_gate u_store_gate (
+  assign store_candidate = has_entry[4] | port_reg_valid[4];
+
+  for (genvar r = 0; r < ROWS; r++) begin : g_mask_fields
+    logic       mask_clk;
+    logic [7:0] mask_reg;
+
+    l1d_clock_gate u_mask_gate (
       .clk         (clk),
       .enable      (store_candidate),
       .test_enable (scan_en),
-      .gated_clk   (store_clk)
+      .gated_clk   (mask_clk)
     );
 
-    always_ff @(posedge store_clk) begin
-      word_reg <= store_word_next;
-      data_reg <= store_data_next;
-      mask_reg <= store_mask_next;
+    always_ff @(posedge mask_clk) begin
+      mask_reg <= has_entry[4] ? entry_mask : port_reg_mask;
     end
 
-    assign request_word_q[r] = word_reg;
-    assign request_data_q[r] = data_reg;
-    assign request_mask_q[r] = mask_reg;
+    assign request_mask_row_q[r] = mask_reg;
+  end
+
+  for (genvar b = 0; b < 8; b++) begin : g_mask_pins
+    assign request_mask_q[b] = request_mask_row_q[BANK_ROW[b]];
   end
 
   // Slot records
@@ -1120,14 +1218,14 @@ module l1d_sched
   assign bk6_req_store = request_store_q[6];
   assign bk7_req_store = request_store_q[7];
 
-  assign bk0_req_op = 2'b00;
-  assign bk1_req_op = 2'b00;
-  assign bk2_req_op = 2'b00;
-  assign bk3_req_op = 2'b00;
-  assign bk4_req_op = 2'b00;
-  assign bk5_req_op = 2'b00;
-  assign bk6_req_op = 2'b00;
-  assign bk7_req_op = 2'b00;
+  assign bk0_req_op = {1'b0, request_atomic_q[0]};
+  assign bk1_req_op = {1'b0, request_atomic_q[1]};
+  assign bk2_req_op = {1'b0, request_atomic_q[2]};
+  assign bk3_req_op = {1'b0, request_atomic_q[3]};
+  assign bk4_req_op = {1'b0, request_atomic_q[4]};
+  assign bk5_req_op = {1'b0, request_atomic_q[5]};
+  assign bk6_req_op = {1'b0, request_atomic_q[6]};
+  assign bk7_req_op = {1'b0, request_atomic_q[7]};
 
   assign bk0_req_line = request_line_q[0];
   assign bk1_req_line = request_line_q[1];
@@ -1138,14 +1236,14 @@ module l1d_sched
   assign bk6_req_line = request_line_q[6];
   assign bk7_req_line = request_line_q[7];
 
-  assign bk0_req_word = request_word_q[BANK_ROW[0]];
-  assign bk1_req_word = request_word_q[BANK_ROW[1]];
-  assign bk2_req_word = request_word_q[BANK_ROW[2]];
-  assign bk3_req_word = request_word_q[BANK_ROW[3]];
-  assign bk4_req_word = request_word_q[BANK_ROW[4]];
-  assign bk5_req_word = request_word_q[BANK_ROW[5]];
-  assign bk6_req_word = request_word_q[BANK_ROW[6]];
-  assign bk7_req_word = request_word_q[BANK_ROW[7]];
+  assign bk0_req_word = request_word_q[0];
+  assign bk1_req_word = request_word_q[1];
+  assign bk2_req_word = request_word_q[2];
+  assign bk3_req_word = request_word_q[3];
+  assign bk4_req_word = request_word_q[4];
+  assign bk5_req_word = request_word_q[5];
+  assign bk6_req_word = request_word_q[6];
+  assign bk7_req_word = request_word_q[7];
 
   assign bk0_req_load = request_load_q[0];
   assign bk1_req_load = request_load_q[1];
@@ -1192,22 +1290,22 @@ module l1d_sched
   assign bk6_req_signed = request_signed_q[BANK_ROW[6]];
   assign bk7_req_signed = request_signed_q[BANK_ROW[7]];
 
-  assign bk0_req_data = request_data_q[BANK_ROW[0]];
-  assign bk1_req_data = request_data_q[BANK_ROW[1]];
-  assign bk2_req_data = request_data_q[BANK_ROW[2]];
-  assign bk3_req_data = request_data_q[BANK_ROW[3]];
-  assign bk4_req_data = request_data_q[BANK_ROW[4]];
-  assign bk5_req_data = request_data_q[BANK_ROW[5]];
-  assign bk6_req_data = request_data_q[BANK_ROW[6]];
-  assign bk7_req_data = request_data_q[BANK_ROW[7]];
-
-  assign bk0_req_mask = request_mask_q[BANK_ROW[0]];
-  assign bk1_req_mask = request_mask_q[BANK_ROW[1]];
-  assign bk2_req_mask = request_mask_q[BANK_ROW[2]];
-  assign bk3_req_mask = request_mask_q[BANK_ROW[3]];
-  assign bk4_req_mask = request_mask_q[BANK_ROW[4]];
-  assign bk5_req_mask = request_mask_q[BANK_ROW[5]];
-  assign bk6_req_mask = request_mask_q[BANK_ROW[6]];
-  assign bk7_req_mask = request_mask_q[BANK_ROW[7]];
+  assign bk0_req_data = request_data_q[0];
+  assign bk1_req_data = request_data_q[1];
+  assign bk2_req_data = request_data_q[2];
+  assign bk3_req_data = request_data_q[3];
+  assign bk4_req_data = request_data_q[4];
+  assign bk5_req_data = request_data_q[5];
+  assign bk6_req_data = request_data_q[6];
+  assign bk7_req_data = request_data_q[7];
+
+  assign bk0_req_mask = request_mask_q[0];
+  assign bk1_req_mask = request_mask_q[1];
+  assign bk2_req_mask = request_mask_q[2];
+  assign bk3_req_mask = request_mask_q[3];
+  assign bk4_req_mask = request_mask_q[4];
+  assign bk5_req_mask = request_mask_q[5];
+  assign bk6_req_mask = request_mask_q[6];
+  assign bk7_req_mask = request_mask_q[7];
 
 endmodule
diff --git a/rtl/l1d_slice.sv b/rtl/l1d_slice.sv
index 16b97a5..fb34cda 100644
--- a/rtl/l1d_slice.sv
+++ b/rtl/l1d_slice.sv
@@ -96,6 +96,7 @@ module l1d_slice (
     .req_valid       (bk0_req_valid),
     .req_replay      (bk0_req_replay),
     .req_store       (bk0_req_store),
+    .req_op          (bk0_req_op),
     .req_line        (bk0_req_line),
     .req_word        (bk0_req_word),
     .req_load        (bk0_req_load),
@@ -137,6 +138,7 @@ module l1d_slice (
     .req_valid       (bk1_req_valid),
     .req_replay      (bk1_req_replay),
     .req_store       (bk1_req_store),
+    .req_op          (bk1_req_op),
     .req_line        (bk1_req_line),
     .req_word        (bk1_req_word),
     .req_load        (bk1_req_load),
