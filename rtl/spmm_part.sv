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

  logic                reset_n;

  logic                advance;
  logic                access_hold;

  logic                head_valid;
  logic [7:0]          head_value;
  logic [HIDX_W-1:0]   head_start;
  logic [HCNT_W-1:0]   head_count;
  logic [VOFF_W-1:0]   head_offset;
  logic                pop;
  logic                queue_busy;

  logic                issue_valid;
  logic [7:0]          issue_word;
  logic                read_valid;
  logic [HIDX_W-1:0]   read_index;
  logic [7:0]          read_activation;
  logic [VOFF_W-1:0]   block_offset;
  logic                walker_busy;

  logic                header_access;
  logic                value_access_even;
  logic                value_access_odd;
  logic                memory_write;
  logic [7:0]          header_address;
  logic [7:0]          value_address;
  logic [63:0]         header_data;
  logic [127:0]        value_data;
  logic [63:0]         header_word;
  logic [127:0]        even_word;
  logic [127:0]        odd_word;

  logic                header_valid;
  logic [CBLK_W-1:0]   header_cblk;
  logic [LANES-1:0]    header_bitmap;
  logic [7:0]          header_activation;

  logic                value_valid;
  logic [CBLK_W-1:0]   value_cblk;
  logic [LANES-1:0]    value_bitmap;
  logic [7:0]          value_activation;
  logic [3:0]          value_byte;
  logic                value_swap;

  logic                align_valid;
  logic [CBLK_W-1:0]   align_cblk;
  logic [LANES-1:0]    align_bitmap;
  logic [7:0]          align_activation;
  logic [127:0]        align_window;

  logic                expand_valid;
  logic [CBLK_W-1:0]   expand_cblk;
  logic [LANES-1:0]    expand_bitmap;
  logic [7:0]          expand_activation;
  logic [8*LANES-1:0]  expand_lanes;

  logic                product_valid;
  logic [CBLK_W-1:0]   product_cblk;
  logic [BUNDLE_W-1:0] product_data;
  logic                output_busy;

  logic                bundle_valid;
  logic [LBLK_W-1:0]   bundle_word;
  logic [BUNDLE_W-1:0] bundle_data;

  logic                acc_access_valid;
  logic                acc_access_write;
  logic [LBLK_W-1:0]   acc_access_word;
  logic [3:0]          acc_access_lane;
  logic [SUM_W-1:0]    acc_access_data;

  logic [ACC_BANKS-1:0]         control_valid;
  logic [LBLK_W-1:0]            control_word;
  logic                         control_clear;
  logic                         control_write;
  logic                         control_half;
  logic                         control_report;
  logic [SUM_W-1:0]             control_data;
  logic [ACC_BANKS*2*SUM_W-1:0] report_words;
  logic [2*SUM_W-1:0]           collected_word;
  logic [ACC_BANKS-1:0]         bank_busy;

  logic                clearing;
  logic                draining;
  logic                work_idle;
  logic                work_busy;
  logic                access_busy;

  // reset, registered once more at the partition
  always_ff @(posedge clk)
    reset_n <= rst_n;

  // activation queue and walker
  act_queue u_act_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .act_valid      (act_valid),
    .act_value      (act_value),
    .act_hdr_start  (act_hdr_start),
    .act_hdr_count  (act_hdr_count),
    .act_val_offset (act_val_offset),
    .act_credit     (act_credit),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_value     (head_value),
    .head_start     (head_start),
    .head_count     (head_count),
    .head_offset    (head_offset),
    .busy           (queue_busy)
  );

  block_walker u_block_walker (
    .clk             (clk),
    .rst_n           (reset_n),
    .advance         (advance),
    .head_valid      (head_valid),
    .head_value      (head_value),
    .head_start      (head_start),
    .head_count      (head_count),
    .head_offset     (head_offset),
    .pop             (pop),
    .issue_valid     (issue_valid),
    .issue_word      (issue_word),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .read_activation (read_activation),
    .header_bitmap   (header_bitmap),
    .block_offset    (block_offset),
    .busy            (walker_busy)
  );

  // weight memories
  header_store u_header_store (
    .clk               (clk),
    .rst_n             (reset_n),
    .advance           (advance),
    .issue_valid       (issue_valid),
    .issue_word        (issue_word),
    .read_valid        (read_valid),
    .read_index        (read_index),
    .read_activation   (read_activation),
    .access            (header_access),
    .access_write      (memory_write),
    .access_address    (header_address),
    .access_data       (header_data),
    .stored_word       (header_word),
    .header_valid      (header_valid),
    .header_cblk       (header_cblk),
    .header_bitmap     (header_bitmap),
    .header_activation (header_activation)
  );

  value_store u_value_store (
    .clk               (clk),
    .rst_n             (reset_n),
    .advance           (advance),
    .header_valid      (header_valid),
    .header_cblk       (header_cblk),
    .header_bitmap     (header_bitmap),
    .header_activation (header_activation),
    .block_offset      (block_offset),
    .access_even       (value_access_even),
    .access_odd        (value_access_odd),
    .access_write      (memory_write),
    .access_address    (value_address),
    .access_data       (value_data),
    .even_word         (even_word),
    .odd_word          (odd_word),
    .value_valid       (value_valid),
    .value_cblk        (value_cblk),
    .value_bitmap      (value_bitmap),
    .value_activation  (value_activation),
    .value_byte        (value_byte),
    .value_swap        (value_swap)
  );

  // lanes
  value_align u_value_align (
    .clk              (clk),
    .rst_n            (reset_n),
    .advance          (advance),
    .value_valid      (value_valid),
    .value_cblk       (value_cblk),
    .value_bitmap     (value_bitmap),
    .value_activation (value_activation),
    .value_byte       (value_byte),
    .value_swap       (value_swap),
    .even_word        (even_word),
    .odd_word         (odd_word),
    .align_valid      (align_valid),
    .align_cblk       (align_cblk),
    .align_bitmap     (align_bitmap),
    .align_activation (align_activation),
    .align_window     (align_window)
  );

  lane_expand u_lane_expand (
    .clk               (clk),
    .rst_n             (reset_n),
    .advance           (advance),
    .value_bitmap      (value_bitmap),
    .align_valid       (align_valid),
    .align_cblk        (align_cblk),
    .align_bitmap      (align_bitmap),
    .align_activation  (align_activation),
    .align_window      (align_window),
    .expand_valid      (expand_valid),
    .expand_cblk       (expand_cblk),
    .expand_bitmap     (expand_bitmap),
    .expand_activation (expand_activation),
    .expand_lanes      (expand_lanes)
  );

  mac_lanes u_mac_lanes (
    .clk               (clk),
    .rst_n             (reset_n),
    .advance           (advance),
    .scan_en           (scan_en),
    .expand_valid      (expand_valid),
    .expand_cblk       (expand_cblk),
    .expand_bitmap     (expand_bitmap),
    .expand_activation (expand_activation),
    .expand_lanes      (expand_lanes),
    .product_valid     (product_valid),
    .product_cblk      (product_cblk),
    .product_data      (product_data)
  );

  prod_out u_prod_out (
    .clk           (clk),
    .rst_n         (reset_n),
    .product_valid (product_valid),
    .product_cblk  (product_cblk),
    .product_data  (product_data),
    .access_hold   (access_hold),
    .advance       (advance),
    .prod_valid    (prod_valid),
    .prod_cblk     (prod_cblk),
    .prod_data     (prod_data),
    .prod_ready    (prod_ready),
    .busy          (output_busy)
  );

  // bundle port register
  always_ff @(posedge clk) begin
    if (!reset_n)
      bundle_valid <= 1'b0;
    else
      bundle_valid <= acc_valid;
  end

  always_ff @(posedge clk) begin
    bundle_word <= acc_cblk;
    bundle_data <= acc_data;
  end

  // accumulator banks, bank j holds lanes 2j and 2j+1
  for (genvar bank = 0; bank < ACC_BANKS; bank++) begin : g_bank
    acc_bank u_acc_bank (
      .clk            (clk),
      .rst_n          (reset_n),
      .update_valid   (bundle_valid),
      .update_word    (bundle_word),
      .update_low     (bundle_data[2*PROD_W*bank +: PROD_W]),
      .update_high    (bundle_data[2*PROD_W*bank+PROD_W +: PROD_W]),
      .control_valid  (control_valid[bank]),
      .control_word   (control_word),
      .control_clear  (control_clear),
      .control_write  (control_write),
      .control_half   (control_half),
      .control_report (control_report),
      .control_data   (control_data),
      .report_word    (report_words[2*SUM_W*bank +: 2*SUM_W]),
      .busy           (bank_busy[bank])
    );
  end

  drain_ctrl u_drain_ctrl (
    .clk            (clk),
    .rst_n          (reset_n),
    .drain_start    (drain_start),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_ready    (drain_ready),
    .drain_idle     (drain_idle),
    .access_valid   (acc_access_valid),
    .access_write   (acc_access_write),
    .access_word    (acc_access_word),
    .access_lane    (acc_access_lane),
    .access_data    (acc_access_data),
    .control_valid  (control_valid),
    .control_word   (control_word),
    .control_clear  (control_clear),
    .control_write  (control_write),
    .control_half   (control_half),
    .control_report (control_report),
    .control_data   (control_data),
    .report_words   (report_words),
    .collected_word (collected_word),
    .work_busy      (work_busy),
    .access_busy    (access_busy),
    .clearing       (clearing),
    .draining       (draining),
    .work_idle      (work_idle)
  );

  assign work_busy = queue_busy || walker_busy || header_valid || value_valid || align_valid
                     || expand_valid || product_valid || output_busy || bundle_valid || |bank_busy;

  // register bus
  part_regs u_part_regs (
    .clk               (clk),
    .rst_n             (reset_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .header_access     (header_access),
    .value_access_even (value_access_even),
    .value_access_odd  (value_access_odd),
    .memory_write      (memory_write),
    .header_address    (header_address),
    .value_address     (value_address),
    .header_data       (header_data),
    .value_data        (value_data),
    .header_word       (header_word),
    .even_word         (even_word),
    .odd_word          (odd_word),
    .access_hold       (access_hold),
    .acc_slot_req      (acc_slot_req),
    .acc_slot          (acc_slot),
    .acc_access_valid  (acc_access_valid),
    .acc_access_write  (acc_access_write),
    .acc_access_word   (acc_access_word),
    .acc_access_lane   (acc_access_lane),
    .acc_access_data   (acc_access_data),
    .collected_word    (collected_word),
    .clearing          (clearing),
    .draining          (draining),
    .work_idle         (work_idle),
    .busy              (access_busy)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
