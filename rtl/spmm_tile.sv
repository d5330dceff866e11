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

  // resets
  logic                             core_rst_n;
  logic                             config_rst_n;
  logic                             part_rst_n;
  logic                             link_rst_n;
  logic                             fabric_rst_n;
  logic                             directory_rst_n;
  logic                             dispatch_rst_n;
  logic                             merge_rst_n;
  logic                             bridge_rst_n;
  logic                             regs_rst_n;
  logic                             clearing_seen;
  logic [PARTS-1:0]                 part_link_rst_n;
  logic [PARTS-1:0]                 part_core_rst_n;
  logic [PARTS-1:0]                 part_copy_rst_n;

  // settings and status
  logic [4:0]                       color_act;
  logic [4:0]                       color_drain;
  logic [4:0]                       color_out;
  logic [6:0]                       dir_high;
  logic                             clearing;
  logic                             draining;
  logic                             quiet;
  logic                             act_accepted;
  logic                             wavelet_dropped;
  logic                             drain_request;
  logic                             drain_done;

  // activation path
  logic                             head_valid;
  logic [ROW_W-1:0]                 head_row;
  logic [7:0]                       head_value;
  logic                             head_pop;
  logic                             entry_valid;
  logic [DIR_WIDTH-1:0]             entry;
  logic [7:0]                       entry_value;
  logic                             entry_take;
  logic                             directory_empty;
  logic                             front_empty;
  logic                             credits_full;
  logic                             crossbar_empty;

  // register access
  logic                             bridge_request;
  logic                             held_we;
  logic [ADDR_W-1:0]                held_addr;
  logic [31:0]                      held_wdata;
  logic                             core_ack;
  logic                             core_busy;
  logic [31:0]                      core_rdata;
  logic                             access_we;
  logic [ADDR_W-1:0]                access_addr;
  logic [31:0]                      access_wdata;
  logic                             tile_req;
  logic                             tile_ack;
  logic [31:0]                      tile_rdata;
  logic                             dir_req;
  logic                             dir_ack;
  logic [DIR_WIDTH-1:0]             dir_rdata;
  logic                             dir_high_load;
  logic                             replay;
  logic [6:0]                       dir_write_high;

  // partition links
  logic [PARTS-1:0]                 sent_valid;
  logic [PARTS-1:0][7:0]            sent_value;
  logic [PARTS-1:0][HIDX_W-1:0]     sent_hdr_start;
  logic [PARTS-1:0][HCNT_W-1:0]     sent_hdr_count;
  logic [PARTS-1:0][VOFF_W-1:0]     sent_val_offset;
  logic [PARTS-1:0]                 sent_credit;
  logic [PARTS-1:0]                 act_valid;
  logic [PARTS-1:0][7:0]            act_value;
  logic [PARTS-1:0][HIDX_W-1:0]     act_hdr_start;
  logic [PARTS-1:0][HCNT_W-1:0]     act_hdr_count;
  logic [PARTS-1:0][VOFF_W-1:0]     act_val_offset;
  logic [PARTS-1:0]                 act_credit;
  logic [PARTS-1:0]                 prod_valid;
  logic [PARTS-1:0][CBLK_W-1:0]     prod_cblk;
  logic [PARTS-1:0][BUNDLE_W-1:0]   prod_data;
  logic [PARTS-1:0]                 prod_ready;
  logic [PARTS-1:0]                 acc_valid;
  logic [PARTS-1:0][LBLK_W-1:0]     acc_cblk;
  logic [PARTS-1:0][BUNDLE_W-1:0]   acc_data;
  logic [PARTS-1:0]                 acc_slot;
  logic [PARTS-1:0]                 acc_slot_req;
  logic [PARTS-1:0]                 drain_start;
  logic [PARTS-1:0]                 drain_valid;
  logic [PARTS-1:0][SUM_W-1:0]      drain_data;
  logic [PARTS-1:0]                 drain_ready;
  logic [PARTS-1:0]                 drain_idle;
  logic                             merge_start;
  logic [PARTS-1:0]                 merge_idle;
  logic [PARTS-1:0]                 merge_valid;
  logic [PARTS-1:0][SUM_W-1:0]      merge_data;
  logic [PARTS-1:0]                 merge_ready;
  logic [PARTS-1:0]                 reg_req;
  logic [PARTS-1:0]                 reg_ack;
  logic [PARTS-1:0][31:0]           reg_rdata;
  logic [PARTS-1:0]                 link_req;
  logic [PARTS-1:0]                 link_we;
  logic [PARTS-1:0][PADDR_W-1:0]    link_addr;
  logic [PARTS-1:0][31:0]           link_wdata;
  logic [PARTS-1:0]                 part_ack;
  logic [PARTS-1:0][31:0]           part_rdata;
  logic [PARTS:0][PART_CHAINS-1:0]  scan_chain;

  // resets
  reset_sync u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .core_rst_n   (core_rst_n),
    .config_rst_n (config_rst_n),
    .part_rst_n   (part_rst_n)
  );

  // the partition links stay in reset until the accumulator clear has finished
  assign link_rst_n = core_rst_n & !clearing;

  // reset copies
  // Every unit takes the synchronized reset, and the end of the accumulator
  // clear, through a register of its own that stands beside it. Broadcast from
  // the synchronizer, the reset crossed the tile in one cycle to every unit and
  // missed by 350 ps. Every unit, the partitions and the drain merge included,
  // now leaves reset one cycle later, so their order is unchanged.
  always_ff @(posedge clk) begin
    fabric_rst_n <= core_rst_n;
    directory_rst_n <= core_rst_n;
    dispatch_rst_n <= link_rst_n;
    merge_rst_n <= core_rst_n;
    bridge_rst_n <= core_rst_n;
    regs_rst_n <= core_rst_n;
    clearing_seen <= clearing;
    part_link_rst_n <= {PARTS{link_rst_n}};
    part_core_rst_n <= {PARTS{core_rst_n}};
    part_copy_rst_n <= {PARTS{part_rst_n}};
  end

  // input port and lookup
  fabric_in u_fabric_in (
    .clk             (clk),
    .rst_n           (fabric_rst_n),
    .fab_in_valid    (fab_in_valid),
    .fab_in_ready    (fab_in_ready),
    .fab_in_data     (fab_in_data),
    .fab_in_color    (fab_in_color),
    .color_act       (color_act),
    .color_drain     (color_drain),
    .clearing        (clearing_seen),
    .drain_done      (drain_done),
    .drain_request   (drain_request),
    .draining        (draining),
    .head_valid      (head_valid),
    .head_row        (head_row),
    .head_value      (head_value),
    .head_pop        (head_pop),
    .act_accepted    (act_accepted),
    .wavelet_dropped (wavelet_dropped)
  );

  directory u_directory (
    .clk          (clk),
    .rst_n        (directory_rst_n),
    .head_valid   (head_valid),
    .head_row     (head_row),
    .head_value   (head_value),
    .head_pop     (head_pop),
    .entry_valid  (entry_valid),
    .entry        (entry),
    .entry_value  (entry_value),
    .entry_take   (entry_take),
    .access_req   (dir_req),
    .access_we    (access_we),
    .access_row   (access_addr[ROW_W-1:0]),
    .access_wdata ({dir_write_high, access_wdata}),
    .access_ack   (dir_ack),
    .access_rdata (dir_rdata),
    .empty        (directory_empty)
  );

  assign front_empty = !head_valid & directory_empty;

  dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (dispatch_rst_n),
    .entry_valid    (entry_valid),
    .entry          (entry),
    .entry_value    (entry_value),
    .entry_take     (entry_take),
    .act_valid      (sent_valid),
    .act_value      (sent_value),
    .act_hdr_start  (sent_hdr_start),
    .act_hdr_count  (sent_hdr_count),
    .act_val_offset (sent_val_offset),
    .act_credit     (sent_credit),
    .credits_full   (credits_full)
  );

  // product crossbar
  crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (link_rst_n),
    .prod_valid   (prod_valid),
    .prod_cblk    (prod_cblk),
    .prod_data    (prod_data),
    .prod_ready   (prod_ready),
    .acc_valid    (acc_valid),
    .acc_cblk     (acc_cblk),
    .acc_data     (acc_data),
    .acc_slot     (acc_slot),
    .acc_slot_req (acc_slot_req),
    .empty        (crossbar_empty)
  );

  // drain and output port
  drain_merge u_drain_merge (
    .clk            (clk),
    .rst_n          (merge_rst_n),
    .drain_start    (merge_start),
    .drain_valid    (merge_valid),
    .drain_data     (merge_data),
    .drain_ready    (merge_ready),
    .drain_idle     (merge_idle),
    .drain_request  (drain_request),
    .front_empty    (front_empty),
    .credits_full   (credits_full),
    .crossbar_empty (crossbar_empty),
    .color_out      (color_out),
    .drain_done     (drain_done),
    .clearing       (clearing),
    .quiet          (quiet),
    .fab_out_valid  (fab_out_valid),
    .fab_out_ready  (fab_out_ready),
    .fab_out_data   (fab_out_data),
    .fab_out_color  (fab_out_color)
  );

  // register port
  cfg_bridge_cfg u_bridge_cfg (
    .cfg_clk    (cfg_clk),
    .rst_n      (config_rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .request    (bridge_request),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_rdata (core_rdata)
  );

  cfg_bridge_core u_bridge_core (
    .clk          (clk),
    .rst_n        (bridge_rst_n),
    .clearing     (clearing_seen),
    .request      (bridge_request),
    .held_we      (held_we),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .core_ack     (core_ack),
    .core_busy    (core_busy),
    .core_rdata   (core_rdata),
    .replay       (replay),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .tile_req     (tile_req),
    .tile_ack     (tile_ack),
    .tile_rdata   (tile_rdata),
    .dir_req      (dir_req),
    .dir_ack      (dir_ack),
    .dir_rdata    (dir_rdata[31:0]),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // a directory read loads the entry's upper bits into DIR_HIGH
  assign dir_high_load = dir_ack & !access_we;

  tile_regs u_tile_regs (
    .clk             (clk),
    .rst_n           (regs_rst_n),
    .access_req      (tile_req),
    .access_we       (access_we),
    .access_index    (access_addr[2:0]),
    .access_wdata    (access_wdata),
    .access_ack      (tile_ack),
    .access_rdata    (tile_rdata),
    .color_act       (color_act),
    .color_drain     (color_drain),
    .color_out       (color_out),
    .dir_high        (dir_high),
    .dir_high_load   (dir_high_load),
    .dir_high_value  (dir_rdata[DIR_WIDTH-1:32]),
    .replay          (replay),
    .dir_write_high  (dir_write_high),
    .clearing        (clearing_seen),
    .draining        (draining),
    .quiet           (quiet),
    .act_accepted    (act_accepted),
    .wavelet_dropped (wavelet_dropped),
    .drain_done      (drain_done),
    .fab_in_valid    (fab_in_valid),
    .fab_in_ready    (fab_in_ready)
  );

  // register links
  // each partition has a register stage on its register bus both ways, so that the
  // bus from the south strip does not cross the tile in one cycle; an access then
  // takes two more core cycles, inside the response bounds
  for (genvar p = 0; p < PARTS; p++) begin : reg_link
    logic               req;
    logic               we;
    logic [PADDR_W-1:0] addr;
    logic [31:0]        wdata;
    logic               ack;
    logic [31:0]        rdata;

    always_ff @(posedge clk) begin
      if (!part_core_rst_n[p]) begin
        req <= 1'b0;
        ack <= 1'b0;
      end else begin
        req <= reg_req[p];
        ack <= part_ack[p];
      end
    end

    always_ff @(posedge clk) begin
      we <= access_we;
      addr <= access_addr[PADDR_W-1:0];
      wdata <= access_wdata;
      rdata <= part_rdata[p];
    end

    assign link_req[p] = req;
    assign link_we[p] = we;
    assign link_addr[p] = addr;
    assign link_wdata[p] = wdata;
    assign reg_ack[p] = ack;
    assign reg_rdata[p] = rdata;
  end

  // activation links
  // a stage by each partition's control pins gives the crossing between the
  // dispatch registers in the west column and the partition a cycle of its own
  // both ways; credits return two cycles later, which four credits still cover at
  // one activation every four cycles
  for (genvar p = 0; p < PARTS; p++) begin : act_link
    logic               valid;
    logic               credit;
    logic [7:0]         value;
    logic [HIDX_W-1:0]  hdr_start;
    logic [HCNT_W-1:0]  hdr_count;
    logic [VOFF_W-1:0]  val_offset;

    always_ff @(posedge clk) begin
      if (!part_link_rst_n[p]) begin
        valid <= 1'b0;
        credit <= 1'b0;
      end else begin
        valid <= sent_valid[p];
        credit <= act_credit[p];
      end
    end

    always_ff @(posedge clk) begin
      value <= sent_value[p];
      hdr_start <= sent_hdr_start[p];
      hdr_count <= sent_hdr_count[p];
      val_offset <= sent_val_offset[p];
    end

    assign act_valid[p] = valid;
    assign act_value[p] = value;
    assign act_hdr_start[p] = hdr_start;
    assign act_hdr_count[p] = hdr_count;
    assign act_val_offset[p] = val_offset;
    assign sent_credit[p] = credit;
  end

  // drain links
  // the sums enter a two-entry skid by the partition's drain pins and cross to the
  // drain merge's skid by the port in a cycle of their own; both skids register
  // their ready, so the link still carries one sum a cycle; the drain start and
  // the idle flag take a register here too, which the quiet run's length covers
  for (genvar p = 0; p < PARTS; p++) begin : drain_link
    logic                  start;
    logic                  idle;
    logic                  push;
    logic                  pop;
    logic [1:0]            count;
    logic [1:0]            count_next;
    logic                  write_ptr;
    logic                  read_ptr;
    logic                  ready;
    logic [1:0][SUM_W-1:0] data;

    assign push = drain_valid[p] & ready;
    assign pop = (count != 2'd0) & merge_ready[p];
    assign count_next = count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk) begin
      if (!part_core_rst_n[p]) begin
        start <= 1'b0;
        idle <= 1'b0;
      end else begin
        start <= merge_start;
        idle <= drain_idle[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!part_link_rst_n[p]) begin
        count <= '0;
        write_ptr <= 1'b0;
        read_ptr <= 1'b0;
        ready <= 1'b0;
      end else begin
        count <= count_next;
        write_ptr <= write_ptr ^ push;
        read_ptr <= read_ptr ^ pop;
        ready <= count_next != 2'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        data[write_ptr] <= drain_data[p];
      end
    end

    assign drain_start[p] = start;
    assign merge_idle[p] = idle;
    assign drain_ready[p] = ready;
    assign merge_valid[p] = count != 2'd0;
    assign merge_data[p] = data[read_ptr];
  end

  // scan chains 0 to 3 pass the partitions in order, chain 4 is stitched in layout
  assign scan_chain[0] = scan_in[PART_CHAINS-1:0];
  assign scan_out = {1'b0, scan_chain[PARTS]};

  // south-west
  spmm_part u_part_0 (
    .clk            (clk),
    .rst_n          (part_copy_rst_n[0]),
    .act_valid      (act_valid[0]),
    .act_value      (act_value[0]),
    .act_hdr_start  (act_hdr_start[0]),
    .act_hdr_count  (act_hdr_count[0]),
    .act_val_offset (act_val_offset[0]),
    .act_credit     (act_credit[0]),
    .prod_valid     (prod_valid[0]),
    .prod_cblk      (prod_cblk[0]),
    .prod_data      (prod_data[0]),
    .prod_ready     (prod_ready[0]),
    .acc_valid      (acc_valid[0]),
    .acc_cblk       (acc_cblk[0]),
    .acc_data       (acc_data[0]),
    .acc_slot       (acc_slot[0]),
    .acc_slot_req   (acc_slot_req[0]),
    .drain_start    (drain_start[0]),
    .drain_valid    (drain_valid[0]),
    .drain_data     (drain_data[0]),
    .drain_ready    (drain_ready[0]),
    .drain_idle     (drain_idle[0]),
    .reg_req        (link_req[0]),
    .reg_we         (link_we[0]),
    .reg_addr       (link_addr[0]),
    .reg_wdata      (link_wdata[0]),
    .reg_ack        (part_ack[0]),
    .reg_rdata      (part_rdata[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  // south-east
  spmm_part u_part_1 (
    .clk            (clk),
    .rst_n          (part_copy_rst_n[1]),
    .act_valid      (act_valid[1]),
    .act_value      (act_value[1]),
    .act_hdr_start  (act_hdr_start[1]),
    .act_hdr_count  (act_hdr_count[1]),
    .act_val_offset (act_val_offset[1]),
    .act_credit     (act_credit[1]),
    .prod_valid     (prod_valid[1]),
    .prod_cblk      (prod_cblk[1]),
    .prod_data      (prod_data[1]),
    .prod_ready     (prod_ready[1]),
    .acc_valid      (acc_valid[1]),
    .acc_cblk       (acc_cblk[1]),
    .acc_data       (acc_data[1]),
    .acc_slot       (acc_slot[1]),
    .acc_slot_req   (acc_slot_req[1]),
    .drain_start    (drain_start[1]),
    .drain_valid    (drain_valid[1]),
    .drain_data     (drain_data[1]),
    .drain_ready    (drain_ready[1]),
    .drain_idle     (drain_idle[1]),
    .reg_req        (link_req[1]),
    .reg_we         (link_we[1]),
    .reg_addr       (link_addr[1]),
    .reg_wdata      (link_wdata[1]),
    .reg_ack        (part_ack[1]),
    .reg_rdata      (part_rdata[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  // north-west
  spmm_part u_part_2 (
    .clk            (clk),
    .rst_n          (part_copy_rst_n[2]),
    .act_valid      (act_valid[2]),
    .act_value      (act_value[2]),
    .act_hdr_start  (act_hdr_start[2]),
    .act_hdr_count  (act_hdr_count[2]),
    .act_val_offset (act_val_offset[2]),
    .act_credit     (act_credit[2]),
    .prod_valid     (prod_valid[2]),
    .prod_cblk      (prod_cblk[2]),
    .prod_data      (prod_data[2]),
    .prod_ready     (prod_ready[2]),
    .acc_valid      (acc_valid[2]),
    .acc_cblk       (acc_cblk[2]),
    .acc_data       (acc_data[2]),
    .acc_slot       (acc_slot[2]),
    .acc_slot_req   (acc_slot_req[2]),
    .drain_start    (drain_start[2]),
    .drain_valid    (drain_valid[2]),
    .drain_data     (drain_data[2]),
    .drain_ready    (drain_ready[2]),
    .drain_idle     (drain_idle[2]),
    .reg_req        (link_req[2]),
    .reg_we         (link_we[2]),
    .reg_addr       (link_addr[2]),
    .reg_wdata      (link_wdata[2]),
    .reg_ack        (part_ack[2]),
    .reg_rdata      (part_rdata[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  // north-east
  spmm_part u_part_3 (
    .clk            (clk),
    .rst_n          (part_copy_rst_n[3]),
    .act_valid      (act_valid[3]),
    .act_value      (act_value[3]),
    .act_hdr_start  (act_hdr_start[3]),
    .act_hdr_count  (act_hdr_count[3]),
    .act_val_offset (act_val_offset[3]),
    .act_credit     (act_credit[3]),
    .prod_valid     (prod_valid[3]),
    .prod_cblk      (prod_cblk[3]),
    .prod_data      (prod_data[3]),
    .prod_ready     (prod_ready[3]),
    .acc_valid      (acc_valid[3]),
    .acc_cblk       (acc_cblk[3]),
    .acc_data       (acc_data[3]),
    .acc_slot       (acc_slot[3]),
    .acc_slot_req   (acc_slot_req[3]),
    .drain_start    (drain_start[3]),
    .drain_valid    (drain_valid[3]),
    .drain_data     (drain_data[3]),
    .drain_ready    (drain_ready[3]),
    .drain_idle     (drain_idle[3]),
    .reg_req        (link_req[3]),
    .reg_we         (link_we[3]),
    .reg_addr       (link_addr[3]),
    .reg_wdata      (link_wdata[3]),
    .reg_ack        (part_ack[3]),
    .reg_rdata      (part_rdata[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

endmodule
