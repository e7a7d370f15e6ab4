// Integer reference for the direction reciprocal, shared by the unit testbenches.
package rbt_recip_reference_pkg;

  // Integer division gives the quotient bits by another route than the
  // pipeline. The reciprocal testbench checks it against the vector file.
  function automatic logic [20:0] recip_reference(input logic [31:0] dir);
    logic [7:0]  biased;
    logic [23:0] significand;
    logic [63:0] quotient;
    logic [12:0] rounded;
    logic [7:0]  exponent;
    biased = dir[30:23];
    significand = {1'b1, dir[22:0]};
    if (biased == 8'd0) begin
      return {dir[31], 8'd255, 12'd0};
    end
    if (biased == 8'd255) begin
      return {dir[31], 8'd0, 12'd0};
    end
    if (dir[22:0] == 23'd0) begin
      return {dir[31], 8'd255 - biased, 12'd0};
    end
    quotient = (64'd1 << 37) / {40'd0, significand};
    rounded = {1'b0, quotient[12:1]} + {12'd0, quotient[0]};
    exponent = 8'd254 - biased + {7'd0, rounded[12]};
    if (exponent == 8'd0) begin
      return {dir[31], 8'd0, 12'd0};
    end
    return {dir[31], exponent, rounded[11:0]};
  endfunction

endpackage
