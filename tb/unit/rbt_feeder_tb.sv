// Testbench for the feeder behind a ray skid buffer.
module rbt_feeder_tb;

  import rbt_recip_reference_pkg::recip_reference;

  localparam int CYCLES = 200000;
  localparam int PHASE_CYCLES = 2000;
  localparam int ACCEPT_TO_RECORD = 15;

  logic         clk;
  logic         rst_n;
  logic         source_valid;
  logic         source_ready;
  logic [263:0] source_data;
  logic         ray_valid;
  logic         ray_ready;
  logic [263:0] ray_data;
  logic [127:0] slot_busy;
  logic         accept_valid;
  logic [6:0]   accept_slot;
  logic         record_valid;
  logic [6:0]   record_slot;
  logic [255:0] record_word;
  logic         record_ready;

  rbt_skid_buffer #(
    .WIDTH (264)
  ) u_ray_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (source_valid),
    .in_ready  (source_ready),
    .in_data   (source_data),
    .out_valid (ray_valid),
    .out_ready (ray_ready),
    .out_data  (ray_data)
  );

  rbt_feeder dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ray_valid    (ray_valid),
    .ray_ready    (ray_ready),
    .ray_data     (ray_data),
    .slot_busy    (slot_busy),
    .accept_valid (accept_valid),
    .accept_slot  (accept_slot),
    .record_valid (record_valid),
    .record_slot  (record_slot),
    .record_word  (record_word),
    .record_ready (record_ready)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // STIMULUS
  function automatic logic [31:0] random_direction();
    case ($urandom_range(9))
      0: return {1'($urandom_range(1)), 31'd0};
      1: return {1'($urandom_range(1)), 8'd0, 23'($urandom)};
      2: return {1'($urandom_range(1)), 8'd255, 23'($urandom_range(1))};
      3: return {1'($urandom_range(1)), 8'($urandom_range(253, 254)), 23'($urandom)};
      4: return {1'($urandom_range(1)), 8'($urandom), 23'd0};
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [31:0] random_distance();
    if ($urandom_range(3) == 0) begin
      return {1'b1, 31'($urandom)};
    end
    return {1'b0, 31'($urandom)};
  endfunction

  // slot modes: 0 a few slots and long busy times, 1 any slot, 2 full rate
  int unsigned valid_percent;
  int unsigned ready_percent;
  int unsigned config_percent;
  int unsigned slot_mode;
  int unsigned next_slot;
  int unsigned reset_countdown;

  function automatic logic [263:0] new_packet();
    logic [263:0] packet;
    logic [6:0]   slot;
    if ($urandom_range(99) < config_percent) begin
      packet = {1'b1, 231'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}), $urandom};
      return packet;
    end
    case (slot_mode)
      0: slot = 7'($urandom_range(3));
      1: slot = 7'($urandom);
      default: slot = 7'(next_slot);
    endcase
    packet[95:0] = {$urandom, $urandom, $urandom};
    packet[127:96] = random_direction();
    packet[159:128] = random_direction();
    packet[191:160] = random_direction();
    packet[223:192] = random_distance();
    packet[255:224] = random_distance();
    packet[262:256] = slot;
    packet[263] = 1'b0;
    return packet;
  endfunction

  // SCOREBOARD
  logic [6:0]   expected_accept [$];
  logic [6:0]   expected_slot   [$];
  logic [255:0] expected_word   [$];
  int           accept_cycle    [$];
  logic [31:0]  stream_root;
  logic [2:0]   stream_widening;
  logic [127:0] busy_model;
  int           free_cycle [128];

  int           cycle;
  int           errors;
  int           rays_sent;
  int           configs_sent;
  int           records_checked;
  int           resets;
  int           blocked_cycles;
  int           exact_latency_records;
  int           full_rate_cycles;
  int           full_rate_accepts;
  logic         was_in_reset;
  logic         held_record;
  logic [6:0]   held_slot;
  logic [255:0] held_word;
  logic         head_was_shown;
  logic         record_was_valid;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [255:0] record_of(input logic [263:0] packet);
    logic [255:0] word;
    word[95:0] = packet[95:0];
    word[116:96] = recip_reference(packet[127:96]);
    word[137:117] = recip_reference(packet[159:128]);
    word[158:138] = recip_reference(packet[191:160]);
    word[189:159] = packet[223] ? 31'd0 : packet[222:192];
    word[220:190] = packet[255] ? 31'd0 : packet[254:224];
    word[223:221] = stream_widening;
    word[255:224] = stream_root;
    return word;
  endfunction

  initial begin
    rst_n = 1'b0;
    source_valid = 1'b1;
    source_data = '0;
    record_ready = 1'b1;
    slot_busy = '0;
    busy_model = '0;
    valid_percent = 100;
    ready_percent = 100;
    config_percent = 0;
    slot_mode = 2;
    next_slot = 0;
    reset_countdown = 4;
    stream_root = '0;
    stream_widening = '0;
    cycle = 0;
    errors = 0;
    rays_sent = 0;
    configs_sent = 0;
    records_checked = 0;
    resets = 0;
    blocked_cycles = 0;
    exact_latency_records = 0;
    full_rate_cycles = 0;
    full_rate_accepts = 0;
    was_in_reset = 1'b1;
    held_record = 1'b0;
    held_slot = '0;
    held_word = '0;
    head_was_shown = 1'b0;
    record_was_valid = 1'b0;
    for (int slot = 0; slot < 128; slot++) begin
      free_cycle[slot] = 0;
    end
  end

  // Everything samples the values before the edge and updates after it, so
  // the testbench behaves as registers beside the design.
  always @(posedge clk) begin
    logic [127:0] busy_after;
    logic         source_take;
    logic         record_take;

    cycle++;
    busy_after = busy_model;
    source_take = source_valid && source_ready;
    record_take = record_valid && record_ready;

    // reset state
    if (was_in_reset && (ray_ready || accept_valid || record_valid || source_ready)) begin
      fail("handshake high after a reset edge");
    end

    if (rst_n) begin
      // stream into the skid buffer
      if (source_take) begin
        if (source_data[263]) begin
          stream_root <= source_data[31:0];
          stream_widening <= source_data[34:32];
          configs_sent++;
        end else begin
          expected_accept.push_back(source_data[262:256]);
          expected_slot.push_back(source_data[262:256]);
          expected_word.push_back(record_of(source_data));
          rays_sent++;
        end
      end

      // accept pulses, in stream order and never on a busy slot
      if (accept_valid) begin
        if (expected_accept.size() == 0) begin
          fail("accept without a ray");
        end else begin
          logic [6:0] slot;
          slot = expected_accept.pop_front();
          if (accept_slot !== slot) begin
            fail($sformatf("accepted slot %0d, expected %0d", accept_slot, slot));
          end
          if (busy_model[accept_slot]) begin
            fail($sformatf("slot %0d accepted while busy", accept_slot));
          end
          busy_after[accept_slot] = 1'b1;
          free_cycle[accept_slot] = 0;
          accept_cycle.push_back(cycle);
          if (slot_mode == 2) begin
            full_rate_accepts++;
          end
        end
      end
      if (ray_valid && !ray_ready && !ray_data[263] && busy_model[ray_data[262:256]]) begin
        blocked_cycles++;
      end

      // records, in order, held until taken
      if (held_record && !was_in_reset) begin
        if (!record_valid || record_slot !== held_slot || record_word !== held_word) begin
          fail("record changed before it was taken");
        end
      end
      if (record_valid && !head_was_shown) begin
        if (accept_cycle.size() == 0) begin
          fail("record without an accept");
        end else if (!record_was_valid) begin
          if (cycle - accept_cycle[0] != ACCEPT_TO_RECORD) begin
            fail($sformatf("record %0d cycles after its accept", cycle - accept_cycle[0]));
          end
          exact_latency_records++;
        end else if (cycle - accept_cycle[0] < ACCEPT_TO_RECORD) begin
          fail($sformatf("record %0d cycles after its accept", cycle - accept_cycle[0]));
        end
      end
      if (record_take) begin
        if (expected_word.size() == 0 || accept_cycle.size() == 0) begin
          fail("record without a ray");
        end else begin
          logic [6:0]   slot;
          logic [255:0] word;
          slot = expected_slot.pop_front();
          word = expected_word.pop_front();
          void'(accept_cycle.pop_front());
          records_checked++;
          if (record_slot !== slot || record_word !== word) begin
            fail($sformatf("record slot %0d word %h, expected slot %0d word %h",
                           record_slot, record_word, slot, word));
          end
          free_cycle[record_slot] = cycle + 1 + int'($urandom_range(slot_mode == 0 ? 60 : 3));
        end
      end
      head_was_shown <= record_valid && !record_take;
      record_was_valid <= record_valid;
      held_record <= record_valid && !record_ready;
      held_slot <= record_slot;
      held_word <= record_word;

      // done acknowledges
      for (int slot = 0; slot < 128; slot++) begin
        if (busy_model[slot] && free_cycle[slot] != 0 && cycle >= free_cycle[slot]) begin
          busy_after[slot] = 1'b0;
          free_cycle[slot] = 0;
        end
      end

      if (slot_mode == 2) begin
        full_rate_cycles++;
      end
    end

    // source
    if (!source_valid || source_take) begin
      logic [263:0] packet;
      packet = new_packet();
      if (!packet[263] && slot_mode == 2) begin
        next_slot = (next_slot + 1) % 128;
      end
      source_valid <= !rst_n || ($urandom_range(99) < valid_percent);
      source_data <= packet;
    end
    record_ready <= $urandom_range(99) < ready_percent;

    // reset in mid-traffic
    // Rays taken before the reset edge are lost, the slots are freed and the
    // configuration returns to zero.
    was_in_reset <= !rst_n;
    if (!rst_n) begin
      expected_accept.delete();
      expected_slot.delete();
      expected_word.delete();
      accept_cycle.delete();
      stream_root <= '0;
      stream_widening <= '0;
      busy_after = '0;
      held_record <= 1'b0;
      head_was_shown <= 1'b0;
      record_was_valid <= 1'b0;
    end
    busy_model <= busy_after;
    slot_busy <= busy_after;
    if (reset_countdown == 0) begin
      rst_n <= !rst_n;
      reset_countdown <= !rst_n ? 3000 + $urandom_range(9000) : 1 + $urandom_range(3);
      if (rst_n) begin
        resets++;
      end
    end else begin
      reset_countdown <= reset_countdown - 1;
    end

    // phases
    if (cycle % PHASE_CYCLES == 0) begin
      slot_mode <= $urandom_range(2);
      valid_percent <= 20 + $urandom_range(80);
      ready_percent <= $urandom_range(100);
      config_percent <= $urandom_range(6);
    end
    if (slot_mode == 2) begin
      valid_percent <= 100;
      ready_percent <= 100;
      config_percent <= 0;
    end

    // end of run
    if (cycle == CYCLES) begin
      valid_percent <= 0;
      ready_percent <= 100;
      slot_mode <= 1;
      reset_countdown <= CYCLES;
    end
    if (cycle == CYCLES + 200) begin
      if (expected_word.size() != 0) begin
        fail($sformatf("%0d rays without a record", expected_word.size()));
      end
      if (records_checked < 1000 || configs_sent == 0 || resets == 0 || blocked_cycles == 0) begin
        fail("too little traffic");
      end
      if (full_rate_accepts * 5 < full_rate_cycles) begin
        fail($sformatf("%0d rays in %0d full-rate cycles", full_rate_accepts, full_rate_cycles));
      end
      $display("rays %0d, configurations %0d, records %0d (%0d at exactly %0d cycles), resets %0d",
               rays_sent, configs_sent, records_checked, exact_latency_records, ACCEPT_TO_RECORD, resets);
      $display("head-of-line blocked cycles %0d, full rate %0d rays in %0d cycles",
               blocked_cycles, full_rate_accepts, full_rate_cycles);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
      end
      $finish;
    end
  end

endmodule
