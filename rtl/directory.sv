module directory
  import spmm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // activations from the input port
  input  logic                 head_valid,
  input  logic [ROW_W-1:0]     head_row,
  input  logic [7:0]           head_value,
  output logic                 head_pop,

  // looked-up activations to dispatch
  output logic                 entry_valid,
  output logic [DIR_WIDTH-1:0] entry,
  output logic [7:0]           entry_value,
  input  logic                 entry_take,

  // register access
  input  logic                 access_req,
  input  logic                 access_we,
  input  logic [ROW_W-1:0]     access_row,
  input  logic [DIR_WIDTH-1:0] access_wdata,
  output logic                 access_ack,
  output logic [DIR_WIDTH-1:0] access_rdata,

  output logic                 empty
);

  localparam int WORD_W = ROW_W - 1;

  logic                           lookup_valid;
  logic [ROW_W-1:0]               lookup_row;
  logic [7:0]                     lookup_value;
  logic                           access_last;
  logic                           access_bank;
  logic                           stall;
  logic                           capture;
  logic                           load;
  logic                           read_needed;
  logic [ROW_W-1:0]               ram_row;
  logic                           ram_write;
  logic [1:0]                     ram_enable;
  logic [1:0][DIR_WIDTH-1:0]      ram_read_data;
  logic [DIR_WIDTH-1:0]           lookup_data;

  // lookup control
  // a register access holds the lookup on its own edge and on the next, which re-reads
  // the held row, so that no stage ever captures the register word
  assign stall = access_req | access_last;
  assign capture = lookup_valid & (!entry_valid | entry_take) & !stall;
  assign load = head_valid & (!lookup_valid | capture) & !stall;
  assign head_pop = load;

  // macro port
  always_comb begin
    if (access_req) begin
      ram_row = access_row;
    end else if (load) begin
      ram_row = head_row;
    end else begin
      ram_row = lookup_row;
    end
  end

  assign read_needed = access_req | load | (lookup_valid & !capture);
  assign ram_write = access_req & access_we;
  assign ram_enable[0] = read_needed & !ram_row[ROW_W-1];
  assign ram_enable[1] = read_needed & ram_row[ROW_W-1];

  sram_2048x39 u_bank_0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_row[WORD_W-1:0]),
    .write_data (access_wdata),
    .read_data  (ram_read_data[0])
  );

  sram_2048x39 u_bank_1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_row[WORD_W-1:0]),
    .write_data (access_wdata),
    .read_data  (ram_read_data[1])
  );

  assign lookup_data = ram_read_data[lookup_row[ROW_W-1]];

  // stage state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      entry_valid <= 1'b0;
      access_last <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      lookup_valid <= load | (lookup_valid & !capture);
      entry_valid <= capture | (entry_valid & !entry_take);
      access_last <= access_req;
      access_ack <= access_last;
    end
  end

  // stage data
  always_ff @(posedge clk) begin
    if (load) begin
      lookup_row <= head_row;
      lookup_value <= head_value;
    end
    if (capture) begin
      entry <= lookup_data;
      entry_value <= lookup_value;
    end
    if (access_req) begin
      access_bank <= access_row[ROW_W-1];
    end
    if (access_last) begin
      access_rdata <= ram_read_data[access_bank];
    end
  end

  assign empty = !lookup_valid & !entry_valid;

endmodule
