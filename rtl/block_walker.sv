module block_walker
  import spmm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,

  // next activation
  input  logic              head_valid,
  input  logic [7:0]        head_value,
  input  logic [HIDX_W-1:0] head_start,
  input  logic [HCNT_W-1:0] head_count,
  input  logic [VOFF_W-1:0] head_offset,
  output logic              pop,

  // block addressed at the header macro
  output logic              issue_valid,
  output logic [7:0]        issue_word,

  // block in the header macro's output
  output logic              read_valid,
  output logic [HIDX_W-1:0] read_index,
  output logic [7:0]        read_activation,

  // block in the header register
  input  logic [LANES-1:0]  header_bitmap,
  output logic [VOFF_W-1:0] block_offset,

  output logic              busy
);

  logic              active;
  logic [HIDX_W-1:0] index;
  logic [HCNT_W-1:0] remaining;
  logic [7:0]        activation;
  logic              first;
  logic [VOFF_W-1:0] row_offset;
  logic              read_first;
  logic [VOFF_W-1:0] read_offset;
  logic              load_row;
  logic [4:0]        bitmap_bytes;

  // row switch, taken in the cycle that issues the last block
  assign load_row = !active || remaining == HCNT_W'(1);
  assign pop = advance && load_row && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      active <= 1'b0;
    else if (advance && load_row)
      active <= head_valid && head_count != '0;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (load_row) begin
        index <= head_start;
        remaining <= head_count;
        activation <= head_value;
        first <= 1'b1;
        row_offset <= head_offset;
      end else begin
        index <= index + HIDX_W'(1);
        remaining <= remaining - HCNT_W'(1);
        first <= 1'b0;
      end
    end
  end

  assign issue_valid = active;
  assign issue_word = index[HIDX_W-1:1];

  // header read stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else if (advance)
      read_valid <= active;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_index <= index;
      read_activation <= activation;
      read_first <= first;
      read_offset <= row_offset;
    end
  end

  // running value offset
  always_comb begin
    bitmap_bytes = '0;
    for (int lane = 0; lane < LANES; lane++)
      bitmap_bytes = bitmap_bytes + 5'(header_bitmap[lane]);
  end

  always_ff @(posedge clk) begin
    if (advance && read_valid) begin
      if (read_first)
        block_offset <= read_offset;
      else
        block_offset <= block_offset + VOFF_W'(bitmap_bytes);
    end
  end

  assign busy = active || read_valid;

endmodule
