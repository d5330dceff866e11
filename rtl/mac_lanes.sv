module mac_lanes
  import spmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                advance,
  input  logic                scan_en,

  input  logic                expand_valid,
  input  logic [CBLK_W-1:0]   expand_cblk,
  input  logic [LANES-1:0]    expand_bitmap,
  input  logic [7:0]          expand_activation,
  input  logic [8*LANES-1:0]  expand_lanes,

  output logic                product_valid,
  output logic [CBLK_W-1:0]   product_cblk,
  output logic [BUNDLE_W-1:0] product_data
);

  logic [LANES-1:0] mask;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                     lane_clk;
    logic signed [7:0]        weight;
    logic signed [7:0]        activation;
    logic signed [PROD_W-1:0] product;
    logic [PROD_W-1:0]        product_q;

    assign weight = expand_lanes[8*lane +: 8];
    assign activation = expand_activation;
    assign product = weight * activation;

    // product register, clocked only for a lane that holds a weight
    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && expand_valid && expand_bitmap[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk)
      product_q <= product;

    // a gated lane still holds an older product, which the mask clears
    assign product_data[PROD_W*lane +: PROD_W] = product_q & {PROD_W{mask[lane]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else if (advance)
      product_valid <= expand_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_cblk <= expand_cblk;
      mask <= expand_bitmap & {LANES{expand_valid}};
    end
  end

endmodule
