module fabric_in
  import spmm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // fabric port
  input  logic             fab_in_valid,
  output logic             fab_in_ready,
  input  logic [31:0]      fab_in_data,
  input  logic [4:0]       fab_in_color,

  // colors and tile state
  input  logic [4:0]       color_act,
  input  logic [4:0]       color_drain,
  input  logic             clearing,
  input  logic             drain_done,
  output logic             drain_request,
  output logic             draining,

  // activations to the directory
  output logic             head_valid,
  output logic [ROW_W-1:0] head_row,
  output logic [7:0]       head_value,
  input  logic             head_pop,

  // counter events
  output logic             act_accepted,
  output logic             wavelet_dropped
);

  logic                  ready;
  logic                  accept;
  logic                  is_act;
  logic                  is_drain;
  logic                  push;
  logic                  draining_next;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  write_ptr;
  logic                  read_ptr;
  logic [1:0][ROW_W-1:0] entry_row;
  logic [1:0][7:0]       entry_value;

  // color decode
  assign fab_in_ready = ready & rst_n;
  assign accept = fab_in_valid & fab_in_ready;
  assign is_act = fab_in_color == color_act;
  assign is_drain = (fab_in_color == color_drain) & !is_act;
  assign push = accept & is_act;

  // drain hold
  assign draining_next = draining ? !drain_done : (accept & is_drain);

  // skid state
  assign count_next = count + {1'b0, push} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      ready <= 1'b0;
      draining <= 1'b0;
      drain_request <= 1'b0;
      act_accepted <= 1'b0;
      wavelet_dropped <= 1'b0;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ head_pop;
      ready <= (count_next != 2'd2) & !draining_next & !clearing;
      draining <= draining_next;
      drain_request <= accept & is_drain;
      act_accepted <= push;
      wavelet_dropped <= accept & !is_act & !is_drain;
    end
  end

  // skid entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_row[write_ptr] <= fab_in_data[8 +: ROW_W];
      entry_value[write_ptr] <= fab_in_data[7:0];
    end
  end

  assign head_valid = count != 2'd0;
  assign head_row = entry_row[read_ptr];
  assign head_value = entry_value[read_ptr];

endmodule
