// Scheduler north end: slot table, ray-state look-ups, first issue reads and tmax routing.
module rbt_sched (
  input  logic              clk,
  input  logic              rst_n,

  // feeder and ray-state writes
  input  logic              accept_valid,
  input  logic [6:0]        accept_slot,
  output logic [127:0]      slot_busy,
  input  logic              record_done,
  input  logic [6:0]        record_slot,

  // events to the bands
  output logic              event_accept,
  output logic [6:0]        event_accept_slot,
  output logic              event_record,
  output logic [6:0]        event_record_slot,
  output logic              event_lost,
  output logic [6:0]        event_lost_slot,

  // offers from the bands
  input  logic [3:0]        engine_offer,
  input  logic [3:0][6:0]   engine_offer_slot,
  input  logic [3:0]        first_offer,
  input  logic [3:0][6:0]   first_offer_slot,
  input  logic [3:0]        first_started,
  input  logic [3:0][6:0]   first_started_slot,

  // ray-state port
  output logic              first_valid,
  output logic [6:0]        first_slot,
  output logic              first_macro,
  output logic [1:0]        lookup_valid,
  output logic [1:0][5:0]   lookup_row,
  input  logic [1:0]        lookup_grant,
  input  logic [1:0]        read_lookup,
  input  logic [1:0][31:0]  read_node,

  // treelet look-up of a ray-state address
  output logic              tag_valid,
  output logic [26:0]       tag_treelet,
  output logic [6:0]        tag_ray,
  output logic [4:0]        tag_index,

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

  // SLOT TABLE
  // A slot is busy from its accept to its acknowledge, sent once its done
  // message has left, and unstarted until its first issue is granted.
  logic [127:0] busy;
  logic [127:0] sent;
  logic [127:0] unstarted;
  logic         started_valid [4];
  logic [6:0]   started_slot [4];

  assign slot_busy = busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++)
        started_valid[k] <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++)
        started_valid[k] <= first_started[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      started_slot[k] <= first_started_slot[k];
  end

  // TMAX WORDS
  // An update for a ray before its first issue waits, because the first
  // issue writes the tile's whole context.
  logic [6:0] tmax_target;
  logic       tmax_acknowledge;
  logic       tmax_forward;
  logic       acknowledged;

  assign tmax_target = tmax_in_data[38:32];
  assign tmax_acknowledge = tmax_in_data[39];
  assign tmax_in_ready = tmax_acknowledge || !busy[tmax_target] || !unstarted[tmax_target];
  assign tmax_forward = tmax_in_valid && !tmax_acknowledge && busy[tmax_target] && !unstarted[tmax_target];
  assign acknowledged = tmax_in_valid && tmax_acknowledge && sent[tmax_target];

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      sent <= '0;
      unstarted <= '0;
    end else begin
      for (int s = 0; s < 128; s++) begin
        if (acknowledged && tmax_target == 7'(s)) begin
          busy[s] <= 1'b0;
          sent[s] <= 1'b0;
        end else if (accept_valid && accept_slot == 7'(s)) begin
          busy[s] <= 1'b1;
          unstarted[s] <= 1'b1;
        end else if (done_sent && done_slot == 7'(s)) begin
          sent[s] <= 1'b1;
        end
        for (int k = 0; k < 4; k++)
          if (started_valid[k] && started_slot[k] == 7'(s))
            unstarted[s] <= 1'b0;
      end
    end
  end

  // BAND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_accept <= 1'b0;
      event_record <= 1'b0;
    end else begin
      event_accept <= accept_valid;
      event_record <= record_done;
    end
  end

  always_ff @(posedge clk) begin
    event_accept_slot <= accept_slot;
    event_record_slot <= record_slot;
  end

  // FIRST ISSUE READ
  // The band with the turn offers its first issue two cycles ahead of the
  // start, and the read leaves from this register in the start cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      first_valid <= 1'b0;
    else
      first_valid <= |first_offer;
  end

  always_ff @(posedge clk) begin
    logic [6:0] slot;
    slot = '0;
    for (int k = 0; k < 4; k++)
      slot = slot | ({7{first_offer[k]}} & first_offer_slot[k]);
    first_slot <= slot;
    first_macro <= first_slot[6];
  end

  // RAY-STATE LOOK-UPS
  // One address read a cycle, for a new ray's root or a deep park, offered by
  // the bands in turn. A ray that does not get the port goes back to waiting
  // with its retry flag set. The read word goes on to the treelet manager.
  logic         engine_want;
  logic [6:0]   engine_want_slot;
  logic         engine_read;
  logic [6:0]   engine_slot;
  logic         engine_lost;
  logic [31:0]  engine_node;

  assign engine_node = engine_slot[6] ? read_node[1] : read_node[0];

  assign lookup_valid[0] = engine_want && !engine_want_slot[6];
  assign lookup_valid[1] = engine_want && engine_want_slot[6];
  assign lookup_row[0] = engine_want_slot[5:0];
  assign lookup_row[1] = engine_want_slot[5:0];
  assign engine_lost = engine_want && !(|lookup_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_want <= 1'b0;
      engine_read <= 1'b0;
      tag_valid <= 1'b0;
      event_lost <= 1'b0;
    end else begin
      engine_want <= |engine_offer;
      engine_read <= |lookup_grant;
      tag_valid <= engine_read && |read_lookup;
      event_lost <= engine_lost;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] slot;
    slot = '0;
    for (int k = 0; k < 4; k++)
      slot = slot | ({7{engine_offer[k]}} & engine_offer_slot[k]);
    engine_want_slot <= slot;
    engine_slot <= engine_want_slot;
    event_lost_slot <= engine_want_slot;
    if (engine_read) begin
      tag_ray <= engine_slot;
      tag_treelet <= engine_node[31:5];
      tag_index <= engine_node[4:0];
    end
  end

  // ASSERTIONS
  // Offers come from one band at a time.
  assert property (@(posedge clk) disable iff (!rst_n) (engine_offer & (engine_offer - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) (first_offer & (first_offer - 4'd1)) == 4'd0);

endmodule
