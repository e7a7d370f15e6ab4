// Node buffer, eight single-port banks with the second beat of each read issued here.
module rbt_nodebuf (
  input  logic             clk,
  input  logic             rst_n,

  // beat 0 reads from the scheduler
  input  logic [7:0]       read_valid,
  input  logic [7:0][6:0]  read_node,      // {treelet slot, index[4:3]}
  output logic [7:0]       second_busy,    // bank reads beat 1 this cycle

  // fill writes
  input  logic             fill_valid,
  input  logic [2:0]       fill_bank,
  input  logic [7:0]       fill_addr,
  input  logic [127:0]     fill_data,

  output logic [7:0][127:0] rdata
);

  logic [7:0][6:0] second_node;

  // SECOND BEAT
  always_ff @(posedge clk) begin
    if (!rst_n)
      second_busy <= '0;
    else
      second_busy <= read_valid;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++)
      if (read_valid[b])
        second_node[b] <= read_node[b];
  end

  // BANKS
  for (genvar b = 0; b < 8; b++) begin : bank
    logic       fill_here;
    logic       ce;
    logic [7:0] addr;

    assign fill_here = fill_valid && fill_bank == 3'(b);
    assign ce = read_valid[b] || second_busy[b] || fill_here;

    always_comb begin
      if (read_valid[b])
        addr = {read_node[b], 1'b0};
      else if (second_busy[b])
        addr = {second_node[b], 1'b1};
      else
        addr = fill_addr;
    end

    rbt_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (fill_here && !read_valid[b] && !second_busy[b]),
      .addr  (addr),
      .wdata (fill_data),
      .rdata (rdata[b])
    );
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n)
                   !fill_valid || !read_valid[fill_bank] && !second_busy[fill_bank]);
  assert property (@(posedge clk) disable iff (!rst_n) (read_valid & second_busy) == 8'd0);

endmodule
