// Ray state, two 64-word macros selected by slot[6], with the port arbiter.
module rbt_raystate (
  input  logic              clk,
  input  logic              rst_n,

  // first issue, from a register of the scheduler
  input  logic              first_valid,
  input  logic [6:0]        first_slot,

  // deep parks from the lanes, one outstanding in each
  input  logic [3:0]        park_send,
  input  logic [3:0][6:0]   park_slot,
  input  logic [3:0][31:0]  park_node,
  output logic [3:0]        park_done,
  output logic [3:0][6:0]   park_done_slot,

  // address reads for treelet look-ups, one requester per macro
  input  logic [1:0]        lookup_valid,
  input  logic [1:0][5:0]   lookup_row,
  output logic [1:0]        lookup_grant,

  // ray records from the feeder
  input  logic              record_valid,
  input  logic [6:0]        record_slot,
  input  logic [255:0]      record_word,
  output logic              record_ready,

  output logic [1:0][255:0] rdata,
  output logic [1:0]        read_lookup    // rdata holds a look-up word
);

  logic [1:0]        ce;
  logic [1:0]        we;
  logic [1:0][5:0]   addr;
  logic [1:0][255:0] wdata;
  logic [1:0]        first_here;
  logic [1:0]        lookup_here;
  logic [1:0]        record_here;
  logic [1:0][3:0]   park_here;
  logic [1:0]        park_any;
  logic [1:0][1:0]   park_pick;
  logic [1:0]        park_rotate;
  logic [1:0][5:0]   park_row;
  logic [5:0]        park_rows [4];
  logic [1:0][31:0]  park_word;
  logic [3:0]        park_grant;

  // PARK ENTRIES
  // A lane's park is copied here in the cycle it is sent, so the arbiter
  // never waits on the lanes.
  logic [3:0]        park_valid;
  logic [3:0][6:0]   park_entry_slot;
  logic [3:0][31:0]  park_entry_node;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= '0;
      park_done <= '0;
    end else begin
      park_valid <= (park_valid & ~park_grant) | park_send;
      park_done <= park_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++)
      if (park_send[l]) begin
        park_entry_slot[l] <= park_slot[l];
        park_entry_node[l] <= park_node[l];
      end
    park_done_slot <= park_entry_slot;
  end

  for (genvar l = 0; l < 4; l++) begin : row
    assign park_rows[l] = park_entry_slot[l][5:0];
  end

  // ARBITRATION
  // Fixed order per macro: first issue, deep park, look-up read, record write.
  for (genvar m = 0; m < 2; m++) begin : port
    for (genvar l = 0; l < 4; l++) begin : lane
      assign park_here[m][l] = park_valid[l] && park_entry_slot[l][6] == 1'(m);
    end

    assign park_any[m] = |park_here[m];

    always_comb begin
      park_pick[m] = 2'd0;
      for (int l = 3; l >= 0; l--)
        if (park_here[m][l])
          park_pick[m] = 2'(l);
      if (park_rotate[m])
        for (int l = 0; l < 4; l++)
          if (park_here[m][l])
            park_pick[m] = 2'(l);
    end

    assign park_row[m] = park_rows[park_pick[m]];
    assign park_word[m] = park_entry_node[park_pick[m]];

    assign first_here[m] = first_valid && first_slot[6] == 1'(m);
    assign lookup_here[m] = !first_here[m] && !park_any[m] && lookup_valid[m];
    assign record_here[m] = !first_here[m] && !park_any[m] && !lookup_valid[m]
                            && record_valid && record_slot[6] == 1'(m);

    always_comb begin
      ce[m] = first_here[m] || park_any[m] || lookup_valid[m] || record_here[m];
      we[m] = 1'b0;
      addr[m] = lookup_row[m];
      wdata[m] = record_word;
      if (first_here[m]) begin
        addr[m] = first_slot[5:0];
      end else if (park_any[m]) begin
        we[m] = 1'b1;
        addr[m] = park_row[m];
        wdata[m] = {park_word[m], 224'd0};
      end else if (!lookup_valid[m]) begin
        we[m] = record_here[m];
        addr[m] = record_slot[5:0];
      end
    end

    rbt_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (ce[m]),
      .we    (we[m]),
      .addr  (addr[m]),
      .wdata (wdata[m]),
      .rdata (rdata[m])
    );
  end

  always_comb begin
    park_grant = '0;
    for (int m = 0; m < 2; m++)
      if (!first_here[m] && park_any[m])
        park_grant[park_pick[m]] = 1'b1;
  end

  assign lookup_grant = lookup_here;
  assign record_ready = |record_here;

  // READ TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup <= '0;
      park_rotate <= '0;
    end else begin
      read_lookup <= lookup_here;
      for (int m = 0; m < 2; m++)
        if (park_any[m] && !first_here[m])
          park_rotate[m] <= !park_rotate[m];
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) (park_send & park_valid) == 4'd0);

endmodule
