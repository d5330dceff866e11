module dispatch
  import spmm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // looked-up activations
  input  logic                         entry_valid,
  input  logic [DIR_WIDTH-1:0]         entry,
  input  logic [7:0]                   entry_value,
  output logic                         entry_take,

  // partition links
  output logic [PARTS-1:0]             act_valid,
  output logic [PARTS-1:0][7:0]        act_value,
  output logic [PARTS-1:0][HIDX_W-1:0] act_hdr_start,
  output logic [PARTS-1:0][HCNT_W-1:0] act_hdr_count,
  output logic [PARTS-1:0][VOFF_W-1:0] act_val_offset,
  input  logic [PARTS-1:0]             act_credit,

  output logic                         credits_full
);

  localparam logic [2:0] CREDITS = 3'd4;

  logic [1:0]              owner;
  logic [HIDX_W-1:0]       header_start;
  logic [HCNT_W-1:0]       header_count;
  logic [VOFF_W-1:0]       value_offset;
  logic                    empty_row;
  logic [PARTS-1:0]        credit_available;
  logic [PARTS-1:0]        send;
  logic [PARTS-1:0]        credit_return;
  logic [PARTS-1:0][2:0]   credit;

  // entry fields
  assign owner = entry[DIR_OWNER_LSB +: 2];
  assign header_start = entry[DIR_HSTART_LSB +: HIDX_W];
  assign header_count = entry[DIR_HCOUNT_LSB +: HCNT_W];
  assign value_offset = entry[DIR_VOFF_LSB +: VOFF_W];
  assign empty_row = header_count == '0;

  // credit check
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      credit_available[p] = credit[p] != 3'd0;
    end
  end

  // rows without headers leave here without a credit
  assign entry_take = entry_valid & (empty_row | credit_available[owner]);

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      send[p] = entry_take & !empty_row & (owner == 2'(p));
    end
  end

  // credits and link valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= '0;
      credit_return <= '0;
      credit <= {PARTS{CREDITS}};
    end else begin
      act_valid <= send;
      credit_return <= act_credit;
      for (int p = 0; p < PARTS; p++) begin
        credit[p] <= credit[p] + {2'b0, credit_return[p]} - {2'b0, send[p]};
      end
    end
  end

  // link data
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (send[p]) begin
        act_value[p] <= entry_value;
        act_hdr_start[p] <= header_start;
        act_hdr_count[p] <= header_count;
        act_val_offset[p] <= value_offset;
      end
    end
  end

  always_comb begin
    credits_full = 1'b1;
    for (int p = 0; p < PARTS; p++) begin
      credits_full = credits_full & (credit[p] == CREDITS);
    end
  end

endmodule
