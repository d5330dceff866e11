module lane_expand
  import spmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                advance,

  input  logic [LANES-1:0]    value_bitmap,

  input  logic                align_valid,
  input  logic [CBLK_W-1:0]   align_cblk,
  input  logic [LANES-1:0]    align_bitmap,
  input  logic [7:0]          align_activation,
  input  logic [8*LANES-1:0]  align_window,

  output logic                expand_valid,
  output logic [CBLK_W-1:0]   expand_cblk,
  output logic [LANES-1:0]    expand_bitmap,
  output logic [7:0]          expand_activation,
  output logic [8*LANES-1:0]  expand_lanes
);

  logic [8*LANES-1:0] lanes;

  // lane i takes packed byte popcount(bitmap[i-1:0]), which is never above i
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] count;
    logic [3:0] position;

    // counted a stage early, beside the align register, to keep the count out of the byte select
    always_comb begin
      count = '0;
      for (int below = 0; below < lane; below++)
        count = count + 4'(value_bitmap[below]);
    end

    always_ff @(posedge clk) begin
      if (advance)
        position <= count;
    end

    assign lanes[8*lane +: 8] = 8'(align_window[8*lane+7:0] >> {position, 3'b000});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      expand_valid <= 1'b0;
    else if (advance)
      expand_valid <= align_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      expand_cblk <= align_cblk;
      expand_bitmap <= align_bitmap;
      expand_activation <= align_activation;
      expand_lanes <= lanes;
    end
  end

endmodule
