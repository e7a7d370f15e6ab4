// Scheduler band: ray table, starts, pops and offers for the 32 rays of one lane.
module rbt_sched_band #(
  parameter int         BOXES_PER_CYCLE = 2,
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic             clk,
  input  logic             rst_n,

  // events, each from a register
  input  logic             accept_valid,
  input  logic [6:0]       accept_slot,
  input  logic             record_valid,   // ray record written
  input  logic [6:0]       record_slot,
  input  logic             park_done,      // this lane's deep park written
  input  logic [6:0]       park_slot,
  input  logic             lost_valid,     // look-up read refused
  input  logic [6:0]       lost_slot,
  input  logic             result_valid,   // ray-state look-up resolved
  input  logic [6:0]       result_slot,
  input  logic             result_ready,
  input  logic             result_parked,
  input  logic [4:0]       result_tag,
  input  logic [4:0]       result_index,
  input  logic             wake_valid,
  input  logic [4:0]       wake_slot,
  input  logic             retry_event,

  // lane updates
  input  logic             update_valid,
  input  logic [4:0]       update_ray,
  input  logic             update_ready,
  input  logic             update_parked,
  input  logic             update_popwait,
  input  logic             update_write,
  input  logic             update_done,
  input  logic             update_pop,
  input  logic [4:0]       update_slot,
  input  logic [4:0]       update_index,
  output logic [31:0][4:0] ray_slot,

  // the lane's candidate for the next cycle, and lane state
  input  logic             next_valid,
  input  logic [4:0]       next_ray,
  input  logic [4:0]       next_slot,
  input  logic [4:0]       next_index,
  input  logic             next_pop,
  input  logic             next_deep,
  input  logic             next_owner,
  input  logic             next_leaf,
  input  logic [31:0]      deep,
  input  logic             deep_busy,
  input  logic [31:0]      leaf_pending,

  // grants to the lane, two cycles after the start
  output logic             grant_valid,
  output logic [4:0]       grant_ray,
  output logic             grant_fresh,
  output logic             grant_deep,
  output logic             start_deep,     // a deep ray's start waits for its grant

  // pops started in the lane
  output logic             repop_valid,
  output logic [4:0]       repop_ray,
  output logic             repop_hold,
  input  logic             repop_take,

  // bank request from registers, resolved at the bank pair
  output logic             request_valid,
  output logic [3:0]       request_pair,   // one-hot
  output logic [7:0]       request_row,
  input  logic             request_grant,  // one cycle after the request

  // launch control, one cycle after the start
  output logic [1:0]       launch_valid,
  output logic [1:0][7:0]  launch_hot,     // even bank of the pair
  output logic [1:0][3:0]  launch_slot,
  output logic [1:0]       launch_first,
  output logic [1:0]       launch_load,
  output logic             offset_pop,
  output logic             offset_first,

  // offers to the ray-state port
  output logic             engine_valid,   // taken in the next cycle
  output logic [6:0]       engine_slot,
  output logic             first_valid,    // read two cycles ahead of the start
  output logic [6:0]       first_slot,
  output logic             first_started,
  output logic [6:0]       first_started_slot
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] WRITE   = 3'd1;   // waits for its ray-state write
  localparam logic [2:0] LOOKUP  = 3'd2;   // next node address in ray state
  localparam logic [2:0] POPWAIT = 3'd3;   // next node on the stack, unresolved
  localparam logic [2:0] PARKED  = 3'd4;   // holds a pending slot
  localparam logic [2:0] READY   = 3'd5;   // holds a valid slot
  localparam logic [2:0] ISSUED  = 3'd6;   // in the lane, the ray-state port, a start or a tile

  // CYCLE PHASE
  // Every band keeps its own copy of the cycle count. All copies leave reset
  // together, so they agree.
  logic [2:0] cycle;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic starts(input logic [2:0] tile, input logic [2:0] at);
    if (BOXES_PER_CYCLE == 1)
      return tile[1:0] == at[1:0];
    else
      return tile[0] == at[0];
  endfunction

  function automatic logic first_turn(input logic [2:0] tile, input logic [2:0] at);
    if (BOXES_PER_CYCLE == 1)
      return tile[2] == at[2];
    else
      return tile[2:1] == at[2:1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [31:0] ray_hot(input logic valid, input logic [6:0] slot);
    if (valid && slot[2:1] == LANE)
      return 32'd1 << {slot[6:3], slot[0]};
    else
      return 32'd0;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle <= 3'd0;
    else
      cycle <= cycle + 3'd1;
  end

  // EVENT REGISTERS
  // Events from the ends of the spine are registered here before they reach
  // the table.
  logic [31:0] accepted;
  logic [31:0] written;
  logic [31:0] returned;
  logic [31:0] looked_up;
  logic        looked_ready;
  logic        looked_parked;
  logic [4:0]  looked_tag;
  logic [4:0]  looked_index;
  logic        wake;
  logic [4:0]  wake_tag;
  logic        retry_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
      written <= '0;
      returned <= '0;
      looked_up <= '0;
      wake <= 1'b0;
      retry_all <= 1'b0;
    end else begin
      accepted <= ray_hot(accept_valid, accept_slot);
      written <= ray_hot(record_valid, record_slot) | ray_hot(park_done, park_slot);
      returned <= ray_hot(lost_valid, lost_slot);
      looked_up <= ray_hot(result_valid, result_slot);
      wake <= wake_valid;
      retry_all <= retry_event;
    end
  end

  always_ff @(posedge clk) begin
    looked_ready <= result_ready;
    looked_parked <= result_parked;
    looked_tag <= result_tag;
    looked_index <= result_index;
    wake_tag <= wake_slot;
  end

  // RAY TABLE
  logic [31:0][2:0] phase;
  logic [31:0]      first;
  logic [31:0]      pop;
  logic [31:0]      retry;
  logic [4:0]       index [32];

  // START REQUEST
  // The request for a start is chosen a cycle ahead and registered, so that
  // it leaves the band from flops. The lane's candidate comes first, then the
  // candidate of stage A below. A tile that is full of lane candidates would
  // never start a ray from the table, so a first issue, or a table ray passed
  // over seven times in a row, goes ahead of the lane's candidate.
  logic       request_fresh;
  logic [4:0] request_ray;
  logic       request_first;
  logic       request_pop;
  logic       request_deep;
  logic       active;
  logic [1:0] inhibit;
  logic [1:0] inhibit_next;
  logic       busy_next;
  logic       next_tile;
  logic       next_start;
  logic       fresh_here;
  logic       held_here;
  logic       held_ahead;
  logic       fresh_wins;
  logic [1:0][2:0] passed;      // starts the lane's candidate took from stage A
  logic [4:0] lane_pointer;
  logic [4:0] starve;

  assign active = cycle[0];
  assign next_tile = !cycle[0];
  assign next_start = starts({LANE, next_tile}, 3'(cycle + 3'd1));

  // A deep ray is out from its request on, and a request made now may be
  // deep, so the next cycle's throttle counts it.
  assign busy_next = deep_busy || (request_valid && request_deep);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (starve == 5'd31)
        inhibit_next[i] = 1'b1;
      else if (starts({LANE, 1'(i)}, cycle))
        inhibit_next[i] = 1'b0;
      else
        inhibit_next[i] = inhibit[i];
    end
  end

  assign fresh_here = next_valid && next_ray[0] == next_tile && !next_leaf
                      && !(next_deep && busy_next && !next_owner);

  // LAUNCH CONTROL
  logic [7:0] even_hot;

  assign even_hot = {1'b0, request_pair[3], 1'b0, request_pair[2], 1'b0, request_pair[1], 1'b0, request_pair[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= '0;
      launch_hot <= '0;
      offset_pop <= 1'b0;
      offset_first <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        launch_valid[i] <= request_valid && active == 1'(i);
        launch_hot[i] <= request_valid && active == 1'(i) ? even_hot : 8'd0;
      end
      offset_pop <= request_valid && request_pop;
      offset_first <= request_valid && request_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (active == 1'(i)) begin
        launch_slot[i] <= request_ray[4:1];
        launch_first[i] <= request_first;
        launch_load[i] <= request_first || request_pop;
      end
    end
  end

  // GRANT
  // The bank pair answers one cycle after the request. A granted start
  // reaches the lane a cycle later, and a refused one returns the ray to
  // READY.
  logic       pending_valid;
  logic [4:0] pending_ray;
  logic       pending_fresh;
  logic       pending_deep;
  logic       pending_first;
  logic       lost;
  logic [4:0] lost_ray;
  logic       lost_first;

  assign start_deep = pending_valid && pending_deep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      grant_valid <= 1'b0;
      lost <= 1'b0;
      first_started <= 1'b0;
    end else begin
      pending_valid <= request_valid;
      grant_valid <= pending_valid && request_grant;
      lost <= pending_valid && !request_grant;
      first_started <= pending_valid && request_grant && pending_first;
    end
  end

  always_ff @(posedge clk) begin
    pending_ray <= request_ray;
    pending_fresh <= request_fresh;
    pending_deep <= request_deep;
    pending_first <= request_first;
    grant_ray <= pending_ray;
    grant_fresh <= pending_fresh;
    grant_deep <= pending_deep;
    lost_ray <= pending_ray;
    lost_first <= pending_first;
    first_started_slot <= {pending_ray[4:1], LANE, pending_ray[0]};
  end

  // FIRST ISSUE PICK
  // A first issue is chosen two cycles ahead of its start, so that its ray
  // record read leaves from a register at the ray-state port.
  logic [3:0]  first_pointer;
  logic [15:0] first_waiting;
  logic        first_any;
  logic [3:0]  first_pick;
  logic [15:0] first_pick_hot;
  logic        first_turn_next;
  logic [15:0] first_hot;
  logic [3:0]  first_ray;

  assign first_turn_next = starts({LANE, cycle[0]}, 3'(cycle + 3'd2))
                           && first_turn({LANE, cycle[0]}, 3'(cycle + 3'd2));

  always_comb begin
    for (int i = 0; i < 16; i++)
      first_waiting[i] = phase[{4'(i), cycle[0]}] == READY && first[{4'(i), cycle[0]}];
  end

  rbt_round_robin #(.WIDTH(16)) u_first (
    .request  (first_waiting),
    .pointer  (first_pointer),
    .valid    (first_any),
    .pick_hot (first_pick_hot),
    .pick     (first_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_pointer <= 4'd0;
    end else begin
      first_valid <= first_turn_next && first_any;
      if (first_turn_next && first_any)
        first_pointer <= first_pick + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    first_hot <= first_pick_hot;
    first_ray <= first_pick;
    first_slot <= {first_pick, LANE, cycle[0]};
  end

  // STAGE A
  // The tile that starts in the next cycle takes the first issue offered for
  // it, or else a ready ray by round robin. Rays still waiting for their first
  // issue are left to the pick above. Both tiles' picks are made side by
  // side, and the cycle count only chooses between their results, so that
  // it reaches the table's many entries through no select.
  logic [1:0][3:0]  tile_ray_pointer;
  logic [1:0][15:0] eligible;
  logic [1:0]       tile_any;
  logic [1:0][3:0]  tile_pick;
  logic [1:0][15:0] tile_pick_hot;
  logic [1:0][4:0]  tile_slot;
  logic [1:0][4:0]  tile_index;
  logic [1:0]       tile_deep;
  logic             eligible_any;
  logic [3:0]       pick_ray;
  logic [3:0]       take_ray;
  logic             take_first;
  logic [4:0]       take_slot;
  logic [4:0]       take_index;
  logic             take_deep;

  assign take_first = first_valid;

  for (genvar t = 0; t < 2; t++) begin : tile_stage
    logic [15:0] take_hot;

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        logic [4:0] q;
        q = {4'(i), 1'(t)};
        eligible[t][i] = phase[q] == READY && !pop[q] && !first[q] && !leaf_pending[q]
                         && !(deep[q] && busy_next);
      end
    end

    rbt_round_robin #(.WIDTH(16)) u_pick (
      .request  (eligible[t]),
      .pointer  (tile_ray_pointer[t]),
      .valid    (tile_any[t]),
      .pick_hot (tile_pick_hot[t]),
      .pick     (tile_pick[t])
    );

    assign take_hot = take_first ? first_hot : tile_pick_hot[t];

    always_comb begin
      tile_slot[t] = '0;
      tile_index[t] = '0;
      tile_deep[t] = 1'b0;
      for (int i = 0; i < 16; i++) begin
        tile_deep[t] = tile_deep[t] | (take_hot[i] & deep[{4'(i), 1'(t)}]);
        tile_slot[t] = tile_slot[t] | ({5{take_hot[i]}} & ray_slot[{4'(i), 1'(t)}]);
        tile_index[t] = tile_index[t] | ({5{take_hot[i]}} & index[{4'(i), 1'(t)}]);
      end
    end
  end

  assign eligible_any = tile_any[next_tile];
  assign pick_ray = tile_pick[next_tile];
  assign take_ray = take_first ? first_ray : pick_ray;
  assign take_slot = tile_slot[next_tile];
  assign take_index = tile_index[next_tile];
  assign take_deep = tile_deep[next_tile];
  assign held_here = take_first || eligible_any;
  assign held_ahead = take_first || passed[next_tile] == 3'd7;
  assign fresh_wins = fresh_here && !(held_here && held_ahead);

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      inhibit <= '0;
      passed <= '0;
    end else begin
      request_valid <= next_start && !inhibit_next[next_tile] && (fresh_here || held_here);
      inhibit <= inhibit_next;
      if (next_start && !inhibit_next[next_tile] && held_here) begin
        if (fresh_wins)
          passed[next_tile] <= passed[next_tile] + 3'd1;
        else
          passed[next_tile] <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [4:0] slot;
    logic [4:0] node;
    slot = fresh_wins ? next_slot : take_slot;
    node = fresh_wins ? next_index : take_index;
    request_fresh <= fresh_wins;
    request_ray <= fresh_wins ? next_ray : {take_ray, next_tile};
    request_pair <= 4'd1 << node[2:1];
    request_row <= {slot, node[4:3], node[0]};
    request_first <= !fresh_wins && take_first;
    request_pop <= fresh_wins && next_pop;
    request_deep <= fresh_wins ? next_deep : take_deep;
  end

  // DEFERRED POPS
  // A pop is offered to the lane one cycle after its pick, and its stack read
  // leads the start by three cycles, so the pick takes rays of the tile that
  // starts four cycles ahead. The ray on offer is left out of the pick.
  logic [2:0]  pop_start;
  logic [31:0] pop_waiting;
  logic [31:0] pop_hot;
  logic [31:0] repop_hot;
  logic        pop_any;
  logic [4:0]  pop_pick;
  logic [31:0] pop_ready;           // ready rays at the pick

  assign pop_start = cycle + 3'd4;

  always_comb begin
    for (int q = 0; q < 32; q++)
      pop_waiting[q] = starts({LANE, 1'(q)}, pop_start) && !(repop_valid && repop_hot[q])
                       && ((phase[q] == READY && pop[q] && !leaf_pending[q])
                           || (phase[q] == POPWAIT && retry[q]));
  end

  // A ready ray already holds its slot, so its pop takes no new reference and
  // is resolved on that slot, whatever the lane's copy shows of it.
  assign repop_hold = |(repop_hot & pop_ready);

  rbt_round_robin #(.WIDTH(32)) u_pop (
    .request  (pop_waiting),
    .pointer  (lane_pointer),
    .valid    (pop_any),
    .pick_hot (pop_hot),
    .pick     (pop_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      repop_valid <= 1'b0;
    else
      repop_valid <= pop_any;
  end

  always_ff @(posedge clk) begin
    repop_ray <= pop_pick;
    repop_hot <= pop_hot;
    for (int q = 0; q < 32; q++)
      pop_ready[q] <= phase[q] == READY;
  end

  // A pop that cannot get the lane's stack port stops both tiles of the lane
  // for one start, which frees the port when those results would return.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pointer <= '0;
      starve <= '0;
    end else begin
      if (repop_take)
        lane_pointer <= repop_ray + 5'd1;
      if (repop_take || !repop_valid)
        starve <= 5'd0;
      else
        starve <= starve + 5'd1;
    end
  end

  // RAY-STATE LOOK-UP OFFER
  // The port takes one band's offer a cycle, in turn, so a band knows that
  // its offer is taken without an answer.
  logic [4:0]  engine_pointer;
  logic [31:0] engine_waiting;
  logic [31:0] engine_hot;
  logic [31:0] engine_taken;
  logic        engine_any;
  logic [4:0]  engine_pick;
  logic        engine_turn;

  assign engine_turn = 2'(cycle + 3'd1) == LANE;

  always_comb begin
    for (int q = 0; q < 32; q++)
      engine_waiting[q] = phase[q] == LOOKUP && retry[q];
  end

  rbt_round_robin #(.WIDTH(32)) u_engine (
    .request  (engine_waiting),
    .pointer  (engine_pointer),
    .valid    (engine_any),
    .pick_hot (engine_hot),
    .pick     (engine_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
      engine_taken <= '0;
      engine_pointer <= '0;
    end else begin
      engine_valid <= engine_turn && engine_any;
      engine_taken <= engine_turn ? engine_hot : 32'd0;
      if (engine_turn && engine_any)
        engine_pointer <= engine_pick + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    engine_slot <= {engine_pick[4:1], LANE, engine_pick[0]};
  end

  // TABLE UPDATE
  logic [31:0] requested;
  logic [31:0] reverted;
  logic [31:0] updated;
  logic [31:0] started;

  always_comb begin
    requested = request_valid ? 32'd1 << request_ray : 32'd0;
    reverted = lost ? 32'd1 << lost_ray : 32'd0;
    updated = update_valid ? 32'd1 << update_ray : 32'd0;
    started = (repop_take ? 32'd1 << repop_ray : 32'd0) | engine_taken;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      first <= '0;
      retry <= '0;
      tile_ray_pointer <= '0;
    end else begin
      if (request_valid && !request_fresh && !request_first)
        tile_ray_pointer[active] <= request_ray[4:1] + 4'd1;

      for (int q = 0; q < 32; q++) begin
        if (retry_all)
          retry[q] <= 1'b1;

        if (accepted[q]) begin
          phase[q] <= WRITE;
          first[q] <= 1'b1;
        end else if (written[q]) begin
          phase[q] <= LOOKUP;
          retry[q] <= 1'b1;
        end else if (requested[q]) begin
          phase[q] <= ISSUED;
          first[q] <= 1'b0;
        end else if (reverted[q]) begin
          phase[q] <= READY;
          first[q] <= lost_first;
        end else if (updated[q]) begin
          if (update_ready)
            phase[q] <= READY;
          else if (update_parked)
            phase[q] <= PARKED;
          else if (update_popwait)
            phase[q] <= POPWAIT;
          else if (update_write)
            phase[q] <= WRITE;
          else if (update_done)
            phase[q] <= IDLE;
          if (!retry_all)
            retry[q] <= 1'b0;
        end else if (started[q]) begin
          phase[q] <= ISSUED;
        end else if (returned[q]) begin
          phase[q] <= LOOKUP;
          retry[q] <= 1'b1;
        end else if (looked_up[q]) begin
          if (looked_ready)
            phase[q] <= READY;
          else if (looked_parked)
            phase[q] <= PARKED;
          else
            phase[q] <= LOOKUP;
          if (!retry_all)
            retry[q] <= 1'b0;
        end else if (wake && phase[q] == PARKED && ray_slot[q] == wake_tag) begin
          phase[q] <= READY;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 32; q++) begin
      if (updated[q]) begin
        pop[q] <= update_pop;
        ray_slot[q] <= update_slot;
        index[q] <= update_index;
      end else if (looked_up[q]) begin
        pop[q] <= 1'b0;
        ray_slot[q] <= looked_tag;
        index[q] <= looked_index;
      end
    end
  end

  // ASSERTIONS
  // A start goes to a ready ray, or to the fresh candidate that the lane makes
  // ready in the same cycle.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !request_valid || request_fresh || phase[request_ray] == READY);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !request_valid || !request_fresh || update_valid && update_ready && update_ray == request_ray);
  assert property (@(posedge clk) disable iff (!rst_n) !lost || phase[lost_ray] == ISSUED);

endmodule
