// Ray context table of the tile, sixteen entries.
module rbt_tile_context (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue_write,       // first issue, whole entry
  input  logic [3:0]   issue_slot,
  input  logic [62:0]  issue_reciprocal,
  input  logic [24:0]  issue_tmin,        // keys
  input  logic [24:0]  issue_tmax,
  input  logic [2:0]   issue_widening,
  input  logic [95:0]  issue_offset,

  input  logic         result_write,
  input  logic [3:0]   result_slot,
  input  logic [95:0]  result_offset,
  input  logic [35:0]  result_bound,

  input  logic         update_valid,      // registered tmax port
  input  logic [3:0]   update_slot,
  input  logic [30:0]  update_value,

  input  logic [3:0]   offset_slot,
  output logic [95:0]  offset,
  output logic [35:0]  bound,             // error bound of the offsets, per axis
  input  logic [3:0]   reciprocal_slot,
  output logic [62:0]  reciprocal,
  input  logic [3:0]   widening_slot,
  output logic [2:0]   widening,
  input  logic [3:0]   limit_slot,
  output logic [24:0]  tmin,
  output logic [24:0]  tmax
);

  logic [95:0] offset_entry     [16];
  logic [35:0] bound_entry      [16];
  logic [62:0] reciprocal_entry [16];
  logic [24:0] tmin_entry       [16];
  logic [24:0] tmax_entry       [16];
  logic [2:0]  widening_entry   [16];

  // READ PORTS
  // Written as AND-OR over decoded slots, which maps to far fewer cells than an indexed read
  always_comb begin
    offset     = '0;
    bound      = '0;
    reciprocal = '0;
    widening   = '0;
    tmin       = '0;
    tmax       = '0;
    for (int entry = 0; entry < 16; entry++) begin
      offset     = offset | (offset_entry[entry] & {96{offset_slot == 4'(entry)}});
      bound      = bound | (bound_entry[entry] & {36{offset_slot == 4'(entry)}});
      reciprocal = reciprocal | (reciprocal_entry[entry] & {63{reciprocal_slot == 4'(entry)}});
      widening   = widening | (widening_entry[entry] & {3{widening_slot == 4'(entry)}});
      tmin       = tmin | (tmin_entry[entry] & {25{limit_slot == 4'(entry)}});
      tmax       = tmax | (tmax_entry[entry] & {25{limit_slot == 4'(entry)}});
    end
  end

  // TMAX UPDATE
  logic [24:0] update_key;
  logic        pending_valid;
  logic [3:0]  pending_slot;
  logic [24:0] pending_key;
  logic [24:0] held_key;
  logic        pending_write;

  rbt_tile_key #(.ROUND_UP(1'b1)) u_update_key (
    .value (update_value),
    .key   (update_key)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      pending_slot <= update_slot;
      pending_key  <= update_key;
    end
  end

  always_comb begin
    held_key = '0;
    for (int entry = 0; entry < 16; entry++) begin
      held_key = held_key | (tmax_entry[entry] & {25{pending_slot == 4'(entry)}});
    end
  end

  assign pending_write = pending_valid && (pending_key < held_key);

  // RESULT OFFSET WRITE
  // A result that meets a first-issue write is written one cycle later. The
  // output registers still hold it then, and no beat 0 can read in between.
  logic        result_deferred;
  logic        offset_write;
  logic [3:0]  offset_write_slot;
  logic [95:0] offset_write_data;
  logic [35:0] bound_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_deferred <= 1'b0;
    end else begin
      result_deferred <= result_write && issue_write;
    end
  end

  assign offset_write      = issue_write || result_write || result_deferred;
  assign offset_write_slot = issue_write ? issue_slot : result_slot;
  assign offset_write_data = issue_write ? issue_offset : result_offset;
  assign bound_write_data  = issue_write ? 36'd0 : result_bound;

  // ENTRY WRITES
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (issue_write && issue_slot == 4'(entry)) begin
        reciprocal_entry[entry] <= issue_reciprocal;
        tmin_entry[entry]       <= issue_tmin;
        widening_entry[entry]   <= issue_widening;
      end

      // A first issue beats an update written in the same cycle, because it came later on the pins
      if (issue_write && issue_slot == 4'(entry)) begin
        tmax_entry[entry] <= issue_tmax;
      end else if (pending_write && pending_slot == 4'(entry)) begin
        tmax_entry[entry] <= pending_key;
      end

      if (offset_write && offset_write_slot == 4'(entry)) begin
        offset_entry[entry] <= offset_write_data;
        bound_entry[entry]  <= bound_write_data;
      end
    end
  end

endmodule
