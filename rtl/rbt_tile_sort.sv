// Collection of the child hits and ordering by entry key.
module rbt_tile_sort #(
  parameter int BOXES_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        collect,                         // a group leaves the hit stage
  input  logic [1:0]  first_child,                     // its first child
  input  logic        last,                            // the node's last group
  input  logic        hit [BOXES_PER_CYCLE],
  input  logic        beyond_tmin [BOXES_PER_CYCLE],
  input  logic [24:0] entry_base [BOXES_PER_CYCLE],
  input  logic        saturated,                       // with the order stage
  input  logic [3:0]  nonempty,                        // with the order stage
  output logic [3:0]  hit_mask,                        // order stage, unregistered
  output logic [7:0]  order
);

  localparam int LAST_FIRST = 4 - BOXES_PER_CYCLE;

  // COLLECTION
  logic [3:0]  hit_collected;
  logic [3:0]  beyond_collected;
  logic [24:0] entry_collected [4];
  logic [24:0] entry_all [4];

  always_ff @(posedge clk) begin
    if (collect) begin
      for (int box = 0; box < BOXES_PER_CYCLE; box++) begin
        hit_collected[first_child + 2'(box)]    <= hit[box];
        beyond_collected[first_child + 2'(box)] <= beyond_tmin[box];
        entry_collected[first_child + 2'(box)]  <= entry_base[box];
      end
    end
  end

  // PAIRWISE COMPARISON
  // The last group is compared as it leaves the hit stage, against the collected entries
  always_comb begin
    for (int child = 0; child < 4; child++) begin
      if (child >= LAST_FIRST) begin
        entry_all[child] = entry_base[child - LAST_FIRST];
      end else begin
        entry_all[child] = entry_collected[child];
      end
    end
  end

  logic [3:0] less [4];  // less[a][b]: entry base of a below that of b

  always_ff @(posedge clk) begin
    if (last) begin
      for (int first = 0; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          less[first][second] <= entry_all[first] < entry_all[second];
        end
      end
    end
  end

  // ORDER
  // Entry keys are max(entry base, tmin), so a below b needs b above tmin
  logic [3:0] ahead [4];  // ahead[a][b]: a is listed before b
  logic [1:0] rank [4];
  logic [3:0] child_hit;

  assign child_hit = hit_collected & nonempty;

  always_comb begin
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        logic entry_below;
        logic entry_not_above;
        entry_below     = beyond_collected[second] && less[first][second];
        entry_not_above = !(beyond_collected[first] && less[second][first]);
        if (child_hit[first] != child_hit[second]) begin
          ahead[first][second] = child_hit[first];
        end else if (!child_hit[first]) begin
          ahead[first][second] = first < second;
        end else if (first < second) begin
          ahead[first][second] = entry_not_above;
        end else begin
          ahead[first][second] = entry_below;
        end
      end
    end

    for (int child = 0; child < 4; child++) begin
      rank[child] = 2'd0;
      for (int other = 0; other < 4; other++) begin
        if (other != child && ahead[other][child]) begin
          rank[child] = rank[child] + 2'd1;
        end
      end
    end

    order = 8'd0;
    for (int child = 0; child < 4; child++) begin
      for (int position = 0; position < 4; position++) begin
        if (rank[child] == 2'(position)) begin
          order[2 * position +: 2] = order[2 * position +: 2] | 2'(child);
        end
      end
    end

    if (saturated) begin
      hit_mask = nonempty;
      order    = 8'b11_10_01_00;
    end else begin
      hit_mask = child_hit;
    end
  end

endmodule
