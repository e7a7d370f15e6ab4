// Tile testbench: replays the model's cycle vectors and checks every output cycle.
`timescale 1ns/1ps

module rbt_tile_tb;

  localparam int DEPTH       = 8192;
  localparam int STIM_BITS   = 400;
  localparam int EXPECT_BITS = 168;
  localparam int MAX_REPORTS = 20;
  localparam int MIN_WINDOW  = 1000;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         node_valid;
  logic         node_beat;
  logic [3:0]   node_slot;
  logic [127:0] node_data;
  logic         node_first;
  logic         node_load_offset;
  logic [95:0]  node_offset;
  logic [127:0] node_ctx;
  logic         tmax_valid;
  logic [3:0]   tmax_slot;
  logic [30:0]  tmax_value;
  logic         res_valid;
  logic [3:0]   res_slot;
  logic [3:0]   res_hit;
  logic [7:0]   res_order;
  logic [39:0]  res_refs;
  logic [95:0]  res_offset;

  rbt_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .node_valid       (node_valid),
    .node_beat        (node_beat),
    .node_slot        (node_slot),
    .node_data        (node_data),
    .node_first       (node_first),
    .node_load_offset (node_load_offset),
    .node_offset      (node_offset),
    .node_ctx         (node_ctx),
    .tmax_valid       (tmax_valid),
    .tmax_slot        (tmax_slot),
    .tmax_value       (tmax_value),
    .res_valid        (res_valid),
    .res_slot         (res_slot),
    .res_hit          (res_hit),
    .res_order        (res_order),
    .res_refs         (res_refs),
    .res_offset       (res_offset)
  );

  // VECTORS
  logic [STIM_BITS-1:0]   stim        [DEPTH];
  logic [EXPECT_BITS-1:0] expectation [DEPTH];

  string test;
  real   period_ns;
  int    errors;
  int    results;
  int    window_cycles;
  int    window_results;
  int    field_errors [string];

  function automatic string field_name(input string field);
    for (int index = 0; index < field.len(); index++) begin
      if (field[index] == " " || field[index] == "[") begin
        return field.substr(0, index - 1);
      end
    end
    return field;
  endfunction

  task automatic mismatch(input int cycle, input string field, input logic [95:0] want,
                          input logic [95:0] got);
    errors++;
    field_errors[field_name(field)]++;
    if (errors <= MAX_REPORTS) begin
      $display("MISMATCH %s cycle %0d %s: expected %0h got %0h", test, cycle, field, want, got);
    end
  endtask

  task automatic check_cycle(input int cycle);
    logic [EXPECT_BITS-1:0] want;
    logic                   want_valid;
    logic                   has_alt;
    logic [3:0]             want_hit;
    logic [7:0]             want_order;
    logic [3:0]             alt_hit;
    logic [7:0]             alt_order;
    want       = expectation[cycle];
    want_valid = want[167];
    has_alt    = want[166];
    if (!want[165]) begin
      return;
    end

    if (res_valid !== want_valid) begin
      mismatch(cycle, "res_valid", 96'(want_valid), 96'(res_valid));
      return;
    end
    if (!want_valid) begin
      return;
    end

    results++;
    want_hit   = want[159:156];
    want_order = want[155:148];
    alt_hit    = want[147:144];
    alt_order  = want[143:136];
    if (res_slot !== want[163:160]) begin
      mismatch(cycle, "res_slot", 96'(want[163:160]), 96'(res_slot));
    end
    if (!((res_hit === want_hit && res_order === want_order)
          || (has_alt && res_hit === alt_hit && res_order === alt_order))) begin
      if (res_hit !== want_hit) begin
        mismatch(cycle, has_alt ? "res_hit (either tmax)" : "res_hit", 96'(want_hit), 96'(res_hit));
      end
      if (res_order !== want_order) begin
        mismatch(cycle, has_alt ? "res_order (either tmax)" : "res_order", 96'(want_order),
                 96'(res_order));
      end
    end
    if (res_refs !== want[135:96]) begin
      mismatch(cycle, "res_refs", 96'(want[135:96]), 96'(res_refs));
    end
    for (int axis = 0; axis < 3; axis++) begin
      if (res_offset[32*axis +: 32] !== want[32*axis +: 32]) begin
        mismatch(cycle, $sformatf("res_offset[%0d]", axis), 96'(want[32*axis +: 32]),
                 96'(res_offset[32*axis +: 32]));
      end
    end
  endtask

  task automatic drive(input logic [STIM_BITS-1:0] record);
    rst_n            = record[399];
    node_valid       = record[398];
    node_beat        = record[397];
    node_first       = record[395];
    node_load_offset = record[394];
    tmax_valid       = record[393];
    node_slot        = record[391:388];
    tmax_slot        = record[387:384];
    tmax_value       = record[382:352];
    node_data        = record[351:224];
    node_offset      = record[223:128];
    node_ctx         = record[127:0];
  endtask

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // WATCHDOG
  initial begin
    #1;
    #(period_ns * (DEPTH + 100));
    $display("watchdog: run did not finish within %0d cycles", DEPTH + 100);
    $display("BENCH FAIL");
    $finish;
  end

  // REPLAY
  initial begin
    int cycle;
    errors         = 0;
    results        = 0;
    window_cycles  = 0;
    window_results = 0;
    scan_en        = 1'b0;
    scan_in        = 2'b00;
    drive('0);

    if (!$value$plusargs("test=%s", test)) begin
      $display("no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    for (int index = 0; index < DEPTH; index++) begin
      stim[index]        = '1;
      expectation[index] = '0;
    end
    $readmemh({"tests/cases/tile_", test, ".stim.hex"}, stim);
    $readmemh({"tests/cases/tile_", test, ".expect.hex"}, expectation);

    cycle = 0;
    while (cycle < DEPTH && !stim[cycle][392]) begin
      @(negedge clk);
      check_cycle(cycle);
      if (stim[cycle][396]) begin
        window_cycles++;
        if (res_valid === 1'b1) begin
          window_results++;
        end
      end
      drive(stim[cycle]);
      cycle++;
    end

    $display("%s: %0d cycles, %0d results checked, %0d mismatches", test, cycle, results, errors);
    foreach (field_errors[field]) begin
      $display("  %s: %0d", field, field_errors[field]);
    end
    if (window_cycles > 0) begin
      $display("FIGURE node_tests_per_kcycle %0d", window_results * 1000 / window_cycles);
      if (window_cycles < MIN_WINDOW) begin
        $display("measuring window of %0d cycles is below %0d", window_cycles, MIN_WINDOW);
        errors++;
      end
    end
    if (cycle < 100 || results == 0 || cycle == DEPTH) begin
      $display("vector files for %s missing, empty or without an end record", test);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
