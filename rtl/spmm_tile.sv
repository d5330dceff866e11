module spmm_tile
  import spmm_pkg::*;
(
  // core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // fabric input
  input  logic                   fab_in_valid,
  output logic                   fab_in_ready,
  input  logic [31:0]            fab_in_data,
  input  logic [4:0]             fab_in_color,

  // fabric output
  output logic                   fab_out_valid,
  input  logic                   fab_out_ready,
  output logic [31:0]            fab_out_data,
  output logic [4:0]             fab_out_color,

  // register port
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [ADDR_W-1:0]      cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  // test
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

endmodule
