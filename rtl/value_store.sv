module value_store
  import spmm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,

  // block in the header register
  input  logic              header_valid,
  input  logic [CBLK_W-1:0] header_cblk,
  input  logic [LANES-1:0]  header_bitmap,
  input  logic [7:0]        header_activation,
  input  logic [VOFF_W-1:0] block_offset,

  // register access
  input  logic              access_even,
  input  logic              access_odd,
  input  logic              access_write,
  input  logic [7:0]        access_address,
  input  logic [127:0]      access_data,

  // both words of the block's window
  output logic [127:0]      even_word,
  output logic [127:0]      odd_word,

  // value read stage
  output logic              value_valid,
  output logic [CBLK_W-1:0] value_cblk,
  output logic [LANES-1:0]  value_bitmap,
  output logic [7:0]        value_activation,
  output logic [3:0]        value_byte,
  output logic              value_swap
);

  logic [8:0] word_index;
  logic [7:0] next_even;
  logic [7:0] next_odd;
  logic [7:0] held_even;
  logic [7:0] held_odd;
  logic [7:0] even_address;
  logic [7:0] odd_address;
  logic       even_enable;
  logic       odd_enable;

  // word w and w+1, with w+1 wrapping from 511 to 0
  assign word_index = block_offset[VOFF_W-1:4];
  assign next_even = word_index[8:1] + 8'(word_index[0]);
  assign next_odd = word_index[8:1];

  always_comb begin
    if (access_even)
      even_address = access_address;
    else if (advance)
      even_address = next_even;
    else
      even_address = held_even;
  end

  always_comb begin
    if (access_odd)
      odd_address = access_address;
    else if (advance)
      odd_address = next_odd;
    else
      odd_address = held_odd;
  end

  assign even_enable = access_even || (advance ? header_valid : value_valid);
  assign odd_enable = access_odd || (advance ? header_valid : value_valid);

  sram_256x128 u_sram_even (
    .clk        (clk),
    .enable     (even_enable),
    .write      (access_even && access_write),
    .address    (even_address),
    .write_data (access_data),
    .read_data  (even_word)
  );

  sram_256x128 u_sram_odd (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (access_odd && access_write),
    .address    (odd_address),
    .write_data (access_data),
    .read_data  (odd_word)
  );

  // value read stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      value_valid <= 1'b0;
    else if (advance)
      value_valid <= header_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      value_cblk <= header_cblk;
      value_bitmap <= header_bitmap;
      value_activation <= header_activation;
      value_byte <= block_offset[3:0];
      value_swap <= word_index[0];
      held_even <= next_even;
      held_odd <= next_odd;
    end
  end

endmodule
