// Traversal: four lanes, their stack banks and the leaf port arbiter.
module rbt_trav (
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
  output logic [3:0]        update_retry,
  output logic [3:0][4:0]   update_slot,
  output logic [3:0][4:0]   update_index,
  output logic [3:0]        fresh_valid,
  output logic [3:0][4:0]   fresh_ray,
  output logic [3:0][4:0]   fresh_slot,
  output logic [3:0][4:0]   fresh_index,
  output logic [3:0]        fresh_pop,
  output logic [3:0]        fresh_blocked,
  output logic [3:0]        fresh_deep,
  input  logic [3:0]        grant_valid,
  input  logic [3:0][4:0]   grant_ray,
  input  logic [3:0]        grant_fresh,
  input  logic [3:0]        grant_deep,
  output logic [3:0][95:0]  pop_offset,
  output logic [3:0][31:0]  deep,
  output logic [3:0]        deep_busy,
  output logic [3:0][31:0]  leaf_pending,

  // treelet look-ups
  output logic [3:0]        lookup_valid,
  output logic [3:0][26:0]  lookup_treelet,
  output logic [3:0]        lookup_hold,
  input  logic [3:0]        lookup_ready,
  input  logic [3:0]        lookup_parked,
  input  logic [3:0][4:0]   lookup_slot,
  input  logic [3:0]        lookup_retry,
  output logic [3:0]        drop_valid,
  output logic [3:0][4:0]   drop_slot,

  // deep parks
  output logic [3:0]        park_valid,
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

    rbt_trav_lane #(.LANE(2'(k))) u_lane (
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
      .lookup_valid   (lookup_valid[k]),
      .lookup_treelet (lookup_treelet[k]),
      .lookup_hold    (lookup_hold[k]),
      .lookup_ready   (lookup_ready[k]),
      .lookup_parked  (lookup_parked[k]),
      .lookup_slot    (lookup_slot[k]),
      .lookup_retry   (lookup_retry[k]),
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
      .update_retry   (update_retry[k]),
      .update_slot    (update_slot[k]),
      .update_index   (update_index[k]),
      .fresh_valid    (fresh_valid[k]),
      .fresh_ray      (fresh_ray[k]),
      .fresh_slot     (fresh_slot[k]),
      .fresh_index    (fresh_index[k]),
      .fresh_pop      (fresh_pop[k]),
      .fresh_blocked  (fresh_blocked[k]),
      .fresh_deep     (fresh_deep[k]),
      .grant_valid    (grant_valid[k]),
      .grant_ray      (grant_ray[k]),
      .grant_fresh    (grant_fresh[k]),
      .grant_deep     (grant_deep[k]),
      .pop_offset     (pop_offset[k]),
      .deep           (deep[k]),
      .deep_busy      (deep_busy[k]),
      .park_valid     (park_valid[k]),
      .park_slot      (park_slot[k]),
      .park_node      (park_node[k]),
      .park_grant     (park_grant[k]),
      .leaf_pending   (leaf_pending[k]),
      .head_valid     (head_valid[k]),
      .head_data      (head_data[k]),
      .head_take      (head_take[k])
    );
  end

  // LEAF PORT ARBITER
  logic [1:0] lane_pointer;
  logic [1:0] lane_pick;
  logic [3:0] lane_hot;

  rbt_round_robin #(.WIDTH(4)) u_pick (
    .request (head_valid),
    .pointer (lane_pointer),
    .valid    (leaf_out_valid),
    .pick_hot (lane_hot),
    .pick     (lane_pick)
  );

  always_comb begin
    leaf_out_data = '0;
    for (int k = 0; k < 4; k++)
      leaf_out_data = leaf_out_data | ({64{lane_hot[k]}} & head_data[k]);
  end

  assign head_take = leaf_out_ready ? lane_hot : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_pointer <= 2'd0;
    else if (leaf_out_ready && leaf_out_valid)
      lane_pointer <= lane_pick + 2'd1;
  end

endmodule
