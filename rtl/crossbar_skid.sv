module crossbar_skid
  import spmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // source partition port
  input  logic                prod_valid,
  input  logic [CBLK_W-1:0]   prod_cblk,
  input  logic [BUNDLE_W-1:0] prod_data,
  output logic                prod_ready,

  // head bundle to the destinations
  output logic [PARTS-1:0]    request,
  output logic [LBLK_W-1:0]   head_block,
  output logic [BUNDLE_W-1:0] head_data,
  input  logic                pop,

  output logic                empty
);

  logic                     push;
  logic [1:0]               count;
  logic [1:0]               count_next;
  logic                     write_ptr;
  logic                     read_ptr;
  logic                     head_from_port;
  logic [1:0]               next_destination;
  logic [PARTS-1:0]         request_next;
  logic [1:0][1:0]          entry_destination;
  logic [1:0][LBLK_W-1:0]   entry_block;
  logic [1:0][BUNDLE_W-1:0] entry_data;
  logic [LANES-1:0]         lane_read_ptr;
  logic                     local_rst_n;

  assign push = prod_valid & prod_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // head request for the next cycle
  // the request is kept in a register so that the arbiters start from a flop, and the
  // late pop only steers this small mux
  assign head_from_port = push & (count == {1'b0, pop});
  assign next_destination = head_from_port ? prod_cblk[1:0] : entry_destination[read_ptr ^ pop];

  always_comb begin
    for (int d = 0; d < PARTS; d++) begin
      request_next[d] = (count_next != 2'd0) & (next_destination == 2'(d));
    end
  end

  // reset copy beside the skid, as every unit of the tile has one
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      count <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      lane_read_ptr <= '0;
      prod_ready <= 1'b0;
      request <= '0;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      lane_read_ptr <= lane_read_ptr ^ {LANES{pop}};
      prod_ready <= count_next != 2'd2;
      request <= request_next;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_destination[write_ptr] <= prod_cblk[1:0];
      entry_block[write_ptr] <= prod_cblk[CBLK_W-1:2];
      entry_data[write_ptr] <= prod_data;
    end
  end

  // head
  // Each lane reads through a copy of the read pointer of its own. The lanes
  // lie along the tile's channels, and one pointer spanning all of them set
  // the slowest path of the crossbar.
  assign head_block = entry_block[read_ptr];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_data[lane*PROD_W +: PROD_W] = entry_data[lane_read_ptr[lane]][lane*PROD_W +: PROD_W];
    end
  end

  assign empty = count == 2'd0;

endmodule
