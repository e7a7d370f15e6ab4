// Box-test tile: ray context, rebase, align, slab test and sort.
module rbt_tile #(
  parameter int BOXES_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,   // used by the stitched chains only
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam int GROUPS      = 4 / BOXES_PER_CYCLE;  // also the least spacing of nodes
  localparam int ORDER_CYCLE = 11 + GROUPS;          // cycle of the order stage

  // Delay-line register that holds a node in the given cycle
  function automatic int tap(input int first, input int cycle);
    return (cycle - 1 - first) / GROUPS;
  endfunction

  // Bound plus 2^(exponent - 151), rounded up once
  function automatic logic [11:0] bound_sum(input logic [11:0] bound, input logic [7:0] exponent);
    logic       bound_larger;
    logic [7:0] distance;
    logic [4:0] larger_term;
    logic [4:0] smaller_term;
    logic [4:0] aligned;
    logic       sticky;
    logic [5:0] total;
    logic [4:0] fraction;
    logic [8:0] sum_exponent;

    if (bound[11:4] == 8'h00) begin
      return {exponent, 4'd0};
    end
    if (bound[11:4] == 8'hff) begin
      return bound;
    end

    bound_larger = bound[11:4] >= exponent;
    distance     = bound_larger ? bound[11:4] - exponent : exponent - bound[11:4];
    larger_term  = bound_larger ? {1'b1, bound[3:0]} : 5'b10000;
    smaller_term = bound_larger ? 5'b10000 : {1'b1, bound[3:0]};
    sum_exponent = {1'b0, bound_larger ? bound[11:4] : exponent};

    if (distance > 8'd4) begin
      aligned = 5'd0;
      sticky  = 1'b1;
    end else begin
      aligned = smaller_term >> distance[2:0];
      sticky  = (smaller_term & ~(5'h1f << distance[2:0])) != 5'd0;
    end
    total = {1'b0, larger_term} + {1'b0, aligned};

    // fraction[4] is a carry into the next power of two
    if (total[5]) begin
      fraction     = {1'b0, total[4:1]} + {4'd0, total[0] | sticky};
      sum_exponent = sum_exponent + 9'd1;
    end else begin
      fraction = {1'b0, total[3:0]} + {4'd0, sticky};
    end
    if (fraction[4]) begin
      sum_exponent = sum_exponent + 9'd1;
    end

    if (sum_exponent >= 9'd255) begin
      return {8'hff, 4'd0};
    end
    return {sum_exponent[7:0], fraction[3:0]};
  endfunction

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // INPUT REGISTERS
  logic         input_valid;
  logic         input_beat;
  logic [3:0]   input_slot;
  logic [127:0] input_data;
  logic         input_first;
  logic         input_load_offset;
  logic [95:0]  input_offset;
  logic [127:0] input_context;
  logic         update_valid;
  logic [3:0]   update_slot;
  logic [30:0]  update_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      input_valid  <= node_valid;
      update_valid <= tmax_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_beat        <= node_beat;
    input_slot        <= node_slot;
    input_data        <= node_data;
    input_first       <= node_first;
    input_load_offset <= node_load_offset;
    input_offset      <= node_offset;
    input_context     <= node_ctx;
    update_slot       <= tmax_slot;
    update_value      <= tmax_value;
  end

  // NODE PIPELINE
  // active[c] is set in the cycle c after a node's beat 0 was on the pins, and
  // the registers written at the end of cycle c load with it.
  logic [15:1] active;
  logic [15:2] active_late;

  assign active = {active_late, input_valid && !input_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_late <= '0;
    end else begin
      active_late <= active[14:1];
    end
  end

  localparam int SLOT_COUNT       = tap(1, 15) + 1;
  localparam int REFS_COUNT       = tap(1, 15) + 1;
  localparam int SCALE_COUNT      = tap(1, 8) + 1;
  localparam int PLANES_COUNT     = tap(2, 6) + 1;
  localparam int RECIPROCAL_COUNT = tap(4, 9) + 1;
  localparam int OFFSET_FIRST     = 4 + GROUPS;
  localparam int OFFSET_COUNT     = tap(OFFSET_FIRST, 15) + 1;
  localparam int SATURATED_FIRST  = 6 + GROUPS;
  localparam int SATURATED_COUNT  = tap(SATURATED_FIRST, ORDER_CYCLE) + 1;

  logic [3:0]   slot_pipe   [SLOT_COUNT];
  logic [39:0]  refs_pipe   [REFS_COUNT];
  logic [23:0]  scale_pipe  [SCALE_COUNT];
  logic [143:0] planes_pipe [PLANES_COUNT];
  logic [15:0]  planes_first;
  logic [47:0]  corner_1;

  rbt_tile_delay #(.WIDTH(4), .FIRST(1), .COUNT(SLOT_COUNT), .STRIDE(GROUPS)) u_slot_pipe (
    .clk    (clk),
    .active (active),
    .value  (input_slot),
    .stage  (slot_pipe)
  );

  rbt_tile_delay #(.WIDTH(40), .FIRST(1), .COUNT(REFS_COUNT), .STRIDE(GROUPS)) u_refs_pipe (
    .clk    (clk),
    .active (active),
    .value  (input_data[111:72]),
    .stage  (refs_pipe)
  );

  rbt_tile_delay #(.WIDTH(24), .FIRST(1), .COUNT(SCALE_COUNT), .STRIDE(GROUPS)) u_scale_pipe (
    .clk    (clk),
    .active (active),
    .value  (input_data[71:48]),
    .stage  (scale_pipe)
  );

  // beat 1 is in the input registers in cycle 2
  rbt_tile_delay #(.WIDTH(144), .FIRST(2), .COUNT(PLANES_COUNT), .STRIDE(GROUPS)) u_planes_pipe (
    .clk    (clk),
    .active (active),
    .value  ({input_data, planes_first}),
    .stage  (planes_pipe)
  );

  always_ff @(posedge clk) begin
    if (active[1]) begin
      planes_first <= input_data[127:112];
      corner_1     <= input_data[47:0];
    end
  end

  // CONTEXT
  logic [95:0] context_offset;
  logic [35:0] context_bound;
  logic [62:0] issue_reciprocal;
  logic [35:0] result_bound;
  logic [62:0] context_reciprocal;
  logic [2:0]  context_widening;
  logic [24:0] context_tmin;
  logic [24:0] context_tmax;
  logic [24:0] issue_tmin;
  logic [24:0] issue_tmax;
  logic        issue_write;

  assign issue_write = active[1] && input_first;

  rbt_tile_key #(.ROUND_UP(1'b0)) u_tmin_key (
    .value (input_context[93:63]),
    .key   (issue_tmin)
  );

  rbt_tile_key #(.ROUND_UP(1'b1)) u_tmax_key (
    .value (input_context[124:94]),
    .key   (issue_tmax)
  );

  // A zero reciprocal is stored with a zero mantissa, since its far products are taken at 2^-127
  always_comb begin
    issue_reciprocal = input_context[62:0];
    for (int axis = 0; axis < 3; axis++) begin
      if (input_context[21 * axis + 12 +: 8] == 8'h00) begin
        issue_reciprocal[21 * axis +: 12] = 12'd0;
      end
    end
  end

  rbt_tile_context u_context (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue_write      (issue_write),
    .issue_slot       (input_slot),
    .issue_reciprocal (issue_reciprocal),
    .issue_tmin       (issue_tmin),
    .issue_tmax       (issue_tmax),
    .issue_widening   (input_context[127:125]),
    .issue_offset     (input_offset),
    .result_write     (res_valid),
    .result_slot      (res_slot),
    .result_offset    (res_offset),
    .result_bound     (result_bound),
    .update_valid     (update_valid),
    .update_slot      (update_slot),
    .update_value     (update_value),
    .offset_slot      (input_slot),
    .offset           (context_offset),
    .bound            (context_bound),
    .reciprocal_slot  (slot_pipe[tap(1, 4)]),
    .reciprocal       (context_reciprocal),
    .widening_slot    (slot_pipe[tap(1, 9)]),
    .widening         (context_widening),
    .limit_slot       (slot_pipe[tap(1, 10)]),
    .tmin             (context_tmin),
    .tmax             (context_tmax)
  );

  // PARENT OFFSET
  // A first issue reads the entry it writes, so it always takes node_offset
  logic [95:0] parent_offset;

  always_ff @(posedge clk) begin
    if (active[1]) begin
      parent_offset <= (input_load_offset || input_first) ? input_offset : context_offset;
    end
  end

  // OFFSET ERROR BOUND
  // Every node takes the ray's bound, whether its offset comes from the context or
  // from node_offset. A loaded offset is one that the tile returned for the ray
  // earlier, and the ray's bound never falls, so it covers that offset too.
  localparam int BOUND_COUNT  = tap(1, 5) + 1;
  localparam int MARGIN_COUNT = tap(2, 5) + 1;

  logic [35:0] bound_pipe [BOUND_COUNT];
  logic [17:0] margin_pipe [MARGIN_COUNT];
  logic [17:0] margin;
  logic [35:0] bound_5;
  logic [2:0]  margin_zero_5;
  logic [2:0]  margin_saturated_5;
  logic [3:0]  margin_shift_5 [3];

  rbt_tile_delay #(.WIDTH(36), .FIRST(1), .COUNT(BOUND_COUNT), .STRIDE(GROUPS)) u_bound_pipe (
    .clk    (clk),
    .active (active),
    .value  (input_first ? 36'd0 : context_bound),
    .stage  (bound_pipe)
  );

  // The margin is the bound in 2^(scale - 8) units rounded up to 2^shift, and zero for a zero bound
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [7:0]        exponent;
      logic signed [9:0] shift;
      exponent = bound_pipe[tap(1, 2)][12 * axis + 4 +: 8];
      shift    = signed'({2'b00, exponent}) + signed'({9'd0, bound_pipe[tap(1, 2)][12 * axis +: 4] != 4'd0})
               - 10'sd143 - 10'(signed'(scale_pipe[tap(1, 2)][8 * axis +: 8]));
      margin[axis]     = exponent == 8'h00;
      margin[3 + axis] = exponent == 8'hff || (exponent != 8'h00 && shift >= 10'sd14);
      margin[6 + 4 * axis +: 4] = (shift > 10'sd0) ? shift[3:0] : 4'd0;
    end
  end

  rbt_tile_delay #(.WIDTH(18), .FIRST(2), .COUNT(MARGIN_COUNT), .STRIDE(GROUPS)) u_margin_pipe (
    .clk    (clk),
    .active (active),
    .value  (margin),
    .stage  (margin_pipe)
  );

  assign bound_5            = bound_pipe[tap(1, 5)];
  assign margin_zero_5      = margin_pipe[tap(2, 5)][2:0];
  assign margin_saturated_5 = margin_pipe[tap(2, 5)][5:3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_margin
    assign margin_shift_5[axis] = margin_pipe[tap(2, 5)][6 + 4 * axis +: 4];
  end

  // RECIPROCALS
  logic [62:0] reciprocal_pipe [RECIPROCAL_COUNT];
  logic [62:0] reciprocal_4;
  logic [62:0] reciprocal_5;
  logic [62:0] reciprocal_7;
  logic [62:0] reciprocal_8;
  logic [14:0] triple_5 [3];
  logic [25:0] multiple_5 [3];
  logic [14:0] near_step_5 [3];
  logic [14:0] far_step_5 [3];

  rbt_tile_delay #(.WIDTH(63), .FIRST(4), .COUNT(RECIPROCAL_COUNT), .STRIDE(GROUPS)) u_reciprocal_pipe (
    .clk    (clk),
    .active (active),
    .value  (context_reciprocal),
    .stage  (reciprocal_pipe)
  );

  // Same as registers written at the end of cycles 4, 5, 7 and 8
  assign reciprocal_4 = reciprocal_pipe[tap(4, 5)];
  assign reciprocal_5 = reciprocal_pipe[tap(4, 6)];
  assign reciprocal_7 = reciprocal_pipe[tap(4, 8)];
  assign reciprocal_8 = reciprocal_pipe[tap(4, 9)];

  // The margin enters as U (4096 + m) in the products and as -+(2 + U) in the plane bases
  always_ff @(posedge clk) begin
    if (active[5]) begin
      for (int axis = 0; axis < 3; axis++) begin
        logic [14:0] step;
        step = margin_zero_5[axis] ? 15'd2 : 15'd2 + (15'd1 << margin_shift_5[axis]);
        triple_5[axis]    <= {2'b01, reciprocal_4[21 * axis +: 12]}
                           + {1'b0, 1'b1, reciprocal_4[21 * axis +: 12], 1'b0};
        multiple_5[axis]  <= margin_zero_5[axis] ? 26'd0
                           : 26'({1'b1, reciprocal_4[21 * axis +: 12]}) << margin_shift_5[axis];
        near_step_5[axis] <= reciprocal_4[21 * axis + 20] ? step : -step;
        far_step_5[axis]  <= reciprocal_4[21 * axis + 20] ? -step : step;
      end
    end
  end

  // REBASE AND ALIGN
  logic [95:0]       node_offset_4;
  logic [2:0]        rebase_inexact_4;
  logic [7:0]        rebase_exponent_4 [3];
  logic [35:0]       node_bound_5;
  logic [24:0]       significand [3];
  logic signed [9:0] align_shift [3];
  logic [2:0]        offset_negative_4;
  logic [2:0]        special_4;
  logic [21:0]       quotient [3];
  logic [2:0]        inexact;
  logic [2:0]        offset_negative;
  logic [2:0]        saturated;
  logic [21:0]       near_base [3];
  logic [21:0]       far_base [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    rbt_tile_rebase u_rebase (
      .clk         (clk),
      .load        (active[4:2]),
      .offset      (parent_offset[32 * axis +: 32]),
      .corner      (corner_1[16 * axis +: 16]),
      .scale       (scale_pipe[tap(1, 4)][8 * axis +: 8]),
      .result      (node_offset_4[32 * axis +: 32]),
      .significand (significand[axis]),
      .align_shift (align_shift[axis]),
      .negative    (offset_negative_4[axis]),
      .special     (special_4[axis]),
      .inexact     (rebase_inexact_4[axis]),
      .exponent    (rebase_exponent_4[axis])
    );

    rbt_tile_align u_align (
      .clk                 (clk),
      .load                (active[6:5]),
      .significand         (significand[axis]),
      .align_shift         (align_shift[axis]),
      .negative            (offset_negative_4[axis]),
      .special             (special_4[axis]),
      .unbounded           (margin_saturated_5[axis]),
      .near_step           (near_step_5[axis]),
      .far_step            (far_step_5[axis]),
      .quotient            (quotient[axis]),
      .inexact             (inexact[axis]),
      .offset_negative     (offset_negative[axis]),
      .saturated           (saturated[axis]),
      .near_base           (near_base[axis]),
      .far_base            (far_base[axis])
    );
  end

  // The node's bound adds its own rebase error to the ray's and goes out with the node offset
  always_ff @(posedge clk) begin
    if (active[5]) begin
      for (int axis = 0; axis < 3; axis++) begin
        node_bound_5[12 * axis +: 12] <= rebase_inexact_4[axis]
                                       ? bound_sum(bound_5[12 * axis +: 12], rebase_exponent_4[axis])
                                       : bound_5[12 * axis +: 12];
      end
    end
  end

  // ORIGIN PRODUCTS
  // |n| (4096 + m) is formed once per axis and node, from the quotient, in cycles 6 and 7
  logic [33:0] origin_product [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_product
    rbt_tile_multiplier u_multiplier (
      .clk          (clk),
      .load         (active[6]),
      .multiplicand (quotient[axis][20:0]),
      .multiplier   ({1'b1, reciprocal_5[21 * axis +: 12]}),
      .product      (origin_product[axis])
    );
  end

  // PER-NODE INPUTS OF THE SLAB STAGES
  // Each is written one cycle before the first child group uses it and holds for every group
  logic [143:0] planes_queue;
  logic [36 * BOXES_PER_CYCLE - 1:0] group_planes;
  logic [12:0]  reciprocal_mantissa_6 [3];
  logic [2:0]   reciprocal_negative_6;
  logic [26:0]  single_6 [3];
  logic [26:0]  double_6 [3];
  logic [26:0]  triple_6 [3];
  logic [2:0]   extra_carry_6;
  logic [2:0]   offset_negative_6;
  logic [33:0]  origin_product_7 [3];
  logic [2:0]   offset_negative_7;
  logic [27:0]  near_extra_7 [3];
  logic [27:0]  far_extra_7 [3];
  logic [27:0]  near_extra_negated_7 [3];
  logic [27:0]  far_extra_negated_7 [3];
  logic [9:0]   exponent_base_8 [3];
  logic [2:0]   reciprocal_zero_9;
  logic [2:0]   reciprocal_infinite_9;
  logic [2:0]   widening_9;
  logic [24:0]  tmin_10;
  logic [24:0]  tmax_10;

  always_ff @(posedge clk) begin
    if (active[6]) begin
      offset_negative_6 <= offset_negative;
      for (int axis = 0; axis < 3; axis++) begin
        reciprocal_mantissa_6[axis] <= {1'b1, reciprocal_5[21 * axis +: 12]};
        reciprocal_negative_6[axis] <= reciprocal_5[21 * axis + 20];
        single_6[axis]              <= 27'({1'b1, reciprocal_5[21 * axis +: 12]}) + 27'(multiple_5[axis]);
        double_6[axis]              <= 27'({1'b1, reciprocal_5[21 * axis +: 12], 1'b0}) + 27'(multiple_5[axis]);
        triple_6[axis]              <= 27'(triple_5[axis]) + 27'(multiple_5[axis]);
        extra_carry_6[axis]         <= offset_negative[axis] && inexact[axis];
      end
    end
  end

  // The planes of each child group are lined up a cycle ahead of the distance stage
  always_ff @(posedge clk) begin
    if (active[6]) begin
      group_planes <= planes_pipe[tap(2, 6)][0 +: 36 * BOXES_PER_CYCLE];
      planes_queue <= planes_pipe[tap(2, 6)] >> (36 * BOXES_PER_CYCLE);
    end else begin
      group_planes <= planes_queue[0 +: 36 * BOXES_PER_CYCLE];
      planes_queue <= planes_queue >> (36 * BOXES_PER_CYCLE);
    end
  end

  // The plane step and the rounding of a negative n add (inexact -+ (2 + U)s)(4096 + m)
  always_ff @(posedge clk) begin
    if (active[7]) begin
      offset_negative_7 <= offset_negative_6;
      for (int axis = 0; axis < 3; axis++) begin
        logic [27:0] single;
        logic [27:0] double;
        logic [27:0] triple;
        logic        carry;
        origin_product_7[axis] <= origin_product[axis];
        single = {1'b0, single_6[axis]};
        double = {1'b0, double_6[axis]};
        triple = {1'b0, triple_6[axis]};
        carry  = extra_carry_6[axis];
        if (reciprocal_negative_6[axis]) begin
          near_extra_7[axis]         <= carry ? triple : double;
          far_extra_7[axis]          <= carry ? -single : -double;
          near_extra_negated_7[axis] <= carry ? -triple : -double;
          far_extra_negated_7[axis]  <= carry ? single : double;
        end else begin
          near_extra_7[axis]         <= carry ? -single : -double;
          far_extra_7[axis]          <= carry ? triple : double;
          near_extra_negated_7[axis] <= carry ? single : double;
          far_extra_negated_7[axis]  <= carry ? -triple : -double;
        end
      end
    end

    if (active[8]) begin
      for (int axis = 0; axis < 3; axis++) begin
        logic [7:0] exponent;
        exponent = reciprocal_7[21 * axis + 12 +: 8];
        exponent_base_8[axis] <= {2'b00, exponent[7:1], exponent[0] || exponent == 8'h00}
                               + 10'(signed'(scale_pipe[tap(1, 8)][8 * axis +: 8]))
                               + 10'd396;
      end
    end

    if (active[9]) begin
      widening_9 <= context_widening;
      for (int axis = 0; axis < 3; axis++) begin
        reciprocal_zero_9[axis]     <= reciprocal_8[21 * axis + 12 +: 8] == 8'h00;
        reciprocal_infinite_9[axis] <= reciprocal_8[21 * axis + 12 +: 8] == 8'hff;
      end
    end

    if (active[10]) begin
      tmin_10 <= context_tmin;
      tmax_10 <= context_tmax;
    end
  end

  // SLAB TEST
  logic        hit_active;
  logic [1:0]  hit_group;
  logic        hit [BOXES_PER_CYCLE];
  logic        beyond_tmin [BOXES_PER_CYCLE];
  logic [24:0] entry_base [BOXES_PER_CYCLE];

  always_comb begin
    hit_group = 2'd0;
    for (int group = 0; group < GROUPS; group++) begin
      if (active[11 + group]) begin
        hit_group = 2'(group);
      end
    end
  end

  assign hit_active = |active[11 +: GROUPS];

  for (genvar box = 0; box < BOXES_PER_CYCLE; box++) begin : g_box
    rbt_tile_slab u_slab (
      .clk                 (clk),
      .load                ({|active[10 +: GROUPS], |active[9 +: GROUPS],
                             |active[8 +: GROUPS], |active[7 +: GROUPS]}),
      .planes              (group_planes[36 * box +: 36]),
      .near_base           (near_base),
      .far_base            (far_base),
      .reciprocal_mantissa (reciprocal_mantissa_6),
      .reciprocal_negative (reciprocal_negative_6),
      .origin_product      (origin_product_7),
      .offset_negative     (offset_negative_7),
      .near_extra          (near_extra_7),
      .near_extra_negated  (near_extra_negated_7),
      .far_extra           (far_extra_7),
      .far_extra_negated   (far_extra_negated_7),
      .exponent_base       (exponent_base_8),
      .widening            (widening_9),
      .reciprocal_zero     (reciprocal_zero_9),
      .reciprocal_infinite (reciprocal_infinite_9),
      .tmin                (tmin_10),
      .tmax                (tmax_10),
      .hit                 (hit[box]),
      .beyond_tmin         (beyond_tmin[box]),
      .entry_base          (entry_base[box])
    );
  end

  // SORT
  logic       saturated_pipe [SATURATED_COUNT];
  logic [3:0] nonempty;
  logic [3:0] order_hit;
  logic [7:0] order;

  rbt_tile_delay #(.WIDTH(1), .FIRST(SATURATED_FIRST), .COUNT(SATURATED_COUNT), .STRIDE(GROUPS)) u_saturated_pipe (
    .clk    (clk),
    .active (active),
    .value  (|saturated),
    .stage  (saturated_pipe)
  );

  always_comb begin
    for (int child = 0; child < 4; child++) begin
      nonempty[child] = ^refs_pipe[tap(1, ORDER_CYCLE)][2 * child +: 2];
    end
  end

  rbt_tile_sort #(.BOXES_PER_CYCLE(BOXES_PER_CYCLE)) u_sort (
    .clk         (clk),
    .collect     (hit_active),
    .first_child (2'(hit_group * BOXES_PER_CYCLE)),
    .last        (active[10 + GROUPS]),
    .hit         (hit),
    .beyond_tmin (beyond_tmin),
    .entry_base  (entry_base),
    .saturated   (saturated_pipe[SATURATED_COUNT - 1]),
    .nonempty    (nonempty),
    .hit_mask    (order_hit),
    .order       (order)
  );

  // NODE OFFSET
  // The bound is written a cycle after the offset and is still held when the line takes both
  logic [131:0] offset_pipe [OFFSET_COUNT];

  rbt_tile_delay #(.WIDTH(132), .FIRST(OFFSET_FIRST), .COUNT(OFFSET_COUNT), .STRIDE(GROUPS)) u_offset_pipe (
    .clk    (clk),
    .active (active),
    .value  ({node_bound_5, node_offset_4}),
    .stage  (offset_pipe)
  );

  // RESULT
  // The order stage ends at most GROUPS cycles before the output registers
  logic [11:0] result_order;

  if (ORDER_CYCLE < 15) begin : g_order_register
    always_ff @(posedge clk) begin
      if (active[ORDER_CYCLE]) begin
        result_order <= {order_hit, order};
      end
    end
  end else begin : g_order_direct
    assign result_order = {order_hit, order};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= active[15];
    end
  end

  // The result holds until the next one, which a deferred context write relies on
  always_ff @(posedge clk) begin
    if (active[15]) begin
      res_slot             <= slot_pipe[tap(1, 15)];
      res_refs             <= refs_pipe[tap(1, 15)];
      res_offset           <= offset_pipe[OFFSET_COUNT - 1][95:0];
      result_bound         <= offset_pipe[OFFSET_COUNT - 1][131:96];
      {res_hit, res_order} <= result_order;
    end
  end

endmodule
