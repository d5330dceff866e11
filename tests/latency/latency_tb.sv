`timescale 1ns/1ps

module latency_tb;
  import spmm_pkg::*;

  localparam real PERIOD = 0.909;
  localparam int HEADER = 40;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   cfg_clk = 1'b0;
  logic                   cfg_rst_n = 1'b0;
  logic                   fab_in_valid = 1'b0;
  logic                   fab_in_ready;
  logic [31:0]            fab_in_data = '0;
  logic [4:0]             fab_in_color = '0;
  logic                   fab_out_valid;
  logic [31:0]            fab_out_data;
  logic [4:0]             fab_out_color;
  logic                   cfg_ack;
  logic [31:0]            cfg_rdata;
  logic [TILE_CHAINS-1:0] scan_out;

  spmm_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_in_data   (fab_in_data),
    .fab_in_color  (fab_in_color),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (1'b1),
    .fab_out_data  (fab_out_data),
    .fab_out_color (fab_out_color),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #2.5 cfg_clk = ~cfg_clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // product register and bank write probes
  logic [PARTS-1:0] product_valid;
  logic [PARTS-1:0][CBLK_W-1:0] product_cblk;
  logic [PARTS-1:0][ACC_BANKS-1:0] bank_write;
  logic [PARTS-1:0][ACC_BANKS-1:0][LBLK_W-1:0] bank_word;

  assign product_valid[0] = dut.u_part_0.u_mac_lanes.product_valid;
  assign product_valid[1] = dut.u_part_1.u_mac_lanes.product_valid;
  assign product_valid[2] = dut.u_part_2.u_mac_lanes.product_valid;
  assign product_valid[3] = dut.u_part_3.u_mac_lanes.product_valid;
  assign product_cblk[0] = dut.u_part_0.u_mac_lanes.product_cblk;
  assign product_cblk[1] = dut.u_part_1.u_mac_lanes.product_cblk;
  assign product_cblk[2] = dut.u_part_2.u_mac_lanes.product_cblk;
  assign product_cblk[3] = dut.u_part_3.u_mac_lanes.product_cblk;

  for (genvar bank = 0; bank < ACC_BANKS; bank++) begin : g_probe
    assign bank_write[0][bank] = dut.u_part_0.g_bank[bank].u_acc_bank.u_rf.write_enable;
    assign bank_write[1][bank] = dut.u_part_1.g_bank[bank].u_acc_bank.u_rf.write_enable;
    assign bank_write[2][bank] = dut.u_part_2.g_bank[bank].u_acc_bank.u_rf.write_enable;
    assign bank_write[3][bank] = dut.u_part_3.g_bank[bank].u_acc_bank.u_rf.write_enable;
    assign bank_word[0][bank] = dut.u_part_0.g_bank[bank].u_acc_bank.u_rf.write_address;
    assign bank_word[1][bank] = dut.u_part_1.g_bank[bank].u_acc_bank.u_rf.write_address;
    assign bank_word[2][bank] = dut.u_part_2.g_bank[bank].u_acc_bank.u_rf.write_address;
    assign bank_word[3][bank] = dut.u_part_3.g_bank[bank].u_acc_bank.u_rf.write_address;
  end

  // weights: row 16*s + d is owned by partition s and has one full block in
  // column block 4*(5+s) + d, so every pair has its own row and sum word
  task automatic load_weights();
    for (int source = 0; source < PARTS; source++) begin
      for (int destination = 0; destination < PARTS; destination++) begin
        int row;
        int header;
        logic [38:0] entry;
        logic [23:0] fields;
        row = 16 * source + destination;
        header = HEADER + destination;
        entry = '0;
        entry[1:0] = 2'(source);
        entry[10:2] = 9'(header);
        entry[19:11] = 9'd1;
        entry[32:20] = 13'd0;
        dut.u_directory.u_bank_0.u_macro.mem[row] = entry;
        fields = {16'hFFFF, 8'(4 * (5 + source) + destination)};
        case (source)
          0: begin
            if (header % 2 == 0) dut.u_part_0.u_header_store.u_sram.u_macro.mem[header / 2][23:0] = fields;
            else dut.u_part_0.u_header_store.u_sram.u_macro.mem[header / 2][55:32] = fields;
          end
          1: begin
            if (header % 2 == 0) dut.u_part_1.u_header_store.u_sram.u_macro.mem[header / 2][23:0] = fields;
            else dut.u_part_1.u_header_store.u_sram.u_macro.mem[header / 2][55:32] = fields;
          end
          2: begin
            if (header % 2 == 0) dut.u_part_2.u_header_store.u_sram.u_macro.mem[header / 2][23:0] = fields;
            else dut.u_part_2.u_header_store.u_sram.u_macro.mem[header / 2][55:32] = fields;
          end
          default: begin
            if (header % 2 == 0) dut.u_part_3.u_header_store.u_sram.u_macro.mem[header / 2][23:0] = fields;
            else dut.u_part_3.u_header_store.u_sram.u_macro.mem[header / 2][55:32] = fields;
          end
        endcase
      end
    end
    for (int word = 0; word < 2; word++) begin
      dut.u_part_0.u_value_store.u_sram_even.u_macro.mem[word] = {16{8'h01}};
      dut.u_part_0.u_value_store.u_sram_odd.u_macro.mem[word] = {16{8'h01}};
      dut.u_part_1.u_value_store.u_sram_even.u_macro.mem[word] = {16{8'h01}};
      dut.u_part_1.u_value_store.u_sram_odd.u_macro.mem[word] = {16{8'h01}};
      dut.u_part_2.u_value_store.u_sram_even.u_macro.mem[word] = {16{8'h01}};
      dut.u_part_2.u_value_store.u_sram_odd.u_macro.mem[word] = {16{8'h01}};
      dut.u_part_3.u_value_store.u_sram_even.u_macro.mem[word] = {16{8'h01}};
      dut.u_part_3.u_value_store.u_sram_odd.u_macro.mem[word] = {16{8'h01}};
    end
  endtask

  // one pair at a time, so no bundle meets another
  task automatic measure(input int source, input int destination, output int failures);
    int cblk;
    longint start;
    longint written [ACC_BANKS];
    int seen;
    cblk = 4 * (5 + source) + destination;
    failures = 0;
    seen = 0;
    start = -1;
    for (int bank = 0; bank < ACC_BANKS; bank++) written[bank] = -1;

    @(negedge clk);
    fab_in_valid = 1'b1;
    fab_in_color = COLOR_ACT_RESET;
    fab_in_data = {12'd0, 12'(16 * source + destination), 8'd1};
    do @(posedge clk); while (!fab_in_ready);
    @(negedge clk);
    fab_in_valid = 1'b0;

    for (int step = 0; step < 60; step++) begin
      @(posedge clk);
      if (start < 0 && product_valid[source] && product_cblk[source] == 8'(cblk)) start = cycle;
      for (int bank = 0; bank < ACC_BANKS; bank++) begin
        if (start >= 0 && written[bank] < 0 && bank_write[destination][bank]
            && bank_word[destination][bank] == 6'(cblk >> 2)) begin
          written[bank] = cycle;
          seen++;
        end
      end
    end

    if (start < 0) begin
      $display("LATENCY_ERROR source %0d destination %0d: no product seen", source, destination);
      failures = 1;
    end
    for (int bank = 0; bank < ACC_BANKS; bank++) begin
      if (written[bank] < 0) begin
        $display("LATENCY_ERROR source %0d destination %0d bank %0d: no write seen", source, destination, bank);
        failures++;
      end else begin
        // the probes see the product register one edge after it loads and the
        // write enable at the edge that writes, so the latency is one more
        $display("LATENCY source %0d destination %0d bank %0d cycles %0d", source, destination, bank, written[bank] - start + 1);
      end
    end
  endtask

  initial begin
    int failures;
    int total;
    total = 0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    load_weights();
    wait (fab_in_ready);
    repeat (4) @(posedge clk);

    for (int source = 0; source < PARTS; source++) begin
      for (int destination = 0; destination < PARTS; destination++) begin
        measure(source, destination, failures);
        total += failures;
      end
    end

    $display("LATENCY_DONE errors %0d", total);
    $finish;
  end

  initial begin
    #20000;
    $display("LATENCY_ERROR watchdog");
    $finish;
  end

endmodule
