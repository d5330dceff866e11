module value_align
  import spmm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,

  input  logic              value_valid,
  input  logic [CBLK_W-1:0] value_cblk,
  input  logic [LANES-1:0]  value_bitmap,
  input  logic [7:0]        value_activation,
  input  logic [3:0]        value_byte,
  input  logic              value_swap,
  input  logic [127:0]      even_word,
  input  logic [127:0]      odd_word,

  output logic              align_valid,
  output logic [CBLK_W-1:0] align_cblk,
  output logic [LANES-1:0]  align_bitmap,
  output logic [7:0]        align_activation,
  output logic [127:0]      align_window
);

  logic [255:0] pair;

  // word w in the low half, w+1 in the high half
  assign pair = value_swap ? {even_word, odd_word} : {odd_word, even_word};

  always_ff @(posedge clk) begin
    if (!rst_n)
      align_valid <= 1'b0;
    else if (advance)
      align_valid <= value_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      align_cblk <= value_cblk;
      align_bitmap <= value_bitmap;
      align_activation <= value_activation;
      align_window <= 128'(pair >> {value_byte, 3'b000});
    end
  end

endmodule
