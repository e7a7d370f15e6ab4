// Node offset to fixed point in the node frame for one axis, in two stages.
module rbt_tile_align (
  input  logic              clk,
  input  logic [1:0]        load,                 // stage enables, cycles 5 and 6
  input  logic [24:0]       significand,
  input  logic signed [9:0] align_shift,
  input  logic              negative,
  input  logic              special,
  input  logic              unbounded,            // with stage 1
  input  logic [14:0]       near_step,            // -(2 + U)s, with stage 2
  input  logic [14:0]       far_step,             // (2 + U)s, with stage 2
  output logic [21:0]       quotient,             // floor of the magnitude, stage 1
  output logic              inexact,              // stage 1
  output logic              offset_negative,      // stage 1
  output logic              saturated,            // stage 2
  output logic [21:0]       near_base,            // -n + near step, stage 2
  output logic [21:0]       far_base              // -n + far step, stage 2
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
      early_saturated <= special || unbounded || shift_low;
    end
  end

  // STAGE 2: RANGE AND PLANE BASES
  // n is the quotient for a positive offset and -(quotient + inexact) for a negative one
  logic        range_saturated;
  logic [21:0] base;
  logic        base_carry;

  always_comb begin
    if (offset_negative) begin
      range_saturated = quotient[21] || (quotient[20] && (quotient[19:0] != 20'd0 || inexact));
    end else begin
      range_saturated = quotient[21] || quotient[20];
    end
  end

  assign base       = offset_negative ? quotient : ~quotient;
  assign base_carry = offset_negative ? inexact : 1'b1;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      saturated <= early_saturated || range_saturated;
      near_base <= base + 22'(signed'(near_step)) + {21'd0, base_carry};
      far_base  <= base + 22'(signed'(far_step)) + {21'd0, base_carry};
    end
  end

endmodule
