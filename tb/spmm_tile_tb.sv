`timescale 1ns/1ps

module spmm_tile_tb;
  import spmm_pkg::*;

  localparam int COLUMNS = ROWS;
  localparam int LOAD_MAX = 4096;
  localparam int STREAM_MAX = 16384;
  localparam int SCRIPT_MAX = 1024;
  localparam int SUMS_MAX = 1 + 2 * COLUMNS + 16;
  localparam int CFG_LIMIT = 20000;
  localparam int STALL_LIMIT = 50000;
  localparam int CLEAR_CYCLES = 64;
  localparam int CORE_RESET_ALLOWANCE = 3;
  localparam int CFG_RESET_ALLOWANCE = 2;
  localparam int SHORT_RESET_EDGES = 2;
  localparam int SHORT_PULSES = 4;
  localparam real WATCHDOG_NS = 3.0e6;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam real CFG_DRIVE_NS = 1.0;
  localparam real MACS_TARGET = 64.0;
  localparam real MACS_TOLERANCE = 0.1;
  localparam real BUNDLES_TARGET = 0.98;
  localparam logic [31:0] COLORS_DEFAULT = 32'h0001_1F00;
  localparam logic [31:0] ID_RELEASE = 32'h0002_0410;
  localparam logic [17:0] STALL_COUNT_ADDRESS = 18'h00007;
  localparam int RECOLOR_MARGIN = 256;

  // stream entry kinds
  localparam int KIND_ACT = 0;
  localparam int KIND_OTHER = 1;
  localparam int KIND_DRAIN = 2;
  localparam int KIND_COLORS = 3;
  localparam int KIND_MARK = 4;
  localparam int KIND_SCRIPT = 5;

  // random streams
  localparam int RNG_DATA = 0;
  localparam int RNG_READY = 1;
  localparam int RNG_CFG = 2;
  localparam int RNG_RUN = 3;

  // fab_out_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_ALTERNATE = 3;

  // quiet sums of the shared image and its hot row
  localparam int QUIET_FIRST = 16 * 252;
  localparam int HOT_ROW = 4095;

  logic clk;
  logic rst_n;
  logic fab_in_valid;
  logic fab_in_ready;
  logic [31:0] fab_in_data;
  logic [4:0] fab_in_color;
  logic fab_out_valid;
  logic fab_out_ready;
  logic [31:0] fab_out_data;
  logic [4:0] fab_out_color;
  logic cfg_clk;
  logic cfg_rst_n;
  logic cfg_req;
  logic cfg_we;
  logic [ADDR_W-1:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  spmm_tile dut (.*);

  // run control
  string test;
  int seed;
  int errors;
  real period_ns;
  real drive_ns;
  logic [31:0] rng_state [4];

  // case files
  logic [51:0] load_mem [LOAD_MAX];
  logic [23:0] stream_mem [STREAM_MAX];
  logic [119:0] script_mem [SCRIPT_MAX];
  logic [31:0] sums_mem [SUMS_MAX];
  int load_count;
  int stream_count;
  int script_count;
  int vector_count;
  int script_pos;
  int blocks_of_row [ROWS];
  logic [6:0] high_of_row [ROWS];

  // core domain, kept by the monitors
  int cycle;
  int core_low_edges;
  bit core_checked;
  int release_cycle;
  real release_time;
  int in_count;
  bit drain_open;
  int drains_started;
  int drains_done;
  int out_index;
  int out_vector;
  int last_sum_cycle;
  bit out_held;
  logic [31:0] held_data;
  logic [4:0] held_color;
  int sum_errors;
  logic [31:0] stall_edges;
  bit stall_armed;
  int valid_low_edges;

  // config domain, kept by the monitor
  int cfg_low_edges;
  bit cfg_checked;
  bit req_seen;
  bit ack_seen;
  logic [31:0] rdata_seen;
  int acks_in_request;

  // colors in force, as the bench sees them
  logic [4:0] colors_act;
  logic [4:0] colors_drain;
  logic [4:0] colors_out;

  // a write of COLORS.OUT from its request until a sum carries it
  bit recolor_open;
  int recolors;
  bit recolor_acked;
  bit recolor_binding;
  logic [4:0] recolor_before;
  logic [4:0] recolor_after;

  // stream driver
  bit stop_stream;
  bit playing;
  int next_vector;
  int drain_vector;
  int acts_accepted;
  int act_cycle [STREAM_MAX];
  int act_row [STREAM_MAX];
  real act_time [STREAM_MAX];
  int gap_percent;
  int mark_acts [8];
  bit mark_seen [8];
  int hot_accepted;

  // expected sums beyond the case file
  bit override_valid [COLUMNS];
  logic [31:0] override_value [COLUMNS];
  int series_column;
  logic [31:0] series_base;
  logic [31:0] series_step;
  int series_low;
  int series_high;

  // register master
  bit cfg_reading;
  bit cfg_late_scramble;
  int cfg_wait_max;
  int acc_wait_max;
  real cfg_ack_time;
  int acts_at_req;
  int acts_at_ack;
  int hot_at_ack;
  logic [31:0] stalls_at_req;
  logic [31:0] stalls_at_ack;
  int stall_exact_reads;
  int stall_window_reads;

  // fab_out_ready driver
  int ready_mode;
  bit ready_hold;
  int stall_left;

  // clocks

  initial begin
    clk = 0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 5.0;
    forever begin
      #(period_ns - $floor(period_ns * 500.0) / 1000.0) clk = 1;
      #($floor(period_ns * 500.0) / 1000.0) clk = 0;
    end
  end

  initial begin
    cfg_clk = 0;
    #1.3;
    forever begin
      #(CFG_PERIOD_NS / 2.0) cfg_clk = 1;
      #(CFG_PERIOD_NS / 2.0) cfg_clk = 0;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    stop("watchdog: the run did not end");
  end

  // reporting

  function automatic void error(input string message);
    $display("error: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    errors++;
    if (errors >= 40) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic stop(input string message);
    $display("error: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    $display("BENCH FAIL");
    $finish;
  endtask

  // random numbers, one xorshift stream for each use so that runs repeat

  function automatic logic [31:0] random_word(input int which);
    logic [31:0] x;
    x = rng_state[which];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[which] = x;
    return x;
  endfunction

  function automatic int random_below(input int which, input int limit);
    logic [31:0] word;
    word = random_word(which);
    return int'(word % limit);
  endfunction

  // address helpers

  function automatic logic [17:0] acc_address(input int column);
    int cblk;
    cblk = column / LANES;
    return 18'h20000 + 18'(32'h4000 * (cblk % PARTS)) + 18'h400 + 18'(LANES * (cblk / PARTS) + column % LANES);
  endfunction

  function automatic logic [17:0] part_address(input int part, input int offset);
    return 18'h20000 + 18'(32'h4000 * part + offset);
  endfunction

  function automatic bit is_acc(input logic [17:0] address);
    return address >= 18'h20000 && address < 18'h30000 && address[13:10] == 4'b0001;
  endfunction

  function automatic bit is_header(input logic [17:0] address);
    return address >= 18'h20000 && address < 18'h30000 && address[13:9] == 5'b00100;
  endfunction

  function automatic bit is_directory(input logic [17:0] address);
    return address >= DIR_BASE && address < DIR_BASE + 18'(ROWS);
  endfunction

  function automatic int row_of(input logic [17:0] address);
    return int'(address) - int'(DIR_BASE);
  endfunction

  function automatic logic [31:0] colors_word(input logic [4:0] act, input logic [4:0] drain, input logic [4:0] out);
    return {11'b0, out, 3'b0, drain, 3'b0, act};
  endfunction

  function automatic bit in_series(input logic [31:0] seen, input logic [31:0] base, input logic [31:0] step,
                                   input int low, input int high);
    for (int k = low; k <= high; k++) begin
      if (seen == base + step * 32'(k)) return 1;
    end
    return 0;
  endfunction

  // core domain monitor, on the values before each clk edge

  function automatic void check_sum(input int vector, input int column, input logic [31:0] seen);
    logic [31:0] expected;
    if (column == series_column) begin
      for (int k = series_low; k <= series_high; k++) begin
        if (seen == series_base + series_step * 32'(k))
          $display("sum %0d: the accumulator write was followed by %0d of its %0d updates", column, k, series_high);
      end
      if (!in_series(seen, series_base, series_step, series_low, series_high)) begin
        sum_errors++;
        error($sformatf("sum %0d: %h is not %h plus %0d to %0d times %h", column, seen, series_base,
                        series_low, series_high, series_step));
      end
      return;
    end
    expected = override_valid[column] ? override_value[column] : sums_mem[1 + COLUMNS * vector + column];
    if (seen !== expected) begin
      sum_errors++;
      if (sum_errors <= 8) error($sformatf("sum %0d of vector %0d: expected %h, seen %h", column, vector, expected, seen));
    end
  endfunction

  wire core_in_reset = !rst_n && core_low_edges >= CORE_RESET_ALLOWANCE;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    if (core_in_reset) core_checked <= 1;
    if (rst_n && core_low_edges > 0) begin
      release_cycle <= cycle;
      release_time <= $realtime;
    end

    if (core_checked) begin
      if ($isunknown({fab_in_ready, fab_out_valid})) error("fab_in_ready or fab_out_valid unknown");
      if (core_in_reset && (fab_in_ready || fab_out_valid)) error("fabric port open while the core reset is asserted");
      if (rst_n && cycle - release_cycle <= CLEAR_CYCLES && fab_in_ready)
        error("fab_in_ready high during the accumulator clear");
      if (drain_open && fab_in_ready) error("fab_in_ready high during a drain");
      if (fab_in_valid && fab_in_ready) begin
        in_count <= in_count + 1;
        if (fab_in_color == colors_drain && fab_in_color != colors_act) begin
          drain_open <= 1;
          drains_started <= drains_started + 1;
          out_index <= 0;
          out_vector <= drain_vector;
        end
      end

      if (fab_out_valid && !drain_open) error("fab_out_valid outside a drain");
      if (out_held && rst_n && (!fab_out_valid || fab_out_data !== held_data || fab_out_color !== held_color))
        error("fab_out_valid or fab_out_data changed while fab_out_ready was low");
      if (fab_out_valid && $isunknown({fab_out_data, fab_out_color})) error("fab_out_data or fab_out_color unknown");
      if (fab_out_valid && fab_out_color !== colors_out
          && !(recolor_open && (fab_out_color === recolor_before || fab_out_color === recolor_after)))
        error($sformatf("fab_out_color %0d, COLORS.OUT is %0d", fab_out_color, colors_out));
      if (fab_out_valid && fab_out_ready && drain_open) begin
        check_sum(out_vector, out_index, fab_out_data);
        // once a sum has left with the new color, every later sum carries it
        if (recolor_open && fab_out_color === recolor_after) begin
          recolor_open = 0;
          colors_out = recolor_after;
        end
        out_index <= out_index + 1;
        if (out_index == COLUMNS - 1) begin
          if (recolor_open && recolor_binding) error("a write of COLORS.OUT during the drain reached none of its sums");
          if (recolor_acked) recolor_open = 0;
          drain_open <= 0;
          drains_done <= drains_done + 1;
          last_sum_cycle <= cycle;
        end
      end
    end
    out_held <= rst_n && fab_out_valid && !fab_out_ready;
    held_data <= fab_out_data;
    held_color <= fab_out_color;

    // a core reset discards the drain in progress
    if (core_in_reset) begin
      drain_open <= 0;
      drains_started <= drains_done;
    end

    // fab_in_valid through a reset and its clear
    if ((!rst_n || core_low_edges > 0 || cycle - release_cycle <= CLEAR_CYCLES) && !fab_in_valid)
      valid_low_edges <= valid_low_edges + 1;

    // stall edges, from fab_in_ready first high after the clear
    // the count is cleared at the pin, because the synchronized reset that follows clears the edges counted before it
    if (!rst_n) begin
      stall_edges <= 0;
      stall_armed <= 0;
    end else begin
      if (stall_armed && fab_in_valid && !fab_in_ready) stall_edges <= stall_edges + 1;
      if (fab_in_ready && core_low_edges == 0 && cycle - release_cycle > CLEAR_CYCLES) stall_armed <= 1;
    end
  end

  // config domain monitor, on the values before each cfg_clk edge

  wire cfg_in_reset = !cfg_rst_n && cfg_low_edges >= CFG_RESET_ALLOWANCE;

  always @(posedge cfg_clk) begin
    cfg_low_edges <= cfg_rst_n ? 0 : cfg_low_edges + 1;
    if (cfg_in_reset) cfg_checked <= 1;
    if (cfg_checked) begin
      if ($isunknown(cfg_ack)) begin
        error("cfg_ack unknown");
      end else begin
        if (cfg_in_reset && cfg_ack) error("cfg_ack high while the config reset is asserted");
        if (cfg_ack && !ack_seen && !req_seen) error("cfg_ack rose with no request");
        if (cfg_ack && !ack_seen && acks_in_request != 0) error("second cfg_ack for one request");
        if (!cfg_ack && ack_seen && req_seen && cfg_rst_n) error("cfg_ack fell while cfg_req was high");
        if (cfg_reading && cfg_ack && ack_seen && cfg_rst_n && cfg_rdata !== rdata_seen)
          error("cfg_rdata changed while cfg_ack was high");
        if (cfg_reading && cfg_ack && $isunknown(cfg_rdata)) error("cfg_rdata unknown while cfg_ack is high for a read");
      end
    end
    if (cfg_req && !req_seen) acks_in_request <= 0;
    else if (cfg_ack && !ack_seen) acks_in_request <= acks_in_request + 1;
    req_seen <= cfg_req;
    ack_seen <= cfg_ack;
    rdata_seen <= cfg_rdata;
  end

  // fab_out_ready

  initial begin
    fab_out_ready = 1;
    forever begin
      tick();
      if (ready_hold) begin
        fab_out_ready = 0;
      end else if (ready_mode == READY_RANDOM) begin
        fab_out_ready = random_below(RNG_READY, 2) == 0;
      end else if (ready_mode == READY_ALTERNATE) begin
        fab_out_ready = !fab_out_ready;
      end else if (ready_mode == READY_STALLS) begin
        if (stall_left > 0) begin
          stall_left--;
          fab_out_ready = 0;
        end else begin
          fab_out_ready = 1;
          if (random_below(RNG_READY, 64) == 0) stall_left = 20 + random_below(RNG_READY, 100);
        end
      end else begin
        fab_out_ready = 1;
      end
    end
  end

  // timing

  task automatic tick();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
  endtask

  // register master

  task automatic set_colors(input logic [31:0] word);
    colors_act = word[4:0];
    colors_drain = word[12:8];
    colors_out = word[20:16];
  endtask

  task automatic scramble_bus();
    logic [31:0] word;
    word = random_word(RNG_CFG);
    cfg_we = word[0];
    cfg_addr = word[31:14];
    cfg_wdata = random_word(RNG_CFG);
  endtask

  function automatic int bound_of(input logic [17:0] address);
    if (!is_acc(address)) return 8;
    return drain_open ? 0 : 10;
  endfunction

  task automatic cfg_access(input bit we, input logic [17:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, input int bound);
    int waited;
    cfg_tick();
    cfg_we = we;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1;
    cfg_reading = !we;
    acts_at_req = acts_accepted;
    stalls_at_req = stall_edges;
    if (we && address == REG_COLORS && data[20:16] != colors_out) begin
      recolor_before = colors_out;
      recolor_after = data[20:16];
      recolor_acked = 0;
      recolor_binding = drain_open && out_index < COLUMNS - RECOLOR_MARGIN;
      recolor_open = 1;
    end
    waited = 0;
    do begin
      cfg_tick();
      waited++;
      // the tile captured the request when it took it, so the bus is free from here on
      if (waited == 3 && !cfg_late_scramble) scramble_bus();
      if (waited > CFG_LIMIT) stop($sformatf("no cfg_ack for %s of %h", we ? "a write" : "a read", address));
    end while (!cfg_ack);
    rdata = cfg_rdata;
    cfg_ack_time = $realtime;
    acts_at_ack = acts_accepted;
    hot_at_ack = hot_accepted;
    stalls_at_ack = stall_edges;
    if (bound > 0 && waited > bound)
      error($sformatf("cfg_ack for %h after %0d cfg_clk cycles, bound %0d", address, waited, bound));
    if (bound > 0 && is_acc(address) && waited > acc_wait_max) acc_wait_max = waited;
    if (bound > 0 && !is_acc(address) && waited > cfg_wait_max) cfg_wait_max = waited;
    if (we && address == REG_COLORS) begin
      set_colors(data);
      recolor_acked = 1;
      if (!drain_open) recolor_open = 0;
    end
    cfg_req = 0;
    scramble_bus();
    waited = 0;
    do begin
      cfg_tick();
      if (++waited > CFG_LIMIT) stop($sformatf("cfg_ack stays high after the request for %h", address));
    end while (cfg_ack);
  endtask

  task automatic cfg_write(input logic [17:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1, address, data, unused, bound_of(address));
  endtask

  task automatic cfg_read(input logic [17:0] address, output logic [31:0] data);
    cfg_access(0, address, 0, data, bound_of(address));
  endtask

  task automatic cfg_expect(input logic [17:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] seen;
    cfg_read(address, seen);
    if ((seen & mask) !== (expected & mask))
      error($sformatf("register %h: expected %h (mask %h), read %h", address, expected, mask, seen));
  endtask

  // the read takes the count at one free edge of its access, so it is exact only when no edge of the access stalled
  task automatic stall_expect(input bit at_rest);
    logic [31:0] seen;
    cfg_read(STALL_COUNT_ADDRESS, seen);
    if (stalls_at_req == stalls_at_ack) begin
      stall_exact_reads++;
      if (seen !== stalls_at_ack)
        error($sformatf("STALL_COUNT read %0d, the ports stalled on %0d edges", seen, stalls_at_ack));
    end else begin
      stall_window_reads++;
      if (at_rest) error($sformatf("STALL_COUNT read at rest while %0d edges stalled", stalls_at_ack - stalls_at_req));
      if ($isunknown(seen) || seen - stalls_at_req > stalls_at_ack - stalls_at_req)
        error($sformatf("STALL_COUNT read %0d, the ports stalled on %0d to %0d edges during the read", seen,
                        stalls_at_req, stalls_at_ack));
    end
  endtask

  // case files

  task automatic read_case(input string image, input string name);
    string folder;
    folder = "tests/cases/";
    for (int i = 0; i < LOAD_MAX; i++) load_mem[i] = 0;
    for (int i = 0; i < STREAM_MAX; i++) stream_mem[i] = 0;
    for (int i = 0; i < SCRIPT_MAX; i++) script_mem[i] = 0;
    for (int i = 0; i < SUMS_MAX; i++) sums_mem[i] = 0;
    $readmemh({folder, image, "_load.hex"}, load_mem);
    $readmemh({folder, name, "_stream.hex"}, stream_mem);
    $readmemh({folder, name, "_sums.hex"}, sums_mem);
    if (name == "regmap") $readmemh({folder, name, "_script.hex"}, script_mem);
    load_count = int'(load_mem[0]);
    stream_count = int'(stream_mem[0]);
    script_count = int'(script_mem[0]);
    vector_count = int'(sums_mem[0]);
    if (load_count == 0 || stream_count == 0 || vector_count == 0 || (name == "regmap" && script_count == 0))
      stop($sformatf("case %s is empty or missing", name));
    if (load_count >= LOAD_MAX || stream_count >= STREAM_MAX || script_count >= SCRIPT_MAX || vector_count > 2)
      stop($sformatf("case %s is larger than the bench's arrays", name));
    $display("case %s: %0d loads, %0d stream entries, %0d vectors", name, load_count, stream_count, vector_count);
  endtask

  function automatic logic [17:0] load_address(input int i);
    return load_mem[1 + i][49:32];
  endfunction

  function automatic logic [31:0] load_data(input int i);
    return load_mem[1 + i][31:0];
  endfunction

  function automatic logic [31:0] loaded_contents(input int i);
    return is_header(load_address(i)) ? load_data(i) & 32'h00FF_FFFF : load_data(i);
  endfunction

  task automatic load_image();
    logic [6:0] high;
    high = 0;
    for (int row = 0; row < ROWS; row++) begin
      blocks_of_row[row] = 0;
      high_of_row[row] = 0;
    end
    for (int i = 0; i < load_count; i++) begin
      logic [17:0] address;
      address = load_address(i);
      if (address == REG_DIR_HIGH) high = load_data(i)[6:0];
      if (is_directory(address)) begin
        blocks_of_row[row_of(address)] = int'(load_data(i)[19:11]);
        high_of_row[row_of(address)] = high;
      end
      cfg_write(address, load_data(i));
    end
    tick();
  endtask

  // reads back loaded words, which no run changes
  task automatic check_loaded(input int samples);
    repeat (samples) begin
      int i;
      i = random_below(RNG_RUN, load_count);
      if (load_address(i) != REG_DIR_HIGH) cfg_expect(load_address(i), loaded_contents(i), 32'hFFFF_FFFF);
    end
  endtask

  // fabric input

  task automatic send(input logic [4:0] color, input logic [31:0] data, output bit taken);
    int target;
    int waited;
    fab_in_valid = 1;
    fab_in_color = color;
    fab_in_data = data;
    target = in_count + 1;
    waited = 0;
    taken = 0;
    while (!taken) begin
      tick();
      if (in_count >= target) taken = 1;
      else if (stop_stream) break;
      else if (++waited > STALL_LIMIT) stop("fab_in_ready stays low");
    end
  endtask

  task automatic wait_drains();
    int waited;
    waited = 0;
    while (drain_open || drains_done != drains_started) begin
      tick();
      if (++waited > 200000) stop("a drain does not end");
    end
  endtask

  task automatic wait_rest();
    logic [31:0] status;
    int polls;
    fab_in_valid = 0;
    wait_drains();
    ticks(32);
    polls = 0;
    do begin
      cfg_read(REG_STATUS, status);
      if (++polls > 200) stop("STATUS.BUSY stays high with no traffic");
    end while (status[2] || status[1]);
    tick();
  endtask

  task automatic run_script(input int steps);
    repeat (steps) begin
      logic [119:0] step;
      logic [17:0] address;
      step = script_mem[1 + script_pos];
      script_pos++;
      address = step[113:96];
      case (int'(step[119:116]))
        0: cfg_expect(address, step[63:32], step[31:0]);
        1: cfg_write(address, step[95:64]);
        2: stall_expect(1);
        default: stop($sformatf("script step %0d has kind %0d", script_pos - 1, step[119:116]));
      endcase
    end
  endtask

  task automatic play(input int first, input int last);
    playing = 1;
    for (int i = first; i < last && !stop_stream; i++) begin
      logic [23:0] entry;
      logic [31:0] junk;
      bit taken;
      entry = stream_mem[1 + i];
      junk = random_word(RNG_DATA);
      case (int'(entry[23:20]))
        KIND_ACT: begin
          if (gap_percent > 0 && random_below(RNG_DATA, 100) < gap_percent) begin
            fab_in_valid = 0;
            tick();
          end
          send(colors_act, {junk[31:20], entry[19:0]}, taken);
          if (taken) begin
            act_cycle[acts_accepted] = cycle;
            act_time[acts_accepted] = $realtime;
            act_row[acts_accepted] = int'(entry[19:8]);
            acts_accepted++;
            if (int'(entry[19:8]) == HOT_ROW) hot_accepted++;
          end
        end
        KIND_OTHER: send(entry[4:0], junk, taken);
        KIND_DRAIN: begin
          drain_vector = next_vector;
          next_vector++;
          send(colors_drain, junk, taken);
        end
        KIND_COLORS: begin
          fab_in_valid = 0;
          wait_drains();
          cfg_write(REG_COLORS, colors_word(entry[4:0], entry[9:5], entry[14:10]));
          tick();
        end
        KIND_MARK: begin
          mark_acts[entry[2:0]] = acts_accepted;
          mark_seen[entry[2:0]] = 1;
        end
        KIND_SCRIPT: begin
          wait_rest();
          run_script(int'(entry[19:0]));
          tick();
        end
        default: stop($sformatf("stream entry %0d has kind %0d", i, entry[23:20]));
      endcase
    end
    // a stopped stream leaves fab_in_valid high for the activation that replaces it
    if (!stop_stream) fab_in_valid = 0;
    playing = 0;
  endtask

  function automatic int find_drain(input int from);
    for (int i = from; i < stream_count; i++) begin
      if (int'(stream_mem[1 + i][23:20]) == KIND_DRAIN) return i;
    end
    return stream_count;
  endfunction

  // resets

  task automatic power_up();
    ticks(2);
    repeat (10) cfg_tick();
    tick();
    rst_n = 1;
    cfg_tick();
    cfg_rst_n = 1;
    tick();
    for (int waited = 0; !fab_in_ready; waited++) begin
      if (waited > 2000) stop("fab_in_ready stays low after power-up");
      tick();
    end
  endtask

  // asserts the core reset and returns once it has acted
  task automatic core_reset_assert();
    rst_n = 0;
    ticks(CORE_RESET_ALLOWANCE + 1);
    set_colors(COLORS_DEFAULT);
    recolor_open = 0;
  endtask

  // the pin low across two clk edges, the least that the synchronizer is sure to take as a reset
  task automatic short_core_reset();
    rst_n = 0;
    ticks(SHORT_RESET_EDGES);
    rst_n = 1;
    set_colors(COLORS_DEFAULT);
    recolor_open = 0;
  endtask

  // stops the stream that runs beside and holds the first activation of the next vector
  task automatic hold_first_activation();
    stop_stream = 1;
    while (playing) tick();
    stop_stream = 0;
    fab_in_valid = 1;
    fab_in_color = colors_act;
    fab_in_data = {12'h0, stream_mem[1][19:0]};
  endtask

  function automatic real cycles_since_release(input real time_ns);
    return (time_ns - release_time) / period_ns;
  endfunction

  // measurements

  function automatic real acceptance_rate(input int first, input int last);
    return real'(last - first) / real'(act_cycle[last] - act_cycle[first]);
  endfunction

  task automatic check_counters(input int acts, input int drops, input int vectors);
    cfg_expect(REG_ACT_COUNT, acts, 32'hFFFF_FFFF);
    cfg_expect(REG_DROP_COUNT, drops, 32'hFFFF_FFFF);
    cfg_expect(REG_VECTOR_COUNT, vectors, 32'hFFFF_FFFF);
    stall_expect(1);
    cfg_expect(REG_STATUS, 0, 32'h7);
  endtask

  task automatic report_rate(input string figure, input int blocks, input bit target);
    int first;
    int last;
    real macs;
    first = acts_accepted / 4;
    last = 3 * acts_accepted / 4;
    macs = acceptance_rate(first, last) * blocks * LANES;
    $display("FIGURE %s %0.3f", figure, macs);
    if (target && macs < MACS_TARGET - MACS_TOLERANCE)
      error($sformatf("%s is %0.3f, below %0.0f", figure, macs, MACS_TARGET));
    if (figure == "macs_per_cycle") begin
      $display("FIGURE middle_start_ns %0.1f", act_time[first]);
      $display("FIGURE middle_end_ns %0.1f", act_time[last]);
      $display("FIGURE macs_per_cycle_vector %0.3f",
               real'(acts_accepted * blocks * LANES) / real'(last_sum_cycle - act_cycle[0] + 1));
    end
  endtask

  // runs

  task automatic run_rotated(input string name, input string figure, input int blocks);
    read_case(name, name);
    load_image();
    play(0, stream_count);
    wait_drains();
    report_rate(figure, blocks, 1);
    check_counters(acts_accepted, 0, 1);
  endtask

  task automatic run_random();
    int first;
    int last;
    int blocks;
    read_case("random", "random");
    ready_mode = READY_RANDOM;
    load_image();
    play(0, stream_count);
    wait_drains();
    first = acts_accepted / 4;
    last = 3 * acts_accepted / 4;
    blocks = 0;
    for (int k = first; k < last; k++) blocks += blocks_of_row[act_row[k]];
    $display("FIGURE macs_per_cycle_random %0.3f", real'(blocks * LANES) / real'(act_cycle[last] - act_cycle[first]));
    check_counters(acts_accepted, 0, 1);
  endtask

  task automatic run_contention();
    string names [2];
    names = '{"bundles_per_cycle_two_sources", "bundles_per_cycle_three_sources"};
    read_case("contention", "contention");
    load_image();
    play(0, stream_count);
    wait_drains();
    for (int phase = 0; phase < 2; phase++) begin
      int first;
      int last;
      int span;
      real bundles;
      first = mark_acts[phase + 1];
      last = mark_acts[phase + 2];
      span = act_cycle[last - 1] - act_cycle[first];
      bundles = acceptance_rate(first + (last - first) / 4, first + 3 * (last - first) / 4) * 4.0;
      $display("FIGURE %s %0.3f", names[phase], bundles);
      $display("phase of %0d sources on one destination: %0d cycles", phase + 2, span);
      if (span < 1000) error($sformatf("the phase with %0d sources lasted %0d cycles, under 1000", phase + 2, span));
      if (bundles < BUNDLES_TARGET) error($sformatf("%s is %0.3f, below %0.2f", names[phase], bundles, BUNDLES_TARGET));
    end
    check_counters(acts_accepted, 0, 1);
  endtask

  task automatic recolor();
    logic [4:0] out;
    do out = 5'(random_below(RNG_RUN, 32)); while (out == colors_out);
    cfg_write(REG_COLORS, colors_word(colors_act, colors_drain, out));
    recolors++;
  endtask

  task automatic run_drain();
    read_case("drain", "drain");
    load_image();
    ready_hold = 1;
    ready_mode = READY_STALLS;
    fork
      play(0, stream_count);
      begin
        while (drains_started == 0) tick();
        ticks(400);
        if (drains_done != 0) error("a drain ended while fab_out_ready was held low");
        cfg_expect(REG_STATUS, 32'h2, 32'h3);
        for (int part = 0; part < PARTS; part++) cfg_expect(part_address(part, 0), 32'h4, 32'h7);
        stall_expect(0);
        recolor();
        ticks(random_below(RNG_RUN, 8));
        ready_hold = 0;
        while (drains_done == 0) tick();
        ready_mode = READY_ALTERNATE;
      end
      // COLORS.OUT rewritten through both drains, each write once the last has reached a sum
      begin
        while (recolors == 0) tick();
        while (drains_done < 2) begin
          ticks(random_below(RNG_RUN, 120));
          while (recolor_open && drain_open) tick();
          if (drain_open && out_index < COLUMNS - 2 * RECOLOR_MARGIN) recolor();
        end
      end
    join
    wait_drains();
    $display("%0d writes of COLORS.OUT during the drains", recolors);
    if (recolors < 20) error($sformatf("only %0d writes of COLORS.OUT during the drains", recolors));
    if (stall_edges < 400) error($sformatf("the drains held the input off on only %0d edges", stall_edges));
    cfg_expect(REG_COLORS, colors_word(colors_act, colors_drain, colors_out), 32'hFFFF_FFFF);
    check_counters(acts_accepted, 0, 2);
  endtask

  // the queue takes four activations behind a long row, so the input never waits for that row
  task automatic run_queue();
    read_case("queue", "queue");
    load_image();
    play(0, stream_count);
    wait_drains();
    for (int part = 0; part < PARTS; part++) begin
      int first;
      int last;
      int span;
      int blocks;
      first = mark_acts[part];
      last = mark_acts[part + 4] - 1;
      span = act_cycle[last] - act_cycle[first];
      blocks = blocks_of_row[act_row[first]];
      $display("partition %0d walking a row of %0d blocks: %0d activations accepted in %0d cycles", part, blocks,
               last - first + 1, span);
      if (span >= blocks)
        error($sformatf("partition %0d: an activation waited for its row of %0d blocks (%0d cycles)", part, blocks, span));
    end
    check_counters(acts_accepted, 0, 1);
  endtask

  task automatic run_regmap();
    read_case("regmap", "regmap");
    load_image();
    play(0, stream_count);
    wait_drains();
    if (script_pos != script_count) error($sformatf("%0d of %0d script steps ran", script_pos, script_count));
  endtask

  // registers during traffic

  int acts_total;
  int accesses_in_traffic;
  int accesses_queue_full;
  int first_category;
  bit traffic_done;
  bit hot_written;
  int hot_column;
  int hot_total;
  logic [31:0] hot_step;
  int neighbour_column;
  logic [31:0] neighbour_step;
  logic [17:0] recheck_address [32];
  logic [31:0] recheck_value [32];
  int recheck_count;

  function automatic int quiet_column();
    int column;
    do column = QUIET_FIRST + random_below(RNG_CFG, 64);
    while (column == hot_column || column == neighbour_column);
    return column;
  endfunction

  function automatic int used_load(input bit want_header, input bit want_value, input bit want_dir);
    int i;
    logic [17:0] address;
    forever begin
      i = random_below(RNG_CFG, load_count);
      address = load_address(i);
      if (want_dir && is_directory(address)) return i;
      if (want_header && is_header(address)) return i;
      if (want_value && address >= 18'h20000 && address[13:12] == 2'b01) return i;
    end
  endfunction

  task automatic remember(input logic [17:0] address, input logic [31:0] value);
    recheck_address[recheck_count % 32] = address;
    recheck_value[recheck_count % 32] = value;
    recheck_count++;
  endtask

  task automatic hot_write();
    logic [31:0] base;
    logic [31:0] seen;
    int low;
    base = 32'h7FFF_F000 | (random_word(RNG_CFG) & 32'hFFF);
    cfg_write(acc_address(hot_column), base);
    low = hot_total - hot_at_ack;
    if (hot_at_ack == 0 || low == 0) error("the accumulator write missed the burst of updates");
    series_base = base;
    series_step = hot_step;
    series_low = low;
    series_high = hot_total;
    series_column = hot_column;
    cfg_read(acc_address(neighbour_column), seen);
    if (!in_series(seen, 0, neighbour_step, 0, hot_at_ack))
      error($sformatf("sum %0d read %h during its updates, not a multiple of %h", neighbour_column, seen, neighbour_step));
    hot_written = 1;
  endtask

  task automatic random_access(input int category);
    logic [31:0] value;
    logic [31:0] word;
    int i;
    int part;
    int index;
    int row;
    int column;
    case (category)
      0: begin
        i = used_load(0, 0, 1);
        cfg_expect(load_address(i), load_data(i), 32'hFFFF_FFFF);
        cfg_expect(REG_DIR_HIGH, 32'(high_of_row[row_of(load_address(i))]), 32'hFFFF_FFFF);
      end
      1: begin
        row = 64 + random_below(RNG_CFG, 4000);
        word = random_word(RNG_CFG);
        value = random_word(RNG_CFG) & 32'h7F;
        cfg_write(REG_DIR_HIGH, value);
        cfg_write(DIR_BASE + 18'(row), word);
        cfg_expect(DIR_BASE + 18'(row), word, 32'hFFFF_FFFF);
        cfg_expect(REG_DIR_HIGH, value, 32'hFFFF_FFFF);
        remember(DIR_BASE + 18'(row), word);
      end
      2: begin
        i = used_load(0, 0, 1);
        cfg_write(REG_DIR_HIGH, 32'(high_of_row[row_of(load_address(i))]));
        cfg_write(load_address(i), load_data(i));
      end
      3: begin
        i = used_load(1, 0, 0);
        cfg_expect(load_address(i), loaded_contents(i), 32'hFFFF_FFFF);
      end
      4: begin
        part = random_below(RNG_CFG, PARTS);
        index = 256 + 2 * random_below(RNG_CFG, 128);
        word = random_word(RNG_CFG);
        value = random_word(RNG_CFG);
        cfg_write(part_address(part, 'h800 + index), word);
        cfg_write(part_address(part, 'h800 + index + 1), value);
        cfg_expect(part_address(part, 'h800 + index), word & 32'hFF_FFFF, 32'hFFFF_FFFF);
        remember(part_address(part, 'h800 + index + 1), value & 32'hFF_FFFF);
      end
      5: begin
        i = used_load(1, 0, 0);
        i = i - int'(load_address(i)[0]);
        cfg_write(load_address(i), load_data(i));
        cfg_write(load_address(i + 1), load_data(i + 1));
      end
      6: begin
        i = used_load(0, 1, 0);
        cfg_expect(load_address(i), load_data(i), 32'hFFFF_FFFF);
      end
      7: begin
        part = random_below(RNG_CFG, PARTS);
        index = 4 * (256 + random_below(RNG_CFG, 256));
        for (int q = 0; q < 4; q++) begin
          word = random_word(RNG_CFG);
          cfg_write(part_address(part, 'h1000 + index + q), word);
          remember(part_address(part, 'h1000 + index + q), word);
        end
        cfg_expect(recheck_address[(recheck_count - 3) % 32], recheck_value[(recheck_count - 3) % 32], 32'hFFFF_FFFF);
      end
      8: begin
        i = used_load(0, 1, 0);
        i = i - int'(load_address(i)[1:0]);
        for (int q = 0; q < 4; q++) cfg_write(load_address(i + q), load_data(i + q));
      end
      9: begin
        cfg_expect(REG_ID, ID_RELEASE, 32'hFFFF_FFFF);
        cfg_expect(REG_COLORS, COLORS_DEFAULT, 32'hFFFF_FFFF);
        cfg_read(REG_STATUS, value);
        if (value[1:0] != 0) error($sformatf("STATUS %h during traffic", value));
        if (acts_at_req > 16 && acts_at_ack < acts_total - 16 && !value[2]) error("STATUS.BUSY low during traffic");
        cfg_read(REG_ACT_COUNT, value);
        if (int'(value) < acts_at_req || int'(value) > acts_at_ack)
          error($sformatf("ACT_COUNT %0d, accepted between %0d and %0d", value, acts_at_req, acts_at_ack));
        cfg_expect(REG_DROP_COUNT, 0, 32'hFFFF_FFFF);
        cfg_expect(REG_VECTOR_COUNT, 0, 32'hFFFF_FFFF);
        stall_expect(0);
      end
      10: begin
        word = random_word(RNG_CFG);
        cfg_write(REG_COLORS, COLORS_DEFAULT);
        cfg_write(REG_DIR_HIGH, word);
        cfg_expect(REG_DIR_HIGH, word & 32'h7F, 32'hFFFF_FFFF);
        cfg_write(18'h00100 + 18'(random_below(RNG_CFG, 'h100)), word);
        cfg_expect(18'h30000 + 18'(random_below(RNG_CFG, 'h10000)), 0, 32'hFFFF_FFFF);
      end
      11: begin
        column = quiet_column();
        word = random_word(RNG_CFG);
        cfg_write(acc_address(column), word);
        override_valid[column] = 1;
        override_value[column] = word;
        cfg_expect(acc_address(column), word, 32'hFFFF_FFFF);
      end
      12: begin
        cfg_read(acc_address(random_below(RNG_CFG, QUIET_FIRST)), value);
        part = random_below(RNG_CFG, PARTS);
        cfg_expect(part_address(part, 0), 0, 32'h6);
      end
      default: begin
        if (recheck_count > 0) begin
          index = random_below(RNG_CFG, recheck_count < 32 ? recheck_count : 32);
          cfg_expect(recheck_address[index], recheck_value[index], 32'hFFFF_FFFF);
        end
      end
    endcase
  endtask

  task automatic run_regs();
    int drain_entry;
    int meta;
    int column;
    logic [31:0] value;
    read_case("workload", "regs");
    meta = 1 + COLUMNS * vector_count;
    hot_column = int'(sums_mem[meta]);
    hot_step = sums_mem[meta + 1];
    neighbour_column = int'(sums_mem[meta + 2]);
    neighbour_step = sums_mem[meta + 3];
    hot_total = int'(sums_mem[meta + 4]);
    drain_entry = find_drain(0);
    first_category = random_below(RNG_CFG, 14);
    acts_total = 0;
    for (int i = 0; i < drain_entry; i++) if (int'(stream_mem[1 + i][23:20]) == KIND_ACT) acts_total++;
    load_image();

    fork
      begin
        play(0, drain_entry);
        traffic_done = 1;
      end
      // every kind of access in turn, each after a random gap
      while (!traffic_done) begin
        accesses_in_traffic++;
        if (mark_seen[2] && !mark_seen[3]) accesses_queue_full++;
        if (mark_seen[3] && !hot_written && hot_accepted >= 16) hot_write();
        else random_access((first_category + 5 * accesses_in_traffic) % 14);
        repeat (random_below(RNG_CFG, 4)) cfg_tick();
      end
    join
    if (!hot_written) error("the stream ended before the accumulator write into its burst");
    $display("%0d register access groups during traffic, %0d while one partition's queue was full", accesses_in_traffic,
             accesses_queue_full);
    $display("register accesses during traffic: slowest %0d cfg_clk cycles, accumulators %0d", cfg_wait_max, acc_wait_max);
    if (accesses_queue_full == 0) error("no register access met a full queue");

    // drain held back by fab_out_ready
    ready_hold = 1;
    play(drain_entry, drain_entry + 1);
    ticks(16);
    cfg_expect(REG_STATUS, 32'h2, 32'h3);
    check_loaded(6);
    for (int part = 0; part < PARTS; part++) cfg_expect(part_address(part, 0), 32'h4, 32'h7);
    column = quiet_column();
    fork
      cfg_read(acc_address(column), value);
      begin
        ticks(300);
        if (drains_done != 0 || cfg_req == 0) error("an accumulator read ended while its partition was draining");
        ready_mode = READY_STALLS;
        ready_hold = 0;
      end
    join
    if (value !== 0) error($sformatf("accumulator read after its drain: %h, not 0", value));
    column = quiet_column();
    value = random_word(RNG_CFG);
    cfg_write(acc_address(column), value);
    wait_drains();
    cfg_expect(acc_address(column), value, 32'hFFFF_FFFF);
    check_counters(acts_accepted, 0, 1);
  endtask

  // core reset alone

  task automatic restart_stream(input int last);
    acts_accepted = 0;
    fork
      play(0, last);
    join_none
  endtask

  task automatic reset_with_request(input bit we, input logic [17:0] address, input logic [31:0] data,
                                    input int delay, output logic [31:0] rdata);
    cfg_late_scramble = 1;
    fork
      cfg_access(we, address, data, rdata, 0);
      begin
        while (!cfg_req) tick();
        ticks(delay);
        core_reset_assert();
        hold_first_activation();
        ticks(20);
        rst_n = 1;
        restart_stream(stream_count - 1);
      end
    join
    cfg_late_scramble = 0;
    $display("%0s pending across a core reset answered %0.1f cycles after its release", we ? "write" : "read",
             cycles_since_release(cfg_ack_time));
    if (cycles_since_release(cfg_ack_time) < CLEAR_CYCLES)
      error($sformatf("request pending across a core reset answered %0.1f cycles after it, before the clear",
                      cycles_since_release(cfg_ack_time)));
  endtask

  // a directory write pending across a core reset stores the DIR_HIGH written
  // before it, read back through DIR_HIGH, which the directory read loads; the
  // reset pin falls thirds/3 cfg_clk cycles after the edge at which cfg_req
  // rose and stays low for 6 to 24 clk cycles
  task automatic dir_write_across_reset(input int row, input int thirds);
    logic [17:0] address;
    logic [31:0] data;
    logic [31:0] unused;
    logic [31:0] seen;
    address = DIR_BASE + 18'(row);
    data = random_word(RNG_RUN);
    cfg_write(REG_DIR_HIGH, 32'h1);
    cfg_late_scramble = 1;
    fork
      cfg_access(1, address, data, unused, 0);
      begin
        @(posedge cfg_req);
        #(CFG_PERIOD_NS * thirds / 3.0 - CFG_DRIVE_NS);
        rst_n = 0;
        ticks(6 + random_below(RNG_RUN, 19));
        rst_n = 1;
        set_colors(COLORS_DEFAULT);
        recolor_open = 0;
      end
    join
    cfg_late_scramble = 0;
    // the write is performed after the clear or completed by the acknowledge
    // that was crossing, which is free this close to the reset
    ticks(2);
    while (cycles_since_release($realtime) < CLEAR_CYCLES + 40) tick();
    cfg_read(address, seen);
    if (seen !== data)
      error($sformatf("DIR[%0d] written across a core reset %0d/3 cfg_clk cycles after the request: read %h, wrote %h",
                      row, thirds, seen, data));
    cfg_read(REG_DIR_HIGH, seen);
    if (seen !== 32'h1)
      error($sformatf("DIR[%0d] written across a core reset %0d/3 cfg_clk cycles after the request holds %h in bits 38:32, not DIR_HIGH's 1",
                      row, thirds, seen));
  endtask

  task automatic wait_acts(input int acts);
    while (acts_accepted < acts) tick();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] stalls_before;
    int last;
    read_case("workload", "workload");
    load_image();
    cfg_write(REG_COLORS, colors_word(5, 9, 17));
    for (int part = 0; part < PARTS; part++) begin
      for (int lane = 0; lane < LANES; lane += 5) cfg_write(part_address(part, 'h400 + 16 * 63 + lane), 32'hA000_0000 + 32'(lane));
    end
    last = 16 * 255 + 15;

    // a read in flight
    restart_stream(stream_count - 1);
    wait_acts(1500);
    reset_with_request(0, REG_COLORS, 0, 1 + random_below(RNG_RUN, 3), value);
    if (value !== COLORS_DEFAULT) error($sformatf("COLORS read across a core reset: %h, not the reset value", value));
    for (int part = 0; part < PARTS; part++) begin
      for (int lane = 0; lane < LANES; lane += 5) cfg_expect(part_address(part, 'h400 + 16 * 63 + lane), 0, 32'hFFFF_FFFF);
    end
    check_loaded(24);

    // a write in flight
    wait_acts(1000);
    reset_with_request(1, acc_address(last), 32'h5EED_0001, 5 + random_below(RNG_RUN, 4), value);
    cfg_expect(acc_address(last), 32'h5EED_0001, 32'hFFFF_FFFF);

    // directory reads in traffic stall the input, so the next reset has a count to clear
    wait_acts(300);
    repeat (8) begin
      int i;
      i = used_load(0, 0, 1);
      cfg_expect(load_address(i), load_data(i), 32'hFFFF_FFFF);
    end
    stall_expect(0);

    // STALL_COUNT read in the first cfg_clk cycle after a reset held against fab_in_valid, then the next vector
    wait_acts(500);
    stalls_before = stall_edges;
    valid_low_edges = 0;
    core_reset_assert();
    hold_first_activation();
    ticks(20);
    next_vector = 0;
    fork
      begin
        rst_n = 1;
        restart_stream(stream_count);
      end
      begin
        cfg_late_scramble = 1;
        cfg_access(0, STALL_COUNT_ADDRESS, 0, value, 0);
        cfg_late_scramble = 0;
      end
    join
    $display("STALL_COUNT %0d before a core reset, %0d at the first read after it, %0.1f cycles after its release",
             stalls_before, value, cycles_since_release(cfg_ack_time));
    if (cycles_since_release(cfg_ack_time) < CLEAR_CYCLES) error("register access answered before the clear ended");
    if (stalls_before == 0) error("no edge stalled before the core reset, so its clearing of STALL_COUNT is not seen");
    if (valid_low_edges != 0)
      error($sformatf("fab_in_valid low on %0d edges of the reset and the clear", valid_low_edges));
    if (stalls_at_ack != 0)
      error($sformatf("%0d edges stalled during the first read after a core reset", stalls_at_ack));
    else if (value !== 0)
      error($sformatf("STALL_COUNT %0d at the first read after a core reset, not 0", value));
    cfg_expect(acc_address(last), 0, 32'hFFFF_FFFF);
    while (playing) tick();
    wait_drains();
    cfg_expect(REG_COLORS, COLORS_DEFAULT, 32'hFFFF_FFFF);
    check_counters(acts_accepted, 0, 1);

    // the shortest pulses in mid-traffic, with products and credits in flight, then a vector from cleared sums
    next_vector = 0;
    restart_stream(stream_count - 1);
    for (int pulse = 0; pulse < SHORT_PULSES; pulse++) begin
      wait_acts(200 + random_below(RNG_RUN, 200));
      short_core_reset();
      hold_first_activation();
      restart_stream(pulse == SHORT_PULSES - 1 ? stream_count : stream_count - 1);
      wait_acts(1);
      $display("first activation after a reset pin low for %0d edges accepted %0.1f cycles after its release",
               SHORT_RESET_EDGES, cycles_since_release(act_time[0]));
    end
    while (playing) tick();
    wait_drains();
    cfg_expect(REG_COLORS, COLORS_DEFAULT, 32'hFFFF_FFFF);
    check_counters(acts_accepted, 0, 1);

    // directory writes pending across a core reset one to three cfg_clk cycles
    // after their request, in steps of a third of a cycle, each to a row of its own
    for (int thirds = 3; thirds <= 9; thirds++) dir_write_across_reset(4000 + thirds, thirds);
  endtask

  // config reset alone

  logic [17:0] known_address [64];
  logic [31:0] known_value [64];
  int known_count;

  task automatic know(input logic [17:0] address, input logic [31:0] value);
    cfg_write(address, value);
    known_address[known_count] = address;
    known_value[known_count] = is_header(address) ? value & 32'hFF_FFFF : value;
    known_count++;
  endtask

  task automatic now_holds(input logic [17:0] address, input logic [31:0] value);
    for (int k = 0; k < known_count; k++) if (known_address[k] == address) known_value[k] = value;
  endtask

  // one write whose last part is cut by a config reset, then a read in the first cycle after it
  task automatic write_through_cfg_reset(input logic [17:0] address, input logic [31:0] data, input int delay,
                                         input logic [17:0] first_read, output logic [31:0] first_value);
    cfg_tick();
    cfg_we = 1;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1;
    cfg_reading = 0;
    repeat (delay) cfg_tick();
    cfg_rst_n = 0;
    repeat (CFG_RESET_ALLOWANCE + 1) cfg_tick();
    cfg_req = 0;
    scramble_bus();
    repeat (4) cfg_tick();
    cfg_rst_n = 1;
    cfg_late_scramble = 1;
    cfg_access(0, first_read, 0, first_value, 0);
    cfg_late_scramble = 0;
  endtask

  task automatic whole_or_none(input string what, input logic [31:0] seen [4], input logic [31:0] old [4],
                               input logic [31:0] wanted [4], input int parts);
    bit all_old;
    bit all_new;
    all_old = 1;
    all_new = 1;
    for (int q = 0; q < parts; q++) begin
      all_old &= seen[q] === old[q];
      all_new &= seen[q] === wanted[q];
    end
    if (!all_old && !all_new) begin
      for (int q = 0; q < parts; q++) $display("  part %0d: old %h new %h seen %h", q, old[q], wanted[q], seen[q]);
      error($sformatf("%s cut by a config reset took effect in part", what));
    end
    if (all_new) $display("%s cut by a config reset: took effect", what);
    else $display("%s cut by a config reset: did not take effect", what);
  endtask

  task automatic run_cfg_reset();
    logic [31:0] old [4];
    logic [31:0] wanted [4];
    logic [31:0] seen [4];
    logic [17:0] base;
    read_case("workload", "workload");
    load_image();

    // words around the targets, with known contents
    known_count = 0;
    for (int word = 299; word <= 303; word++) begin
      for (int q = 0; q < 4; q++) begin
        know(part_address(1, 'h1000 + 4 * word + q), 32'h1100_0000 + 32'(16 * word + q));
        know(part_address(3, 'h1000 + 4 * word + q), 32'h3300_0000 + 32'(16 * word + q));
      end
    end
    for (int index = 296; index < 306; index++) know(part_address(2, 'h800 + index), 32'h0022_0000 + 32'(index));
    cfg_write(REG_DIR_HIGH, 32'h11);
    for (int row = 2998; row <= 3002; row++) know(DIR_BASE + 18'(row), 32'hD100_0000 + 32'(row));

    fork
      play(0, stream_count);
      begin
        // value words: parts 0 to 2 staged, part 3 cut after 1, 3 and 0 cycles
        for (int target = 0; target < 3; target++) begin
          int part;
          int word;
          part = target == 1 ? 3 : 1;
          word = target == 2 ? 303 : 301;
          base = part_address(part, 'h1000 + 4 * word);
          for (int q = 0; q < 4; q++) begin
            old[q] = (part == 1 ? 32'h1100_0000 : 32'h3300_0000) + 32'(16 * word + q);
            wanted[q] = random_word(RNG_RUN);
          end
          for (int q = 0; q < 3; q++) cfg_write(base + 18'(q), wanted[q]);
          write_through_cfg_reset(base + 3, wanted[3], (1 + 2 * target) % 5, base, seen[0]);
          for (int q = 1; q < 4; q++) cfg_read(base + 18'(q), seen[q]);
          whole_or_none($sformatf("value word %0d of partition %0d", word, part), seen, old, wanted, 4);
          for (int q = 0; q < 4; q++) now_holds(base + 18'(q), seen[q]);
        end

        // a header pair
        base = part_address(2, 'h800 + 300);
        old = '{32'h0022_012C, 32'h0022_012D, 0, 0};
        for (int q = 0; q < 2; q++) wanted[q] = random_word(RNG_RUN) & 32'hFF_FFFF;
        cfg_write(base, wanted[0]);
        write_through_cfg_reset(base + 1, wanted[1], 2, base, seen[0]);
        cfg_read(base + 1, seen[1]);
        whole_or_none("header pair 300 of partition 2", seen, old, wanted, 2);
        now_holds(base, seen[0]);
        now_holds(base + 1, seen[1]);

        // a directory entry and its bits 38:32
        old = '{32'hD100_0000 + 32'd3000, 32'h11, 0, 0};
        wanted[0] = random_word(RNG_RUN);
        wanted[1] = 32'h6C;
        cfg_write(REG_DIR_HIGH, wanted[1]);
        write_through_cfg_reset(DIR_BASE + 3000, wanted[0], 4, DIR_BASE + 3000, seen[0]);
        cfg_read(REG_DIR_HIGH, seen[1]);
        whole_or_none("directory entry 3000", seen, old, wanted, 2);
        now_holds(DIR_BASE + 3000, seen[0]);

        for (int k = 0; k < known_count; k++) cfg_expect(known_address[k], known_value[k], 32'hFFFF_FFFF);
        check_loaded(32);
      end
    join
    wait_drains();
    check_counters(acts_accepted, 0, 1);
  endtask

  // main

  initial begin
    rst_n = 0;
    cfg_rst_n = 0;
    fab_in_valid = 0;
    fab_in_data = 0;
    fab_in_color = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    errors = 0;
    cycle = 0;
    core_low_edges = 0;
    core_checked = 0;
    release_cycle = -1000;
    release_time = 0.0;
    in_count = 0;
    drain_open = 0;
    drains_started = 0;
    drains_done = 0;
    out_index = 0;
    out_vector = 0;
    last_sum_cycle = 0;
    out_held = 0;
    held_data = 0;
    held_color = 0;
    sum_errors = 0;
    stall_edges = 0;
    stall_armed = 0;
    valid_low_edges = 0;
    cfg_low_edges = 0;
    cfg_checked = 0;
    req_seen = 0;
    ack_seen = 0;
    rdata_seen = 0;
    acks_in_request = 0;
    set_colors(COLORS_DEFAULT);
    stop_stream = 0;
    playing = 0;
    next_vector = 0;
    drain_vector = 0;
    acts_accepted = 0;
    gap_percent = 0;
    hot_accepted = 0;
    for (int m = 0; m < 8; m++) begin
      mark_acts[m] = 0;
      mark_seen[m] = 0;
    end
    for (int column = 0; column < COLUMNS; column++) begin
      override_valid[column] = 0;
      override_value[column] = 0;
    end
    series_column = -1;
    series_base = 0;
    series_step = 0;
    series_low = 0;
    series_high = 0;
    cfg_reading = 0;
    cfg_late_scramble = 0;
    cfg_wait_max = 0;
    acc_wait_max = 0;
    cfg_ack_time = 0.0;
    acts_at_req = 0;
    acts_at_ack = 0;
    hot_at_ack = 0;
    stalls_at_req = 0;
    stalls_at_ack = 0;
    stall_exact_reads = 0;
    stall_window_reads = 0;
    ready_mode = READY_ALWAYS;
    ready_hold = 0;
    stall_left = 0;
    script_pos = 0;
    traffic_done = 0;
    hot_written = 0;
    hot_column = -1;
    neighbour_column = -1;
    recheck_count = 0;
    known_count = 0;
    acts_total = 0;
    accesses_in_traffic = 0;
    accesses_queue_full = 0;
    first_category = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int which = 0; which < 4; which++) rng_state[which] = 32'h9E37_79B9 * 32'(seed + 1) + 32'h7F4A_7C15 * 32'(which + 1);
    power_up();
    $display("test %s, seed %0d, clk %0.3f ns", test, seed, period_ns);
    if (test == "workload") run_rotated("workload", "macs_per_cycle", 4);
    else if (test == "rows8") run_rotated("rows8", "macs_per_cycle_rows8", 8);
    else if (test == "rows5") run_rotated("rows5", "macs_per_cycle_rows5", 5);
    else if (test == "random") run_random();
    else if (test == "contention") run_contention();
    else if (test == "regs") run_regs();
    else if (test == "core_reset") run_core_reset();
    else if (test == "cfg_reset") run_cfg_reset();
    else if (test == "drain") run_drain();
    else if (test == "regmap") run_regmap();
    else if (test == "queue") run_queue();
    else stop($sformatf("unknown test %s", test));

    ticks(8);
    if (drains_done == 0) error("no drain was checked");
    $display("%0d stall edges at the ports, STALL_COUNT read %0d times exactly and %0d times within its access",
             stall_edges, stall_exact_reads, stall_window_reads);
    if (stall_exact_reads == 0) error("STALL_COUNT was never read exactly");
    $display("FIGURE cycles %0d", cycle);
    $display("%0d drains checked, %0d sum mismatches, %0d errors", drains_done, sum_errors, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
