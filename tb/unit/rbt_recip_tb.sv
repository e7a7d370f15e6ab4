// Testbench for the pipelined direction reciprocal.
module rbt_recip_tb;

  import rbt_recip_reference_pkg::recip_reference;

  localparam int LATENCY = 14;
  localparam int MAX_VECTORS = 16384;
  localparam int SWEEP_EXPONENT = 127;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] in_dir;
  logic        out_valid;
  logic [20:0] out_recip;

  rbt_recip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_dir    (in_dir),
    .out_valid (out_valid),
    .out_recip (out_recip)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // SCOREBOARD
  // Every input is queued with its issue cycle and must come out exactly
  // LATENCY cycles later.
  logic [31:0] sent_dir      [$];
  logic [20:0] sent_expected [$];
  longint      sent_cycle    [$];
  longint      cycle;
  int          errors;
  longint      checked;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && rst_n) begin
      sent_dir.push_back(in_dir);
      sent_cycle.push_back(cycle);
    end
    if (out_valid) begin
      if (sent_dir.size() == 0) begin
        fail("result without an input");
      end else begin
        logic [31:0] dir;
        logic [20:0] expected;
        longint      issued;
        dir = sent_dir.pop_front();
        expected = sent_expected.pop_front();
        issued = sent_cycle.pop_front();
        checked++;
        if (cycle - issued != longint'(LATENCY)) begin
          fail($sformatf("dir %h came out after %0d cycles", dir, cycle - issued));
        end
        if (out_recip !== expected) begin
          fail($sformatf("dir %h gave %h, expected %h", dir, out_recip, expected));
        end
      end
    end
  end

  task automatic issue(input logic [31:0] dir, input logic [20:0] expected);
    in_valid <= 1'b1;
    in_dir <= dir;
    sent_expected.push_back(expected);
    @(posedge clk);
    in_valid <= 1'b0;
  endtask

  task automatic drain();
    repeat (LATENCY + 2) @(posedge clk);
    if (sent_dir.size() != 0) begin
      fail($sformatf("%0d inputs never came out", sent_dir.size()));
      sent_dir.delete();
      sent_expected.delete();
      sent_cycle.delete();
    end
  endtask

  // VECTORS
  logic [55:0] vectors [MAX_VECTORS];
  string       vector_file;
  int          vector_count;

  initial begin
    cycle = 0;
    errors = 0;
    checked = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_dir = '0;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/recip_vectors.hex";
    end
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = '1;
    end
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][23:21] == 3'b000) begin
      vector_count++;
    end
    if (vector_count < 1000) begin
      fail($sformatf("only %0d vectors read from %s", vector_count, vector_file));
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // file vectors, back to back with random gaps
    for (int index = 0; index < vector_count; index++) begin
      logic [31:0] dir;
      logic [20:0] expected;
      dir = vectors[index][55:24];
      expected = vectors[index][20:0];
      if (recip_reference(dir) !== expected) begin
        fail($sformatf("testbench reference gives %h for %h, file has %h", recip_reference(dir), dir, expected));
      end
      issue(dir, expected);
      if ($urandom_range(7) == 0) begin
        repeat ($urandom_range(3)) @(posedge clk);
      end
    end
    drain();
    $display("%0d file vectors checked", checked);

    // reset in mid-stream
    // Inputs still in the pipeline at the reset edge are dropped, and an input
    // in the first cycle after reset must come out normally.
    for (int index = 0; index < 6; index++) begin
      issue(32'h3fc00000 + index, recip_reference(32'h3fc00000 + index));
    end
    rst_n <= 1'b0;
    @(posedge clk);
    sent_dir.delete();
    sent_expected.delete();
    sent_cycle.delete();
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (out_valid) begin
      fail("out_valid high after reset");
    end
    issue(32'hc0490fdb, recip_reference(32'hc0490fdb));
    drain();

    // every significand at one exponent
    for (int fraction = 0; fraction < (1 << 23); fraction++) begin
      logic [31:0] dir;
      dir = {1'b0, SWEEP_EXPONENT[7:0], fraction[22:0]};
      issue(dir, recip_reference(dir));
    end
    drain();

    $display("%0d results checked", checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
