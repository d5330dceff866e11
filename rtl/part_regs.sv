module part_regs
  import spmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // port
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [PADDR_W-1:0]  reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // header and value macros
  output logic                header_access,
  output logic                value_access_even,
  output logic                value_access_odd,
  output logic                memory_write,
  output logic [7:0]          header_address,
  output logic [7:0]          value_address,
  output logic [63:0]         header_data,
  output logic [127:0]        value_data,
  input  logic [63:0]         header_word,
  input  logic [127:0]        even_word,
  input  logic [127:0]        odd_word,
  output logic                access_hold,

  // accumulators
  output logic                acc_slot_req,
  input  logic                acc_slot,
  output logic                acc_access_valid,
  output logic                acc_access_write,
  output logic [LBLK_W-1:0]   acc_access_word,
  output logic [3:0]          acc_access_lane,
  output logic [SUM_W-1:0]    acc_access_data,
  input  logic [2*SUM_W-1:0]  collected_word,

  // status
  input  logic                clearing,
  input  logic                draining,
  input  logic                work_idle,
  output logic                busy
);

  typedef enum logic [2:0] {
    IDLE,
    MEMORY_ACCESS,
    MEMORY_REREAD,
    ACC_WAIT,
    ACC_SLOT,
    ACC_DIST,
    ACC_READ
  } state_t;

  state_t             state;
  logic               request;
  logic               request_write;
  logic [PADDR_W-1:0] request_address;
  logic [31:0]        request_data;
  logic               slot;
  logic               held_write;
  logic [10:0]        held_address;
  logic [31:0]        held_data;
  logic               held_header;
  logic [31:0]        stage [3];

  logic               target_status;
  logic               target_stage;
  logic               target_acc;
  logic               target_header;
  logic               target_value;
  logic               request_memory;
  logic               stage_write;
  logic [1:0]         stage_index;
  logic               acc_blocked;
  logic               respond;
  logic [31:0]        response;
  logic [31:0]        header_read;
  logic [127:0]       value_word;
  logic [31:0]        value_read;
  logic [31:0]        acc_read;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      slot <= 1'b0;
    end else begin
      request <= reg_req;
      slot <= acc_slot;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_we;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  // decode
  assign target_status = request_address == PREG_STATUS;
  assign target_stage = request_address[PADDR_W-1:2] == '0 && request_address[1:0] != 2'd0;
  assign target_acc = request_address[PADDR_W-1:10] == PREG_ACC_BASE[PADDR_W-1:10];
  assign target_header = request_address[PADDR_W-1:9] == PREG_HDR_BASE[PADDR_W-1:9];
  assign target_value = request_address[PADDR_W-1:11] == PREG_VAL_BASE[PADDR_W-1:11];

  // only the last part of a wide word reaches the macro, the others load a staging register
  always_comb begin
    stage_write = 1'b0;
    stage_index = request_address[1:0];
    request_memory = 1'b0;
    if (target_stage) begin
      stage_write = request_write;
      stage_index = request_address[1:0] - 2'd1;
    end else if (target_header) begin
      stage_write = request_write && !request_address[0];
      stage_index = 2'd0;
      request_memory = !stage_write;
    end else if (target_value) begin
      stage_write = request_write && request_address[1:0] != 2'd3;
      request_memory = !stage_write;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && request && stage_write)
      stage[stage_index] <= request_data;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      held_write <= request_write;
      held_address <= request_address[10:0];
      held_data <= request_data;
      held_header <= target_header;
    end
  end

  // sequence
  assign acc_blocked = clearing || draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acc_slot_req <= 1'b0;
    end else begin
      acc_slot_req <= state == ACC_WAIT && !acc_blocked;
      case (state)
        IDLE: begin
          if (request && request_memory)
            state <= MEMORY_ACCESS;
          else if (request && target_acc)
            state <= ACC_WAIT;
        end
        MEMORY_ACCESS:
          state <= MEMORY_REREAD;
        MEMORY_REREAD:
          state <= IDLE;
        ACC_WAIT: begin
          if (!acc_blocked)
            state <= ACC_SLOT;
        end
        ACC_SLOT: begin
          if (slot)
            state <= acc_blocked ? ACC_WAIT : ACC_DIST;
        end
        ACC_DIST:
          state <= ACC_READ;
        default:
          state <= IDLE;
      endcase
    end
  end

  // macro access, then a re-read of the held address while the front end stays stopped
  assign access_hold = (state == IDLE && request && request_memory) || state == MEMORY_ACCESS;
  assign header_access = state == MEMORY_ACCESS && held_header;
  assign value_access_even = state == MEMORY_ACCESS && !held_header && !held_address[2];
  assign value_access_odd = state == MEMORY_ACCESS && !held_header && held_address[2];
  assign memory_write = held_write;
  assign header_address = held_address[8:1];
  assign value_address = held_address[10:3];
  assign header_data = {8'h00, held_data[23:0], 8'h00, stage[0][23:0]};
  assign value_data = {held_data, stage[2], stage[1], stage[0]};

  // accumulator access in the granted slot, unless a drain has started meanwhile
  assign acc_access_valid = state == ACC_SLOT && slot && !acc_blocked;
  assign acc_access_write = held_write;
  assign acc_access_word = held_address[9:4];
  assign acc_access_lane = held_address[3:0];
  assign acc_access_data = held_data;

  // response
  assign header_read = (held_address[0] ? header_word[63:32] : header_word[31:0]) & 32'h00FF_FFFF;
  assign value_word = held_address[2] ? odd_word : even_word;
  assign value_read = value_word[32*held_address[1:0] +: 32];
  assign acc_read = held_address[0] ? collected_word[2*SUM_W-1:SUM_W] : collected_word[SUM_W-1:0];

  always_comb begin
    respond = 1'b0;
    response = '0;
    case (state)
      IDLE: begin
        respond = request && !request_memory && !target_acc;
        if (target_status && !request_write)
          response = {29'd0, draining, clearing, work_idle};
      end
      MEMORY_REREAD: begin
        respond = 1'b1;
        if (!held_write)
          response = held_header ? header_read : value_read;
      end
      ACC_READ: begin
        respond = 1'b1;
        if (!held_write)
          response = acc_read;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= respond;
  end

  always_ff @(posedge clk) begin
    if (respond)
      reg_rdata <= response;
  end

  assign busy = request || state != IDLE;

endmodule
