`timescale 1ns/1ps

module xreset_tb;

  localparam realtime CLK_PERIOD = 0.909;
  localparam realtime CFG_PERIOD = 5.0;
  localparam int RESET_CYCLES = 6;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 400;
  localparam int PARTS = 4;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic checking = 1'b0;
  logic released = 1'b0;

  logic fab_in_ready;
  logic fab_out_valid;
  logic [31:0] fab_out_data;
  logic [4:0] fab_out_color;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [4:0] scan_out;

  spmm_tile u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_in_valid  (1'b0),
    .fab_in_ready  (fab_in_ready),
    .fab_in_data   (32'd0),
    .fab_in_color  (5'd0),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (1'b0),
    .fab_out_data  (fab_out_data),
    .fab_out_color (fab_out_color),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (18'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // control outputs, the partitions' through their instances
  logic [PARTS-1:0] act_credit;
  logic [PARTS-1:0] prod_valid;
  logic [PARTS-1:0] acc_slot_req;
  logic [PARTS-1:0] drain_valid;
  logic [PARTS-1:0] drain_idle;
  logic [PARTS-1:0] reg_ack;

  assign act_credit = {u_dut.u_part_3.act_credit, u_dut.u_part_2.act_credit, u_dut.u_part_1.act_credit, u_dut.u_part_0.act_credit};
  assign prod_valid = {u_dut.u_part_3.prod_valid, u_dut.u_part_2.prod_valid, u_dut.u_part_1.prod_valid, u_dut.u_part_0.prod_valid};
  assign acc_slot_req = {u_dut.u_part_3.acc_slot_req, u_dut.u_part_2.acc_slot_req, u_dut.u_part_1.acc_slot_req, u_dut.u_part_0.acc_slot_req};
  assign drain_valid = {u_dut.u_part_3.drain_valid, u_dut.u_part_2.drain_valid, u_dut.u_part_1.drain_valid, u_dut.u_part_0.drain_valid};
  assign drain_idle = {u_dut.u_part_3.drain_idle, u_dut.u_part_2.drain_idle, u_dut.u_part_1.drain_idle, u_dut.u_part_0.drain_idle};
  assign reg_ack = {u_dut.u_part_3.reg_ack, u_dut.u_part_2.reg_ack, u_dut.u_part_1.reg_ack, u_dut.u_part_0.reg_ack};

  int samples = 0;
  int unknown = 0;
  int core_cycles = 0;
  int ready_cycle = -1;
  bit reported [string];

  task automatic sample(string name, logic [PARTS-1:0] value, int width);
    logic [PARTS-1:0] used;
    used = value & ((PARTS'(1) << width) - PARTS'(1));
    samples++;
    if ($isunknown(used)) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("XRESET %s is %b at %0.3f ns", name, used, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample("fab_in_ready", fab_in_ready, 1);
      sample("fab_out_valid", fab_out_valid, 1);
      sample("act_credit", act_credit, PARTS);
      sample("prod_valid", prod_valid, PARTS);
      sample("acc_slot_req", acc_slot_req, PARTS);
      sample("drain_valid", drain_valid, PARTS);
      sample("drain_idle", drain_idle, PARTS);
      sample("reg_ack", reg_ack, PARTS);
    end
    if (released) begin
      core_cycles++;
      if (ready_cycle < 0 && fab_in_ready === 1'b1) begin
        ready_cycle = core_cycles;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      sample("cfg_ack", cfg_ack, 1);
    end
  end

  // Unknown outputs are allowed until the synchronized resets have reached
  // every register that drives a control output, a few cycles of the slower
  // clock after the pins fall.
  initial begin
    repeat (SETTLE_CYCLES) @(posedge cfg_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge cfg_clk);
    #(CFG_PERIOD / 4);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("XRESET DONE %0d samples, %0d unknown, fab_in_ready high %0d core cycles after release, drain_idle %b",
             samples, unknown, ready_cycle, drain_idle);
    if (unknown != 0) begin
      $error("XRESET control outputs unknown after reset");
    end
    if (ready_cycle < 0 || drain_idle !== '1) begin
      $error("XRESET the accumulator clear did not finish");
    end
    $finish;
  end

endmodule
