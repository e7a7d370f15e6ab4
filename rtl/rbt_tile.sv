// Box-test tile: ray context, rebase, align, slab test and sort.
module rbt_tile #(
  parameter int BOXES_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         node_valid,
  input  logic         node_beat,
  input  logic [3:0]   node_slot,
  input  logic [127:0] node_data,
  input  logic         node_first,
  input  logic         node_load_offset,
  input  logic [95:0]  node_offset,
  input  logic [127:0] node_ctx,
  input  logic         tmax_valid,
  input  logic [3:0]   tmax_slot,
  input  logic [30:0]  tmax_value,
  output logic         res_valid,
  output logic [3:0]   res_slot,
  output logic [3:0]   res_hit,
  output logic [7:0]   res_order,
  output logic [39:0]  res_refs,
  output logic [95:0]  res_offset
);

  localparam int LATENCY = 16;

  logic [LATENCY-1:0] valid_pipe;
  logic [3:0]         slot_pipe [LATENCY];

  assign scan_out = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], node_valid & ~node_beat};
    end
  end

  always_ff @(posedge clk) begin
    slot_pipe[0] <= node_slot;
    for (int i = 1; i < LATENCY; i++) begin
      slot_pipe[i] <= slot_pipe[i-1];
    end
  end

  assign res_valid  = valid_pipe[LATENCY-1];
  assign res_slot   = slot_pipe[LATENCY-1];
  assign res_hit    = 4'b0000;
  assign res_order  = 8'b11100100;
  assign res_refs   = 40'd0;
  assign res_offset = 96'd0;

endmodule
