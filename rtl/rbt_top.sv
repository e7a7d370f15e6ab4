// Box-test array top: port stages, feeder, ray state, node buffer, stacks and eight tiles.
module rbt_top #(
  parameter int BOXES_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         ray_valid,
  input  logic [263:0] ray_data,
  output logic         ray_ready,

  output logic         leaf_valid,
  output logic [63:0]  leaf_data,
  input  logic         leaf_ready,

  input  logic         tmax_valid,
  input  logic [39:0]  tmax_data,
  output logic         tmax_ready,

  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  output logic         fill_ready,

  output logic         miss_valid,
  output logic [31:0]  miss_data,
  input  logic         miss_ready
);

  logic reset_n;
  logic port_reset_n;

  rbt_reset_sync u_reset_sync (
    .clk             (clk),
    .rst_n_in        (rst_n),
    .rst_n_out       (reset_n),
    .rst_n_early_out (port_reset_n)
  );

  // PORT STAGES
  // The port stages take the early reset and clear one edge ahead of the logic
  // behind them, so their ready and valid outputs are already low at the first
  // edge of the internal reset.
  logic         ray_in_valid;
  logic         ray_in_ready;
  logic [263:0] ray_in_data;
  logic         tmax_in_valid;
  logic [39:0]  tmax_in_data;
  logic         tmax_in_ready;
  logic         fill_in_valid;
  logic         fill_in_ready;
  logic [127:0] fill_in_data;
  logic         leaf_out_valid;
  logic         leaf_out_ready;
  logic [63:0]  leaf_out_data;
  logic         miss_out_valid;
  logic         miss_out_ready;
  logic [31:0]  miss_out_data;

  rbt_skid_buffer #(.WIDTH(264)) u_ray_port (
    .clk       (clk),
    .rst_n     (port_reset_n),
    .in_valid  (ray_valid),
    .in_ready  (ray_ready),
    .in_data   (ray_data),
    .out_valid (ray_in_valid),
    .out_ready (ray_in_ready),
    .out_data  (ray_in_data)
  );

  rbt_skid_buffer #(.WIDTH(40)) u_tmax_port (
    .clk       (clk),
    .rst_n     (port_reset_n),
    .in_valid  (tmax_valid),
    .in_ready  (tmax_ready),
    .in_data   (tmax_data),
    .out_valid (tmax_in_valid),
    .out_ready (tmax_in_ready),
    .out_data  (tmax_in_data)
  );

  rbt_skid_buffer #(.WIDTH(128)) u_fill_port (
    .clk       (clk),
    .rst_n     (port_reset_n),
    .in_valid  (fill_valid),
    .in_ready  (fill_ready),
    .in_data   (fill_data),
    .out_valid (fill_in_valid),
    .out_ready (fill_in_ready),
    .out_data  (fill_in_data)
  );

  rbt_skid_buffer #(.WIDTH(64)) u_leaf_port (
    .clk       (clk),
    .rst_n     (port_reset_n),
    .in_valid  (leaf_out_valid),
    .in_ready  (leaf_out_ready),
    .in_data   (leaf_out_data),
    .out_valid (leaf_valid),
    .out_ready (leaf_ready),
    .out_data  (leaf_data)
  );

  rbt_skid_buffer #(.WIDTH(32)) u_miss_port (
    .clk       (clk),
    .rst_n     (port_reset_n),
    .in_valid  (miss_out_valid),
    .in_ready  (miss_out_ready),
    .in_data   (miss_out_data),
    .out_valid (miss_valid),
    .out_ready (miss_ready),
    .out_data  (miss_data)
  );

  // FEEDER
  logic [127:0] slot_busy;
  logic         accept_valid;
  logic [6:0]   accept_slot;
  logic         record_valid;
  logic [6:0]   record_slot;
  logic [255:0] record_word;
  logic         record_ready;

  rbt_feeder u_feeder (
    .clk          (clk),
    .rst_n        (reset_n),
    .ray_valid    (ray_in_valid),
    .ray_ready    (ray_in_ready),
    .ray_data     (ray_in_data),
    .slot_busy    (slot_busy),
    .accept_valid (accept_valid),
    .accept_slot  (accept_slot),
    .record_valid (record_valid),
    .record_slot  (record_slot),
    .record_word  (record_word),
    .record_ready (record_ready)
  );

  // RAY STATE
  logic              first_valid;
  logic [6:0]        first_slot;
  logic              first_macro;
  logic [3:0][6:0]   park_slot;
  logic [3:0][31:0]  park_node;
  logic [3:0]        park_done;
  logic [3:0][6:0]   park_done_slot;
  logic [1:0]        lookup_valid;
  logic [1:0][5:0]   lookup_row;
  logic [1:0]        lookup_grant;
  logic [1:0][255:0] raystate_rdata;
  logic [1:0]        raystate_lookup;
  logic [1:0][31:0]  raystate_node;
  logic [3:0]        update_write;

  rbt_raystate u_raystate (
    .clk            (clk),
    .rst_n          (reset_n),
    .first_valid    (first_valid),
    .first_slot     (first_slot),
    .park_send      (update_write),
    .park_slot      (park_slot),
    .park_node      (park_node),
    .park_done      (park_done),
    .park_done_slot (park_done_slot),
    .lookup_valid   (lookup_valid),
    .lookup_row     (lookup_row),
    .lookup_grant   (lookup_grant),
    .record_valid   (record_valid),
    .record_slot    (record_slot),
    .record_word    (record_word),
    .record_ready   (record_ready),
    .rdata          (raystate_rdata),
    .read_lookup    (raystate_lookup)
  );

  assign raystate_node[0] = raystate_rdata[0][255:224];
  assign raystate_node[1] = raystate_rdata[1][255:224];

  // TREELET MANAGER
  logic [3:0]       take_valid;
  logic [3:0][4:0]  take_slot;
  logic [3:0]       miss_request;
  logic [3:0][26:0] miss_treelet;
  logic [1:0]       copy_op;
  logic [4:0]       copy_slot;
  logic [26:0]      copy_treelet;
  logic             copy_fill;
  logic [4:0]       copy_fill_slot;
  logic             engine_valid;
  logic [26:0]      engine_treelet;
  logic [6:0]       engine_ray;
  logic [4:0]       engine_index;
  logic             result_valid;
  logic [6:0]       result_ray;
  logic [4:0]       result_index;
  logic             result_ready;
  logic             result_parked;
  logic [4:0]       result_slot;
  logic [3:0]       drop_valid;
  logic [3:0][4:0]  drop_slot;
  logic             wake_valid;
  logic [4:0]       wake_slot;
  logic             retry_event;
  logic [1:0]        fill_offer;
  logic [1:0][2:0]   fill_bank;
  logic [1:0][7:0]   fill_addr;
  logic [1:0][127:0] fill_beat;
  logic [7:0]        fill_block;
  logic [1:0]        fill_written;

  rbt_treelet u_treelet (
    .clk            (clk),
    .rst_n          (reset_n),
    .take_valid      (take_valid),
    .take_slot       (take_slot),
    .request_valid   (miss_request),
    .request_treelet (miss_treelet),
    .copy_op         (copy_op),
    .copy_slot       (copy_slot),
    .copy_treelet    (copy_treelet),
    .copy_fill       (copy_fill),
    .copy_fill_slot  (copy_fill_slot),
    .engine_valid   (engine_valid),
    .engine_treelet (engine_treelet),
    .engine_ray     (engine_ray),
    .engine_index   (engine_index),
    .result_valid   (result_valid),
    .result_ray     (result_ray),
    .result_index   (result_index),
    .result_ready   (result_ready),
    .result_parked  (result_parked),
    .result_slot    (result_slot),
    .drop_valid     (drop_valid),
    .drop_slot      (drop_slot),
    .wake_valid     (wake_valid),
    .wake_slot      (wake_slot),
    .retry_event    (retry_event),
    .miss_out_valid (miss_out_valid),
    .miss_out_data  (miss_out_data),
    .miss_out_ready (miss_out_ready),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_in_ready  (fill_in_ready),
    .fill_offer     (fill_offer),
    .fill_bank      (fill_bank),
    .fill_addr      (fill_addr),
    .fill_data      (fill_beat),
    .fill_block     (fill_block),
    .fill_written   (fill_written)
  );

  // NODE BUFFER
  logic [3:0]        request_valid;
  logic [3:0][3:0]   request_pair;
  logic [3:0][7:0]   request_row;
  logic [3:0][3:0]   request_granted;
  logic [3:0]        start_grant;
  logic [7:0][127:0] bank_rdata;

  rbt_nodebuf u_nodebuf (
    .clk           (clk),
    .rst_n         (reset_n),
    .request_valid (request_valid),
    .request_pair  (request_pair),
    .request_row   (request_row),
    .granted       (request_granted),
    .fill_valid    (fill_offer),
    .fill_bank     (fill_bank),
    .fill_addr     (fill_addr),
    .fill_data     (fill_beat),
    .fill_block    (fill_block),
    .fill_written  (fill_written),
    .rdata         (bank_rdata)
  );

  always_comb begin
    for (int k = 0; k < 4; k++)
      start_grant[k] = request_granted[0][k] | request_granted[1][k] | request_granted[2][k]
                       | request_granted[3][k];
  end

  // SCHEDULER
  logic              event_accept;
  logic [6:0]        event_accept_slot;
  logic              event_record;
  logic [6:0]        event_record_slot;
  logic              event_lost;
  logic [6:0]        event_lost_slot;
  logic [3:0]        engine_offer;
  logic [3:0][6:0]   engine_offer_slot;
  logic [3:0]        first_offer;
  logic [3:0][6:0]   first_offer_slot;
  logic [3:0]        first_started;
  logic [3:0][6:0]   first_started_slot;
  logic              done_sent;
  logic [6:0]        done_slot;
  logic [7:0]        tile_tmax_valid;
  logic [3:0]        tile_tmax_slot;
  logic [30:0]       tile_tmax_value;

  rbt_sched u_sched (
    .clk                (clk),
    .rst_n              (reset_n),
    .accept_valid       (accept_valid),
    .accept_slot        (accept_slot),
    .slot_busy          (slot_busy),
    .record_done        (record_valid && record_ready),
    .record_slot        (record_slot),
    .event_accept       (event_accept),
    .event_accept_slot  (event_accept_slot),
    .event_record       (event_record),
    .event_record_slot  (event_record_slot),
    .event_lost         (event_lost),
    .event_lost_slot    (event_lost_slot),
    .engine_offer       (engine_offer),
    .engine_offer_slot  (engine_offer_slot),
    .first_offer        (first_offer),
    .first_offer_slot   (first_offer_slot),
    .first_started      (first_started),
    .first_started_slot (first_started_slot),
    .first_valid        (first_valid),
    .first_slot         (first_slot),
    .first_macro        (first_macro),
    .lookup_valid       (lookup_valid),
    .lookup_row         (lookup_row),
    .lookup_grant       (lookup_grant),
    .read_lookup        (raystate_lookup),
    .read_node          (raystate_node),
    .tag_valid          (engine_valid),
    .tag_treelet        (engine_treelet),
    .tag_ray            (engine_ray),
    .tag_index          (engine_index),
    .done_sent          (done_sent),
    .done_slot          (done_slot),
    .tmax_in_valid      (tmax_in_valid),
    .tmax_in_data       (tmax_in_data),
    .tmax_in_ready      (tmax_in_ready),
    .tile_tmax_valid    (tile_tmax_valid),
    .tile_tmax_slot     (tile_tmax_slot),
    .tile_tmax_value    (tile_tmax_value)
  );

  // Done messages are seen leaving the port one cycle late, which is still
  // ahead of any acknowledge through the tmax port stage.
  always_ff @(posedge clk) begin
    if (!reset_n)
      done_sent <= 1'b0;
    else
      done_sent <= leaf_valid && leaf_ready && leaf_data[7];
  end

  always_ff @(posedge clk) begin
    done_slot <= leaf_data[6:0];
  end

  // SCHEDULER BANDS
  logic [3:0]        update_valid;
  logic [3:0][4:0]   update_ray;
  logic [3:0]        update_ready;
  logic [3:0]        update_parked;
  logic [3:0]        update_popwait;
  logic [3:0]        update_done;
  logic [3:0]        update_pop;
  logic [3:0][4:0]   update_slot;
  logic [3:0][4:0]   update_index;
  logic [127:0][4:0] ray_slot;
  logic [3:0]        next_valid;
  logic [3:0][4:0]   next_ray;
  logic [3:0][4:0]   next_slot;
  logic [3:0][4:0]   next_index;
  logic [3:0]        next_pop;
  logic [3:0]        next_deep;
  logic [3:0]        next_owner;
  logic [3:0]        next_leaf;
  logic [3:0]        grant_valid;
  logic [3:0][4:0]   grant_ray;
  logic [3:0]        grant_fresh;
  logic [3:0]        grant_deep;
  logic [3:0]        start_deep;
  logic [3:0][31:0]  deep;
  logic [3:0]        deep_busy;
  logic [3:0][31:0]  leaf_pending;
  logic [3:0]        repop_valid;
  logic [3:0][4:0]   repop_ray;
  logic [3:0]        repop_hold;
  logic [3:0]        repop_take;
  logic [7:0]        launch_valid;
  logic [7:0][7:0]   launch_hot;
  logic [7:0][3:0]   launch_slot;
  logic [7:0]        launch_first;
  logic [7:0]        launch_load;
  logic [3:0]        offset_pop;
  logic [3:0]        offset_first;

  for (genvar k = 0; k < 4; k++) begin : band
    logic [31:0][4:0] band_slot;

    for (genvar q = 0; q < 32; q++) begin : ray
      assign ray_slot[{q[4:1], k[1:0], q[0]}] = band_slot[q];
    end

    rbt_sched_band #(.BOXES_PER_CYCLE(BOXES_PER_CYCLE), .LANE(2'(k))) u_band (
      .clk                (clk),
      .rst_n              (reset_n),
      .accept_valid       (event_accept),
      .accept_slot        (event_accept_slot),
      .record_valid       (event_record),
      .record_slot        (event_record_slot),
      .park_done          (park_done[k]),
      .park_slot          (park_done_slot[k]),
      .lost_valid         (event_lost),
      .lost_slot          (event_lost_slot),
      .result_valid       (result_valid),
      .result_slot        (result_ray),
      .result_ready       (result_ready),
      .result_parked      (result_parked),
      .result_tag         (result_slot),
      .result_index       (result_index),
      .wake_valid         (wake_valid),
      .wake_slot          (wake_slot),
      .retry_event        (retry_event),
      .update_valid       (update_valid[k]),
      .update_ray         (update_ray[k]),
      .update_ready       (update_ready[k]),
      .update_parked      (update_parked[k]),
      .update_popwait     (update_popwait[k]),
      .update_write       (update_write[k]),
      .update_done        (update_done[k]),
      .update_pop         (update_pop[k]),
      .update_slot        (update_slot[k]),
      .update_index       (update_index[k]),
      .ray_slot           (band_slot),
      .next_valid         (next_valid[k]),
      .next_ray           (next_ray[k]),
      .next_slot          (next_slot[k]),
      .next_index         (next_index[k]),
      .next_pop           (next_pop[k]),
      .next_deep          (next_deep[k]),
      .next_owner         (next_owner[k]),
      .next_leaf          (next_leaf[k]),
      .deep               (deep[k]),
      .deep_busy          (deep_busy[k]),
      .leaf_pending       (leaf_pending[k]),
      .grant_valid        (grant_valid[k]),
      .grant_ray          (grant_ray[k]),
      .grant_fresh        (grant_fresh[k]),
      .grant_deep         (grant_deep[k]),
      .start_deep         (start_deep[k]),
      .repop_valid        (repop_valid[k]),
      .repop_ray          (repop_ray[k]),
      .repop_hold         (repop_hold[k]),
      .repop_take         (repop_take[k]),
      .request_valid      (request_valid[k]),
      .request_pair       (request_pair[k]),
      .request_row        (request_row[k]),
      .request_grant      (start_grant[k]),
      .launch_valid       (launch_valid[2*k +: 2]),
      .launch_hot         (launch_hot[2*k +: 2]),
      .launch_slot        (launch_slot[2*k +: 2]),
      .launch_first       (launch_first[2*k +: 2]),
      .launch_load        (launch_load[2*k +: 2]),
      .offset_pop         (offset_pop[k]),
      .offset_first       (offset_first[k]),
      .engine_valid       (engine_offer[k]),
      .engine_slot        (engine_offer_slot[k]),
      .first_valid        (first_offer[k]),
      .first_slot         (first_offer_slot[k]),
      .first_started      (first_started[k]),
      .first_started_slot (first_started_slot[k])
    );
  end

  // TRAVERSAL
  logic [7:0]        res_valid;
  logic [7:0][3:0]   res_slot;
  logic [7:0][3:0]   res_hit;
  logic [7:0][7:0]   res_order;
  logic [7:0][39:0]  res_refs;
  logic [7:0][95:0]  res_offset;
  logic [3:0][95:0]  pop_offset;

  rbt_trav #(.BOXES_PER_CYCLE(BOXES_PER_CYCLE)) u_trav (
    .clk            (clk),
    .rst_n          (reset_n),
    .res_valid      (res_valid),
    .res_slot       (res_slot),
    .res_hit        (res_hit),
    .res_order      (res_order),
    .res_refs       (res_refs),
    .res_offset     (res_offset),
    .repop_valid    (repop_valid),
    .repop_ray      (repop_ray),
    .repop_hold     (repop_hold),
    .repop_take     (repop_take),
    .ray_slot       (ray_slot),
    .update_valid   (update_valid),
    .update_ray     (update_ray),
    .update_ready   (update_ready),
    .update_parked  (update_parked),
    .update_popwait (update_popwait),
    .update_write   (update_write),
    .update_done    (update_done),
    .update_pop     (update_pop),
    .update_slot    (update_slot),
    .update_index   (update_index),
    .next_valid     (next_valid),
    .next_ray       (next_ray),
    .next_slot      (next_slot),
    .next_index     (next_index),
    .next_pop       (next_pop),
    .next_deep      (next_deep),
    .next_owner     (next_owner),
    .next_leaf      (next_leaf),
    .grant_valid    (grant_valid),
    .grant_ray      (grant_ray),
    .grant_fresh    (grant_fresh),
    .grant_deep     (grant_deep),
    .start_deep     (start_deep),
    .pop_offset     (pop_offset),
    .deep           (deep),
    .deep_busy      (deep_busy),
    .leaf_pending   (leaf_pending),
    .copy_op         (copy_op),
    .copy_slot       (copy_slot),
    .copy_treelet    (copy_treelet),
    .copy_fill       (copy_fill),
    .copy_fill_slot  (copy_fill_slot),
    .take_valid      (take_valid),
    .take_slot       (take_slot),
    .request_valid   (miss_request),
    .request_treelet (miss_treelet),
    .drop_valid     (drop_valid),
    .drop_slot      (drop_slot),
    .park_slot      (park_slot),
    .park_node      (park_node),
    .park_grant     (park_done),
    .leaf_out_valid (leaf_out_valid),
    .leaf_out_data  (leaf_out_data),
    .leaf_out_ready (leaf_out_ready)
  );

  // CROSSBAR
  logic [7:0]        node_valid;
  logic [7:0]        node_beat;
  logic [7:0][3:0]   node_slot;
  logic [7:0][127:0] node_data;
  logic [7:0]        node_first;
  logic [7:0]        node_load_offset;
  logic [3:0][95:0]  node_offset;
  logic [127:0]      node_ctx;

  rbt_xbar u_xbar (
    .clk              (clk),
    .rst_n            (reset_n),
    .bank_rdata       (bank_rdata),
    .launch_valid     (launch_valid),
    .launch_hot       (launch_hot),
    .launch_slot      (launch_slot),
    .launch_first     (launch_first),
    .launch_load      (launch_load),
    .start_grant      (start_grant),
    .offset_pop       (offset_pop),
    .offset_first     (offset_first),
    .first_macro      (first_macro),
    .pop_offset       (pop_offset),
    .raystate_rdata   (raystate_rdata),
    .node_valid       (node_valid),
    .node_beat        (node_beat),
    .node_slot        (node_slot),
    .node_data        (node_data),
    .node_first       (node_first),
    .node_load_offset (node_load_offset),
    .node_offset      (node_offset),
    .node_ctx         (node_ctx)
  );

  // SCAN INPUT STAGE
  // Each chain's input lands in a register behind its pin, as every other
  // input does, since a tile's scan pin lies up to 450 um from the west edge.
  // The flow keeps these registers off the chains, so in shift they pass
  // scan_in to the tile one cycle later.
  logic [7:0] scan_in_stage;

  always_ff @(posedge clk) begin
    scan_in_stage <= scan_in;
  end

  // TILES
  logic [7:0][1:0] tile_scan_out;

  rbt_tile #(.BOXES_PER_CYCLE(BOXES_PER_CYCLE)) u_tile0 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[0][0], scan_in_stage[0]}),
    .scan_out         (tile_scan_out[0]),
    .node_valid       (node_valid[0]),
    .node_beat        (node_beat[0]),
    .node_slot        (node_slot[0]),
    .node_data        (node_data[0]),
    .node_first       (node_first[0]),
    .node_load_offset (node_load_offset[0]),
    .node_offset      (node_offset[0]),
    .node_ctx         (node_ctx),
    .tmax_valid       (tile_tmax_valid[0]),
    .tmax_slot        (tile_tmax_slot),
    .tmax_value       (tile_tmax_value),
    .res_valid        (res_valid[0]),
    .res_slot         (res_slot[0]),
    .res_hit          (res_hit[0]),
    .res_order        (res_order[0]),
    .res_refs         (res_refs[0]),
    .res_offset       (res_offset[0])
  );

  rbt_tile #(.BOXES_PER_CYCLE(BOXES_PER_CYCLE)) u_tile1 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[1][0], scan_in_stage[1]}),
    .scan_out         (tile_scan_out[1]),
    .node_valid       (node_valid[1]),
    .node_beat        (node_beat[1]),
    .node_slot        (node_slot[1]),
    .node_data        (node_data[1]),
    .node_first       (node_first[1]),
    .node_load_offset (node_load_offset[1]),
    .node_offset      (node_offset[0]),
    .node_ctx         (node_ctx),
    .tmax_valid       (tile_tmax_valid[1]),
    .tmax_slot        (tile_tmax_slot),
    .tmax_value       (tile_tmax_value),
    .res_valid        (res_valid[1]),
    .res_slot         (res_slot[1]),
    .res_hit          (res_hit[1]),
    .res_order        (res_order[1]),
    .res_refs         (res_refs[1]),
    .res_offset       (res_offset[1])
  );

  rbt_tile #(.BOXES_PER_CYCLE(BOXES_PER_CYCLE)) u_tile2 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[2][0], scan_in_stage[2]}),
    .scan_out         (tile_scan_out[2]),
    .node_valid       (node_valid[2]),
    .node_beat        (node_beat[2]),
    .node_slot        (node_slot[2]),
    .node_data        (node_data[2]),
    .node_first       (node_first[2]),
    .node_load_offset (node_load_offset[2]),
    .node_offset      (node_offset[1]),
    .node_ctx         (node_ctx),
    .tmax_valid       (tile_tmax_valid[2]),
    .tmax_slot        (tile_tmax_slot),
    .tmax_value       (tile_tmax_value),
    .res_valid        (res_valid[2]),
    .res_slot         (res_slot[2]),
    .res_hit          (res_hit[2]),
    .res_order        (res_order[2]),
    .res_refs         (res_refs[2]),
    .res_offset       (res_offset[2])
  );

  rbt_tile #(.BOXES_PER_CYCLE(BOXES_PER_CYCLE)) u_tile3 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[3][0], scan_in_stage[3]}),
    .scan_out         (tile_scan_out[3]),
    .node_valid       (node_valid[3]),
    .node_beat        (node_beat[3]),
    .node_slot        (node_slot[3]),
    .node_data        (node_data[3]),
    .node_first       (node_first[3]),
    .node_load_offset (node_load_offset[3]),
    .node_offset      (node_offset[1]),
    .node_ctx         (node_ctx),
    .tmax_valid       (tile_tmax_valid[3]),
    .tmax_slot        (tile_tmax_slot),
    .tmax_value       (tile_tmax_value),
    .res_valid        (res_valid[3]),
    .res_slot         (res_slot[3]),
    .res_hit          (res_hit[3]),
    .res_order        (res_order[3]),
    .res_refs         (res_refs[3]),
    .res_offset       (res_offset[3])
  );

  rbt_tile #(.BOXES_PER_CYCLE(BOXES_PER_CYCLE)) u_tile4 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[4][0], scan_in_stage[4]}),
    .scan_out         (tile_scan_out[4]),
    .node_valid       (node_valid[4]),
    .node_beat        (node_beat[4]),
    .node_slot        (node_slot[4]),
    .node_data        (node_data[4]),
    .node_first       (node_first[4]),
    .node_load_offset (node_load_offset[4]),
    .node_offset      (node_offset[2]),
    .node_ctx         (node_ctx),
    .tmax_valid       (tile_tmax_valid[4]),
    .tmax_slot        (tile_tmax_slot),
    .tmax_value       (tile_tmax_value),
    .res_valid        (res_valid[4]),
    .res_slot         (res_slot[4]),
    .res_hit          (res_hit[4]),
    .res_order        (res_order[4]),
    .res_refs         (res_refs[4]),
    .res_offset       (res_offset[4])
  );

  rbt_tile #(.BOXES_PER_CYCLE(BOXES_PER_CYCLE)) u_tile5 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[5][0], scan_in_stage[5]}),
    .scan_out         (tile_scan_out[5]),
    .node_valid       (node_valid[5]),
    .node_beat        (node_beat[5]),
    .node_slot        (node_slot[5]),
    .node_data        (node_data[5]),
    .node_first       (node_first[5]),
    .node_load_offset (node_load_offset[5]),
    .node_offset      (node_offset[2]),
    .node_ctx         (node_ctx),
    .tmax_valid       (tile_tmax_valid[5]),
    .tmax_slot        (tile_tmax_slot),
    .tmax_value       (tile_tmax_value),
    .res_valid        (res_valid[5]),
    .res_slot         (res_slot[5]),
    .res_hit          (res_hit[5]),
    .res_order        (res_order[5]),
    .res_refs         (res_refs[5]),
    .res_offset       (res_offset[5])
  );

  rbt_tile #(.BOXES_PER_CYCLE(BOXES_PER_CYCLE)) u_tile6 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[6][0], scan_in_stage[6]}),
    .scan_out         (tile_scan_out[6]),
    .node_valid       (node_valid[6]),
    .node_beat        (node_beat[6]),
    .node_slot        (node_slot[6]),
    .node_data        (node_data[6]),
    .node_first       (node_first[6]),
    .node_load_offset (node_load_offset[6]),
    .node_offset      (node_offset[3]),
    .node_ctx         (node_ctx),
    .tmax_valid       (tile_tmax_valid[6]),
    .tmax_slot        (tile_tmax_slot),
    .tmax_value       (tile_tmax_value),
    .res_valid        (res_valid[6]),
    .res_slot         (res_slot[6]),
    .res_hit          (res_hit[6]),
    .res_order        (res_order[6]),
    .res_refs         (res_refs[6]),
    .res_offset       (res_offset[6])
  );

  rbt_tile #(.BOXES_PER_CYCLE(BOXES_PER_CYCLE)) u_tile7 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[7][0], scan_in_stage[7]}),
    .scan_out         (tile_scan_out[7]),
    .node_valid       (node_valid[7]),
    .node_beat        (node_beat[7]),
    .node_slot        (node_slot[7]),
    .node_data        (node_data[7]),
    .node_first       (node_first[7]),
    .node_load_offset (node_load_offset[7]),
    .node_offset      (node_offset[3]),
    .node_ctx         (node_ctx),
    .tmax_valid       (tile_tmax_valid[7]),
    .tmax_slot        (tile_tmax_slot),
    .tmax_value       (tile_tmax_value),
    .res_valid        (res_valid[7]),
    .res_slot         (res_slot[7]),
    .res_hit          (res_hit[7]),
    .res_order        (res_order[7]),
    .res_refs         (res_refs[7]),
    .res_offset       (res_offset[7])
  );

  // SCAN
  for (genvar t = 0; t < 8; t++) begin : chain
    assign scan_out[t] = tile_scan_out[t][1];
  end

endmodule
