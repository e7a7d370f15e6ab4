// Two-stage register for the block reset pin.
module rbt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic rst_n_stage;

  always_ff @(posedge clk) begin
    rst_n_stage <= rst_n_in;
    rst_n_out <= rst_n_stage;
  end

endmodule
