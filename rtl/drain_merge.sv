module drain_merge
  import spmm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // partitions
  output logic                        drain_start,
  input  logic [PARTS-1:0]            drain_valid,
  input  logic [PARTS-1:0][SUM_W-1:0] drain_data,
  output logic [PARTS-1:0]            drain_ready,
  input  logic [PARTS-1:0]            drain_idle,

  // tile state
  input  logic                        drain_request,
  input  logic                        front_empty,
  input  logic                        credits_full,
  input  logic                        crossbar_empty,
  input  logic [4:0]                  color_out,
  output logic                        drain_done,
  output logic                        clearing,
  output logic                        quiet,

  // fabric port
  output logic                        fab_out_valid,
  input  logic                        fab_out_ready,
  output logic [SUM_W-1:0]            fab_out_data,
  output logic [4:0]                  fab_out_color
);

  localparam int COUNT_W = 13;
  localparam int RUN_W = 4;

  // a bundle between the crossbar output register and a partition's idle flag shows in
  // neither for a few cycles, so a drain starts only after a run of quiet cycles
  localparam logic [RUN_W-1:0] DRAIN_RUN = 4'd8;

  // the partitions leave reset two cycles after the top and their idle flag lags behind
  // that, so the clear waits for a longer run than a drain
  localparam logic [RUN_W-1:0] CLEAR_RUN = 4'd15;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    STREAM
  } drain_state_t;

  logic                               link_rst_n;
  logic [PARTS-1:0]                   idle;
  logic [RUN_W-1:0]                   quiet_run;
  drain_state_t                       state;
  logic                               settled;
  logic [COUNT_W-1:0]                 moved;
  logic [1:0]                         source;
  logic                               all_moved;
  logic                               out_valid;
  logic [SUM_W-1:0]                   out_data;
  logic [4:0]                         out_color;
  logic                               out_free;
  logic                               port_valid;
  logic                               port_free;
  logic                               port_ready;
  logic                               port_push;
  logic                               spare_valid;
  logic                               spare_valid_next;
  logic [SUM_W-1:0]                   spare_data;
  logic [4:0]                         spare_color;
  logic                               pop;
  logic                               stream_end;
  logic [PARTS-1:0]                   skid_push;
  logic [PARTS-1:0]                   skid_pop;
  logic [PARTS-1:0][1:0]              skid_count;
  logic [PARTS-1:0][1:0]              skid_count_next;
  logic [PARTS-1:0]                   skid_write_ptr;
  logic [PARTS-1:0]                   skid_read_ptr;
  logic [PARTS-1:0][1:0][SUM_W-1:0]   skid_data;
  logic [PARTS-1:0][SUM_W-1:0]        skid_head;

  // quiet run and accumulator clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= '0;
      quiet <= 1'b0;
      quiet_run <= '0;
      clearing <= 1'b1;
    end else begin
      idle <= drain_idle;
      quiet <= front_empty & credits_full & crossbar_empty & (idle == '1);
      if (!quiet | drain_request) begin
        quiet_run <= '0;
      end else if (quiet_run != '1) begin
        quiet_run <= quiet_run + 1'b1;
      end
      if (quiet_run == CLEAR_RUN) begin
        clearing <= 1'b0;
      end
    end
  end

  // the drain logic stays in reset until the clear has finished
  assign link_rst_n = rst_n & !clearing;

  // sum order, 16 from each partition in turn, 4096 in all
  assign settled = quiet_run >= DRAIN_RUN;
  assign source = moved[5:4];
  assign all_moved = moved[COUNT_W-1];
  assign out_free = !out_valid | port_ready;
  assign pop = (state == STREAM) & !all_moved & (skid_count[source] != 2'd0) & out_free;

  // the drain ends once the last sum has left the port stage
  assign stream_end = all_moved & !out_valid & !port_valid & !spare_valid;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      state <= IDLE;
      drain_start <= 1'b0;
      drain_done <= 1'b0;
      moved <= '0;
      out_valid <= 1'b0;
    end else begin
      drain_start <= (state == SETTLE) & settled;
      drain_done <= (state == STREAM) & stream_end;
      out_valid <= pop | (out_valid & !port_ready);
      case (state)
        IDLE: begin
          if (drain_request) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (settled) begin
            state <= STREAM;
            moved <= '0;
          end
        end
        default: begin
          if (pop) begin
            moved <= moved + 1'b1;
          end
          if (stream_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // partition skids
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      skid_push[p] = drain_valid[p] & drain_ready[p];
      skid_pop[p] = pop & (source == 2'(p));
      skid_count_next[p] = skid_count[p] + {1'b0, skid_push[p]} - {1'b0, skid_pop[p]};
      skid_head[p] = skid_data[p][skid_read_ptr[p]];
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      skid_count <= '0;
      skid_write_ptr <= '0;
      skid_read_ptr <= '0;
      drain_ready <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        skid_count[p] <= skid_count_next[p];
        skid_write_ptr[p] <= skid_write_ptr[p] ^ skid_push[p];
        skid_read_ptr[p] <= skid_read_ptr[p] ^ skid_pop[p];
        drain_ready[p] <= skid_count_next[p] != 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (skid_push[p]) begin
        skid_data[p][skid_write_ptr[p]] <= drain_data[p];
      end
    end
  end

  // output register
  // it loads whenever it is free, so that its enable does not wait for the pop
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_head[source];
      out_color <= color_out;
    end
  end

  // port stage
  // only these registers see fab_out_ready, so that they can stand by the west-edge
  // port; the drain side moves a sum on the registered port_ready, and the spare entry
  // keeps the one sum that can arrive in the cycle after the port is held
  assign port_push = out_valid & !spare_valid;
  assign port_free = !port_valid | fab_out_ready;

  always_comb begin
    spare_valid_next = spare_valid;
    if (port_free) begin
      spare_valid_next = 1'b0;
    end else if (port_push) begin
      spare_valid_next = 1'b1;
    end
  end

  // port_ready is always the inverse of spare_valid; it is a flop of its own so that
  // the wire to the drain side starts from one load instead of the port's muxes
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      port_valid <= 1'b0;
      spare_valid <= 1'b0;
      port_ready <= 1'b1;
    end else begin
      if (port_free) begin
        port_valid <= spare_valid | port_push;
      end
      spare_valid <= spare_valid_next;
      port_ready <= !spare_valid_next;
    end
  end

  // the spare entry takes every sum that moves, so that its load does not wait for
  // fab_out_ready; spare_valid alone says whether it holds one
  always_ff @(posedge clk) begin
    if (port_push) begin
      spare_data <= out_data;
      spare_color <= out_color;
    end
    if (port_free) begin
      fab_out_data <= spare_valid ? spare_data : out_data;
      fab_out_color <= spare_valid ? spare_color : out_color;
    end
  end

  assign fab_out_valid = port_valid & rst_n;

endmodule
