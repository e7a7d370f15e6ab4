// Scheduler: ray table, node starts, bank arbitration, fill slots and tmax routing.
module rbt_sched #(
  parameter int BOXES_PER_CYCLE = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  // feeder and ray-state writes
  input  logic              accept_valid,
  input  logic [6:0]        accept_slot,
  output logic [127:0]      slot_busy,
  input  logic              record_done,
  input  logic [6:0]        record_slot,
  input  logic [3:0]        park_done,
  input  logic [3:0][6:0]   park_slot,

  // lane updates
  input  logic [3:0]        update_valid,
  input  logic [3:0][4:0]   update_ray,
  input  logic [3:0]        update_ready,
  input  logic [3:0]        update_parked,
  input  logic [3:0]        update_popwait,
  input  logic [3:0]        update_write,
  input  logic [3:0]        update_done,
  input  logic [3:0]        update_pop,
  input  logic [3:0]        update_retry,
  input  logic [3:0][4:0]   update_slot,
  input  logic [3:0][4:0]   update_index,
  output logic [127:0][4:0] ray_slot,

  // fresh candidates and grants
  input  logic [3:0]        fresh_valid,
  input  logic [3:0][4:0]   fresh_ray,
  input  logic [3:0][4:0]   fresh_slot,
  input  logic [3:0][4:0]   fresh_index,
  input  logic [3:0]        fresh_pop,
  input  logic [3:0]        fresh_blocked,
  input  logic [3:0]        fresh_deep,
  output logic [3:0]        grant_valid,
  output logic [3:0][4:0]   grant_ray,
  output logic [3:0]        grant_fresh,
  output logic [3:0]        grant_deep,     // the granted ray holds eight entries

  // lane state
  input  logic [3:0][31:0]  deep,
  input  logic [3:0]        deep_busy,
  input  logic [3:0][31:0]  leaf_pending,

  // pops started in the lanes
  output logic [3:0]        repop_valid,
  output logic [3:0][4:0]   repop_ray,
  output logic [3:0]        repop_hold,
  input  logic [3:0]        repop_take,

  // ray-state look-ups
  output logic [1:0]        lookup_valid,
  output logic [1:0][5:0]   lookup_row,
  input  logic [1:0]        lookup_grant,
  input  logic [1:0]        read_lookup,
  input  logic [1:0][31:0]  read_node,
  output logic              tag_valid,
  output logic [26:0]       tag_treelet,
  input  logic              tag_ready,
  input  logic              tag_parked,
  input  logic [4:0]        tag_slot,
  input  logic              tag_retry,

  // first issue read
  output logic              first_valid,
  output logic [6:0]        first_slot,

  // treelet events and fill slots
  input  logic              fill_end,
  input  logic [4:0]        fill_end_slot,
  input  logic              retry_event,
  input  logic              fill_request,
  input  logic [2:0]        fill_bank,
  output logic              fill_write,

  // node buffer
  output logic [7:0]        read_valid,
  output logic [7:0][6:0]   read_node_bank,
  input  logic [7:0]        second_busy,

  // launch control, one cycle after the start
  output logic [7:0][7:0]   start_bank,
  output logic [7:0][3:0]   launch_slot,
  output logic [7:0]        launch_first,
  output logic [7:0]        launch_load,
  output logic [3:0]        offset_pop,
  output logic [3:0]        offset_first,
  output logic              first_macro,

  // leaf port transfers and tmax words
  input  logic              done_sent,
  input  logic [6:0]        done_slot,
  input  logic              tmax_in_valid,
  input  logic [39:0]       tmax_in_data,
  output logic              tmax_in_ready,
  output logic [7:0]        tile_tmax_valid,
  output logic [3:0]        tile_tmax_slot,
  output logic [30:0]       tile_tmax_value
);

  localparam logic [3:0] IDLE    = 4'd0;
  localparam logic [3:0] WRITE   = 4'd1;   // waits for its ray-state write
  localparam logic [3:0] LOOKUP  = 4'd2;   // next node address in ray state
  localparam logic [3:0] POPWAIT = 4'd3;   // next node on the stack, unresolved
  localparam logic [3:0] PARKED  = 4'd4;   // holds a pending slot
  localparam logic [3:0] READY   = 4'd5;   // holds a valid slot
  localparam logic [3:0] ISSUED  = 4'd6;   // in a lane, the ray-state port or a tile
  localparam logic [3:0] DONE    = 4'd7;   // done message queued
  localparam logic [3:0] SENT    = 4'd8;   // done message sent, waits for the acknowledge

  // LANE INPUTS
  // Copies as unpacked arrays, so that a field of one lane's entry can be
  // selected with a loop index.
  logic [4:0] lane_fresh_ray [4];
  logic [4:0] lane_fresh_index [4];
  logic [4:0] lane_update_ray [4];
  logic [4:0] lane_repop_ray [4];
  logic [127:0] deep_bits;
  logic [127:0] leaf_bits;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_fresh_ray[k] = fresh_ray[k];
      lane_fresh_index[k] = fresh_index[k];
      lane_update_ray[k] = update_ray[k];
      lane_repop_ray[k] = repop_ray[k];
    end
  end

  assign deep_bits = deep;
  assign leaf_bits = leaf_pending;

  // RAY TABLE
  logic [127:0][3:0] phase;
  logic [127:0]      first;
  logic [127:0]      pop;
  logic [127:0]      retry;
  logic [4:0]        index [128];

  logic [127:0] deep_flat;
  logic [127:0] leaf_flat;

  always_comb begin
    for (int s = 0; s < 128; s++) begin
      slot_busy[s] = phase[s] != IDLE;
      deep_flat[s] = deep_bits[{s[2:1], s[6:3], s[0]}];
      leaf_flat[s] = leaf_bits[{s[2:1], s[6:3], s[0]}];
    end
  end

  // CYCLE PHASE
  // At one box a cycle a tile starts every fourth cycle, on phase t[1:0].
  // Both functions take whole tile and cycle numbers, and each parameter
  // value leaves some bits unused.
  logic [2:0] cycle;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic starts(input logic [2:0] tile, input logic [2:0] at);
    if (BOXES_PER_CYCLE == 1)
      return tile[1:0] == at[1:0];
    else
      return tile[0] == at[0];
  endfunction

  // First issues take one tile of each start cycle in turn, so one context
  // read a cycle is enough.
  function automatic logic first_turn(input logic [2:0] tile, input logic [2:0] at);
    if (BOXES_PER_CYCLE == 1)
      return tile[2] == at[2];
    else
      return tile[2:1] == at[2:1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle <= 3'd0;
    else
      cycle <= cycle + 3'd1;
  end

  // FILL SLOTS
  // The block on new reads is registered from a wait of three, so it holds
  // from the fourth waiting cycle on and reaches the start logic early.
  logic [2:0] fill_wait;
  logic [7:0] fill_block;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_block <= '0;
    else
      for (int b = 0; b < 8; b++)
        fill_block[b] <= fill_request && !fill_write && fill_wait >= 3'd3 && fill_bank == 3'(b);
  end

  // START REQUESTS
  // A stage-A candidate chosen in the last cycle, or the lane's fresh
  // candidate, which comes first.
  logic [7:0]      held_valid;
  logic [7:0][3:0] held_ray;
  logic [4:0]      held_slot [8];
  logic [4:0]      held_index [8];
  logic [7:0]      held_first;
  logic [15:0]     held_hot [8];
  logic [7:0]      inhibit;

  logic [7:0]      request;
  logic [7:0]      request_fresh;
  logic [7:0][3:0] request_ray;
  logic [7:0][2:0] request_bank;
  logic [7:0][6:0] request_node;
  logic [7:0]      request_first;
  logic [7:0]      request_pop;
  logic [7:0]      request_deep;
  logic [7:0]      bank_usable;
  logic [7:0]      requested;

  // Banks that this cycle's candidates may read, from registers only. The
  // fill write and the next cycle's stage A decide on this set, to keep them
  // off the arbitration path.
  logic [7:0] wanted;

  always_comb begin
    wanted = '0;
    for (int t = 0; t < 8; t++) begin
      if (starts(3'(t), cycle) && held_valid[t])
        wanted[held_index[t][2:0]] = 1'b1;
      if (starts(3'(t), cycle) && fresh_valid[t >> 1] && lane_fresh_ray[t >> 1][0] == 1'(t))
        wanted[lane_fresh_index[t >> 1][2:0]] = 1'b1;
    end
  end

  assign fill_write = fill_request && !second_busy[fill_bank]
                      && (fill_block[fill_bank] || !wanted[fill_bank]);

  // A fill write outside its priority takes only a bank that no candidate
  // wants, so it never meets a start.
  assign bank_usable = ~second_busy & ~fill_block;

  always_comb begin
    requested = '0;
    for (int t = 0; t < 8; t++) begin
      logic [1:0] k;
      logic       fresh_here;
      logic       held_here;
      logic [6:0] held_full;
      k = 2'(t >> 1);
      held_full = {held_ray[t], 3'(t)};
      fresh_here = fresh_valid[k] && lane_fresh_ray[k][0] == 1'(t) && bank_usable[lane_fresh_index[k][2:0]]
                   && !fresh_blocked[k];
      held_here = held_valid[t] && bank_usable[held_index[t][2:0]]
                  && !(deep_flat[held_full] && deep_busy[k]);
      request[t] = starts(3'(t), cycle) && !inhibit[t] && (fresh_here || held_here);
      request_fresh[t] = fresh_here;
      request_ray[t] = fresh_here ? lane_fresh_ray[k][4:1] : held_ray[t];
      request_bank[t] = fresh_here ? lane_fresh_index[k][2:0] : held_index[t][2:0];
      request_node[t] = fresh_here ? {fresh_slot[k], lane_fresh_index[k][4:3]}
                                   : {held_slot[t], held_index[t][4:3]};
      request_first[t] = !fresh_here && held_first[t];
      request_deep[t] = fresh_here ? fresh_deep[k] : deep_flat[held_full];
      request_pop[t] = fresh_here && fresh_pop[k];
      if (request[t])
        requested[request_bank[t]] = 1'b1;
    end
  end

  // BANK ARBITRATION
  // One read a bank, and every tile that wants the same node shares it.
  logic [2:0]      tile_pointer;
  logic [7:0][6:0] bank_node;
  logic [7:0]      grant;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_node[b] = 7'd0;
      for (int i = 7; i >= 0; i--) begin
        logic [2:0] t;
        t = tile_pointer + 3'(i);
        if (request[t] && request_bank[t] == 3'(b))
          bank_node[b] = request_node[t];
      end
    end
    for (int t = 0; t < 8; t++)
      grant[t] = request[t] && bank_node[request_bank[t]] == request_node[t];
    for (int b = 0; b < 8; b++) begin
      read_valid[b] = requested[b];
      read_node_bank[b] = bank_node[b];
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++)
      start_bank[t] = grant[t] ? 8'd1 << request_bank[t] : 8'd0;
  end

  // Lanes see their grants one cycle late, which is early enough for the
  // pop commit and keeps the arbitration off the lane's state.
  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_valid <= '0;
    else
      for (int k = 0; k < 4; k++)
        grant_valid[k] <= grant[2*k] || grant[2*k+1];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      grant_fresh[k] <= grant[2*k] ? request_fresh[2*k] : request_fresh[2*k+1];
      grant_ray[k] <= grant[2*k] ? {request_ray[2*k], 1'b0} : {request_ray[2*k+1], 1'b1};
      grant_deep[k] <= grant[2*k] ? request_deep[2*k] : request_deep[2*k+1];
    end
  end

  // FIRST ISSUE READ
  always_comb begin
    first_valid = 1'b0;
    first_slot = 7'd0;
    for (int t = 0; t < 8; t++)
      if (starts(3'(t), cycle) && held_valid[t] && held_first[t]) begin
        first_valid = 1'b1;
        first_slot = {held_ray[t], 3'(t)};
      end
  end

  // STAGE A
  // Each tile starting in the next cycle picks a ready ray whose bank no
  // candidate of this cycle wants, because such a bank may read its second
  // beat then, and which no fill beat holds.
  logic [7:0][3:0]  tile_ray_pointer;
  logic [15:0]      eligible [8];
  logic [7:0]       eligible_any;
  logic [7:0]       pick_valid;
  logic [7:0][3:0]  pick_ray;
  logic [15:0]      pick_hot [8];

  logic [7:0] predicted;

  assign predicted = wanted | fill_block;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < 16; i++) begin
        logic [6:0] s;
        s = {4'(i), 3'(t)};
        eligible[t][i] = phase[s] == READY && !pop[s]
                         && (!first[s] || first_turn(3'(t), 3'(cycle + 3'd1)))
                         && !leaf_flat[s] && !(deep_flat[s] && deep_busy[t >> 1])
                         && !predicted[index[s][2:0]];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++)
      pick_valid[t] = starts(3'(t), 3'(cycle + 3'd1)) && eligible_any[t];
  end

  for (genvar t = 0; t < 8; t++) begin : stage_a
    rbt_round_robin #(.WIDTH(16)) u_pick (
      .request (eligible[t]),
      .pointer (tile_ray_pointer[t]),
      .valid    (eligible_any[t]),
      .pick_hot (pick_hot[t]),
      .pick     (pick_ray[t])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= '0;
    else
      held_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      logic [4:0] slot_read;
      logic [4:0] index_read;
      logic       first_read;
      slot_read = '0;
      index_read = '0;
      first_read = 1'b0;
      for (int i = 0; i < 16; i++) begin
        logic pick_bit;
        pick_bit = pick_hot[t][i];
        slot_read = slot_read | ({5{pick_bit}} & ray_slot[{4'(i), 3'(t)}]);
        index_read = index_read | ({5{pick_bit}} & index[{4'(i), 3'(t)}]);
        first_read = first_read | (pick_bit & first[{4'(i), 3'(t)}]);
      end
      held_ray[t] <= pick_ray[t];
      held_hot[t] <= pick_hot[t];
      held_slot[t] <= slot_read;
      held_index[t] <= index_read;
      held_first[t] <= first_read;
    end
  end

  // LAUNCH CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_pop <= '0;
      offset_first <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        offset_pop[k] <= grant[2*k] ? request_pop[2*k] : grant[2*k+1] && request_pop[2*k+1];
        offset_first[k] <= grant[2*k] ? request_first[2*k] : grant[2*k+1] && request_first[2*k+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      launch_slot[t] <= request_ray[t];
      launch_first[t] <= request_first[t];
      launch_load[t] <= request_first[t] || request_pop[t];
    end
    first_macro <= first_slot[6];
  end

  // DEFERRED POPS
  // A pop is offered to the lane one cycle after its pick, and its stack read
  // leads the start by three cycles, so the pick takes rays of the tile that
  // starts four cycles ahead. The ray on offer is left out of the pick.
  logic [3:0][4:0]  lane_pointer;
  logic [3:0][4:0]  starve;
  logic [2:0]       pop_start;
  logic [31:0]      pop_waiting [4];
  logic [31:0]      pop_hot [4];
  logic [31:0]      repop_hot [4];
  logic [3:0]       pop_any;
  logic [3:0][4:0]  pop_pick;
  logic [3:0]       pop_hold;

  assign pop_start = cycle + 3'd4;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < 32; q++) begin
        logic [6:0] s;
        s = {4'(q >> 1), 2'(k), 1'(q)};
        pop_waiting[k][q] = starts({2'(k), 1'(q)}, pop_start) && !(repop_valid[k] && repop_hot[k][q])
                            && ((phase[s] == READY && pop[s] && !leaf_flat[s])
                                || (phase[s] == POPWAIT && retry[s]));
      end
      pop_hold[k] = 1'b0;
      for (int q = 0; q < 32; q++)
        pop_hold[k] = pop_hold[k] | (pop_hot[k][q] && phase[{4'(q >> 1), 2'(k), 1'(q)}] == READY);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : deferred
    rbt_round_robin #(.WIDTH(32)) u_pick (
      .request  (pop_waiting[k]),
      .pointer  (lane_pointer[k]),
      .valid    (pop_any[k]),
      .pick_hot (pop_hot[k]),
      .pick     (pop_pick[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      repop_valid <= '0;
    else
      repop_valid <= pop_any;
  end

  always_ff @(posedge clk) begin
    repop_ray <= pop_pick;
    repop_hold <= pop_hold;
    for (int k = 0; k < 4; k++)
      repop_hot[k] <= pop_hot[k];
  end

  // A pop that cannot get the lane's stack port stops both tiles of the lane
  // for one start, which frees the port when those results would return.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pointer <= '0;
      starve <= '0;
      inhibit <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (repop_take[k])
          lane_pointer[k] <= repop_ray[k] + 5'd1;
        if (repop_take[k] || !repop_valid[k])
          starve[k] <= 5'd0;
        else
          starve[k] <= starve[k] + 5'd1;
      end
      for (int t = 0; t < 8; t++) begin
        if (starve[t >> 1] == 5'd31)
          inhibit[t] <= 1'b1;
        else if (starts(3'(t), cycle))
          inhibit[t] <= 1'b0;
      end
    end
  end

  // RAY-STATE LOOK-UPS
  // One address read a cycle, for a new ray's root or a deep park. The pick
  // is registered and asks for the ray-state port in the next cycle. A ray
  // that does not get the port goes back to waiting with its retry flag set.
  // The look-up follows two cycles after the read on the treelet manager's
  // own port, and its result reaches the table one cycle later.
  logic [6:0]   engine_pointer;
  logic [6:0]   engine_pick;
  logic         engine_want;
  logic [6:0]   engine_want_slot;
  logic         engine_read;
  logic [6:0]   engine_slot;
  logic         engine_lookup;
  logic [6:0]   engine_lookup_slot;
  logic         engine_done;          // look-up result, applied a cycle later
  logic [6:0]   engine_done_slot;
  logic         engine_ready;
  logic         engine_parked;
  logic [4:0]   engine_tag_slot;
  logic         engine_retry;
  logic [4:0]   engine_index;
  logic [31:0]  engine_node;
  logic [127:0] engine_waiting;
  logic [127:0] engine_hot;
  logic         engine_any;
  logic         engine_lost;

  always_comb begin
    for (int s = 0; s < 128; s++)
      engine_waiting[s] = phase[s] == LOOKUP && retry[s];
  end

  rbt_round_robin #(.WIDTH(128)) u_engine_pick (
    .request  (engine_waiting),
    .pointer  (engine_pointer),
    .valid    (engine_any),
    .pick_hot (engine_hot),
    .pick     (engine_pick)
  );

  assign lookup_valid[0] = engine_want && !engine_want_slot[6];
  assign lookup_valid[1] = engine_want && engine_want_slot[6];
  assign lookup_row[0] = engine_want_slot[5:0];
  assign lookup_row[1] = engine_want_slot[5:0];
  assign engine_lost = engine_want && !(|lookup_grant);

  assign tag_valid = engine_lookup;
  assign tag_treelet = engine_node[31:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_pointer <= 7'd0;
      engine_want <= 1'b0;
      engine_read <= 1'b0;
      engine_lookup <= 1'b0;
    end else begin
      if (engine_any)
        engine_pointer <= engine_pick + 7'd1;
      engine_want <= engine_any;
      engine_read <= |lookup_grant;
      engine_lookup <= engine_read && |read_lookup;
      engine_done <= engine_lookup;
    end
  end

  always_ff @(posedge clk) begin
    engine_want_slot <= engine_pick;
    engine_slot <= engine_want_slot;
    if (engine_read) begin
      engine_lookup_slot <= engine_slot;
      engine_node <= read_node[engine_slot[6]];
    end
    engine_done_slot <= engine_lookup_slot;
    engine_ready <= tag_ready;
    engine_parked <= tag_parked;
    engine_tag_slot <= tag_slot;
    engine_retry <= tag_retry;
    engine_index <= engine_node[4:0];
  end

  // TMAX WORDS
  // An update for a ray before its first issue waits, because the first
  // issue writes the tile's whole context.
  logic [6:0] tmax_target;
  logic       tmax_acknowledge;
  logic       tmax_forward;

  assign tmax_target = tmax_in_data[38:32];
  assign tmax_acknowledge = tmax_in_data[39];
  assign tmax_in_ready = tmax_acknowledge || phase[tmax_target] == IDLE || !first[tmax_target];
  assign tmax_forward = tmax_in_valid && !tmax_acknowledge && phase[tmax_target] != IDLE
                        && !first[tmax_target];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_tmax_valid <= '0;
    end else begin
      for (int t = 0; t < 8; t++)
        tile_tmax_valid[t] <= tmax_forward && tmax_target[2:0] == 3'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (tmax_forward) begin
      tile_tmax_slot <= tmax_target[6:3];
      tile_tmax_value <= tmax_in_data[31] ? 31'd0 : tmax_in_data[30:0];
    end
  end

  // TABLE UPDATE
  // A lane's update reaches the table one cycle after the look-up, in the
  // cycle in which the same ray may start as the fresh candidate, so a start
  // takes precedence over it.
  function automatic logic [127:0] slot_hot(input logic valid, input logic [6:0] slot);
    logic [15:0] high;
    logic [7:0]  low;
    high = valid ? 16'd1 << slot[6:3] : 16'd0;
    low = 8'd1 << slot[2:0];
    for (int s = 0; s < 128; s++)
      slot_hot[s] = high[s >> 3] && low[s & 7];
  endfunction

  logic [127:0] acknowledged;
  logic [127:0] accepted;
  logic [127:0] written;
  logic [127:0] updated;
  logic [127:0] started;
  logic [127:0] granted;
  logic [127:0] looked_up;
  logic [127:0] returned;
  logic [127:0] sent;


  always_comb begin
    acknowledged = slot_hot(tmax_in_valid && tmax_acknowledge, tmax_target);
    accepted = slot_hot(accept_valid, accept_slot);
    written = slot_hot(record_done, record_slot);
    updated = '0;
    started = engine_any ? engine_hot : '0;
    granted = '0;
    for (int k = 0; k < 4; k++) begin
      written = written | slot_hot(park_done[k], park_slot[k]);
      updated = updated | slot_hot(update_valid[k], {lane_update_ray[k][4:1], 2'(k), lane_update_ray[k][0]});
      for (int i = 0; i < 2; i++) begin
        logic [3:0]  ray;
        logic [15:0] hot;
        ray = lane_fresh_ray[k][4:1];
        hot = request_fresh[2*k+i] ? 16'd1 << ray : held_hot[2*k+i];
        for (int j = 0; j < 16; j++)
          granted[{4'(j), 2'(k), 1'(i)}] = granted[{4'(j), 2'(k), 1'(i)}] | (grant[2*k+i] & hot[j]);
      end
      started = started | slot_hot(repop_take[k], {lane_repop_ray[k][4:1], 2'(k), lane_repop_ray[k][0]});
    end
    looked_up = slot_hot(engine_done, engine_done_slot);
    returned = slot_hot(engine_lost, engine_want_slot);
    sent = slot_hot(done_sent, done_slot);
  end

  // WAKE-UP
  // A look-up that meets the cycle of a fill's last write parks, and its
  // update lands a cycle later still, so the wake-up waits that long too.
  logic       wake;
  logic [4:0] wake_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wake <= 1'b0;
    else
      wake <= fill_end;
  end

  always_ff @(posedge clk) begin
    wake_slot <= fill_end_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      first <= '0;
      retry <= '0;
      tile_pointer <= 3'd0;
      tile_ray_pointer <= '0;
      fill_wait <= 3'd0;
    end else begin
      tile_pointer <= tile_pointer + 3'd1;
      for (int t = 0; t < 8; t++)
        if (grant[t] && !request_fresh[t])
          tile_ray_pointer[t] <= request_ray[t] + 4'd1;
      if (!fill_request || fill_write)
        fill_wait <= 3'd0;
      else if (fill_wait != 3'd4)
        fill_wait <= fill_wait + 3'd1;

      for (int s = 0; s < 128; s++) begin
        logic [1:0] k;
        k = s[2:1];
        if (retry_event)
          retry[s] <= 1'b1;

        if (acknowledged[s] && phase[s] == SENT) begin
          phase[s] <= IDLE;
        end else if (accepted[s]) begin
          phase[s] <= WRITE;
          first[s] <= 1'b1;
        end else if (written[s]) begin
          phase[s] <= LOOKUP;
          retry[s] <= 1'b1;
        end else if (granted[s]) begin
          phase[s] <= ISSUED;
          first[s] <= 1'b0;
        end else if (updated[s]) begin
          if (update_ready[k])
            phase[s] <= READY;
          else if (update_parked[k])
            phase[s] <= PARKED;
          else if (update_popwait[k])
            phase[s] <= POPWAIT;
          else if (update_write[k])
            phase[s] <= WRITE;
          else if (update_done[k])
            phase[s] <= DONE;
          if (!retry_event)
            retry[s] <= update_retry[k];
        end else if (started[s]) begin
          phase[s] <= ISSUED;
        end else if (returned[s]) begin
          phase[s] <= LOOKUP;
          retry[s] <= 1'b1;
        end else if (looked_up[s]) begin
          if (engine_ready)
            phase[s] <= READY;
          else if (engine_parked)
            phase[s] <= PARKED;
          else
            phase[s] <= LOOKUP;
          if (!retry_event)
            retry[s] <= engine_retry;
        end else if (wake && phase[s] == PARKED && ray_slot[s] == wake_slot) begin
          phase[s] <= READY;
        end else if (sent[s] && phase[s] == DONE) begin
          phase[s] <= SENT;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      logic [1:0] k;
      k = s[2:1];
      if (updated[s]) begin
        pop[s] <= update_pop[k];
        ray_slot[s] <= update_slot[k];
        index[s] <= update_index[k];
      end else if (looked_up[s]) begin
        pop[s] <= 1'b0;
        ray_slot[s] <= engine_tag_slot;
        index[s] <= engine_index;
      end
    end
  end

  // ASSERTIONS
  // A start goes to a ready ray, and only on its tile's start cycles. A fresh
  // candidate is made ready by the lane's update in the same cycle.
  for (genvar t = 0; t < 8; t++) begin : check
    assert property (@(posedge clk) disable iff (!rst_n) !grant[t] || starts(3'(t), cycle));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !grant[t] || request_fresh[t] || phase[{request_ray[t], 3'(t)}] == READY);
    assert property (@(posedge clk) disable iff (!rst_n)
                     !grant[t] || !request_fresh[t]
                     || update_valid[t >> 1] && update_ready[t >> 1] && update_ray[t >> 1] == {request_ray[t], 1'(t)});
  end

endmodule
