module cfg_bridge_core
  import spmm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clearing,

  // crossing from the config half
  input  logic                   request,
  input  logic                   held_we,
  input  logic [ADDR_W-1:0]      held_addr,
  input  logic [31:0]            held_wdata,
  output logic                   core_ack,
  output logic                   core_busy,
  output logic [31:0]            core_rdata,
  output logic                   replay,

  // access fields shared by every target
  output logic                   access_we,
  output logic [ADDR_W-1:0]      access_addr,
  output logic [31:0]            access_wdata,

  // tile registers
  output logic                   tile_req,
  input  logic                   tile_ack,
  input  logic [31:0]            tile_rdata,

  // directory
  output logic                   dir_req,
  input  logic                   dir_ack,
  input  logic [31:0]            dir_rdata,

  // partitions
  output logic [PARTS-1:0]       reg_req,
  input  logic [PARTS-1:0]       reg_ack,
  input  logic [PARTS-1:0][31:0] reg_rdata
);

  localparam logic [1:0] PART_SPACE = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    DONE
  } bridge_state_t;

  bridge_state_t    state;
  bridge_state_t    state_next;
  logic             request_sync;
  logic             start;
  logic             is_tile;
  logic             is_dir;
  logic             is_part;
  logic [1:0]       part_index;
  logic [PARTS-1:0] part_select;
  logic             mapped;
  logic             wait_tile;
  logic             wait_dir;
  logic [PARTS-1:0] wait_part;
  logic             finish;
  logic [31:0]      finish_data;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // address decode
  assign is_tile = access_addr[ADDR_W-1:3] == '0;
  assign is_dir = access_addr[ADDR_W-1:ROW_W] == DIR_BASE[ADDR_W-1:ROW_W];
  assign is_part = access_addr[ADDR_W-1:ADDR_W-2] == PART_SPACE;
  assign part_index = access_addr[PADDR_W +: 2];
  assign mapped = is_tile | is_dir | is_part;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      part_select[p] = is_part & (part_index == 2'(p));
    end
  end

  // completion
  assign finish = (wait_tile & tile_ack) | (wait_dir & dir_ack) | ((wait_part & reg_ack) != '0);

  always_comb begin
    finish_data = '0;
    if (wait_tile) begin
      finish_data = tile_rdata;
    end
    if (wait_dir) begin
      finish_data = dir_rdata;
    end
    for (int p = 0; p < PARTS; p++) begin
      if (wait_part[p]) begin
        finish_data = reg_rdata[p];
      end
    end
  end

  // sequence
  // a request that is still held after a core reset starts again once the clear has
  // finished, which gives the one acknowledge that the config half waits for
  assign start = request_sync & !clearing;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        state_next = mapped ? WAIT : DONE;
      end
      WAIT: begin
        if (finish) begin
          state_next = DONE;
        end
      end
      default: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // a request still held when a core reset ends was taken before or during the
  // reset, and its access keeps the settings from before it until it falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay <= request_sync;
    end else if (!request_sync) begin
      replay <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
      core_busy <= 1'b1;
      tile_req <= 1'b0;
      dir_req <= 1'b0;
      reg_req <= '0;
      wait_tile <= 1'b0;
      wait_dir <= 1'b0;
      wait_part <= '0;
    end else begin
      state <= state_next;
      core_ack <= state_next == DONE;
      core_busy <= clearing | (state_next != IDLE);
      tile_req <= (state == ISSUE) & is_tile;
      dir_req <= (state == ISSUE) & is_dir;
      reg_req <= (state == ISSUE) ? part_select : '0;
      if (state == ISSUE) begin
        wait_tile <= is_tile;
        wait_dir <= is_dir;
        wait_part <= part_select;
      end else if (finish) begin
        wait_tile <= 1'b0;
        wait_dir <= 1'b0;
        wait_part <= '0;
      end
    end
  end

  // access fields, taken from the held request when it starts
  always_ff @(posedge clk) begin
    if ((state == IDLE) & start) begin
      access_we <= held_we;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
    if ((state == ISSUE) & !mapped) begin
      core_rdata <= '0;
    end else if (finish) begin
      core_rdata <= finish_data;
    end
  end

endmodule
