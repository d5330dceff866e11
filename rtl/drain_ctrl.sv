module drain_ctrl
  import spmm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // port
  input  logic                        drain_start,
  output logic                        drain_valid,
  output logic [SUM_W-1:0]            drain_data,
  input  logic                        drain_ready,
  output logic                        drain_idle,

  // accumulator register access
  input  logic                        access_valid,
  input  logic                        access_write,
  input  logic [LBLK_W-1:0]           access_word,
  input  logic [3:0]                  access_lane,
  input  logic [SUM_W-1:0]            access_data,

  // bank operations
  output logic [ACC_BANKS-1:0]        control_valid,
  output logic [LBLK_W-1:0]           control_word,
  output logic                        control_clear,
  output logic                        control_write,
  output logic                        control_half,
  output logic                        control_report,
  output logic [SUM_W-1:0]            control_data,
  input  logic [ACC_BANKS*2*SUM_W-1:0] report_words,
  output logic [2*SUM_W-1:0]          collected_word,

  // state
  input  logic                        work_busy,
  input  logic                        access_busy,
  output logic                        clearing,
  output logic                        draining,
  output logic                        work_idle
);

  localparam int BANK_W = 3;
  localparam int INDEX_W = LBLK_W + BANK_W;
  localparam int FIFO_DEPTH = 3;

  logic                      start;
  logic [LBLK_W-1:0]         clear_word;
  logic [INDEX_W-1:0]        read_index;
  logic                      issued_all;
  logic                      issue;
  logic                      in_dist;
  logic                      in_read;
  logic [1:0]                reserved;
  logic                      finished;
  logic [2*SUM_W-1:0]        fifo [FIFO_DEPTH];
  logic [1:0]                fifo_write;
  logic [1:0]                fifo_read;
  logic [1:0]                fifo_count;
  logic                      half;
  logic                      port_free;
  logic                      port_take;
  logic                      pop;
  logic [2*SUM_W-1:0]        head;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      start <= 1'b0;
    else
      start <= drain_start;
  end

  // clear every word after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + LBLK_W'(1);
      if (clear_word == LBLK_W'(ACC_WORDS - 1))
        clearing <= 1'b0;
    end
  end

  // drain reads in local order, each issued only while a fifo entry is free for its word
  assign issue = draining && !issued_all && reserved != 2'(FIFO_DEPTH);
  assign finished = draining && issued_all && reserved == 2'd0 && !drain_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      issued_all <= 1'b0;
      read_index <= '0;
      in_dist <= 1'b0;
      in_read <= 1'b0;
      reserved <= '0;
    end else begin
      if (start)
        draining <= 1'b1;
      else if (finished)
        draining <= 1'b0;
      if (issue)
        read_index <= read_index + INDEX_W'(1);
      if (issue && read_index == '1)
        issued_all <= 1'b1;
      else if (finished)
        issued_all <= 1'b0;
      in_dist <= issue;
      in_read <= in_dist;
      reserved <= reserved + 2'(issue) - 2'(pop);
    end
  end

  // bank operations
  always_comb begin
    control_valid = '0;
    control_word = access_word;
    control_clear = 1'b0;
    control_write = access_write;
    control_half = access_lane[0];
    control_report = !access_write;
    control_data = access_data;
    if (clearing) begin
      control_valid = '1;
      control_word = clear_word;
      control_clear = 1'b1;
      control_write = 1'b0;
      control_report = 1'b0;
    end else if (draining) begin
      control_valid[read_index[BANK_W-1:0]] = issue;
      control_word = read_index[INDEX_W-1:BANK_W];
      control_clear = 1'b1;
      control_write = 1'b0;
      control_report = 1'b1;
    end else begin
      control_valid[access_lane[3:1]] = access_valid;
    end
  end

  always_comb begin
    collected_word = '0;
    for (int bank = 0; bank < ACC_BANKS; bank++)
      collected_word = collected_word | report_words[2*SUM_W*bank +: 2*SUM_W];
  end

  // sum fifo
  always_ff @(posedge clk) begin
    if (in_read)
      fifo[fifo_write] <= collected_word;
  end

  always_comb begin
    case (fifo_read)
      2'd0: head = fifo[0];
      2'd1: head = fifo[1];
      default: head = fifo[2];
    endcase
  end
  assign port_free = !drain_valid || drain_ready;
  assign port_take = port_free && fifo_count != 2'd0;
  assign pop = port_take && half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      half <= 1'b0;
    end else begin
      if (in_read)
        fifo_write <= fifo_write == 2'(FIFO_DEPTH - 1) ? 2'd0 : fifo_write + 2'd1;
      if (pop)
        fifo_read <= fifo_read == 2'(FIFO_DEPTH - 1) ? 2'd0 : fifo_read + 2'd1;
      fifo_count <= fifo_count + 2'(in_read) - 2'(pop);
      if (port_take)
        half <= !half;
    end
  end

  // port register, drain_ready is registered in the top
  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_valid <= 1'b0;
    else if (port_free)
      drain_valid <= port_take;
  end

  always_ff @(posedge clk) begin
    if (port_take)
      drain_data <= half ? head[2*SUM_W-1:SUM_W] : head[SUM_W-1:0];
  end

  // idle flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_idle <= 1'b0;
      drain_idle <= 1'b0;
    end else begin
      work_idle <= !(work_busy || clearing || draining);
      drain_idle <= !(work_busy || access_busy || clearing || draining);
    end
  end

endmodule
