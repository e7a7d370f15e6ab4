// Leaf queue of one traversal lane, one entry and one done flag per ray.
module rbt_leaf_queue #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [4:0]  write_ray,
  input  logic [31:0] write_base,
  input  logic [3:0]  write_mask,
  input  logic [7:0]  write_order,

  input  logic        done_valid,
  input  logic [4:0]  done_ray,
  input  logic        done_status,

  output logic [31:0] pending,        // ray has a leaf request queued

  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_take
);

  logic [31:0]       entry_valid;
  logic [31:0][43:0] entry_data;     // {order, mask, base}
  logic [31:0]       done_pending;
  logic [31:0]       done_status_bits;

  logic [31:0] waiting;
  logic [43:0] pick_data;
  logic        pick_leaf;
  logic        pick_status;
  logic [4:0]  pointer;
  logic [4:0]  pick;
  logic [31:0] pick_hot;
  logic        pick_valid;
  logic        load;
  logic [6:0]  pick_slot;
  logic [63:0] message;

  logic [31:0] write_hot;
  logic [31:0] done_hot;
  logic [31:0] pending_next;

  assign write_hot = write_valid ? 32'd1 << write_ray : 32'd0;
  assign done_hot = done_valid ? 32'd1 << done_ray : 32'd0;
  assign pending = entry_valid;
  assign pending_next = (entry_valid & ~(load && pick_leaf ? pick_hot : 32'd0)) | write_hot;
  assign waiting = entry_valid | done_pending;
  assign load = pick_valid && (!head_valid || head_take);

  rbt_round_robin #(.WIDTH(32)) u_pick (
    .request (waiting),
    .pointer (pointer),
    .valid   (pick_valid),
    .pick_hot (pick_hot),
    .pick    (pick)
  );

  // A ray's done message leaves only after its leaf request.
  assign pick_slot = {pick[4:1], LANE, pick[0]};


  always_comb begin
    pick_data = '0;
    for (int q = 0; q < 32; q++)
      pick_data = pick_data | ({44{pick_hot[q]}} & entry_data[q]);
  end

  assign pick_leaf = |(pick_hot & entry_valid);
  assign pick_status = |(pick_hot & done_status_bits);

  always_comb begin
    if (pick_leaf)
      message = {12'd0, pick_data, 1'b0, pick_slot};
    else
      message = {55'd0, pick_status, 1'b1, pick_slot};
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      done_pending <= '0;
      head_valid <= 1'b0;
      pointer <= 5'd0;
    end else begin
      if (load)
        pointer <= pick + 5'd1;
      entry_valid <= pending_next;
      done_pending <= (done_pending & ~(load && !pick_leaf ? pick_hot : 32'd0)) | done_hot;
      if (load)
        head_valid <= 1'b1;
      else if (head_take)
        head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 32; q++) begin
      if (write_hot[q])
        entry_data[q] <= {write_order, write_mask, write_base};
      if (done_hot[q])
        done_status_bits[q] <= done_status;
    end
    if (load)
      head_data <= message;
  end

  // ASSERTIONS
  // A ray with a queued request is not issued, so its entry is free at its next result.
  assert property (@(posedge clk) disable iff (!rst_n) !write_valid || !entry_valid[write_ray]);

endmodule
