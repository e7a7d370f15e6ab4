module rbt_tile_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 6;
  localparam int CHECK_FROM = 2;          // cycles of rst_n low before outputs are held to 0 or 1
  localparam int RUN_CYCLES = 400;
  localparam int MAX_REPORTS = 20;
  localparam logic [31:0] FP_HALF = 32'h3f00_0000;
  localparam logic [20:0] RECIP_ONE = {1'b0, 8'd128, 12'd0};
  localparam logic [30:0] TMAX = 31'h42c8_0000;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;
  logic         node_valid = 1'b0;
  logic         node_beat = 1'b0;
  logic [3:0]   node_slot = '0;
  logic [127:0] node_data = '0;
  logic         node_first = 1'b0;
  logic         node_load_offset = 1'b0;
  logic [95:0]  node_offset = '0;
  logic [127:0] node_ctx = '0;
  logic         tmax_valid = 1'b0;
  logic [3:0]   tmax_slot = '0;
  logic [30:0]  tmax_value = '0;
  logic         res_valid;
  logic [3:0]   res_slot;
  logic [3:0]   res_hit;
  logic [7:0]   res_order;
  logic [39:0]  res_refs;
  logic [95:0]  res_offset;

  rbt_tile dut (.*);

  always #0.5 clk = ~clk;

  // STIMULUS
  // Children are leaves and internal nodes spanning 0 to 63 on every axis,
  // seen from (0.5, 0.5, 0.5) with a unit direction.
  function automatic logic [255:0] test_node(input int index);
    logic [255:0] node = '0;
    node[79:72] = 8'h96 ^ 8'(index);
    node[111:80] = 32'h100 + 32'(index);
    for (int child = 0; child < 4; child++) begin
      node[112 + 36 * child +: 36] = 36'hf_fffc_0000;
    end
    return node;
  endfunction

  function automatic logic [127:0] context_word();
    logic [127:0] word = '0;
    word[62:0] = {3{RECIP_ONE}};
    word[124:94] = TMAX;
    word[127:125] = 3'd1;
    return word;
  endfunction

  // X INJECTION
  // +x_input=NAME drives that input to X from cycle +x_cycle on.
  string x_input = "";
  int x_cycle = 60;

  initial begin
    void'($value$plusargs("x_input=%s", x_input));
    void'($value$plusargs("x_cycle=%d", x_cycle));
  end

  function automatic logic injected(input string name, input int cycle, input logic value);
    return (x_input == name && cycle >= x_cycle) ? 1'bx : value;
  endfunction

  // CHECKS
  int cycle = 0;
  int errors = 0;
  int nodes = 0;
  int results = 0;
  logic [1:0] seen = 2'b00;

  task automatic expect_known(input string name, input logic [127:0] value);
    if (^value === 1'bx) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("XPROP ERROR cycle %0d: %s = %0h", cycle, name, value);
      end
    end
  endtask

  // Outputs are sampled at the falling edge and the next inputs set there.
  always @(negedge clk) begin
    logic [255:0] node;
    int slot;

    if (cycle >= CHECK_FROM) begin
      expect_known("res_valid", res_valid);
      expect_known("scan_out", scan_out);
      if (res_valid === 1'b1) begin
        results++;
        expect_known("res_slot", res_slot);
        expect_known("res_hit", res_hit);
        expect_known("res_order", res_order);
        expect_known("res_refs", res_refs);
        expect_known("res_offset", res_offset);
      end
      if (res_valid === 1'b0) seen[0] = 1'b1;
      if (res_valid === 1'b1) seen[1] = 1'b1;
    end

    cycle++;
    rst_n <= injected("rst_n", cycle, cycle >= RESET_CYCLES);
    scan_en <= injected("scan_en", cycle, 1'b0);
    scan_in <= {2{injected("scan_in", cycle, 1'b0)}};

    // A node every fourth cycle, slots in turn, the first 16 as first issues
    node = test_node(nodes);
    slot = nodes % 16;
    if (cycle >= RESET_CYCLES + 2 && cycle % 4 == 0) begin
      node_valid <= injected("node_valid", cycle, 1'b1);
      node_beat <= injected("node_beat", cycle, 1'b0);
      node_slot <= 4'(slot);
      node_data <= node[127:0];
      node_first <= injected("node_first", cycle, nodes < 16);
      node_load_offset <= injected("node_load_offset", cycle, nodes % 5 == 4);
      node_offset <= {3{FP_HALF}};
      node_ctx <= context_word();
    end else if (cycle >= RESET_CYCLES + 2 && cycle % 4 == 1) begin
      node_valid <= injected("node_valid", cycle, 1'b1);
      node_beat <= injected("node_beat", cycle, 1'b1);
      node_data <= node[255:128];
      node_first <= 1'b0;
      node_load_offset <= 1'b0;
      nodes++;
    end else begin
      node_valid <= injected("node_valid", cycle, 1'b0);
      node_beat <= 1'b0;
      node_first <= 1'b0;
      node_load_offset <= 1'b0;
    end

    tmax_valid <= injected("tmax_valid", cycle, cycle >= RESET_CYCLES + 40 && cycle % 9 == 0);
    tmax_slot <= 4'(cycle / 9);
    tmax_value <= TMAX - 31'(cycle);
  end

  // VERDICT
  initial begin
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("XPROP traffic: %0d nodes, %0d results", nodes, results);
    if (seen != 2'b11) begin
      $display("XPROP ERROR res_valid never moved (seen 0: %b, seen 1: %b)", seen[0], seen[1]);
      errors++;
    end
    if (errors == 0) begin
      $display("XPROP PASS rbt_tile %0d cycles", RUN_CYCLES);
    end else begin
      $display("XPROP FAIL rbt_tile %0d errors", errors);
    end
    $finish;
  end

endmodule
