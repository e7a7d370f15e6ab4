// Conversion of an unsigned FP32 distance to a distance key.
module rbt_tile_key #(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic [30:0] value,  // FP32 without its sign bit
  output logic [24:0] key
);

  logic [7:0]  exponent;
  logic [9:0]  key_exponent;
  logic [24:0] truncated;
  logic        inexact;

  assign exponent     = value[30:23];
  assign key_exponent = {2'b00, exponent} + 10'd385;
  assign truncated    = {key_exponent, value[22:8]};
  assign inexact      = ROUND_UP && (value[7:0] != 8'd0);

  // Zero and denormal give 0, infinity and NaN give the infinity code
  always_comb begin
    if (exponent == 8'd0) begin
      key = 25'd0;
    end else if (exponent == 8'hff) begin
      key = {25{1'b1}};
    end else begin
      key = truncated + {24'd0, inexact};
    end
  end

endmodule
