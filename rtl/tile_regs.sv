module tile_regs
  import spmm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register access
  input  logic        access_req,
  input  logic        access_we,
  input  logic [2:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,

  // settings
  output logic [4:0]  color_act,
  output logic [4:0]  color_drain,
  output logic [4:0]  color_out,
  output logic [6:0]  dir_high,
  input  logic        dir_high_load,
  input  logic [6:0]  dir_high_value,
  input  logic        replay,
  output logic [6:0]  dir_write_high,

  // status and events
  input  logic        clearing,
  input  logic        draining,
  input  logic        quiet,
  input  logic        act_accepted,
  input  logic        wavelet_dropped,
  input  logic        drain_done,
  input  logic        fab_in_valid,
  input  logic        fab_in_ready
);

  logic [31:0] act_count;
  logic [31:0] drop_count;
  logic [31:0] vector_count;
  logic [31:0] stall_count;
  logic        stall_seen;
  logic        clear_seen;
  logic [31:0] read_value;
  logic        write;
  logic [6:0]  kept_high;

  assign write = access_req & access_we;

  // read select
  always_comb begin
    case (access_index)
      REG_ID[2:0]: read_value = ID_VALUE;
      REG_COLORS[2:0]: read_value = {11'b0, color_out, 3'b0, color_drain, 3'b0, color_act};
      REG_STATUS[2:0]: read_value = {29'b0, !quiet, draining, clearing};
      REG_DIR_HIGH[2:0]: read_value = {25'b0, dir_high};
      REG_ACT_COUNT[2:0]: read_value = act_count;
      REG_DROP_COUNT[2:0]: read_value = drop_count;
      REG_VECTOR_COUNT[2:0]: read_value = vector_count;
      REG_STALL_COUNT[2:0]: read_value = stall_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
      access_rdata <= '0;
      color_act <= COLOR_ACT_RESET;
      color_drain <= COLOR_DRAIN_RESET;
      color_out <= COLOR_OUT_RESET;
      dir_high <= '0;
      act_count <= '0;
      drop_count <= '0;
      vector_count <= '0;
      stall_count <= '0;
      stall_seen <= 1'b0;
      clear_seen <= 1'b1;
    end else begin
      access_ack <= access_req;
      if (access_req) begin
        access_rdata <= read_value;
      end

      // writable registers
      if (write & (access_index == REG_COLORS[2:0])) begin
        color_act <= access_wdata[4:0];
        color_drain <= access_wdata[12:8];
        color_out <= access_wdata[20:16];
      end
      if (write & (access_index == REG_DIR_HIGH[2:0])) begin
        dir_high <= access_wdata[6:0];
      end else if (dir_high_load) begin
        dir_high <= dir_high_value;
      end

      // event counters
      if (act_accepted) begin
        act_count <= act_count + 1'b1;
      end
      if (wavelet_dropped) begin
        drop_count <= drop_count + 1'b1;
      end
      if (drain_done) begin
        vector_count <= vector_count + 1'b1;
      end

      // Stalled cycles are registered once before they count, and none is
      // counted in reset or while the clear holds fab_in_ready low: the clear
      // reaches the ready register one cycle after it reaches clear_seen.
      clear_seen <= clearing;
      stall_seen <= fab_in_valid & !fab_in_ready & !clear_seen;
      if (stall_seen) begin
        stall_count <= stall_count + 1'b1;
      end
    end
  end

  // a core reset clears DIR_HIGH, so a directory write that the register port
  // replays after the reset takes the copy from before it
  always_ff @(posedge clk) begin
    if (rst_n & !replay) begin
      kept_high <= dir_high;
    end
  end

  assign dir_write_high = replay ? kept_high : dir_high;

endmodule
