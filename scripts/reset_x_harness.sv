// Four-state reset check of diadem_l1d: no control output unknown after reset
`timescale 1ns/1ps
module reset_x_harness;

  localparam int CoreResetCycles = 16;
  localparam int RegResetCycles = 8;
  localparam int IdleCycles = 100;
  localparam int TrafficCycles = 300;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n;
  logic rst_reg_n;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  logic [3:0] ld_valid;
  wire  [3:0] ld_ready;
  logic [31:0] ld_addr [4];
  logic [1:0] ld_size [4];
  logic [3:0] ld_signed;
  logic [5:0] ld_tag [4];
  wire  [3:0] ld_rsp_valid;
  wire  [5:0] ld_rsp_tag [4];
  wire  [63:0] ld_rsp_data [4];
  logic st_valid;
  wire  st_ready;
  logic [31:0] st_addr;
  logic [63:0] st_data;
  logic [7:0] st_mask;
  logic [5:0] st_tag;
  wire  l2_req_valid;
  wire  l2_req_write;
  wire  [26:0] l2_req_addr;
  wire  [3:0] l2_req_id;
  wire  [255:0] l2_req_data;
  logic l2_req_credit;
  logic l2_fill_valid;
  logic [3:0] l2_fill_id;
  logic [255:0] l2_fill_data;
  logic [575:0] ring_in;
  wire  [575:0] ring_out;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire  reg_ack;
  wire  [31:0] reg_rdata;

  always #0.625 clk = ~clk;
  always #2.5 clk_reg = ~clk_reg;

  diadem_l1d dut (
    .clk (clk), .clk_reg (clk_reg), .rst_n (rst_n), .rst_reg_n (rst_reg_n),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out),
    .ld0_req_valid (ld_valid[0]), .ld0_req_ready (ld_ready[0]), .ld0_req_addr (ld_addr[0]),
    .ld0_req_size (ld_size[0]), .ld0_req_signed (ld_signed[0]), .ld0_req_tag (ld_tag[0]),
    .ld0_req_op (2'b00), .ld0_req_operand (64'd0), .ld0_rsp_valid (ld_rsp_valid[0]),
    .ld0_rsp_tag (ld_rsp_tag[0]), .ld0_rsp_data (ld_rsp_data[0]),
    .ld1_req_valid (ld_valid[1]), .ld1_req_ready (ld_ready[1]), .ld1_req_addr (ld_addr[1]),
    .ld1_req_size (ld_size[1]), .ld1_req_signed (ld_signed[1]), .ld1_req_tag (ld_tag[1]),
    .ld1_req_op (2'b00), .ld1_req_operand (64'd0), .ld1_rsp_valid (ld_rsp_valid[1]),
    .ld1_rsp_tag (ld_rsp_tag[1]), .ld1_rsp_data (ld_rsp_data[1]),
    .ld2_req_valid (ld_valid[2]), .ld2_req_ready (ld_ready[2]), .ld2_req_addr (ld_addr[2]),
    .ld2_req_size (ld_size[2]), .ld2_req_signed (ld_signed[2]), .ld2_req_tag (ld_tag[2]),
    .ld2_req_op (2'b00), .ld2_req_operand (64'd0), .ld2_rsp_valid (ld_rsp_valid[2]),
    .ld2_rsp_tag (ld_rsp_tag[2]), .ld2_rsp_data (ld_rsp_data[2]),
    .ld3_req_valid (ld_valid[3]), .ld3_req_ready (ld_ready[3]), .ld3_req_addr (ld_addr[3]),
    .ld3_req_size (ld_size[3]), .ld3_req_signed (ld_signed[3]), .ld3_req_tag (ld_tag[3]),
    .ld3_req_op (2'b00), .ld3_req_operand (64'd0), .ld3_rsp_valid (ld_rsp_valid[3]),
    .ld3_rsp_tag (ld_rsp_tag[3]), .ld3_rsp_data (ld_rsp_data[3]),
    .st_req_valid (st_valid), .st_req_ready (st_ready), .st_req_addr (st_addr),
    .st_req_data (st_data), .st_req_mask (st_mask), .st_req_tag (st_tag),
    .l2_req_valid (l2_req_valid), .l2_req_write (l2_req_write), .l2_req_addr (l2_req_addr),
    .l2_req_id (l2_req_id), .l2_req_data (l2_req_data), .l2_req_credit (l2_req_credit),
    .l2_fill_valid (l2_fill_valid), .l2_fill_id (l2_fill_id), .l2_fill_data (l2_fill_data),
    .ring_in (ring_in), .ring_out (ring_out),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata)
  );

  // Control outputs
  // Every valid, ready and acknowledge of the top's ports; data, tags, ids and addresses are left out.
  wire [10:0] core_controls = {ld_ready, ld_rsp_valid, st_ready, l2_req_valid, l2_req_write};
  string core_names [11] = '{"ld3_req_ready", "ld2_req_ready", "ld1_req_ready", "ld0_req_ready",
                             "ld3_rsp_valid", "ld2_rsp_valid", "ld1_rsp_valid", "ld0_rsp_valid",
                             "st_req_ready", "l2_req_valid", "l2_req_write"};

  int core_cycle = 0;
  int reg_cycle = 0;
  bit core_checked = 0;
  bit reg_checked = 0;
  int unknowns = 0;
  int checks = 0;

  // Checks just before each edge, once the reset of that clock has been released
  always @(negedge clk) begin
    if (core_checked) begin
      for (int i = 0; i < 11; i++) begin
        checks++;
        if ($isunknown(core_controls[10 - i])) begin
          unknowns++;
          if (unknowns <= 20) begin
            $display("RESETX unknown %s = %b at clk cycle %0d", core_names[i], core_controls[10 - i], core_cycle);
          end
        end
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_checked) begin
      checks++;
      if ($isunknown(reg_ack)) begin
        unknowns++;
        if (unknowns <= 20) begin
          $display("RESETX unknown reg_ack = %b at clk_reg cycle %0d", reg_ack, reg_cycle);
        end
      end
    end
  end

  // Traffic counts, to show that the checks saw a working design
  int loads_taken = 0;
  int responses = 0;
  int stores_taken = 0;
  int l2_requests = 0;
  int reg_answers = 0;
  always @(posedge clk) begin
    core_cycle++;
    for (int p = 0; p < 4; p++) begin
      loads_taken += (ld_valid[p] && ld_ready[p] === 1'b1);
      responses += (ld_rsp_valid[p] === 1'b1);
    end
    stores_taken += (st_valid && st_ready === 1'b1);
    l2_requests += (l2_req_valid === 1'b1);
  end
  always @(posedge reg_ack) reg_answers++;
  always @(posedge clk_reg) reg_cycle++;

  // Load and store drivers
  // A request holds until it is taken. Addresses fall in a 16 KB window, so that lines hit, miss and meet.
  bit traffic = 0;
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!ld_valid[p] || ld_ready[p] === 1'b1) begin
        if (traffic && $urandom_range(3) == 0) begin
          ld_valid[p] <= 1'b1;
          ld_addr[p] <= {18'd0, $urandom_range(16383)} & 32'hffff_fff8;
          ld_size[p] <= 2'd3;
          ld_signed[p] <= 1'b0;
          ld_tag[p] <= $urandom_range(63);
        end else begin
          ld_valid[p] <= 1'b0;
          ld_addr[p] <= 'x;
          ld_size[p] <= 'x;
          ld_signed[p] <= 1'bx;
          ld_tag[p] <= 'x;
        end
      end
    end
    if (!st_valid || st_ready === 1'b1) begin
      if (traffic && $urandom_range(5) == 0) begin
        st_valid <= 1'b1;
        st_addr <= {18'd0, $urandom_range(16383)} & 32'hffff_fff8;
        st_data <= {$urandom, $urandom};
        st_mask <= 8'hff;
        st_tag <= $urandom_range(63);
      end else begin
        st_valid <= 1'b0;
        st_addr <= 'x;
        st_data <= 'x;
        st_mask <= 'x;
        st_tag <= 'x;
      end
    end
  end

  // L2 end
  // Each request is taken at once and its credit returned 4 to 11 cycles later; a read is filled 6 to 20
  // cycles later. The end starts with no request pending, as after its own reset.
  int credit_due [$];
  int fill_due [$];
  int fill_ids [$];
  always @(posedge clk) begin
    l2_req_credit <= 1'b0;
    l2_fill_valid <= 1'b0;
    l2_fill_id <= 'x;
    l2_fill_data <= 'x;
    if (core_checked && l2_req_valid === 1'b1) begin
      credit_due.push_back(core_cycle + 4 + $urandom_range(7));
      if (l2_req_write === 1'b0) begin
        fill_due.push_back(core_cycle + 6 + $urandom_range(14));
        fill_ids.push_back(l2_req_id);
      end
    end
    if (credit_due.size() > 0 && credit_due[0] <= core_cycle) begin
      void'(credit_due.pop_front());
      l2_req_credit <= 1'b1;
    end
    if (fill_due.size() > 0 && fill_due[0] <= core_cycle) begin
      void'(fill_due.pop_front());
      l2_fill_valid <= 1'b1;
      l2_fill_id <= fill_ids.pop_front();
      l2_fill_data <= {8{$urandom}};
    end
  end

  // Register host: four-phase reads and writes on clk_reg
  bit reg_traffic = 0;
  always @(posedge clk_reg) begin
    if (reg_traffic && !reg_req && reg_ack === 1'b0 && $urandom_range(1) == 0) begin
      reg_req <= 1'b1;
      reg_write <= $urandom_range(3) == 0;
      reg_addr <= {$urandom_range(31), 2'b00};
      reg_wdata <= $urandom;
    end else if (reg_req && reg_ack === 1'b1) begin
      reg_req <= 1'b0;
      reg_write <= 1'bx;
      reg_addr <= 'x;
      reg_wdata <= 'x;
    end
  end

  // Sequence
  // Both resets are asserted from the start, each for its minimum length, with every request low and every
  // payload unknown. Idle cycles follow, then traffic.
  initial begin
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    ld_valid = '0;
    st_valid = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    ring_in = 'x;
    fork
      begin
        repeat (CoreResetCycles) @(posedge clk);
        #0.1 rst_n = 1'b1;
        @(posedge clk);
        core_checked = 1;
      end
      begin
        repeat (RegResetCycles) @(posedge clk_reg);
        #0.1 rst_reg_n = 1'b1;
        @(posedge clk_reg);
        reg_checked = 1;
      end
    join
    repeat (IdleCycles) @(posedge clk);
    traffic = 1;
    reg_traffic = 1;
    repeat (TrafficCycles) @(posedge clk);
    traffic = 0;
    repeat (IdleCycles) @(posedge clk);
    $display("RESETX %0d loads taken, %0d responses, %0d stores taken, %0d L2 requests, %0d register answers",
             loads_taken, responses, stores_taken, l2_requests, reg_answers);
    $display("RESETX %0d checks, %0d unknown", checks, unknowns);
    if (unknowns > 0) begin
      $error("RESET X FAIL: %0d unknown control outputs after reset", unknowns);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
