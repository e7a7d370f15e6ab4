// Random-traffic testbench for the two-entry skid buffer.
module rbt_skid_buffer_tb;

  localparam int WIDTH = 16;
  localparam int CYCLES = 200000;
  localparam int PHASE_CYCLES = 1000;

  logic             clk;
  logic             rst_n;
  logic             in_valid;
  logic             in_ready;
  logic [WIDTH-1:0] in_data;
  logic             out_valid;
  logic             out_ready;
  logic [WIDTH-1:0] out_data;

  rbt_skid_buffer #(
    .WIDTH (WIDTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // TRAFFIC MIX
  int unsigned valid_percent;
  int unsigned ready_percent;
  int unsigned reset_countdown;
  logic        full_rate;

  // SCOREBOARD
  int unsigned      cycle;
  int unsigned      errors;
  int unsigned      transfers_in;
  int unsigned      transfers_out;
  int unsigned      resets;
  int unsigned      full_rate_cycles;
  int unsigned      full_rate_transfers;
  logic [WIDTH-1:0] next_send;
  logic [WIDTH-1:0] next_expect;
  logic             was_in_reset;
  logic             was_stalled;
  logic [WIDTH-1:0] stalled_data;
  logic             first_ready_cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b1;
    in_data = '0;
    out_ready = 1'b0;
    valid_percent = 50;
    ready_percent = 50;
    reset_countdown = 3000;
    full_rate = 1'b0;
    cycle = 0;
    errors = 0;
    transfers_in = 0;
    transfers_out = 0;
    resets = 0;
    full_rate_cycles = 0;
    full_rate_transfers = 0;
    next_send = '0;
    next_expect = '0;
    was_in_reset = 1'b1;
    was_stalled = 1'b0;
    stalled_data = '0;
    first_ready_cycle = 1'b0;
  end

  // CHECKS AND STIMULUS
  // Everything samples the values before the edge and updates after it, so
  // the testbench behaves as registers beside the buffer.
  always @(posedge clk) begin
    logic             take_in;
    logic             take_out;
    logic [WIDTH-1:0] send_after;

    cycle++;
    take_in = in_valid && in_ready;
    take_out = out_valid && out_ready;

    // reset state
    if (was_in_reset && (in_ready || out_valid)) begin
      fail("ready or valid high after a reset edge");
    end
    if (first_ready_cycle && !in_ready) begin
      fail("in_ready low in the first cycle after reset");
    end

    // output order and hold
    if (take_out) begin
      if (out_data !== next_expect) begin
        fail($sformatf("received %h, expected %h", out_data, next_expect));
      end
      next_expect <= next_expect + 1'b1;
      transfers_out++;
    end
    if (was_stalled && rst_n && !was_in_reset) begin
      if (!out_valid) begin
        fail("out_valid fell without a transfer");
      end else if (out_data !== stalled_data) begin
        fail("out_data changed without a transfer");
      end
    end
    was_stalled <= out_valid && !out_ready;
    stalled_data <= out_data;

    // full rate
    if (full_rate && rst_n && !was_in_reset) begin
      full_rate_cycles++;
      if (take_in && take_out) begin
        full_rate_transfers++;
      end
    end

    // source
    send_after = take_in ? next_send + 1'b1 : next_send;
    if (take_in) begin
      transfers_in++;
    end
    next_send <= send_after;
    if (!in_valid || take_in) begin
      in_valid <= !rst_n || ($urandom_range(99) < valid_percent);
      in_data <= send_after;
    end

    // sink
    out_ready <= $urandom_range(99) < ready_percent;

    // reset in mid-traffic
    // Items taken before the reset edge are lost, so the next expected item
    // is the first one the source offers after it.
    first_ready_cycle <= !rst_n ? 1'b0 : was_in_reset;
    was_in_reset <= !rst_n;
    if (!rst_n) begin
      next_expect <= send_after;
      was_stalled <= 1'b0;
    end
    if (reset_countdown == 0) begin
      rst_n <= !rst_n ? 1'b1 : 1'b0;
      reset_countdown <= !rst_n ? 500 + $urandom_range(5000) : 1 + $urandom_range(3);
      if (rst_n) begin
        resets++;
      end
    end else begin
      reset_countdown <= reset_countdown - 1;
    end

    // phases
    if (cycle % PHASE_CYCLES == 0) begin
      full_rate <= ($urandom_range(7) == 0);
      valid_percent <= $urandom_range(100);
      ready_percent <= $urandom_range(100);
    end
    if (full_rate) begin
      valid_percent <= 100;
      ready_percent <= 100;
    end

    // end of run
    if (cycle == CYCLES) begin
      valid_percent <= 0;
      ready_percent <= 100;
      reset_countdown <= CYCLES;
    end
    if (cycle == CYCLES + 20) begin
      if (out_valid || transfers_out == 0 || resets == 0) begin
        fail("buffer not drained or no traffic");
      end
      if (full_rate_cycles < 1000 || full_rate_transfers + 8 * resets < full_rate_cycles) begin
        fail($sformatf("full rate %0d of %0d cycles", full_rate_transfers, full_rate_cycles));
      end
      $display("transfers in %0d, out %0d, resets %0d, full-rate cycles %0d with %0d transfers",
               transfers_in, transfers_out, resets, full_rate_cycles, full_rate_transfers);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
      end
      $finish;
    end
  end

endmodule
