// Per-node delay line with one register every STRIDE cycles.
module rbt_tile_delay #(
  parameter int WIDTH  = 1,
  parameter int FIRST  = 1,  // cycle whose end writes the first register
  parameter int COUNT  = 1,
  parameter int STRIDE = 1
) (
  input  logic             clk,
  input  logic [15:1]      active,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] stage [COUNT]
);

  // A node starts at most every STRIDE cycles, so each register holds its node
  // for STRIDE cycles and the next register can take it at the end of them.
  always_ff @(posedge clk) begin
    if (active[FIRST]) begin
      stage[0] <= value;
    end
    for (int index = 1; index < COUNT; index++) begin
      if (active[FIRST + STRIDE * index]) begin
        stage[index] <= stage[index - 1];
      end
    end
  end

endmodule
