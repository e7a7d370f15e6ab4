// Treelet manager: tag table, reference counts, allocation, miss queue and fill sequencing.
module rbt_treelet (
  input  logic             clk,
  input  logic             rst_n,

  // lane copies of the tag table: hits, misses and updates
  input  logic [3:0]       take_valid,      // a lane look-up took a reference
  input  logic [3:0][4:0]  take_slot,
  input  logic [3:0]       request_valid,   // a lane look-up missed its copy
  input  logic [3:0][26:0] request_treelet,
  output logic [1:0]       copy_op,         // write (pending), hide or show
  output logic [4:0]       copy_slot,
  output logic [26:0]      copy_treelet,
  output logic             copy_fill,       // fill ended, the slot is valid
  output logic [4:0]       copy_fill_slot,

  // ray-state addresses, resolved in the cycle after they arrive
  input  logic             engine_valid,
  input  logic [26:0]      engine_treelet,
  input  logic [6:0]       engine_ray,
  input  logic [4:0]       engine_index,
  output logic             result_valid,
  output logic [6:0]       result_ray,
  output logic [4:0]       result_index,
  output logic             result_ready,
  output logic             result_parked,
  output logic [4:0]       result_slot,

  // reference drops at node results
  input  logic [3:0]       drop_valid,
  input  logic [3:0][4:0]  drop_slot,

  // events for the scheduler
  output logic             wake_valid,      // a fill ended three cycles ago
  output logic [4:0]       wake_slot,
  output logic             retry_event,     // unresolved rays may look up again

  // miss port stage
  output logic             miss_out_valid,
  output logic [31:0]      miss_out_data,
  input  logic             miss_out_ready,

  // fill beats, even beats on offer to the even banks and odd beats to the odd banks
  input  logic             fill_in_valid,
  input  logic [127:0]     fill_in_data,
  output logic             fill_in_ready,
  output logic [1:0]       fill_offer,
  output logic [1:0][2:0]  fill_bank,
  output logic [1:0][7:0]  fill_addr,
  output logic [1:0][127:0] fill_data,
  output logic [7:0]       fill_block,      // reads held off the bank
  input  logic [1:0]       fill_written     // beat written in the last cycle
);

  localparam logic [1:0] INVALID = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] VALID   = 2'd2;

  localparam logic [1:0] COPY_NONE  = 2'd0;
  localparam logic [1:0] COPY_WRITE = 2'd1;
  localparam logic [1:0] COPY_HIDE  = 2'd2;
  localparam logic [1:0] COPY_SHOW  = 2'd3;

  // A hidden slot has waited this long after its hide for every lane hit
  // that raced the hide to reach the counts.
  localparam logic [2:0] HIDE_CYCLES = 3'd4;

  logic [31:0][26:0] tag;
  logic [31:0][1:0]  state;
  logic [31:0][7:0]  count;

  // INPUT REGISTERS
  // Everything from the lanes is registered here, at the south end.
  logic [3:0]       take_held;
  logic [3:0][4:0]  take_held_slot;
  logic [3:0]       drop_held;
  logic [3:0][4:0]  drop_held_slot;
  logic [3:0]       request_held;
  logic [3:0][26:0] request_held_treelet;
  logic             engine_held;
  logic [26:0]      engine_held_treelet;
  logic [6:0]       engine_held_ray;
  logic [4:0]       engine_held_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_held <= '0;
      drop_held <= '0;
      request_held <= '0;
      engine_held <= 1'b0;
    end else begin
      take_held <= take_valid;
      drop_held <= drop_valid;
      request_held <= request_valid;
      engine_held <= engine_valid;
    end
  end

  always_ff @(posedge clk) begin
    take_held_slot <= take_slot;
    drop_held_slot <= drop_slot;
    request_held_treelet <= request_treelet;
    engine_held_treelet <= engine_treelet;
    engine_held_ray <= engine_ray;
    engine_held_index <= engine_index;
  end

  logic [31:0] valid_slots;
  logic [31:0] pending_slots;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      valid_slots[s] = state[s] == VALID;
      pending_slots[s] = state[s] == PENDING;
    end
  end

  // RAY-STATE LOOK-UP
  // The table itself resolves these, hidden slots included.
  logic [31:0] engine_match;
  logic [31:0] engine_taken;       // the look-up's reference, counted a cycle late
  logic        engine_hit;
  logic [4:0]  engine_slot;
  logic        engine_ready;
  logic        engine_parked;

  always_comb begin
    engine_slot = 5'd0;
    for (int s = 0; s < 32; s++) begin
      engine_match[s] = engine_held && state[s] != INVALID && tag[s] == engine_held_treelet;
      if (engine_match[s])
        engine_slot = 5'(s);
    end
    engine_hit = |engine_match;
    engine_ready = |(engine_match & valid_slots);
    engine_parked = |(engine_match & pending_slots);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      engine_taken <= '0;
    end else begin
      result_valid <= engine_held;
      engine_taken <= engine_match;
    end
  end

  always_ff @(posedge clk) begin
    result_ray <= engine_held_ray;
    result_index <= engine_held_index;
    result_ready <= engine_ready;
    result_parked <= engine_parked;
    result_slot <= engine_slot;
  end

  // REFERENCE COUNTS
  // A slot with a reference on its way is not free.
  logic [31:0][7:0] count_next;
  logic [31:0]      unused;        // count was zero in the last cycle
  logic [31:0]      released;
  logic [4:0][31:0] taken;
  logic [3:0][31:0] dropped;
  logic [31:0]      arriving;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      taken[l] = take_held[l] ? 32'd1 << take_held_slot[l] : 32'd0;
      dropped[l] = drop_held[l] ? 32'd1 << drop_held_slot[l] : 32'd0;
    end
    taken[4] = engine_taken;
    arriving = taken[0] | taken[1] | taken[2] | taken[3] | taken[4];
    for (int s = 0; s < 32; s++) begin
      logic [2:0] up;
      logic [2:0] down;
      up = 3'(taken[0][s]) + 3'(taken[1][s]) + 3'(taken[2][s]) + 3'(taken[3][s]) + 3'(taken[4][s]);
      down = 3'(dropped[0][s]) + 3'(dropped[1][s]) + 3'(dropped[2][s]) + 3'(dropped[3][s]);
      count_next[s] = count[s] + 8'(up) - 8'(down);
      released[s] = !unused[s] && count[s] == 8'd0;
    end
  end

  // REQUESTS
  // One miss a cycle is chosen, the lanes' and the ray-state look-up's in
  // turn, and served in the next cycle. A slot shown in the lane copies is
  // given to a new treelet only after a hide that has had time to reach every
  // lane.
  logic             engine_request;
  logic [26:0]      engine_request_treelet;
  logic [4:0]       asking;
  logic [4:0][26:0] asking_treelet;
  logic [2:0]       port_pointer;
  logic [4:0]       served;
  logic [26:0]      chosen;
  logic             want_valid;
  logic [26:0]      want;
  logic             serving;
  logic [31:0]      want_match;
  logic             want_hit;
  logic             hiding;
  logic [2:0]       hide_timer;
  logic [26:0]      hide_treelet;
  logic             allocate;
  logic [4:0]       allocate_slot;
  logic [26:0]      allocate_treelet;
  logic             hide_start;
  logic             hide_end;
  logic             show;
  logic             idle_retry;

  assign asking = {engine_request, request_held};
  assign asking_treelet = {engine_request_treelet, request_held_treelet};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_request <= 1'b0;
      want_valid <= 1'b0;
    end else begin
      engine_request <= engine_held && !engine_hit;
      want_valid <= |served;
    end
  end

  always_ff @(posedge clk) begin
    engine_request_treelet <= engine_held_treelet;
    want <= chosen;
  end

  always_comb begin
    served = '0;
    for (int i = 4; i >= 0; i--) begin
      logic [2:0] l;
      l = port_pointer + 3'(i);
      if (l > 3'd4)
        l = l - 3'd5;
      if (asking[l])
        served = 5'b00001 << l;
    end
    chosen = '0;
    for (int l = 0; l < 5; l++)
      if (served[l])
        chosen = chosen | asking_treelet[l];
  end

  // A request that reaches a hide is dropped, and the hide's end retries it.
  assign serving = want_valid && !hiding;

  always_comb begin
    for (int s = 0; s < 32; s++)
      want_match[s] = state[s] != INVALID && tag[s] == want;
    want_hit = serving && |want_match;
  end

  // VICTIM CHOICE
  // Invalid slots first, then round robin over valid slots without
  // references. The candidates are registered and the victim is chosen from
  // them a cycle later, so it can be stale. It is checked against the free
  // slots when it is used.
  logic        victim_valid;
  logic [4:0]  victim;
  logic [31:0] victim_hot;
  logic [4:0]  victim_pointer;
  logic [2:0]  miss_count;
  logic [31:0] free;
  logic [31:0] free_invalid;
  logic [31:0] candidates;
  logic        victim_found;
  logic [4:0]  victim_next;
  logic [31:0] victim_next_hot;
  logic        victim_usable;
  logic        victim_invalid;
  logic [4:0]  hidden_slot;
  logic [26:0] hidden_tag;         // tag of the hidden slot, fixed while the hide is on
  logic        engine_hidden;      // the look-up matches the hidden slot

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      free[s] = state[s] != PENDING && count[s] == 8'd0 && !arriving[s];
      free_invalid[s] = free[s] && state[s] == INVALID;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      candidates <= '0;
    else
      candidates <= |free_invalid ? free_invalid : free;
  end

  rbt_round_robin #(.WIDTH(32)) u_victim (
    .request  (candidates),
    .pointer  (victim_pointer),
    .valid    (victim_found),
    .pick_hot (victim_next_hot),
    .pick     (victim_next)
  );

  assign victim_usable = victim_valid && |(victim_hot & free);
  assign victim_invalid = |(victim_hot & ~valid_slots);

  // The hidden slot is still free at the end of the wait when no reference
  // reached it, and then becomes the new treelet's.
  assign hide_end = hiding && hide_timer == 3'd0;

  // The hide's end checks the look-up against the hidden slot alone. Its
  // copies of the look-up are loaded only while a hide is on, so they stay
  // registers of their own, next to that check, and the look-up's wide
  // fan-out into the table is off its path.
  logic             engine_hide_valid;
  logic [26:0]      engine_hide_treelet;

  always_ff @(posedge clk) begin
    if (!rst_n)
      engine_hide_valid <= 1'b0;
    else
      engine_hide_valid <= engine_valid && hiding;
  end

  always_ff @(posedge clk) begin
    if (hiding)
      engine_hide_treelet <= engine_treelet;
  end

  // While a hide is on, no slot is allocated before its end, and the hidden
  // slot stays valid with its tag, so this equals engine_match[hidden_slot]
  // at the hide's end (asserted below).
  assign engine_hidden = engine_hide_valid && engine_hide_treelet == hidden_tag;

  always_comb begin
    allocate = 1'b0;
    allocate_slot = victim;
    allocate_treelet = want;
    hide_start = 1'b0;
    show = 1'b0;
    if (hide_end) begin
      allocate_slot = hidden_slot;
      allocate_treelet = hide_treelet;
      if (count[hidden_slot] == 8'd0 && !arriving[hidden_slot] && !engine_hidden
          && miss_count != 3'd4)
        allocate = 1'b1;
      else
        show = 1'b1;
    end else if (serving && !want_hit && victim_usable && miss_count != 3'd4) begin
      if (victim_invalid)
        allocate = 1'b1;
      else
        hide_start = 1'b1;
    end
  end

  // The requesters wait for a retry event, which follows every served or
  // dropped request once the lane copies hold the answer. A request that
  // finds neither a victim nor room in the queue waits for a count release
  // or a fill end instead.
  assign idle_retry = hide_end
                      || (!hiding && |(asking & ~served))
                      || (serving && (want_hit || allocate || (!victim_usable && victim_found && miss_count != 3'd4)));

  // MISS QUEUE
  logic [3:0][4:0]  queue_slot;
  logic [3:0][26:0] queue_treelet;
  logic [1:0]       queue_head;
  logic [2:0]       queue_sent;
  logic [1:0]       send_index;
  logic             fill_last;
  logic [4:0]       head_slot;
  logic             fill_end;
  logic [4:0]       fill_end_slot;
  logic             wake_early;

  assign send_index = queue_head + queue_sent[1:0];
  assign miss_out_valid = queue_sent != miss_count;
  assign miss_out_data = {5'd0, queue_treelet[send_index]};
  assign head_slot = queue_slot[queue_head];

  // FILL BEATS
  // Entry e holds the next beat with beat[0] = e until its bank reports the
  // write, one cycle later. Beat 0 of node i goes to the even bank and beat 1
  // to the odd bank of pair i[2:1], at row {slot, i[4:3], i[0]}.
  logic [1:0]        entry_valid;
  logic [1:0][5:0]   entry_beat;
  logic [1:0][4:0]   entry_slot;
  logic [1:0][2:0]   entry_wait;
  logic [1:0]        entry_free;
  logic [5:0]        load_beat;
  logic              load_stop;       // last beat of the fill loaded
  logic              load;
  logic              fill_discard;
  logic [6:0]        written;
  logic [6:0]        written_next;

  assign entry_free = ~entry_valid | fill_written;
  assign load = fill_in_valid && miss_count != 3'd0 && !load_stop && entry_free[load_beat[0]];
  assign fill_discard = fill_in_valid && miss_count == 3'd0;
  assign fill_in_ready = load || fill_discard;
  assign written_next = written + 7'(fill_written[0]) + 7'(fill_written[1]);
  assign fill_last = written_next == 7'd64;
  assign fill_offer = entry_valid;

  for (genvar e = 0; e < 2; e++) begin : entry
    assign fill_bank[e] = {entry_beat[e][3:2], entry_beat[e][0]};
    assign fill_addr[e] = {entry_slot[e], entry_beat[e][5:4], entry_beat[e][1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_wait <= '0;
      load_beat <= 6'd0;
      load_stop <= 1'b0;
      written <= 7'd0;
      fill_block <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (load && load_beat[0] == 1'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_wait[e] <= 3'd0;
        end else if (fill_written[e]) begin
          entry_valid[e] <= 1'b0;
        end else if (entry_valid[e] && entry_wait[e] != 3'd4) begin
          entry_wait[e] <= entry_wait[e] + 3'd1;
        end
      end
      if (load)
        load_beat <= load_beat + 6'd1;
      if (load && load_beat == 6'd63)
        load_stop <= 1'b1;
      else if (fill_last)
        load_stop <= 1'b0;
      written <= fill_last ? 7'd0 : written_next;
      // A beat that has waited three cycles holds reads off its bank pair
      // until it is written.
      for (int b = 0; b < 8; b++)
        fill_block[b] <= entry_valid[b & 1] && !fill_written[b & 1] && entry_wait[b & 1] >= 3'd3
                         && fill_bank[b & 1] == 3'(b);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++)
      if (load && load_beat[0] == 1'(e)) begin
        entry_beat[e] <= load_beat;
        entry_slot[e] <= head_slot;
        fill_data[e] <= fill_in_data;
      end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      count <= '0;
      unused <= '1;
      hiding <= 1'b0;
      hide_timer <= 3'd0;
      victim_valid <= 1'b0;
      victim_pointer <= 5'd0;
      port_pointer <= 3'd0;
      miss_count <= 3'd0;
      queue_head <= 2'd0;
      queue_sent <= 3'd0;
      fill_end <= 1'b0;
      wake_early <= 1'b0;
      wake_valid <= 1'b0;
      retry_event <= 1'b0;
      copy_op <= COPY_NONE;
      copy_fill <= 1'b0;
    end else begin
      count <= count_next;
      for (int s = 0; s < 32; s++)
        unused[s] <= count[s] == 8'd0;
      victim_valid <= victim_found;
      port_pointer <= port_pointer == 3'd4 ? 3'd0 : port_pointer + 3'd1;

      if (hide_start) begin
        hiding <= 1'b1;
        hide_timer <= HIDE_CYCLES;
      end else if (hide_end) begin
        hiding <= 1'b0;
      end else if (hiding) begin
        hide_timer <= hide_timer - 3'd1;
      end

      if (allocate) begin
        state[allocate_slot] <= PENDING;
        victim_pointer <= allocate_slot + 5'd1;
      end
      if (fill_last) begin
        state[head_slot] <= VALID;
        queue_head <= queue_head + 2'd1;
      end
      miss_count <= miss_count + 3'(allocate) - 3'(fill_last);
      queue_sent <= queue_sent + 3'(miss_out_valid && miss_out_ready) - 3'(fill_last);
      fill_end <= fill_last;
      wake_early <= fill_end;
      wake_valid <= wake_early;
      retry_event <= fill_last || |released || idle_retry;

      if (allocate)
        copy_op <= COPY_WRITE;
      else if (hide_start)
        copy_op <= COPY_HIDE;
      else if (show)
        copy_op <= COPY_SHOW;
      else
        copy_op <= COPY_NONE;
      copy_fill <= fill_last;
    end
  end

  always_ff @(posedge clk) begin
    victim <= victim_next;
    victim_hot <= victim_next_hot;
    if (hide_start) begin
      hidden_slot <= victim;
      hide_treelet <= want;
    end
    if (!hiding)
      hidden_tag <= tag[victim];
    if (fill_last)
      fill_end_slot <= head_slot;
    wake_slot <= fill_end_slot;
    copy_slot <= allocate || show ? allocate_slot : victim;
    copy_treelet <= allocate_treelet;
    copy_fill_slot <= head_slot;
    if (allocate) begin
      tag[allocate_slot] <= allocate_treelet;
      queue_slot[2'(queue_head + miss_count[1:0])] <= allocate_slot;
      queue_treelet[2'(queue_head + miss_count[1:0])] <= allocate_treelet;
    end
  end

  // ASSERTIONS
  for (genvar s = 0; s < 32; s++) begin : count_check
    assert property (@(posedge clk) disable iff (!rst_n) count_next[s] != 8'hff);
  end
  assert property (@(posedge clk) disable iff (!rst_n) fill_written == 2'd0 || miss_count != 3'd0);
  assert property (@(posedge clk) disable iff (!rst_n) (fill_written & ~entry_valid) == 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !allocate || state[allocate_slot] != PENDING);
  assert property (@(posedge clk) disable iff (!rst_n) !hide_end || engine_hidden == engine_match[hidden_slot]);

endmodule
