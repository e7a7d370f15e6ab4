// Round-robin pick: the lowest request at or above the pointer, else the lowest.
module rbt_round_robin #(
  parameter int WIDTH = 32,
  parameter int INDEX = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  input  logic [INDEX-1:0] pointer,
  output logic             valid,
  output logic [WIDTH-1:0] pick_hot,
  output logic [INDEX-1:0] pick
);

  logic [WIDTH-1:0] below;     // positions under the pointer
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] source;
  logic [WIDTH-1:0] lowest;

  assign pick_hot = lowest;

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      passed = passed || pointer == INDEX'(i);
      below[i] = !passed;
    end
  end

  assign upper = request & ~below;
  assign source = |upper ? upper : request;
  assign valid = |request;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      lowest[i] = source[i] && !seen;
      seen = seen || source[i];
    end
  end

  // ENCODE
  always_comb begin
    for (int b = 0; b < INDEX; b++) begin
      logic [WIDTH-1:0] members;
      for (int i = 0; i < WIDTH; i++)
        members[i] = ((i >> b) & 1) == 1;
      pick[b] = |(lowest & members);
    end
  end

endmodule
