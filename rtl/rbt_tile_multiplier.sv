// 21 x 13 multiplier split into four quarter products, with a register between leaves and sum.
module rbt_tile_multiplier (
  input  logic        clk,
  input  logic        load,
  input  logic [20:0] multiplicand,
  input  logic [12:0] multiplier,
  output logic [33:0] product        // the cycle after load
);

  localparam int LOW_A = 11;
  localparam int LOW_B = 7;

  // LEAF PRODUCTS
  logic [LOW_A-1:0]    a_low;
  logic [20-LOW_A:0]   a_high;
  logic [LOW_B-1:0]    b_low;
  logic [12-LOW_B:0]   b_high;
  logic [17:0]         low_low;
  logic [16:0]         low_high;
  logic [16:0]         high_low;
  logic [15:0]         high_high;

  assign a_low  = multiplicand[LOW_A-1:0];
  assign a_high = multiplicand[20:LOW_A];
  assign b_low  = multiplier[LOW_B-1:0];
  assign b_high = multiplier[12:LOW_B];

  always_ff @(posedge clk) begin
    if (load) begin
      low_low   <= 18'(a_low) * 18'(b_low);
      low_high  <= 17'(a_low) * 17'(b_high);
      high_low  <= 17'(a_high) * 17'(b_low);
      high_high <= 16'(a_high) * 16'(b_high);
    end
  end

  // SUM
  // The outer products do not overlap, so they are joined rather than added
  assign product = {high_high, low_low}
                 + {6'd0, high_low, 11'd0}
                 + {10'd0, low_high, 7'd0};

endmodule
