// FP32 offset minus widened FP16 corner for one axis, in three stages.
module rbt_tile_rebase (
  input  logic              clk,
  input  logic [2:0]        load,         // stage enables, cycles 2 to 4
  input  logic [31:0]       offset,       // parent offset
  input  logic [15:0]       corner,
  input  logic [7:0]        scale,        // with the third stage
  output logic [31:0]       result,       // node offset
  output logic [24:0]       significand,  // rounded, 2^24 after a carry
  output logic signed [9:0] align_shift,  // 142 + scale - exponent
  output logic              negative,
  output logic              special,      // infinity or NaN
  output logic              inexact,      // the rounding dropped bits
  output logic [7:0]        exponent      // before rounding, meaningful when inexact
);

  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

  typedef enum logic [2:0] {
    CASE_NAN,
    CASE_INFINITY,
    CASE_ZERO,
    CASE_BYPASS,
    CASE_NEAR,
    CASE_FAR
  } case_t;

  function automatic logic [4:0] leading_zeros_25(input logic [24:0] value);
    logic [4:0] count;
    count = 5'd25;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (value[bit_index]) begin
        count = 5'(24 - bit_index);
      end
    end
    return count;
  endfunction

  // Far-path alignment into 24 bits, guard, round and sticky
  function automatic logic [26:0] align_27(input logic [23:0] mantissa, input logic [7:0] distance);
    logic [49:0] wide;
    if (distance > 8'd26) begin
      return 27'd1;
    end
    wide = {mantissa, 26'd0} >> distance[4:0];
    return {wide[49:24], |wide[23:0]};
  endfunction

  // STAGE 1: UNPACK, SWAP AND ALIGN, NEAR DIFFERENCES
  logic        sign_a;
  logic [7:0]  exponent_a;
  logic [22:0] fraction_a;
  logic        zero_a;
  logic        nan_a;
  logic        infinity_a;
  logic        sign_b;
  logic [4:0]  exponent_h;
  logic [9:0]  fraction_h;
  logic        zero_b;
  logic        nan_b;
  logic        infinity_b;
  logic [7:0]  exponent_b;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic        subtract;
  logic [8:0]  difference_ab;
  logic [8:0]  difference_ba;
  logic        a_larger_exponent;
  logic [26:0] aligned_a;
  logic [26:0] aligned_b;
  logic        exponent_equal;
  logic        a_above;
  logic        b_above;
  logic [24:0] near_minuend;
  logic [24:0] near_subtrahend;
  logic [25:0] near_forward;
  logic [24:0] near_reverse;
  case_t       stage1_case;

  assign sign_a     = offset[31];
  assign exponent_a = offset[30:23];
  assign fraction_a = offset[22:0];
  assign zero_a     = exponent_a == 8'd0;
  assign nan_a      = (&exponent_a) && (fraction_a != 23'd0);
  assign infinity_a = (&exponent_a) && (fraction_a == 23'd0);

  assign sign_b     = ~corner[15];
  assign exponent_h = corner[14:10];
  assign fraction_h = corner[9:0];
  assign zero_b     = exponent_h == 5'd0;
  assign nan_b      = (&exponent_h) && (fraction_h != 10'd0);
  assign infinity_b = (&exponent_h) && (fraction_h == 10'd0);
  assign exponent_b = {3'b000, exponent_h} + 8'd112;

  assign mantissa_a = {1'b1, fraction_a};
  assign mantissa_b = {1'b1, fraction_h, 13'd0};
  assign subtract   = sign_a ^ sign_b;

  assign difference_ab     = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign difference_ba     = {1'b0, exponent_b} - {1'b0, exponent_a};
  assign a_larger_exponent = ~difference_ab[8];
  assign aligned_b         = align_27(mantissa_b, difference_ab[7:0]);
  assign aligned_a         = align_27(mantissa_a, difference_ba[7:0]);

  assign exponent_equal     = difference_ab == 9'd0;
  assign a_above            = difference_ab == 9'd1;
  assign b_above            = difference_ba == 9'd1;
  // The reverse difference serves equal exponents with the corner larger
  assign near_minuend    = a_above ? {mantissa_a, 1'b0} : b_above ? {mantissa_b, 1'b0} : {1'b0, mantissa_a};
  assign near_subtrahend = b_above ? {1'b0, mantissa_a} : {1'b0, mantissa_b};
  assign near_forward    = {1'b0, near_minuend} - {1'b0, near_subtrahend};
  assign near_reverse    = {1'b0, mantissa_b} - {1'b0, mantissa_a};

  always_comb begin
    if (nan_a || nan_b || (infinity_a && infinity_b && subtract)) begin
      stage1_case = CASE_NAN;
    end else if (infinity_a || infinity_b) begin
      stage1_case = CASE_INFINITY;
    end else if (zero_a && zero_b) begin
      stage1_case = CASE_ZERO;
    end else if (zero_a || zero_b) begin
      stage1_case = CASE_BYPASS;
    end else if (subtract && (exponent_equal || a_above || b_above)) begin
      stage1_case = CASE_NEAR;
    end else begin
      stage1_case = CASE_FAR;
    end
  end

  case_t       case_1;
  logic        subtract_1;
  logic [23:0] far_large_1;
  logic [26:0] far_small_1;
  logic [7:0]  far_exponent_1;
  logic        far_sign_1;
  logic [24:0] near_magnitude_1;
  logic [7:0]  near_exponent_1;
  logic        near_sign_1;
  logic        bypass_sign_1;     // also the sign of infinities and zeros
  logic [7:0]  bypass_exponent_1;
  logic [22:0] bypass_fraction_1;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      case_1          <= stage1_case;
      subtract_1      <= subtract;
      far_large_1     <= a_larger_exponent ? mantissa_a : mantissa_b;
      far_small_1     <= a_larger_exponent ? aligned_b : aligned_a;
      far_exponent_1  <= a_larger_exponent ? exponent_a : exponent_b;
      far_sign_1      <= a_larger_exponent ? sign_a : sign_b;
      near_exponent_1 <= a_above ? exponent_b : exponent_a;

      if (near_forward[25]) begin
        near_magnitude_1 <= near_reverse;
        near_sign_1      <= sign_b;
      end else begin
        near_magnitude_1 <= near_forward[24:0];
        near_sign_1      <= b_above ? sign_b : sign_a;
      end

      if (zero_a && zero_b) begin
        bypass_sign_1 <= sign_a & sign_b;
      end else if (infinity_a) begin
        bypass_sign_1 <= sign_a;
      end else if (infinity_b || zero_a) begin
        bypass_sign_1 <= sign_b;
      end else begin
        bypass_sign_1 <= sign_a;
      end

      bypass_exponent_1 <= zero_a ? exponent_b : exponent_a;
      bypass_fraction_1 <= zero_a ? mantissa_b[22:0] : fraction_a;
    end
  end

  // STAGE 2: FAR ADDITION, NEAR NORMALIZATION
  logic [27:0] far_sum;
  logic [4:0]  near_zeros;

  assign far_sum    = subtract_1 ? {1'b0, far_large_1, 3'd0} - {1'b0, far_small_1}
                                 : {1'b0, far_large_1, 3'd0} + {1'b0, far_small_1};
  assign near_zeros = leading_zeros_25(near_magnitude_1);

  case_t       case_2;
  logic [27:0] far_sum_2;
  logic [7:0]  far_exponent_2;
  logic        far_sign_2;
  logic [24:0] near_normal_2;
  logic [7:0]  near_exponent_2;
  logic        near_sign_2;
  logic        near_zero_2;
  logic        bypass_sign_2;
  logic [7:0]  bypass_exponent_2;
  logic [22:0] bypass_fraction_2;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      case_2            <= case_1;
      far_sum_2         <= far_sum;
      far_exponent_2    <= far_exponent_1;
      far_sign_2        <= far_sign_1;
      near_normal_2     <= near_magnitude_1 << near_zeros;
      near_exponent_2   <= near_exponent_1 + 8'd1 - {3'b000, near_zeros};
      near_sign_2       <= near_sign_1;
      near_zero_2       <= near_magnitude_1 == 25'd0;
      bypass_sign_2     <= bypass_sign_1;
      bypass_exponent_2 <= bypass_exponent_1;
      bypass_fraction_2 <= bypass_fraction_1;
    end
  end

  // STAGE 3: ROUNDING AND PACKING
  // The near path never underflows and the far path never overflows, because
  // a nonzero corner is at least 2^-14 and at most 65504.
  logic [23:0] far_mantissa;
  logic        far_guard;
  logic        far_sticky;
  logic [7:0]  far_exponent;
  logic [23:0] round_mantissa;
  logic        round_up;
  logic [7:0]  round_exponent;
  logic        round_sign;
  logic [24:0] rounded;
  logic [7:0]  packed_exponent;
  logic        round_inexact;

  always_comb begin
    if (far_sum_2[27]) begin
      far_mantissa = far_sum_2[27:4];
      far_guard    = far_sum_2[3];
      far_sticky   = |far_sum_2[2:0];
      far_exponent = far_exponent_2 + 8'd1;
    end else if (far_sum_2[26]) begin
      far_mantissa = far_sum_2[26:3];
      far_guard    = far_sum_2[2];
      far_sticky   = |far_sum_2[1:0];
      far_exponent = far_exponent_2;
    end else begin
      far_mantissa = far_sum_2[25:2];
      far_guard    = far_sum_2[1];
      far_sticky   = far_sum_2[0];
      far_exponent = far_exponent_2 - 8'd1;
    end
  end

  always_comb begin
    if (case_2 == CASE_NEAR) begin
      round_mantissa = near_normal_2[24:1];
      round_up       = near_normal_2[0] & near_normal_2[1];
      round_exponent = near_exponent_2;
      round_sign     = near_sign_2;
    end else begin
      round_mantissa = far_mantissa;
      round_up       = far_guard & (far_sticky | far_mantissa[0]);
      round_exponent = far_exponent;
      round_sign     = far_sign_2;
    end
  end

  assign round_inexact   = (case_2 == CASE_NEAR) ? near_normal_2[0] : far_guard | far_sticky;
  assign rounded         = {1'b0, round_mantissa} + {24'd0, round_up};
  assign packed_exponent = round_exponent + {7'd0, rounded[24]};

  logic [31:0] result_next;
  logic [24:0] significand_next;
  logic [7:0]  exponent_next;
  logic        special_next;
  logic        inexact_next;

  always_comb begin
    result_next      = 32'd0;
    significand_next = 25'd0;
    exponent_next    = 8'd0;
    special_next     = 1'b0;
    inexact_next     = 1'b0;
    case (case_2)
      CASE_NAN: begin
        result_next  = QUIET_NAN;
        special_next = 1'b1;
      end
      CASE_INFINITY: begin
        result_next  = {bypass_sign_2, 8'hff, 23'd0};
        special_next = 1'b1;
      end
      CASE_ZERO: begin
        result_next = {bypass_sign_2, 31'd0};
      end
      CASE_BYPASS: begin
        result_next      = {bypass_sign_2, bypass_exponent_2, bypass_fraction_2};
        significand_next = {2'b01, bypass_fraction_2};
        exponent_next    = bypass_exponent_2;
      end
      default: begin
        if (case_2 == CASE_NEAR && near_zero_2) begin
          result_next = 32'd0;
        end else begin
          result_next      = {round_sign, packed_exponent, rounded[24] ? 23'd0 : rounded[22:0]};
          significand_next = rounded;
          exponent_next    = round_exponent;
          inexact_next     = round_inexact;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (load[2]) begin
      result      <= result_next;
      significand <= significand_next;
      align_shift <= 10'sd142 + 10'(signed'(scale)) - signed'({2'b00, exponent_next});
      negative    <= result_next[31];
      special     <= special_next;
      inexact     <= inexact_next;
      exponent    <= exponent_next;
    end
  end

endmodule
