module spmm_part
  import spmm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // activations from dispatch
  input  logic                   act_valid,
  input  logic [7:0]             act_value,
  input  logic [HIDX_W-1:0]      act_hdr_start,
  input  logic [HCNT_W-1:0]      act_hdr_count,
  input  logic [VOFF_W-1:0]      act_val_offset,
  output logic                   act_credit,

  // product bundles to the crossbar
  output logic                   prod_valid,
  output logic [CBLK_W-1:0]      prod_cblk,
  output logic [BUNDLE_W-1:0]    prod_data,
  input  logic                   prod_ready,

  // bundles from the crossbar
  input  logic                   acc_valid,
  input  logic [LBLK_W-1:0]      acc_cblk,
  input  logic [BUNDLE_W-1:0]    acc_data,
  input  logic                   acc_slot,
  output logic                   acc_slot_req,

  // drain
  input  logic                   drain_start,
  output logic                   drain_valid,
  output logic [SUM_W-1:0]       drain_data,
  input  logic                   drain_ready,
  output logic                   drain_idle,

  // register bus, core clock
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [PADDR_W-1:0]     reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // scan
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

endmodule
