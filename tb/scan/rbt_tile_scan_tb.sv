module rbt_tile_scan_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 2;
  localparam int MAX_CYCLES = 1 << 17;

  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic               node_valid = 1'b0;
  logic               node_beat = 1'b0;
  logic [3:0]         node_slot = '0;
  logic [127:0]       node_data = '0;
  logic               node_first = 1'b0;
  logic               node_load_offset = 1'b0;
  logic [95:0]        node_offset = '0;
  logic [127:0]       node_ctx = '0;
  logic               tmax_valid = 1'b0;
  logic [3:0]         tmax_slot = '0;
  logic [30:0]        tmax_value = '0;
  logic               res_valid;
  logic [3:0]         res_slot;
  logic [3:0]         res_hit;
  logic [7:0]         res_order;
  logic [39:0]        res_refs;
  logic [95:0]        res_offset;

  rbt_tile dut (.*);

  // SHIFT
  // scan_in changes and scan_out is sampled at the falling edge, half a
  // 10 ns shift cycle away from the flops.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int cycles;
  string pattern_file;
  string out_file;
  int out;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("out=%s", out_file) || cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN bench needs +pattern, +cycles (at most %0d) and +out", MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    out = $fopen(out_file, "w");
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5000 clk = 1'b1;
      #5000 clk = 1'b0;
      $fwrite(out, "%b\n", scan_out);
      if (cycle + 1 < cycles) scan_in = pattern[cycle + 1];
    end
    $fclose(out);
    $finish;
  end

endmodule
