// Node offset to fixed point in the node frame for one axis, in two stages.
module rbt_tile_align (
  input  logic              clk,
  input  logic [1:0]        load,                 // stage enables, cycles 5 and 6
  input  logic [24:0]       significand,
  input  logic signed [9:0] align_shift,
  input  logic              negative,
  input  logic              special,
  input  logic              reciprocal_negative,  // with stage 2
  output logic [21:0]       quotient,             // floor of the magnitude, stage 1
  output logic              inexact,              // stage 1
  output logic              offset_negative,      // stage 1
  output logic              saturated,            // stage 2
  output logic [21:0]       near_base,            // -n - 2s, stage 2
  output logic [21:0]       far_base              // -n + 2s, stage 2
);

  // STAGE 1: SHIFT
  logic [4:0]  distance;
  logic [53:0] wide;
  logic        shift_low;
  logic        early_saturated;

  assign shift_low = align_shift < 10'sd3;
  assign distance  = (align_shift > 10'sd31) ? 5'd31 : align_shift[4:0];
  assign wide      = 54'({significand, 32'd0} >> distance);

  always_ff @(posedge clk) begin
    if (load[0]) begin
      quotient        <= wide[53:32];
      inexact         <= |wide[31:0];
      offset_negative <= negative;
      early_saturated <= special || shift_low;
    end
  end

  // STAGE 2: RANGE AND PLANE BASES
  // n is the quotient for a positive offset and -(quotient + inexact) for a negative one
  logic              range_saturated;
  logic [21:0]       base;
  logic signed [3:0] plane_step;
  logic signed [3:0] base_carry;
  logic signed [3:0] near_add;
  logic signed [3:0] far_add;

  always_comb begin
    if (offset_negative) begin
      range_saturated = quotient[21] || (quotient[20] && (quotient[19:0] != 20'd0 || inexact));
    end else begin
      range_saturated = quotient[21] || quotient[20];
    end
  end

  assign base       = offset_negative ? quotient : ~quotient;
  assign plane_step = reciprocal_negative ? 4'sd2 : -4'sd2;
  assign base_carry = offset_negative ? signed'({3'd0, inexact}) : 4'sd1;
  assign near_add   = base_carry + plane_step;
  assign far_add    = base_carry - plane_step;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      saturated <= early_saturated || range_saturated;
      near_base <= base + 22'(near_add);
      far_base  <= base + 22'(far_add);
    end
  end

endmodule
