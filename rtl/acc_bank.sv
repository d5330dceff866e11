module acc_bank
  import spmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // lanes 2j and 2j+1 of a bundle
  input  logic                update_valid,
  input  logic [LBLK_W-1:0]   update_word,
  input  logic [PROD_W-1:0]   update_low,
  input  logic [PROD_W-1:0]   update_high,

  // clear, drain and register operations
  input  logic                control_valid,
  input  logic [LBLK_W-1:0]   control_word,
  input  logic                control_clear,
  input  logic                control_write,
  input  logic                control_half,
  input  logic                control_report,
  input  logic [SUM_W-1:0]    control_data,

  // word before the operation, for drains and register reads
  output logic [2*SUM_W-1:0]  report_word,
  output logic                busy
);

  logic                dist_valid;
  logic [LBLK_W-1:0]   dist_word;
  logic                dist_update;
  logic                dist_clear;
  logic                dist_write;
  logic                dist_half;
  logic                dist_report;
  logic [SUM_W-1:0]    dist_operand;

  logic                read_valid;
  logic [LBLK_W-1:0]   read_word;
  logic                forward;
  logic                keep_low;
  logic                keep_high;
  logic                read_forward_low;
  logic                read_forward_high;
  logic                read_stored_low;
  logic                read_stored_high;
  logic                read_report_forward;
  logic                read_report_stored;
  logic                read_update;
  logic                read_place_low;
  logic                read_place_high;
  logic [SUM_W-1:0]    read_operand;

  logic [2*SUM_W-1:0]  stored_word;
  logic [2*SUM_W-1:0]  forward_word;
  logic [SUM_W-1:0]    base_low;
  logic [SUM_W-1:0]    base_high;
  logic [SUM_W-1:0]    addend_low;
  logic [SUM_W-1:0]    addend_high;
  logic [2*SUM_W-1:0]  result;

  // distribution register
  always_ff @(posedge clk) begin
    if (!rst_n)
      dist_valid <= 1'b0;
    else
      dist_valid <= update_valid || control_valid;
  end

  always_ff @(posedge clk) begin
    dist_update <= update_valid;
    dist_half <= control_half;
    if (update_valid) begin
      dist_word <= update_word;
      dist_operand <= {update_high, update_low};
      dist_clear <= 1'b0;
      dist_write <= 1'b0;
      dist_report <= 1'b0;
    end else begin
      dist_word <= control_word;
      dist_operand <= control_data;
      dist_clear <= control_clear;
      dist_write <= control_write;
      dist_report <= control_valid && control_report;
    end
  end

  // read stage, the macro samples dist_word on the same edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= dist_valid;
  end

  // the macro returns the old word when the operation ahead writes it on the same edge
  assign forward = read_valid && read_word == dist_word;
  assign keep_low = !dist_clear && !(dist_write && !dist_half);
  assign keep_high = !dist_clear && !(dist_write && dist_half);

  // one-hot operand selects keep the macro's data to a single gate before the adders
  always_ff @(posedge clk) begin
    read_word <= dist_word;
    read_forward_low <= forward && keep_low;
    read_forward_high <= forward && keep_high;
    read_stored_low <= !forward && keep_low;
    read_stored_high <= !forward && keep_high;
    read_report_forward <= forward && dist_report;
    read_report_stored <= !forward && dist_report;
    read_update <= dist_update;
    read_place_low <= dist_write && !dist_half;
    read_place_high <= dist_write && dist_half;
    read_operand <= dist_operand;
  end

  rf_64x64 u_rf (
    .clk           (clk),
    .read_enable   (dist_valid),
    .read_address  (dist_word),
    .read_data     (stored_word),
    .write_enable  (read_valid),
    .write_address (read_word),
    .write_data    (result)
  );

  assign base_low = (forward_word[SUM_W-1:0] & {SUM_W{read_forward_low}})
                    | (stored_word[SUM_W-1:0] & {SUM_W{read_stored_low}});
  assign base_high = (forward_word[2*SUM_W-1:SUM_W] & {SUM_W{read_forward_high}})
                     | (stored_word[2*SUM_W-1:SUM_W] & {SUM_W{read_stored_high}});

  always_comb begin
    if (read_update) begin
      addend_low = {{(SUM_W-PROD_W){read_operand[PROD_W-1]}}, read_operand[PROD_W-1:0]};
      addend_high = {{(SUM_W-PROD_W){read_operand[2*PROD_W-1]}}, read_operand[2*PROD_W-1:PROD_W]};
    end else begin
      addend_low = read_place_low ? read_operand : '0;
      addend_high = read_place_high ? read_operand : '0;
    end
  end

  assign result = {base_high + addend_high, base_low + addend_low};

  // write stage
  always_ff @(posedge clk)
    forward_word <= result;

  assign report_word = (forward_word & {2*SUM_W{read_report_forward}})
                       | (stored_word & {2*SUM_W{read_report_stored}});
  assign busy = dist_valid || read_valid;

endmodule
