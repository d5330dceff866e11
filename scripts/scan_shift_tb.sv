`timescale 1ns/10ps

module scan_shift_tb;
  import scan_setup::*;

  localparam realtime PERIOD = 10.0;
  localparam int MARGIN = 8;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (.*);

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;

  function automatic int longest();
    int length = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (LENGTH[k] > length) begin
        length = LENGTH[k];
      end
    end
    return length;
  endfunction

  // a walking one, then an alternating pattern, each a few bits longer than the longest chain
  function automatic logic stream(int chain, int cycle);
    int section = longest() + MARGIN;
    if (cycle < section) begin
      return cycle == 2 + chain;
    end
    return (cycle + chain) % 2 == 1;
  endfunction

  int total;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int ones [CHAINS];

  initial begin
    total = 2 * (longest() + MARGIN);
    for (int k = 0; k < CHAINS; k++) begin
      compared[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
      ones[k] = 0;
    end

    for (int cycle = 0; cycle < total + longest(); cycle++) begin
      @(negedge clk);

      // outputs of the bits shifted in LENGTH cycles ago
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= LENGTH[k] && cycle - LENGTH[k] < total) begin
          logic expected;
          expected = stream(k, cycle - LENGTH[k]) ^ INVERTING[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) begin
              first_mismatch[k] = cycle;
              $display("SCAN chain %0d: scan_out is %b at cycle %0d, %b expected", k, scan_out[k], cycle, expected);
            end
          end
          if (cycle - LENGTH[k] < longest() + MARGIN && scan_out[k] === ~INVERTING[k]) begin
            ones[k]++;
          end
        end
      end

      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = cycle < total ? stream(k, cycle) : 1'b0;
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches, walking one seen %0d times",
               k, LENGTH[k], INVERTING[k] ? "inverting" : "not inverting", compared[k], mismatches[k], ones[k]);
      if (mismatches[k] != 0 || ones[k] != 1 || compared[k] != total) begin
        $error("SCAN chain %0d fails", k);
      end
    end
    $display("SCAN DONE %0d chains, %0d cycles at %0.1f ns", CHAINS, total + longest(), PERIOD);
    $finish;
  end

endmodule
