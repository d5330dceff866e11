package spmm_pkg;

  // engine size
  localparam int LANES = 16;
  localparam int PARTS = 4;
  localparam int ROWS = 4096;
  localparam int CBLKS = 256;

  // memory geometry
  localparam int DIR_WIDTH = 39;
  localparam int HDR_COUNT = 512;
  localparam int VAL_BYTES = 8192;
  localparam int ACC_WORDS = 64;
  localparam int ACC_BANKS = LANES / 2;

  // field widths
  localparam int ROW_W = 12;
  localparam int CBLK_W = 8;
  localparam int LBLK_W = 6;
  localparam int HIDX_W = 9;
  localparam int HCNT_W = 9;
  localparam int VOFF_W = 13;
  localparam int PROD_W = 16;
  localparam int SUM_W = 32;
  localparam int BUNDLE_W = LANES * PROD_W;
  localparam int ADDR_W = 18;
  localparam int PADDR_W = 14;

  // scan chains
  localparam int PART_CHAINS = 4;
  localparam int TILE_CHAINS = 5;

  // directory entry fields
  localparam int DIR_OWNER_LSB = 0;
  localparam int DIR_HSTART_LSB = 2;
  localparam int DIR_HCOUNT_LSB = 11;
  localparam int DIR_VOFF_LSB = 20;

  // register map, tile space
  localparam logic [17:0] REG_ID = 18'h00000;
  localparam logic [17:0] REG_COLORS = 18'h00001;
  localparam logic [17:0] REG_STATUS = 18'h00002;
  localparam logic [17:0] REG_DIR_HIGH = 18'h00003;
  localparam logic [17:0] REG_ACT_COUNT = 18'h00004;
  localparam logic [17:0] REG_DROP_COUNT = 18'h00005;
  localparam logic [17:0] REG_VECTOR_COUNT = 18'h00006;
  localparam logic [17:0] REG_STALL_COUNT = 18'h00007;
  localparam logic [17:0] DIR_BASE = 18'h01000;
  localparam logic [31:0] ID_VALUE = 32'h0002_0410;

  // register map, partition space offsets
  localparam logic [13:0] PREG_STATUS = 14'h0000;
  localparam logic [13:0] PREG_STAGE0 = 14'h0001;
  localparam logic [13:0] PREG_ACC_BASE = 14'h0400;
  localparam logic [13:0] PREG_HDR_BASE = 14'h0800;
  localparam logic [13:0] PREG_VAL_BASE = 14'h1000;

  // color reset values
  localparam logic [4:0] COLOR_ACT_RESET = 5'd0;
  localparam logic [4:0] COLOR_DRAIN_RESET = 5'd31;
  localparam logic [4:0] COLOR_OUT_RESET = 5'd1;

endpackage
