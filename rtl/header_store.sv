module header_store
  import spmm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,

  // from the walker
  input  logic              issue_valid,
  input  logic [7:0]        issue_word,
  input  logic              read_valid,
  input  logic [HIDX_W-1:0] read_index,
  input  logic [7:0]        read_activation,

  // register access
  input  logic              access,
  input  logic              access_write,
  input  logic [7:0]        access_address,
  input  logic [63:0]       access_data,
  output logic [63:0]       stored_word,

  // header register
  output logic              header_valid,
  output logic [CBLK_W-1:0] header_cblk,
  output logic [LANES-1:0]  header_bitmap,
  output logic [7:0]        header_activation
);

  logic [7:0]  address;
  logic        enable;
  logic [23:0] header;

  // a held stage re-reads its own address and finds its data again when the stall ends
  always_comb begin
    if (access)
      address = access_address;
    else if (advance)
      address = issue_word;
    else
      address = read_index[HIDX_W-1:1];
  end

  assign enable = access || (advance ? issue_valid : read_valid);

  sram_256x64 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (access && access_write),
    .address    (address),
    .write_data (access_data),
    .read_data  (stored_word)
  );

  // header register
  assign header = read_index[0] ? stored_word[55:32] : stored_word[23:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      header_valid <= 1'b0;
    else if (advance)
      header_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      header_cblk <= header[7:0];
      header_bitmap <= header[23:8];
      header_activation <= read_activation;
    end
  end

endmodule
