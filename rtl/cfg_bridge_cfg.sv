module cfg_bridge_cfg
  import spmm_pkg::*;
(
  input  logic              cfg_clk,
  input  logic              rst_n,

  // register port
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [ADDR_W-1:0] cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  // crossing to the core half
  output logic              request,
  output logic              held_we,
  output logic [ADDR_W-1:0] held_addr,
  output logic [31:0]       held_wdata,
  input  logic              core_ack,
  input  logic              core_busy,
  input  logic [31:0]       core_rdata
);

  logic       ack_sync;
  logic       busy_sync;
  logic       acked;
  logic [1:0] settle;
  logic       take;
  logic       answer;

  sync_2ff u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  sync_2ff u_busy_sync (
    .clk (cfg_clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // handshake
  // after a reset this half waits two cycles before it takes a request, so that the
  // synchronized busy flag already shows an access that the core started from the
  // request which the reset withdrew
  assign take = cfg_req & !request & !acked & !ack_sync & !busy_sync & settle[1];
  assign answer = request & ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      settle <= '0;
      request <= 1'b0;
      acked <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (take) begin
        request <= 1'b1;
      end else if (answer) begin
        request <= 1'b0;
      end
      if (answer) begin
        acked <= 1'b1;
      end else if (!cfg_req) begin
        acked <= 1'b0;
      end
      if (answer) begin
        cfg_rdata <= core_rdata;
      end
    end
  end

  // held request, kept through reset for the core half
  always_ff @(posedge cfg_clk) begin
    if (take) begin
      held_we <= cfg_we;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  assign cfg_ack = acked & rst_n;

endmodule
