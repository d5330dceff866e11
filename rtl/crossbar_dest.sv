module crossbar_dest
  import spmm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // heads of the four source skids
  input  logic [PARTS-1:0]               request,
  input  logic [PARTS-1:0][LBLK_W-1:0]   block,
  input  logic [PARTS-1:0][BUNDLE_W-1:0] data,
  output logic [PARTS-1:0]               grant,

  // destination partition port
  input  logic                           acc_slot_req,
  output logic                           acc_valid,
  output logic [LBLK_W-1:0]              acc_cblk,
  output logic [BUNDLE_W-1:0]            acc_data,
  output logic                           acc_slot
);

  localparam int REQUESTERS = PARTS + 1;

  logic                  slot_pending;
  logic                  slot_grant;
  logic [REQUESTERS-1:0] candidate;
  logic [REQUESTERS-1:0] above_last;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] pick;
  logic [LBLK_W-1:0]     selected_block;
  logic [BUNDLE_W-1:0]   selected_data;
  logic                  local_rst_n;

  // round-robin pick, the register slot as fifth requester
  assign candidate = {slot_pending, request};
  assign masked = candidate & above_last;

  always_comb begin
    if (masked != '0) begin
      pick = masked & (~masked + 1'b1);
    end else begin
      pick = candidate & (~candidate + 1'b1);
    end
  end

  assign grant = pick[PARTS-1:0];
  assign slot_grant = pick[PARTS];

  // bundle select
  always_comb begin
    selected_block = '0;
    selected_data = '0;
    for (int s = 0; s < PARTS; s++) begin
      selected_block = selected_block | ({LBLK_W{grant[s]}} & block[s]);
      selected_data = selected_data | ({BUNDLE_W{grant[s]}} & data[s]);
    end
  end

  // reset copy beside the destination, as every unit of the tile has one
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // arbiter state and output valid
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      slot_pending <= 1'b0;
      above_last <= '0;
      acc_valid <= 1'b0;
      acc_slot <= 1'b0;
    end else begin
      slot_pending <= acc_slot_req | (slot_pending & !slot_grant);
      if (pick != '0) begin
        above_last <= ~(pick | (pick - 1'b1));
      end
      acc_valid <= grant != '0;
      acc_slot <= slot_grant;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (grant != '0) begin
      acc_cblk <= selected_block;
      acc_data <= selected_data;
    end
  end

endmodule
