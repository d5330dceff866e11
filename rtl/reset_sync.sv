module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  output logic core_rst_n,
  output logic config_rst_n,
  output logic part_rst_n
);

  sync_2ff u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  sync_2ff u_config_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (config_rst_n)
  );

  // partition copy, registered once more inside each partition
  always_ff @(posedge clk) begin
    part_rst_n <= core_rst_n;
  end

endmodule
