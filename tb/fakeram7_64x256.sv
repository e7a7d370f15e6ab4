// Behavioural model of the fakeram7_64x256 single-port SRAM macro.
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input       [5:0]   addr_in,
  input               we_in,
  input       [255:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [255:0] mem [0:63];

  integer word;

  // ACCESS
  // An unknown enable or address corrupts the whole array, as the kit's
  // models of the other macros do. A write returns the old word on rd_out.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < 64; word = word + 1) begin
          mem[word] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
