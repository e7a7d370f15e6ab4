// Reciprocal of an FP32 direction rounded to a 12-bit mantissa, one axis a cycle.
module rbt_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_dir,
  output logic        out_valid,
  output logic [20:0] out_recip
);

  // out_valid and out_recip follow in_valid and in_dir by RECIP_LATENCY cycles.
  localparam int RECIP_LATENCY = 14;
  localparam int STEPS = RECIP_LATENCY - 2;

  // STAGE REGISTERS
  // Restoring division of 2^37 by the significand M, one quotient bit a stage.
  // Only a power of two can give a tie, and it takes the exact path, so the
  // rounding adds the round bit without a sticky bit.
  logic        valid     [STEPS+1];
  logic        sign      [STEPS+1];
  logic [7:0]  exponent  [STEPS+1];
  logic [22:0] fraction  [STEPS+1];
  logic [23:0] remainder [STEPS+1];
  logic [11:0] quotient  [STEPS+1];

  // ENTRY STAGE
  // After the leading quotient bit the remainder is 2^24 - M = 2^23 - fraction.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sign[0] <= in_dir[31];
    exponent[0] <= in_dir[30:23];
    fraction[0] <= in_dir[22:0];
    remainder[0] <= {1'b0, 23'd0 - in_dir[22:0]};
    quotient[0] <= '0;
  end

  // DIVISION STAGES
  for (genvar stage = 1; stage <= STEPS; stage++) begin : g_step
    logic [24:0] doubled;
    logic [23:0] difference;
    logic        borrow;
    logic        quotient_bit;

    // A doubled remainder of 2^24 or more always exceeds M, and the low 24
    // bits of the difference are then still exact.
    assign doubled = {remainder[stage-1], 1'b0};
    assign {borrow, difference} = {1'b0, doubled[23:0]} - {2'b01, fraction[stage-1]};
    assign quotient_bit = doubled[24] | ~borrow;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[stage] <= 1'b0;
      end else begin
        valid[stage] <= valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      sign[stage] <= sign[stage-1];
      exponent[stage] <= exponent[stage-1];
      fraction[stage] <= fraction[stage-1];
      remainder[stage] <= quotient_bit ? difference : doubled[23:0];
      quotient[stage] <= {quotient[stage-1][10:0], quotient_bit};
    end
  end

  // ROUNDING AND SPECIAL CASES
  logic [24:0] last_doubled;
  logic        round_bit;
  logic [11:0] mantissa;
  logic [11:0] mantissa_up;
  logic [7:0]  exponent_in;
  logic        power_of_two;
  logic        carry;
  logic [7:0]  result_exponent;
  logic [11:0] result_mantissa;

  assign last_doubled = {remainder[STEPS], 1'b0};
  assign round_bit = last_doubled[24] | (last_doubled[23:0] >= {1'b1, fraction[STEPS]});

  assign mantissa = quotient[STEPS];
  assign mantissa_up = mantissa + 12'd1;
  assign exponent_in = exponent[STEPS];
  assign power_of_two = (fraction[STEPS] == 23'd0);
  assign carry = round_bit & (&mantissa);

  // A reciprocal below 2^-127 leaves e = 0, which reads as zero, so its
  // mantissa is cleared with the other special cases.
  always_comb begin
    result_exponent = (carry | power_of_two) ? ~exponent_in : ~exponent_in - 8'd1;
    result_mantissa = round_bit ? mantissa_up : mantissa;
    if (exponent_in == 8'd0) begin
      result_exponent = 8'd255;
      result_mantissa = '0;
    end else if (exponent_in == 8'd255) begin
      result_exponent = 8'd0;
      result_mantissa = '0;
    end else if (exponent_in == 8'd254) begin
      result_mantissa = '0;
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[STEPS];
    end
  end

  always_ff @(posedge clk) begin
    out_recip <= {sign[STEPS], result_exponent, result_mantissa};
  end

endmodule
