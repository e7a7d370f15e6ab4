// Traversal lane: results of two tiles, stack bank, leaf queue and next-node look-up.
module rbt_trav_lane #(
  parameter int         BOXES_PER_CYCLE = 2,
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic             clk,
  input  logic             rst_n,

  // results of tiles 2k and 2k+1
  input  logic [1:0]       res_valid,
  input  logic [1:0][3:0]  res_slot,
  input  logic [1:0][3:0]  res_hit,
  input  logic [1:0][7:0]  res_order,
  input  logic [1:0][39:0] res_refs,
  input  logic [1:0][95:0] res_offset,

  // stack bank
  output logic             stack_ce,
  output logic             stack_we,
  output logic [7:0]       stack_addr,
  output logic [191:0]     stack_wdata,
  input  logic [191:0]     stack_rdata,

  // pops started by the scheduler
  input  logic             repop_valid,
  input  logic [4:0]       repop_ray,
  input  logic             repop_hold,
  output logic             repop_take,

  // tag copy updates and references, to and from the treelet manager
  input  logic [1:0]       copy_op,
  input  logic [4:0]       copy_slot,
  input  logic [26:0]      copy_treelet,
  input  logic             copy_fill,
  input  logic [4:0]       copy_fill_slot,
  output logic             take_valid,
  output logic [4:0]       take_slot,
  output logic             request_valid,  // the copy has no such treelet
  output logic [26:0]      request_treelet,
  output logic             drop_valid,
  output logic [4:0]       drop_slot,

  // treelet slot held by each ray of the lane
  input  logic [31:0][4:0] ray_slot,

  // ray updates
  output logic             update_valid,
  output logic [4:0]       update_ray,
  output logic             update_ready,
  output logic             update_parked,
  output logic             update_popwait,
  output logic             update_write,   // waits for its ray-state write
  output logic             update_done,
  output logic             update_pop,
  output logic [4:0]       update_slot,
  output logic [4:0]       update_index,

  // candidate for a start in the next cycle, from the look-up
  output logic             next_valid,
  output logic [4:0]       next_ray,
  output logic [4:0]       next_slot,
  output logic [4:0]       next_index,
  output logic             next_pop,
  output logic             next_deep,      // the candidate holds eight entries
  output logic             next_owner,     // the candidate's last node was the lane's deep node
  output logic             next_leaf,      // the candidate has a leaf request queued

  // issue of one of the lane's rays, two cycles after its start
  input  logic             grant_valid,
  input  logic [4:0]       grant_ray,
  input  logic             grant_fresh,
  input  logic             grant_deep,
  input  logic             start_deep,     // a deep ray's start waits for its grant
  output logic [95:0]      pop_offset,     // offset of the last cycle's candidate

  // stack depth limit
  output logic [31:0]      deep,           // ray holds eight entries
  output logic             deep_busy,      // a node of a deep ray is outstanding

  // deep park to ray state, sent with update_write
  output logic [6:0]       park_slot,
  output logic [31:0]      park_node,
  input  logic             park_grant,

  // leaf messages
  output logic [31:0]      leaf_pending,
  output logic             head_valid,
  output logic [63:0]      head_data,
  input  logic             head_take
);

  localparam logic [1:0] OP_DESCEND = 2'd0;
  localparam logic [1:0] OP_POP     = 2'd1;
  localparam logic [1:0] OP_DONE    = 2'd2;

  logic [31:0][3:0] depth;
  logic [31:0][1:0] consumed;

  // Child taken as the k-th internal hit in entry order.
  function automatic logic [1:0] child_at(input logic [7:0] order, input logic [3:0] hit,
                                          input logic [1:0] k);
    logic [1:0] ahead;
    child_at = 2'd0;
    ahead = 2'd0;
    for (int j = 0; j < 4; j++) begin
      if (hit[order[2*j +: 2]]) begin
        if (ahead == k)
          child_at = order[2*j +: 2];
        ahead = ahead + 2'd1;
      end
    end
  endfunction

  // RESULT REGISTER
  logic        result_valid;
  logic [4:0]  result_ray;
  logic [3:0]  result_hit;
  logic [7:0]  result_order;
  logic [39:0] result_refs;
  logic [95:0] result_offset;
  logic        from_odd;
  logic        arrival_valid;
  logic [4:0]  arrival_ray;
  logic [3:0]  arrival_hit;
  logic [7:0]  arrival_order;
  logic [39:0] arrival_refs;
  logic [95:0] arrival_offset;

  assign from_odd = res_valid[1];

  // At one box a cycle a tile starts every fourth cycle, and the look-up of
  // a result would fall two cycles ahead of its tile's next start. The
  // result waits two cycles here, so that the lane's candidate meets that
  // start and a pop needs no second stack read.
  if (BOXES_PER_CYCLE == 1) begin : late_result
    logic [1:0]        late_valid;
    logic [1:0][4:0]   late_ray;
    logic [1:0][3:0]   late_hit;
    logic [1:0][7:0]   late_order;
    logic [1:0][39:0]  late_refs;
    logic [1:0][95:0]  late_offset;

    always_ff @(posedge clk) begin
      if (!rst_n)
        late_valid <= '0;
      else
        late_valid <= {late_valid[0], |res_valid};
    end

    always_ff @(posedge clk) begin
      late_ray <= {late_ray[0], res_slot[from_odd], from_odd};
      late_hit <= {late_hit[0], res_hit[from_odd]};
      late_order <= {late_order[0], res_order[from_odd]};
      late_refs <= {late_refs[0], res_refs[from_odd]};
      late_offset <= {late_offset[0], res_offset[from_odd]};
    end

    assign arrival_valid = late_valid[1];
    assign arrival_ray = late_ray[1];
    assign arrival_hit = late_hit[1];
    assign arrival_order = late_order[1];
    assign arrival_refs = late_refs[1];
    assign arrival_offset = late_offset[1];
  end else begin : prompt_result
    assign arrival_valid = |res_valid;
    assign arrival_ray = {res_slot[from_odd], from_odd};
    assign arrival_hit = res_hit[from_odd];
    assign arrival_order = res_order[from_odd];
    assign arrival_refs = res_refs[from_odd];
    assign arrival_offset = res_offset[from_odd];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= arrival_valid;
  end

  always_ff @(posedge clk) begin
    result_ray <= arrival_ray;
    result_hit <= arrival_hit;
    result_order <= arrival_order;
    result_refs <= arrival_refs;
    result_offset <= arrival_offset;
  end

  // STAGE 1: DECODE AND STACK ACCESS
  logic [3:0]  internal;
  logic [3:0]  leaf;
  logic [3:0]  internal_hit;
  logic [3:0]  leaf_hit;
  logic [3:0]  carry;
  logic [19:0] child_index;
  logic [1:0]  rank [4];
  logic [2:0]  hit_count;
  logic [26:0] treelet_low;
  logic [26:0] treelet_high;
  logic [3:0]  result_depth;
  logic [1:0]  result_consumed;
  logic        finish_normal;
  logic        finish_overflow;
  logic        descend;
  logic        pop;
  logic        push;
  logic [191:0] entry;
  logic [3:0]  repop_depth;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      internal[c] = result_refs[2*c +: 2] == 2'd1;
      leaf[c] = result_refs[2*c +: 2] == 2'd2;
    end
    internal_hit = result_hit & internal;
    leaf_hit = result_hit & leaf;
    hit_count = 3'(internal_hit[0]) + 3'(internal_hit[1]) + 3'(internal_hit[2]) + 3'(internal_hit[3]);
    rank[0] = 2'd0;
    rank[1] = 2'(internal[0]);
    rank[2] = 2'(internal[0]) + 2'(internal[1]);
    rank[3] = 2'(internal[0]) + 2'(internal[1]) + 2'(internal[2]);
    for (int c = 0; c < 4; c++)
      {carry[c], child_index[5*c +: 5]} = 6'(result_refs[12:8]) + 6'(rank[c]);
  end

  assign treelet_low = result_refs[39:13];
  assign treelet_high = result_refs[39:13] + 27'd1;
  assign result_depth = depth[result_ray];
  assign result_consumed = consumed[result_ray];
  assign finish_normal = hit_count == 3'd0 && result_depth == 4'd0;
  assign finish_overflow = hit_count > 3'd1 && result_depth == 4'd8;
  assign pop = hit_count == 3'd0 && result_depth != 4'd0;
  assign descend = hit_count != 3'd0 && !finish_overflow;
  assign push = descend && result_depth != 4'd8;
  assign repop_depth = depth[repop_ray];

  // Every descend below depth eight writes its entry, with the nearest child
  // not yet taken, so that a miss can wait on the stack at no extra access.
  assign entry = {4'd0, result_consumed, result_order, internal_hit, carry, child_index,
                  treelet_high, treelet_low, result_offset};

  logic [1:0]  nearest;
  logic [4:0]  descend_index;
  logic [26:0] descend_treelet;

  assign nearest = child_at(result_order, internal_hit, 2'd0);
  assign descend_index = child_index[5*nearest +: 5];
  assign descend_treelet = carry[nearest] ? treelet_high : treelet_low;

  assign repop_take = repop_valid && !result_valid;

  always_comb begin
    stack_ce = 1'b0;
    stack_we = 1'b0;
    stack_addr = {repop_ray, 3'(repop_depth - 4'd1)};
    if (result_valid) begin
      stack_ce = push || pop;
      stack_we = push;
      stack_addr = {result_ray, push ? result_depth[2:0] : 3'(result_depth - 4'd1)};
    end else if (repop_valid) begin
      stack_ce = 1'b1;
    end
  end

  assign stack_wdata = entry;

  // STAGE 2 REGISTER
  logic         op2_valid;
  logic [1:0]   op2_kind;
  logic [4:0]   op2_ray;
  logic [4:0]   op2_index;
  logic [26:0]  op2_treelet;
  logic [3:0]   op2_depth;
  logic         op2_multi;
  logic         op2_hold;
  logic         op2_result;

  always_ff @(posedge clk) begin
    if (!rst_n)
      op2_valid <= 1'b0;
    else
      op2_valid <= result_valid || repop_valid;
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      op2_ray <= result_ray;
      op2_kind <= descend ? OP_DESCEND : pop ? OP_POP : OP_DONE;
      op2_depth <= result_depth;
      op2_multi <= hit_count > 3'd1;
      op2_hold <= 1'b0;
      op2_result <= 1'b1;
    end else begin
      op2_ray <= repop_ray;
      op2_kind <= OP_POP;
      op2_depth <= repop_depth;
      op2_multi <= 1'b0;
      op2_hold <= repop_hold;
      op2_result <= 1'b0;
    end
    op2_index <= descend_index;
    op2_treelet <= descend_treelet;
  end

  // TAG COPY
  // A read-only copy of the treelet manager's tags, which changes two cycles
  // after the manager's own table. The manager hides a slot in every copy
  // before it gives the slot to another treelet.
  localparam logic [1:0] COPY_WRITE = 2'd1;
  localparam logic [1:0] COPY_HIDE  = 2'd2;
  localparam logic [1:0] COPY_SHOW  = 2'd3;

  logic [31:0][26:0] copy_tag;
  logic [31:0]       copy_valid;
  logic [31:0]       copy_pending;
  logic [1:0]        copy_op_held;
  logic [4:0]        copy_slot_held;
  logic [26:0]       copy_treelet_held;
  logic              copy_fill_held;
  logic [4:0]        copy_fill_slot_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_op_held <= 2'd0;
      copy_fill_held <= 1'b0;
      copy_valid <= '0;
      copy_pending <= '0;
    end else begin
      copy_op_held <= copy_op;
      copy_fill_held <= copy_fill;
      case (copy_op_held)
        COPY_WRITE: copy_pending[copy_slot_held] <= 1'b1;
        COPY_HIDE:  copy_valid[copy_slot_held] <= 1'b0;
        COPY_SHOW:  copy_valid[copy_slot_held] <= 1'b1;
        default:    ;
      endcase
      if (copy_fill_held) begin
        copy_valid[copy_fill_slot_held] <= 1'b1;
        copy_pending[copy_fill_slot_held] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    copy_slot_held <= copy_slot;
    copy_treelet_held <= copy_treelet;
    copy_fill_slot_held <= copy_fill_slot;
    if (copy_op_held == COPY_WRITE)
      copy_tag[copy_slot_held] <= copy_treelet_held;
  end

  // STAGE 2: NEXT CHILD OF A POP
  logic [1:0]   take;
  logic [1:0]   child;
  logic [3:0]   entry_hit;
  logic [3:0]   entry_carry;
  logic [4:0]   entry_index [4];
  logic [2:0]   entry_count;
  logic [4:0]   node_index;
  logic         carry_select;
  logic [26:0]  node_treelet_low;
  logic         exhaust;

  assign take = consumed[op2_ray];
  assign entry_hit = stack_rdata[177:174];
  assign entry_carry = stack_rdata[173:170];

  always_comb begin
    for (int c = 0; c < 4; c++)
      entry_index[c] = stack_rdata[150 + 5*c +: 5];
    entry_count = 3'(entry_hit[0]) + 3'(entry_hit[1]) + 3'(entry_hit[2]) + 3'(entry_hit[3]);
  end

  assign child = child_at(stack_rdata[185:178], entry_hit, take);
  assign node_index = op2_kind == OP_POP ? entry_index[child] : op2_index;
  assign carry_select = op2_kind == OP_POP && entry_carry[child];
  assign node_treelet_low = op2_kind != OP_POP ? op2_treelet : stack_rdata[122:96];
  assign exhaust = 3'(take) + 3'd1 == entry_count;

  // Both treelet numbers of a popped entry, or the descend's one, are matched
  // against the copy here, a cycle ahead of the look-up. The child's choice
  // between them comes late from the stack read, so both results are
  // registered and the choice is made after the register. A slot whose tag
  // the copy rewrites at the end of this cycle is left out, so the look-up
  // sees the tags as they are in its own cycle.
  logic [26:0] compare_low;
  logic [31:0] match_low;
  logic [31:0] match_high;
  logic [31:0] rewritten;

  assign compare_low = op2_kind == OP_POP ? stack_rdata[122:96] : op2_treelet;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      match_low[s] = copy_tag[s] == compare_low;
      match_high[s] = copy_tag[s] == stack_rdata[149:123];
      rewritten[s] = copy_op_held == COPY_WRITE && copy_slot_held == 5'(s);
    end
  end

  // STAGE 3 REGISTER
  logic         op3_valid;
  logic [1:0]   op3_kind;
  logic [4:0]   op3_ray;
  logic [4:0]   op3_index;
  logic [26:0]  op3_treelet;
  logic         op3_carry;
  logic [26:0]  op3_treelet_low;
  logic [26:0]  op3_treelet_high;
  logic [31:0]  op3_match_low;
  logic [31:0]  op3_match_high;
  logic [95:0]  op3_offset;
  logic         op3_exhaust;
  logic [1:0]   op3_below;
  logic [3:0]   op3_depth;
  logic         op3_multi;
  logic         op3_hold;
  logic         op3_result;
  logic [31:0]  op3_held;        // slot that a held look-up's ray holds
  logic [31:0]  op3_match;

  always_ff @(posedge clk) begin
    if (!rst_n)
      op3_valid <= 1'b0;
    else
      op3_valid <= op2_valid;
  end

  always_ff @(posedge clk) begin
    op3_kind <= op2_kind;
    op3_ray <= op2_ray;
    op3_index <= node_index;
    op3_carry <= carry_select;
    op3_treelet_low <= node_treelet_low;
    op3_treelet_high <= stack_rdata[149:123];
    op3_depth <= op2_depth;
    op3_multi <= op2_multi;
    op3_hold <= op2_hold;
    op3_held <= op2_hold ? 32'd1 << ray_slot[op2_ray] : 32'd0;
    op3_result <= op2_result;
    op3_offset <= stack_rdata[95:0];
    op3_match_low <= match_low & ~rewritten;
    op3_match_high <= match_high & ~rewritten;
    op3_exhaust <= exhaust;
    op3_below <= stack_rdata[187:186];
  end

  assign op3_treelet = op3_carry ? op3_treelet_high : op3_treelet_low;
  assign op3_match = op3_carry ? op3_match_high : op3_match_low;

  // STAGE 3: LOOK-UP
  logic        lookup_valid;
  logic        lookup_hit;
  logic        lookup_ready;
  logic        lookup_parked;
  logic [4:0]  lookup_slot;
  logic [31:0] copy_match;
  logic        op3_descend;
  logic        op3_pop;
  logic        deep_descend;
  logic        failed;
  logic        park_load;

  assign lookup_valid = op3_valid && op3_kind != OP_DONE;

  // A held look-up comes from a ready ray, whose reference keeps its slot
  // from being replaced. It is resolved on that slot even while a hide that
  // raced the reference shows the slot invalid in the copy. That hide ends
  // with the slot shown again, since the reference reaches the counts first.
  always_comb begin
    lookup_slot = 5'd0;
    for (int s = 0; s < 32; s++) begin
      copy_match[s] = (copy_valid[s] || copy_pending[s] || op3_held[s]) && op3_match[s];
      if (copy_match[s])
        lookup_slot = 5'(s);
    end
    lookup_hit = lookup_valid && |copy_match;
    lookup_ready = lookup_valid && |(copy_match & (copy_valid | op3_held));
    lookup_parked = lookup_valid && |(copy_match & copy_pending);
  end

  // References and misses go to the treelet manager from registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      request_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      take_valid <= lookup_hit && !op3_hold;
      request_valid <= lookup_valid && !lookup_hit;
      drop_valid <= op3_valid && op3_result;
    end
  end

  always_ff @(posedge clk) begin
    take_slot <= lookup_slot;
    request_treelet <= op3_treelet;
    drop_slot <= ray_slot[op3_ray];
  end

  assign op3_descend = op3_kind == OP_DESCEND;
  assign op3_pop = op3_kind == OP_POP;
  assign deep_descend = op3_descend && op3_depth == 4'd8;
  assign failed = !lookup_ready && !lookup_parked;
  assign park_load = op3_valid && deep_descend && failed;

  // A descend that misses below depth eight waits as a pop of its own entry.
  // The ray's new state and depth are registered here and applied in the
  // next cycle, which keeps the look-up off the ray table.
  logic       update_result;
  logic       push_valid;
  logic [4:0] push_ray;
  logic [3:0] push_depth;
  logic       push_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      update_valid <= op3_valid;
      push_valid <= op3_valid && op3_descend && op3_depth != 4'd8 && !(lookup_ready && !op3_multi);
    end
  end

  always_ff @(posedge clk) begin
    update_ray <= op3_ray;
    update_result <= op3_result;
    update_ready <= lookup_valid && lookup_ready;
    update_parked <= lookup_valid && lookup_parked;
    update_popwait <= lookup_valid && failed && !deep_descend;
    update_write <= park_load;
    update_done <= op3_kind == OP_DONE;
    update_pop <= op3_pop || (op3_descend && !lookup_ready && !deep_descend);
    update_slot <= lookup_slot;
    update_index <= op3_index;
    push_ray <= op3_ray;
    push_depth <= op3_depth + 4'd1;
    push_taken <= lookup_ready;
  end

  // FRESH CANDIDATE AND POP OFFSET
  // The scheduler band turns the look-up's answer into the next cycle's start
  // request. The candidate's stack commit follows it to the grant, two cycles
  // after the start. A leaf request counts as queued until the cycle after it
  // leaves, which keeps the leaf port's take out of this path.
  logic [4:0]  fresh_ray;
  logic        fresh_pop;
  logic        fresh_exhaust;
  logic [1:0]  fresh_below;
  logic [95:0] fresh_offset;
  logic [4:0]  started_ray;
  logic        started_pop;
  logic        started_exhaust;
  logic [1:0]  started_below;
  logic [4:0]  commit_ray;
  logic        commit_pop;
  logic        commit_exhaust;
  logic [1:0]  commit_below;

  assign next_valid = lookup_valid && lookup_ready;
  assign next_ray = op3_ray;
  assign next_slot = lookup_slot;
  assign next_index = op3_index;
  assign next_pop = op3_pop;
  assign next_deep = op3_depth == 4'd8 || (op3_depth == 4'd7 && op3_descend && op3_multi && lookup_ready);
  assign next_leaf = leaf_pending[op3_ray];

  always_ff @(posedge clk) begin
    fresh_ray <= op3_ray;
    fresh_pop <= op3_pop;
    fresh_exhaust <= op3_exhaust;
    fresh_below <= op3_below;
    fresh_offset <= op3_offset;
    pop_offset <= fresh_offset;
    started_ray <= fresh_ray;
    started_pop <= fresh_pop;
    started_exhaust <= fresh_exhaust;
    started_below <= fresh_below;
    commit_ray <= started_ray;
    commit_pop <= started_pop;
    commit_exhaust <= started_exhaust;
    commit_below <= started_below;
  end

  // DEPTH AND CONSUMED COUNT
  logic pop_commit;

  assign pop_commit = grant_valid && grant_fresh && commit_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth <= '0;
      consumed <= '0;
    end else begin
      // An overflow ends the ray with its entries still counted, and the
      // slot's next ray must start with an empty stack.
      if (result_valid && finish_overflow) begin
        depth[result_ray] <= '0;
      end
      if (push_valid) begin
        depth[push_ray] <= push_depth;
        consumed[push_ray] <= {1'b0, push_taken};
      end
      if (pop_commit) begin
        if (commit_exhaust) begin
          depth[commit_ray] <= depth[commit_ray] - 4'd1;
          consumed[commit_ray] <= commit_below;
        end else begin
          consumed[commit_ray] <= consumed[commit_ray] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 32; q++)
      deep[q] = depth[q] == 4'd8;
  end

  // DEEP NODE THROTTLE AND PARK
  // One node of a ray at depth eight is outstanding at a time, so that its
  // ray-state park never waits behind another one of this lane. The park
  // register takes its data in the look-up cycle and its valid bit a cycle
  // later, with the ray's update.
  logic [4:0] deep_ray;
  logic       deep_held;
  logic       park_valid;
  logic       deep_start;
  logic       op3_owner;

  assign deep_start = grant_valid && grant_deep;
  assign deep_busy = deep_held || deep_start || start_deep;

  // The deep node counts as outstanding until its ray's update, a cycle
  // after the look-up of its result. A ready candidate from that look-up
  // has no park to make, so the band lets it take the node's place.
  always_ff @(posedge clk) begin
    op3_owner <= op2_result && deep_held && op2_ray == deep_ray;
  end

  assign next_owner = op3_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deep_held <= 1'b0;
      park_valid <= 1'b0;
    end else begin
      if (deep_start)
        deep_held <= 1'b1;
      else if (update_valid && update_result && update_ray == deep_ray && !update_write)
        deep_held <= 1'b0;
      else if (park_grant)
        deep_held <= 1'b0;
      if (update_write)
        park_valid <= 1'b1;
      else if (park_grant)
        park_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (deep_start)
      deep_ray <= grant_ray;
    if (!park_valid && !update_write) begin
      park_slot <= {op3_ray[4:1], LANE, op3_ray[0]};
      park_node <= {op3_treelet, op3_index};
    end
  end

  // LEAF QUEUE
  rbt_leaf_queue #(.LANE(LANE)) u_leaf_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (result_valid && |leaf_hit),
    .write_ray   (result_ray),
    .write_base  (result_refs[39:8]),
    .write_mask  (leaf_hit),
    .write_order (result_order),
    .done_valid  (result_valid && (finish_normal || finish_overflow)),
    .done_ray    (result_ray),
    .done_status (finish_overflow),
    .pending     (leaf_pending),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take)
  );

  // ASSERTIONS
  // The two tiles of a lane start on different cycles, so their results never meet.
  assert property (@(posedge clk) disable iff (!rst_n) !(res_valid[0] && res_valid[1]));
  assert property (@(posedge clk) disable iff (!rst_n) !repop_take || repop_depth != 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !update_write || !park_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !lookup_valid || !op3_hold || lookup_ready);
  assert property (@(posedge clk) disable iff (!rst_n) !lookup_valid || !op3_hold || copy_match == op3_held);

endmodule
