// Two-stage register for the block reset pin, with an early copy for the port stages.
module rbt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic rst_n_early_out
);

  logic rst_n_stage;

  always_ff @(posedge clk) begin
    rst_n_stage <= rst_n_in;
    rst_n_out <= rst_n_stage;
  end

  // EARLY COPY
  // Falls with the first stage and rises with the second, so its users clear
  // one edge ahead of rst_n_out and leave reset at the same edge. It has a
  // register of its own, so a one-cycle pulse on the pin gives no glitch.
  always_ff @(posedge clk) begin
    rst_n_early_out <= rst_n_in & rst_n_stage;
  end

endmodule
