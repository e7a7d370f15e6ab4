// Treelet manager: tag table, reference counts, miss queue and fill sequencing.
module rbt_treelet (
  input  logic            clk,
  input  logic            rst_n,

  // look-ups, one port per lane and one for ray-state addresses
  input  logic [4:0]      lookup_valid,
  input  logic [4:0][26:0] lookup_treelet,
  input  logic [4:0]      lookup_hold,     // the ray already holds the slot
  output logic [4:0]      lookup_ready,    // resolved to a valid slot
  output logic [4:0]      lookup_parked,   // resolved to a pending slot
  output logic [4:0][4:0] lookup_slot,
  output logic [4:0]      lookup_retry,    // unresolved, look up again at once

  // reference drops at node results
  input  logic [3:0]      drop_valid,
  input  logic [3:0][4:0] drop_slot,

  // events for the scheduler
  output logic            fill_end,        // a fill ended in the last cycle
  output logic [4:0]      fill_end_slot,
  output logic            retry_event,     // unresolved rays may look up again

  // miss port stage
  output logic            miss_out_valid,
  output logic [31:0]     miss_out_data,
  input  logic            miss_out_ready,

  // fill beats
  input  logic            fill_in_valid,
  output logic            fill_request,    // beat waits for its bank
  output logic [2:0]      fill_bank,
  output logic [7:0]      fill_addr,
  output logic            fill_discard,    // beat without an outstanding miss
  input  logic            fill_write       // beat written this cycle
);

  localparam logic [1:0] INVALID = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] VALID   = 2'd2;

  logic [31:0][26:0] tag;
  logic [31:0][1:0]  state;
  logic [31:0][7:0]  count;

  // TAG MATCH
  logic [31:0]      match [5];
  logic [4:0]       hit;
  logic [4:0][4:0]  hit_slot;
  logic [31:0]      matched;

  always_comb begin
    for (int l = 0; l < 5; l++) begin
      hit_slot[l] = 5'd0;
      for (int s = 0; s < 32; s++) begin
        match[l][s] = lookup_valid[l] && state[s] != INVALID && tag[s] == lookup_treelet[l];
        if (match[l][s])
          hit_slot[l] = 5'(s);
      end
      hit[l] = |match[l];
    end
    matched = match[0] | match[1] | match[2] | match[3] | match[4];
  end

  // ALLOCATION
  // One allocation a cycle, into the victim chosen in the last cycle if it is
  // still free and not hit by any look-up now.
  logic       victim_valid;
  logic [4:0] victim;
  logic [31:0] victim_hot;
  logic [4:0] victim_pointer;
  logic [2:0] port_pointer;
  logic [4:0] miss;
  logic [2:0] miss_count;
  logic [31:0] free;
  logic       victim_usable;
  logic       can_allocate;
  logic [4:0] allocate;
  logic       allocated;

  assign miss = lookup_valid & ~hit;
  assign victim_usable = |(victim_hot & free & ~matched);
  assign can_allocate = victim_usable && miss_count != 3'd4;

  always_comb begin
    allocate = '0;
    for (int i = 4; i >= 0; i--) begin
      logic [2:0] l;
      l = port_pointer + 3'(i);
      if (l > 3'd4)
        l = l - 3'd5;
      if (miss[l])
        allocate = 5'b00001 << l;
    end
    if (!can_allocate)
      allocate = '0;
  end

  assign allocated = |allocate;

  logic [31:0] valid_slots;
  logic [31:0] pending_slots;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      valid_slots[s] = state[s] == VALID;
      pending_slots[s] = state[s] == PENDING;
    end
  end

  always_comb begin
    for (int l = 0; l < 5; l++) begin
      lookup_ready[l] = |(match[l] & valid_slots);
      lookup_parked[l] = |(match[l] & pending_slots) || allocate[l];
      lookup_retry[l] = miss[l] && !allocate[l]
                        && (allocated || (victim_valid && !victim_usable && miss_count != 3'd4));
      lookup_slot[l] = allocate[l] ? victim : hit_slot[l];
    end
  end

  // VICTIM CHOICE
  logic [31:0] free_invalid;
  logic [31:0] candidates;
  logic        victim_found;
  logic [4:0]  victim_next;
  logic [31:0] victim_next_hot;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      free[s] = state[s] != PENDING && count[s] == 8'd0;
      free_invalid[s] = free[s] && state[s] == INVALID;
    end
    candidates = |free_invalid ? free_invalid : free;
  end

  rbt_round_robin #(.WIDTH(32)) u_victim (
    .request (candidates),
    .pointer (victim_pointer),
    .valid    (victim_found),
    .pick_hot (victim_next_hot),
    .pick     (victim_next)
  );

  // REFERENCE COUNTS
  logic [31:0][7:0] count_next;
  logic [31:0]      unused;        // count was zero in the last cycle
  logic [31:0]      released;

  logic [4:0][31:0] taken;
  logic [3:0][31:0] dropped;

  always_comb begin
    for (int l = 0; l < 5; l++)
      taken[l] = lookup_hold[l] ? 32'd0 : match[l] | (allocate[l] ? victim_hot : 32'd0);
    for (int l = 0; l < 4; l++)
      dropped[l] = drop_valid[l] ? 32'd1 << drop_slot[l] : 32'd0;
    for (int s = 0; s < 32; s++) begin
      logic [2:0] up;
      logic [2:0] down;
      up = 3'(taken[0][s]) + 3'(taken[1][s]) + 3'(taken[2][s]) + 3'(taken[3][s]) + 3'(taken[4][s]);
      down = 3'(dropped[0][s]) + 3'(dropped[1][s]) + 3'(dropped[2][s]) + 3'(dropped[3][s]);
      count_next[s] = count[s] + 8'(up) - 8'(down);
      released[s] = !unused[s] && count[s] == 8'd0;
    end
  end

  // MISS QUEUE
  logic [3:0][4:0]  queue_slot;
  logic [3:0][26:0] queue_treelet;
  logic [1:0]       queue_head;
  logic [2:0]       queue_sent;
  logic [5:0]       beat;
  logic [1:0]       send_index;
  logic             fill_last;
  logic [4:0]       head_slot;
  logic [26:0]      new_treelet;

  assign send_index = queue_head + queue_sent[1:0];
  assign miss_out_valid = queue_sent != miss_count;
  assign miss_out_data = {5'd0, queue_treelet[send_index]};
  assign head_slot = queue_slot[queue_head];

  assign fill_request = fill_in_valid && miss_count != 3'd0;
  assign fill_discard = fill_in_valid && miss_count == 3'd0;
  assign fill_bank = beat[3:1];
  assign fill_addr = {head_slot, beat[5:4], beat[0]};
  assign fill_last = fill_write && beat == 6'd63;

  always_comb begin
    new_treelet = lookup_treelet[0];
    for (int l = 0; l < 5; l++)
      if (allocate[l])
        new_treelet = lookup_treelet[l];
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      count <= '0;
      unused <= '1;
      victim_valid <= 1'b0;
      victim_pointer <= 5'd0;
      port_pointer <= 3'd0;
      miss_count <= 3'd0;
      queue_head <= 2'd0;
      queue_sent <= 3'd0;
      beat <= 6'd0;
      fill_end <= 1'b0;
      retry_event <= 1'b0;
    end else begin
      count <= count_next;
      for (int s = 0; s < 32; s++)
        unused[s] <= count[s] == 8'd0;
      victim_valid <= victim_found;
      port_pointer <= port_pointer == 3'd4 ? 3'd0 : port_pointer + 3'd1;
      for (int s = 0; s < 32; s++)
        if (allocated && victim_hot[s])
          state[s] <= PENDING;
      if (allocated)
        victim_pointer <= victim + 5'd1;
      if (fill_write)
        beat <= beat + 6'd1;
      if (fill_last)
        state[head_slot] <= VALID;
      if (fill_last)
        queue_head <= queue_head + 2'd1;
      miss_count <= miss_count + 3'(allocated) - 3'(fill_last);
      queue_sent <= queue_sent + 3'(miss_out_valid && miss_out_ready) - 3'(fill_last);
      fill_end <= fill_last;
      retry_event <= fill_last || |released;
    end
  end

  always_ff @(posedge clk) begin
    victim <= victim_next;
    victim_hot <= victim_next_hot;
    if (fill_last)
      fill_end_slot <= head_slot;
    if (allocated) begin
      for (int s = 0; s < 32; s++)
        if (victim_hot[s])
          tag[s] <= new_treelet;
      queue_slot[2'(queue_head + miss_count[1:0])] <= victim;
      queue_treelet[2'(queue_head + miss_count[1:0])] <= new_treelet;
    end
  end

  // ASSERTIONS
  for (genvar l = 0; l < 5; l++) begin : check
    assert property (@(posedge clk) disable iff (!rst_n) !lookup_valid[l] || !lookup_hold[l] || lookup_ready[l]);
  end
  for (genvar s = 0; s < 32; s++) begin : count_check
    assert property (@(posedge clk) disable iff (!rst_n) count_next[s] != 8'hff);
  end
  assert property (@(posedge clk) disable iff (!rst_n) !fill_write || miss_count != 3'd0);

endmodule
