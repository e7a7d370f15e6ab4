// Slab test of one child box, from plane distances to the hit decision.
module rbt_tile_slab (
  input  logic        clk,
  input  logic [3:0]  load,                     // distance, product, normalize and key stages

  // distance stage
  input  logic [35:0] planes,
  input  logic [21:0] near_base [3],
  input  logic [21:0] far_base [3],
  input  logic [12:0] reciprocal_mantissa [3],  // 4096 + m
  input  logic [2:0]  reciprocal_negative,

  // product stage
  input  logic [33:0] origin_product [3],       // |n| rounded down, times 4096 + m
  input  logic [2:0]  offset_negative,
  input  logic [27:0] near_extra [3],           // signed multiples of 4096 + m
  input  logic [27:0] near_extra_negated [3],
  input  logic [27:0] far_extra [3],
  input  logic [27:0] far_extra_negated [3],

  // normalize stage
  input  logic [9:0]  exponent_base [3],

  // key stage
  input  logic [2:0]  widening,
  input  logic [2:0]  reciprocal_zero,
  input  logic [2:0]  reciprocal_infinite,

  // hit stage
  input  logic [24:0] tmin,
  input  logic [24:0] tmax,
  output logic        hit,                      // before the empty-child mask
  output logic        beyond_tmin,              // entry above the tmin key
  output logic [24:0] entry_base                // largest near key less 8 + widening, at least 0
);

  localparam logic [24:0] INFINITY = {25{1'b1}};

  function automatic logic [4:0] leading_zeros_21(input logic [20:0] value);
    logic [4:0] count;
    count = 5'd21;
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      if (value[bit_index]) begin
        count = 5'(20 - bit_index);
      end
    end
    return count;
  endfunction

  // DISTANCE STAGE
  // Planes 0 to 2 are the near planes of x, y, z and 3 to 5 the far planes. The
  // shift comes from the ones' complement of a negative distance, so it can be
  // one place short when |d| is a power of two.
  logic [5:0]  plane_value [6];
  logic [21:0] plane_base [6];
  logic [21:0] distance [6];
  logic [20:0] distance_magnitude [6];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      if (reciprocal_negative[axis]) begin
        plane_value[axis]     = planes[18 + 6 * axis +: 6];
        plane_value[axis + 3] = planes[6 * axis +: 6];
      end else begin
        plane_value[axis]     = planes[6 * axis +: 6];
        plane_value[axis + 3] = planes[18 + 6 * axis +: 6];
      end
      plane_base[axis]     = near_base[axis];
      plane_base[axis + 3] = far_base[axis];
    end

    for (int plane = 0; plane < 6; plane++) begin
      distance[plane]           = {plane_base[plane][21:8] + {8'd0, plane_value[plane]},
                                   plane_base[plane][7:0]};
      distance_magnitude[plane] = distance[plane][20:0] ^ {21{distance[plane][21]}};
    end
  end

  logic [5:0]  distance_negative_1;
  logic [5:0]  distance_zero_1;
  logic [5:0]  positive_1;
  logic [4:0]  shift_1 [6];
  logic [18:0] plane_product_1 [6];

  always_ff @(posedge clk) begin
    if (load[0]) begin
      for (int plane = 0; plane < 6; plane++) begin
        distance_negative_1[plane] <= distance[plane][21];
        distance_zero_1[plane]     <= distance[plane] == 22'd0;
        positive_1[plane]          <= distance[plane] != 22'd0
                                      && distance[plane][21] == reciprocal_negative[plane % 3];
        shift_1[plane]             <= leading_zeros_21(distance_magnitude[plane]);
        plane_product_1[plane]     <= 19'(plane_value[plane]) * 19'(reciprocal_mantissa[plane % 3]);
      end
    end
  end

  // PRODUCT STAGE
  // |d| (4096 + m) = +-(256 p (4096 + m) - n (4096 + m) -+ (2 + U) s (4096 + m)), with the
  // origin term taken from the per-axis product so that no child needs a wide multiplier.
  logic [34:0] term_plane [6];
  logic [34:0] term_origin [6];
  logic [34:0] term_extra [6];
  logic [34:0] magnitude [6];

  always_comb begin
    for (int plane = 0; plane < 6; plane++) begin
      logic        negate_plane;
      logic        negate_origin;
      logic [27:0] extra;
      negate_plane  = distance_negative_1[plane];
      negate_origin = distance_negative_1[plane] ^ ~offset_negative[plane % 3];
      if (plane < 3) begin
        extra = negate_plane ? near_extra_negated[plane] : near_extra[plane];
      end else begin
        extra = negate_plane ? far_extra_negated[plane - 3] : far_extra[plane - 3];
      end
      term_plane[plane]  = {8'd0, plane_product_1[plane], 8'd0} ^ {35{negate_plane}};
      term_origin[plane] = {1'b0, origin_product[plane % 3]} ^ {35{negate_origin}};
      term_extra[plane]  = 35'(signed'(extra));
      magnitude[plane]   = term_plane[plane] + term_origin[plane] + term_extra[plane]
                         + {34'd0, negate_plane} + {34'd0, negate_origin};
    end
  end

  logic [33:0] magnitude_2 [6];
  logic [5:0]  distance_zero_2;
  logic [5:0]  positive_2;
  logic [4:0]  shift_2 [6];

  always_ff @(posedge clk) begin
    if (load[1]) begin
      for (int plane = 0; plane < 6; plane++) begin
        magnitude_2[plane] <= magnitude[plane][33:0];
        shift_2[plane]     <= shift_1[plane];
      end
      distance_zero_2 <= distance_zero_1;
      positive_2      <= positive_1;
    end
  end

  // NORMALIZE STAGE
  // The leading one lands on bit 32, 33 or 34 of the shifted product
  logic [34:0] normal [6];
  logic [24:0] code [6];
  logic [5:0]  sticky;

  always_comb begin
    for (int plane = 0; plane < 6; plane++) begin
      logic [1:0]  position;
      logic [9:0]  exponent;
      logic [14:0] fraction;
      normal[plane] = {1'b0, magnitude_2[plane]} << shift_2[plane];
      if (normal[plane][34]) begin
        position      = 2'd2;
        fraction      = normal[plane][33:19];
        sticky[plane] = normal[plane][18:0] != 19'd0;
      end else if (normal[plane][33]) begin
        position      = 2'd1;
        fraction      = normal[plane][32:18];
        sticky[plane] = normal[plane][17:0] != 18'd0;
      end else begin
        position      = 2'd0;
        fraction      = normal[plane][31:17];
        sticky[plane] = normal[plane][16:0] != 17'd0;
      end
      exponent    = exponent_base[plane % 3] - {5'd0, shift_2[plane]} + {8'd0, position};
      code[plane] = {exponent, fraction};
    end
  end

  logic [24:0] code_3 [6];
  logic [5:0]  sticky_3;
  logic [5:0]  distance_zero_3;
  logic [5:0]  positive_3;

  always_ff @(posedge clk) begin
    if (load[2]) begin
      for (int plane = 0; plane < 6; plane++) begin
        code_3[plane] <= code[plane];
      end
      sticky_3        <= sticky;
      distance_zero_3 <= distance_zero_2;
      positive_3      <= positive_2;
    end
  end

  // KEY STAGE
  // Only positive near keys can raise the entry above tmin, and a negative far key
  // is below every entry, so negative products reduce to a flag. Every key moves
  // eight steps outward besides the widening, for the rounding of the reciprocal.
  // A zero reciprocal stands for 0 to 2^-127, so its far key is the product at
  // 2^-127 when that is positive and 0 otherwise.
  logic [24:0] near_key [3];
  logic [24:0] far_key [3];
  logic [2:0]  far_negative;
  logic [24:0] outward_steps;
  logic [24:0] near_widened [3];
  logic [24:0] entry_next;

  assign outward_steps = {21'd0, 1'b1, widening};

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      if (reciprocal_zero[axis] || !positive_3[axis]) begin
        near_key[axis] = 25'd0;
      end else if (reciprocal_infinite[axis]) begin
        near_key[axis] = INFINITY;
      end else begin
        near_key[axis] = code_3[axis];
      end
      near_widened[axis] = (near_key[axis] > outward_steps) ? near_key[axis] - outward_steps : 25'd0;

      far_negative[axis] = 1'b0;
      if (reciprocal_infinite[axis]) begin
        far_key[axis]      = INFINITY;
        far_negative[axis] = !positive_3[axis + 3] && !distance_zero_3[axis + 3];
      end else if (distance_zero_3[axis + 3] || (reciprocal_zero[axis] && !positive_3[axis + 3])) begin
        far_key[axis] = outward_steps;
      end else begin
        far_key[axis]      = code_3[axis + 3] + {24'd0, sticky_3[axis + 3]} + outward_steps;
        far_negative[axis] = !positive_3[axis + 3];
      end
    end

    if (near_key[0] >= near_key[1] && near_key[0] >= near_key[2]) begin
      entry_next = near_widened[0];
    end else if (near_key[1] >= near_key[2]) begin
      entry_next = near_widened[1];
    end else begin
      entry_next = near_widened[2];
    end
  end

  logic [24:0] far_key_4 [3];
  logic        far_negative_4;

  always_ff @(posedge clk) begin
    if (load[3]) begin
      entry_base     <= entry_next;
      for (int axis = 0; axis < 3; axis++) begin
        far_key_4[axis] <= far_key[axis];
      end
      far_negative_4 <= |far_negative;
    end
  end

  // HIT STAGE
  // entry = max(entry_base, tmin) and exit = min(far keys, tmax), compared pairwise
  logic entry_inside;
  logic tmin_inside;

  assign entry_inside = entry_base <= far_key_4[0] && entry_base <= far_key_4[1]
                     && entry_base <= far_key_4[2] && entry_base <= tmax;
  assign tmin_inside  = tmin <= far_key_4[0] && tmin <= far_key_4[1]
                     && tmin <= far_key_4[2] && tmin <= tmax;
  assign hit          = !far_negative_4 && entry_inside && tmin_inside;
  assign beyond_tmin  = entry_base > tmin;

endmodule
