// Traversal stack bank of one lane, two macros read and written as one 192-bit word.
module rbt_stack (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,     // {ray in lane, depth}
  input  logic [191:0] wdata,
  output logic [191:0] rdata
);

  rbt_sram_256x128 u_low (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[127:0]),
    .rdata (rdata[127:0])
  );

  rbt_sram_256x64 u_high (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[191:128]),
    .rdata (rdata[191:128])
  );

endmodule
