// Node buffer, four bank pairs that resolve the start requests and take fill beats.
module rbt_nodebuf (
  input  logic              clk,
  input  logic              rst_n,

  // beat 0 requests, one from each band
  input  logic [3:0]        request_valid,
  input  logic [3:0][3:0]   request_pair,   // one-hot
  input  logic [3:0][7:0]   request_row,    // {treelet slot, index[4:3], index[0]}
  output logic [3:0][3:0]   granted,        // [pair][band], one cycle after the request

  // fill beats, [0] for the even banks and [1] for the odd banks
  input  logic [1:0]        fill_valid,
  input  logic [1:0][2:0]   fill_bank,
  input  logic [1:0][7:0]   fill_addr,
  input  logic [1:0][127:0] fill_data,
  input  logic [7:0]        fill_block,
  output logic [1:0]        fill_written,   // a beat was written in the last cycle

  output logic [7:0][127:0] rdata
);

  logic [7:0]       fill_done;
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;

  assign fill_written[0] = fill_done[0] | fill_done[2] | fill_done[4] | fill_done[6];
  assign fill_written[1] = fill_done[1] | fill_done[3] | fill_done[5] | fill_done[7];

  // BANK PAIRS
  // Beat 0 of a node is in the even bank and beat 1 in the odd bank of the
  // pair, so the two start parities never meet on a bank.
  for (genvar m = 0; m < 4; m++) begin : pair
    logic [1:0] pointer;
    logic [3:0] wanting;
    logic [7:0] winner;
    logic       read;
    logic       second_valid;
    logic [7:0] second_row;
    logic       fill_even;
    logic       fill_odd;
    logic [3:0] granted_next;
    logic [3:0] granted_bands;
    logic       blocked;
    logic       done_even;
    logic       done_odd;

    assign blocked = fill_block[2*m] || fill_block[2*m+1];

    for (genvar k = 0; k < 4; k++) begin : band
      assign wanting[k] = request_valid[k] && request_pair[k][m] && !blocked;
    end

    always_comb begin
      winner = 8'd0;
      for (int i = 3; i >= 0; i--) begin
        logic [1:0] k;
        k = pointer + 2'(i);
        if (wanting[k])
          winner = request_row[k];
      end
      for (int k = 0; k < 4; k++)
        granted_next[k] = wanting[k] && request_row[k] == winner;
    end

    assign read = |wanting;

    // A bank takes a fill beat only when it reads nothing, and never in the
    // cycle after a write, because the beat is still on offer then.
    assign fill_even = fill_valid[0] && fill_bank[0] == 3'(2*m) && !read && !done_even;
    assign fill_odd = fill_valid[1] && fill_bank[1] == 3'(2*m+1) && !second_valid && !done_odd;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= 2'd0;
        second_valid <= 1'b0;
        granted_bands <= '0;
        done_even <= 1'b0;
        done_odd <= 1'b0;
      end else begin
        pointer <= pointer + 2'd1;
        second_valid <= read;
        granted_bands <= granted_next;
        done_even <= fill_even;
        done_odd <= fill_odd;
      end
    end

    always_ff @(posedge clk) begin
      if (read)
        second_row <= winner;
    end

    assign granted[m] = granted_bands;
    assign fill_done[2*m] = done_even;
    assign fill_done[2*m+1] = done_odd;
    assign bank_ce[2*m] = read || fill_even;
    assign bank_we[2*m] = fill_even;
    assign bank_addr[2*m] = read ? winner : fill_addr[0];
    assign bank_ce[2*m+1] = second_valid || fill_odd;
    assign bank_we[2*m+1] = fill_odd;
    assign bank_addr[2*m+1] = second_valid ? second_row : fill_addr[1];

    // ASSERTIONS
    assert property (@(posedge clk) disable iff (!rst_n) !(fill_even && read));
    assert property (@(posedge clk) disable iff (!rst_n) !(fill_odd && second_valid));
  end

  // BANKS
  for (genvar b = 0; b < 8; b++) begin : bank
    rbt_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (fill_data[b & 1]),
      .rdata (rdata[b])
    );
  end

endmodule
