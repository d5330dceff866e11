module act_queue
  import spmm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              act_valid,
  input  logic [7:0]        act_value,
  input  logic [HIDX_W-1:0] act_hdr_start,
  input  logic [HCNT_W-1:0] act_hdr_count,
  input  logic [VOFF_W-1:0] act_val_offset,
  output logic              act_credit,

  input  logic              pop,
  output logic              head_valid,
  output logic [7:0]        head_value,
  output logic [HIDX_W-1:0] head_start,
  output logic [HCNT_W-1:0] head_count,
  output logic [VOFF_W-1:0] head_offset,
  output logic              busy
);

  localparam int DEPTH = 4;
  localparam int ENTRY_W = 8 + HIDX_W + HCNT_W + VOFF_W;

  logic               arrival_valid;
  logic [ENTRY_W-1:0] arrival;
  logic [ENTRY_W-1:0] entries [DEPTH];
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         count;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= act_valid;
  end

  always_ff @(posedge clk)
    arrival <= {act_value, act_hdr_start, act_hdr_count, act_val_offset};

  // queue, never full because the top sends only against a credit
  always_ff @(posedge clk) begin
    if (arrival_valid)
      entries[write_pointer] <= arrival;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      act_credit <= 1'b0;
    end else begin
      if (arrival_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + 3'(arrival_valid) - 3'(pop);
      act_credit <= pop;
    end
  end

  assign head_valid = count != 3'd0;
  assign {head_value, head_start, head_count, head_offset} = entries[read_pointer];
  assign busy = arrival_valid || head_valid;

endmodule
