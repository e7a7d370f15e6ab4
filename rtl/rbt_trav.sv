// Traversal: four lanes, their stack banks and the buffer ahead of the leaf port.
module rbt_trav #(
  parameter int BOXES_PER_CYCLE = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  // tile results
  input  logic [7:0]        res_valid,
  input  logic [7:0][3:0]   res_slot,
  input  logic [7:0][3:0]   res_hit,
  input  logic [7:0][7:0]   res_order,
  input  logic [7:0][39:0]  res_refs,
  input  logic [7:0][95:0]  res_offset,

  // scheduler
  input  logic [3:0]        repop_valid,
  input  logic [3:0][4:0]   repop_ray,
  input  logic [3:0]        repop_hold,
  output logic [3:0]        repop_take,
  input  logic [127:0][4:0] ray_slot,
  output logic [3:0]        update_valid,
  output logic [3:0][4:0]   update_ray,
  output logic [3:0]        update_ready,
  output logic [3:0]        update_parked,
  output logic [3:0]        update_popwait,
  output logic [3:0]        update_write,
  output logic [3:0]        update_done,
  output logic [3:0]        update_pop,
  output logic [3:0][4:0]   update_slot,
  output logic [3:0][4:0]   update_index,
  output logic [3:0]        next_valid,
  output logic [3:0][4:0]   next_ray,
  output logic [3:0][4:0]   next_slot,
  output logic [3:0][4:0]   next_index,
  output logic [3:0]        next_pop,
  output logic [3:0]        next_deep,
  output logic [3:0]        next_owner,
  output logic [3:0]        next_leaf,
  input  logic [3:0]        grant_valid,
  input  logic [3:0][4:0]   grant_ray,
  input  logic [3:0]        grant_fresh,
  input  logic [3:0]        grant_deep,
  input  logic [3:0]        start_deep,
  output logic [3:0][95:0]  pop_offset,
  output logic [3:0][31:0]  deep,
  output logic [3:0]        deep_busy,
  output logic [3:0][31:0]  leaf_pending,

  // treelet manager
  input  logic [1:0]        copy_op,
  input  logic [4:0]        copy_slot,
  input  logic [26:0]       copy_treelet,
  input  logic              copy_fill,
  input  logic [4:0]        copy_fill_slot,
  output logic [3:0]        take_valid,
  output logic [3:0][4:0]   take_slot,
  output logic [3:0]        request_valid,
  output logic [3:0][26:0]  request_treelet,
  output logic [3:0]        drop_valid,
  output logic [3:0][4:0]   drop_slot,

  // deep parks
  output logic [3:0][6:0]   park_slot,
  output logic [3:0][31:0]  park_node,
  input  logic [3:0]        park_grant,

  // leaf port stage
  output logic              leaf_out_valid,
  output logic [63:0]       leaf_out_data,
  input  logic              leaf_out_ready
);

  logic [3:0]         head_valid;
  logic [3:0][63:0]   head_data;
  logic [3:0]         head_take;

  // LANES
  for (genvar k = 0; k < 4; k++) begin : lane
    logic         stack_ce;
    logic         stack_we;
    logic [7:0]   stack_addr;
    logic [191:0] stack_wdata;
    logic [191:0] stack_rdata;
    logic [31:0][4:0] lane_slot;

    for (genvar q = 0; q < 32; q++) begin : ray
      assign lane_slot[q] = ray_slot[{q[4:1], k[1:0], q[0]}];
    end

    rbt_stack u_stack (
      .clk   (clk),
      .ce    (stack_ce),
      .we    (stack_we),
      .addr  (stack_addr),
      .wdata (stack_wdata),
      .rdata (stack_rdata)
    );

    rbt_trav_lane #(.BOXES_PER_CYCLE(BOXES_PER_CYCLE), .LANE(2'(k))) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .res_valid      (res_valid[2*k +: 2]),
      .res_slot       (res_slot[2*k +: 2]),
      .res_hit        (res_hit[2*k +: 2]),
      .res_order      (res_order[2*k +: 2]),
      .res_refs       (res_refs[2*k +: 2]),
      .res_offset     (res_offset[2*k +: 2]),
      .stack_ce       (stack_ce),
      .stack_we       (stack_we),
      .stack_addr     (stack_addr),
      .stack_wdata    (stack_wdata),
      .stack_rdata    (stack_rdata),
      .repop_valid    (repop_valid[k]),
      .repop_ray      (repop_ray[k]),
      .repop_hold     (repop_hold[k]),
      .repop_take     (repop_take[k]),
      .copy_op         (copy_op),
      .copy_slot       (copy_slot),
      .copy_treelet    (copy_treelet),
      .copy_fill       (copy_fill),
      .copy_fill_slot  (copy_fill_slot),
      .take_valid      (take_valid[k]),
      .take_slot       (take_slot[k]),
      .request_valid   (request_valid[k]),
      .request_treelet (request_treelet[k]),
      .drop_valid     (drop_valid[k]),
      .drop_slot      (drop_slot[k]),
      .ray_slot       (lane_slot),
      .update_valid   (update_valid[k]),
      .update_ray     (update_ray[k]),
      .update_ready   (update_ready[k]),
      .update_parked  (update_parked[k]),
      .update_popwait (update_popwait[k]),
      .update_write   (update_write[k]),
      .update_done    (update_done[k]),
      .update_pop     (update_pop[k]),
      .update_slot    (update_slot[k]),
      .update_index   (update_index[k]),
      .next_valid     (next_valid[k]),
      .next_ray       (next_ray[k]),
      .next_slot      (next_slot[k]),
      .next_index     (next_index[k]),
      .next_pop       (next_pop[k]),
      .next_deep      (next_deep[k]),
      .next_owner     (next_owner[k]),
      .next_leaf      (next_leaf[k]),
      .grant_valid    (grant_valid[k]),
      .grant_ray      (grant_ray[k]),
      .grant_fresh    (grant_fresh[k]),
      .grant_deep     (grant_deep[k]),
      .start_deep     (start_deep[k]),
      .pop_offset     (pop_offset[k]),
      .deep           (deep[k]),
      .deep_busy      (deep_busy[k]),
      .park_slot      (park_slot[k]),
      .park_node      (park_node[k]),
      .park_grant     (park_grant[k]),
      .leaf_pending   (leaf_pending[k]),
      .head_valid     (head_valid[k]),
      .head_data      (head_data[k]),
      .head_take      (head_take[k])
    );
  end

  // LEAF PORT MERGE
  // Lane k hands its head to the merge buffer in a cycle that the buffer has
  // promised to it. The promise is made two cycles ahead, when the buffer
  // holds at most two messages counting the one arriving, so that it has
  // room whatever the lanes send before then. A lane thus decides from its
  // own registers, and the buffer is at the north end beside the port stage.
  logic [1:0]        turn;           // lane promised in this cycle's decision
  logic [3:0]        promise;
  logic [3:0]        room;           // the promise, registered at each lane
  logic [3:0][63:0]  buffer;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        count;
  logic              push;
  logic              pop;
  logic [63:0]       push_data;

  assign head_take = head_valid & room;
  assign push = |head_take;
  assign pop = leaf_out_valid && leaf_out_ready;
  assign leaf_out_valid = count != 3'd0;
  assign leaf_out_data = buffer[read_pointer];

  always_comb begin
    push_data = '0;
    for (int k = 0; k < 4; k++)
      push_data = push_data | ({64{head_take[k]}} & head_data[k]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
      promise <= '0;
      room <= '0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      turn <= turn + 2'd1;
      promise <= count + 3'(push) <= 3'd2 ? 4'd1 << turn : 4'd0;
      room <= promise;
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      buffer[write_pointer] <= push_data;
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) (head_take & (head_take - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !push || count != 3'd4 || pop);

endmodule
