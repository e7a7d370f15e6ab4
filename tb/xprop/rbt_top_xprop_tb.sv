module rbt_top_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_FROM = 2;          // edges for rbt_reset_sync, then outputs must be 0 or 1
  localparam int RUN_CYCLES = 600;
  localparam int MAX_REPORTS = 20;
  localparam int RAYS = 9;
  localparam logic [31:0] FP_ONE = 32'h3f80_0000;
  localparam logic [31:0] FP_HALF = 32'h3f00_0000;
  localparam logic [31:0] FP_HUNDRED = 32'h42c8_0000;
  localparam logic [31:0] CHILD_BASE = 32'h0000_0100;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         ray_valid = 1'b0;
  logic [263:0] ray_data = '0;
  logic         ray_ready;
  logic         leaf_valid;
  logic [63:0]  leaf_data;
  logic         leaf_ready = 1'b0;
  logic         tmax_valid = 1'b0;
  logic [39:0]  tmax_data = '0;
  logic         tmax_ready;
  logic         fill_valid = 1'b0;
  logic [127:0] fill_data = '0;
  logic         fill_ready;
  logic         miss_valid;
  logic [31:0]  miss_data;
  logic         miss_ready = 1'b0;

  rbt_top dut (.*);

  always #0.5 clk = ~clk;

  // STIMULUS TABLES
  // A node whose four children are leaves spanning 0 to 63 on every axis,
  // so a ray from (0.5, 0.5, 0.5) hits them all.
  function automatic logic [255:0] leaf_node();
    logic [255:0] node = '0;
    node[79:72] = 8'haa;
    node[111:80] = CHILD_BASE;
    for (int child = 0; child < 4; child++) begin
      node[112 + 36 * child +: 36] = 36'hf_fffc_0000;
    end
    return node;
  endfunction

  function automatic logic [263:0] ray_packet(input int slot);
    logic [263:0] packet = '0;
    for (int axis = 0; axis < 3; axis++) begin
      packet[32 * axis +: 32] = FP_HALF;
      packet[96 + 32 * axis +: 32] = FP_ONE;
    end
    packet[255:224] = FP_HUNDRED;
    packet[262:256] = 7'(slot);
    return packet;
  endfunction

  logic [263:0] ray_queue [RAYS + 1];
  int ray_head = 0;

  initial begin
    ray_queue[0] = '0;
    ray_queue[0][263] = 1'b1;
    ray_queue[0][34:32] = 3'd1;
    for (int ray = 0; ray < RAYS; ray++) begin
      ray_queue[ray + 1] = ray_packet(ray == 8 ? 13 : ray);
    end
  end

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
  int fills_owed = 0;
  int fill_beat = 0;
  int leaf_requests = 0;
  int done_messages = 0;
  int misses = 0;
  int acks_sent = 0;
  logic [39:0] tmax_queue [$];
  localparam int MOVING = 5;
  logic [1:0] seen [MOVING];
  string moving_name [MOVING] = '{"ray_ready", "leaf_valid", "tmax_ready", "fill_ready", "miss_valid"};

  initial begin
    for (int index = 0; index < MOVING; index++) seen[index] = 2'b00;
  end

  task automatic expect_known(input string name, input logic [255:0] value, input logic [255:0] mask);
    if (^(value & mask) === 1'bx) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("XPROP ERROR cycle %0d: %s = %0h", cycle, name, value & mask);
      end
    end
  endtask

  task automatic note(input int index, input logic value);
    if (value === 1'b0) seen[index][0] = 1'b1;
    if (value === 1'b1) seen[index][1] = 1'b1;
  endtask

  function automatic logic [255:0] ones(input int width);
    return (256'd1 << width) - 1;
  endfunction

  // Outputs are sampled at the falling edge, where they are stable, and the
  // next inputs are set there too.
  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      expect_known("ray_ready", ray_ready, 1);
      expect_known("leaf_valid", leaf_valid, 1);
      expect_known("tmax_ready", tmax_ready, 1);
      expect_known("fill_ready", fill_ready, 1);
      expect_known("miss_valid", miss_valid, 1);
      expect_known("scan_out", scan_out, ones(8));
      if (leaf_valid === 1'b1) expect_known("leaf_data", leaf_data, ones(64));
      if (miss_valid === 1'b1) expect_known("miss_data", miss_data, ones(32));
      note(0, ray_ready);
      note(1, leaf_valid);
      note(2, tmax_ready);
      note(3, fill_ready);
      note(4, miss_valid);
    end

    // Transfers that happen at the coming rising edge
    if (rst_n) begin
      if (ray_valid && ray_ready === 1'b1) ray_head++;
      if (fill_valid && fill_ready === 1'b1) begin
        fill_beat++;
        if (fill_beat == 64) begin
          fill_beat = 0;
          fills_owed--;
        end
      end
      if (tmax_valid && tmax_ready === 1'b1) begin
        void'(tmax_queue.pop_front());
        acks_sent++;
      end
      if (miss_valid === 1'b1 && miss_ready === 1'b1) begin
        fills_owed++;
        misses++;
      end
      if (leaf_valid === 1'b1 && leaf_ready === 1'b1) begin
        if (leaf_data[7]) begin
          done_messages++;
          tmax_queue.push_back({1'b1, leaf_data[6:0], 32'h0});
        end else begin
          leaf_requests++;
          tmax_queue.push_back({1'b0, leaf_data[6:0], FP_HUNDRED - 32'h0010_0000});
        end
      end
    end

    cycle++;
    rst_n <= injected("rst_n", cycle, cycle >= RESET_CYCLES);
    scan_en <= injected("scan_en", cycle, 1'b0);
    scan_in <= {8{injected("scan_in", cycle, 1'b0)}};
    leaf_ready <= injected("leaf_ready", cycle, cycle % 7 != 3);
    miss_ready <= injected("miss_ready", cycle, cycle % 5 != 2);

    ray_valid <= injected("ray_valid", cycle, rst_n && ray_head <= RAYS);
    ray_data <= ray_head <= RAYS ? ray_queue[ray_head] : '0;

    fill_valid <= injected("fill_valid", cycle, rst_n && fills_owed > 0);
    fill_data <= fill_beat[0] ? leaf_node() >> 128 : leaf_node();

    tmax_valid <= injected("tmax_valid", cycle, rst_n && tmax_queue.size() > 0);
    tmax_data <= tmax_queue.size() > 0 ? tmax_queue[0] : '0;
  end

  // VERDICT
  initial begin
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("XPROP traffic: %0d ray packets, %0d misses, %0d leaf requests, %0d done messages, %0d tmax transfers",
      ray_head, misses, leaf_requests, done_messages, acks_sent);
    for (int index = 0; index < MOVING; index++) begin
      if (seen[index] != 2'b11) begin
        $display("XPROP ERROR %s never moved (seen 0: %b, seen 1: %b)", moving_name[index], seen[index][0],
          seen[index][1]);
        errors++;
      end
    end
    if (leaf_requests == 0 || done_messages == 0) begin
      $display("XPROP ERROR no leaf traffic, so the data outputs went unchecked");
      errors++;
    end
    if (errors == 0) begin
      $display("XPROP PASS rbt_top %0d cycles", RUN_CYCLES);
    end else begin
      $display("XPROP FAIL rbt_top %0d errors", errors);
    end
    $finish;
  end

endmodule
