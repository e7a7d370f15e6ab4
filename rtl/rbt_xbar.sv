// Node crossbar: bank select into each tile's launch register, with the ray's sideband.
module rbt_xbar (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0][127:0] bank_rdata,

  // launch control, one cycle after the start, and the grant of each band
  input  logic [7:0]        launch_valid,
  input  logic [7:0][7:0]   launch_hot,      // even bank of the requested pair
  input  logic [7:0][3:0]   launch_slot,
  input  logic [7:0]        launch_first,
  input  logic [7:0]        launch_load,
  input  logic [3:0]        start_grant,
  input  logic [3:0]        offset_pop,
  input  logic [3:0]        offset_first,
  input  logic              first_macro,

  // offset and context sources
  input  logic [3:0][95:0]  pop_offset,
  input  logic [1:0][255:0] raystate_rdata,

  // tile node ports
  output logic [7:0]        node_valid,
  output logic [7:0]        node_beat,
  output logic [7:0][3:0]   node_slot,
  output logic [7:0][127:0] node_data,
  output logic [7:0]        node_first,
  output logic [7:0]        node_load_offset,
  output logic [3:0][95:0]  node_offset,     // one register for the two tiles of a lane
  output logic [127:0]      node_ctx         // one register for all tiles
);

  logic [7:0] granted;
  logic [7:0] beat_next;

  always_comb begin
    for (int t = 0; t < 8; t++)
      granted[t] = launch_valid[t] && start_grant[t >> 1];
  end

  assign beat_next = node_valid & ~node_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= '0;
      node_beat <= '0;
    end else begin
      node_valid <= granted | beat_next;
      node_beat <= beat_next;
    end
  end

  // LAUNCH REGISTERS
  // Beat 0 comes from the even bank of the pair in the cycle after the start,
  // and beat 1 from the odd bank a cycle later. The data are loaded whether
  // or not the start was granted, since node_valid qualifies them.
  for (genvar t = 0; t < 8; t++) begin : tile
    logic [7:0] odd;
    logic [7:0] hot;

    assign hot = launch_hot[t] | odd;

    always_ff @(posedge clk) begin
      if (!rst_n)
        odd <= '0;
      else
        odd <= launch_hot[t] << 1;
    end

    // Written as a flat AND-OR of the eight banks, which maps to far fewer
    // cells than an indexed select.
    always_ff @(posedge clk) begin
      node_data[t] <= ({128{hot[0]}} & bank_rdata[0] | {128{hot[1]}} & bank_rdata[1]
                       | {128{hot[2]}} & bank_rdata[2])
                      | ({128{hot[3]}} & bank_rdata[3] | {128{hot[4]}} & bank_rdata[4]
                         | {128{hot[5]}} & bank_rdata[5])
                      | ({128{hot[6]}} & bank_rdata[6] | {128{hot[7]}} & bank_rdata[7]);
      if (launch_valid[t])
        node_slot[t] <= launch_slot[t];
      node_first[t] <= granted[t] && launch_first[t];
      node_load_offset[t] <= granted[t] && launch_load[t];
    end
  end

  // OFFSET AND CONTEXT
  logic [223:0] first_word;

  assign first_word = first_macro ? raystate_rdata[1][223:0] : raystate_rdata[0][223:0];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (offset_pop[k])
        node_offset[k] <= pop_offset[k];
      else if (offset_first[k])
        node_offset[k] <= first_word[95:0];
    end
    if (|offset_first)
      node_ctx <= first_word[223:96];
  end

endmodule
