// Two-entry valid/ready buffer with registered ready, valid and data.
module rbt_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  logic take;
  logic out_free;
  logic spare_valid_next;

  assign take = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign spare_valid_next = ~out_free & (spare_valid | take);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= ~out_free | spare_valid | take;
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next;
    end
  end

  // DATA
  // Both registers load without the valid qualifier, so the input valid only
  // reaches the control flops and the data enables stay off the pin path.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
