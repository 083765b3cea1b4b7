`timescale 1ns/1ps
module gate_scan_tb;

  parameter int LANES = 6;
  localparam int CHAINS = 12;
  localparam int WALK = 24;
  localparam int PATTERN = 2 * WALK + 64;

  `include "gate_dut.svh"

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 24)
      $display("gate-scan: FAIL at %0.1f ns: %s", $realtime, text);
  endfunction

  `include "gate_access.svh"

  int length[CHAINS];
  int invert[CHAINS];
  int source[CHAINS];
  logic [PATTERN-1:0] pattern[CHAINS];
  int mismatches[CHAINS];
  int unknowns[CHAINS];
  int first_bad[CHAINS];

  initial begin
    logic [31:0] value;
    int longest;
    int seed;
    logic expected;
    logic observed;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int chain_length;
      int chain_invert;
      int chain_input;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), chain_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", i), chain_invert) ||
          !$value$plusargs($sformatf("input%0d=%%d", i), chain_input)) begin
        fail($sformatf("chain %0d has no +length, +invert or +input", i));
        $display("GATE FAIL");
        $finish;
      end
      length[i] = chain_length;
      invert[i] = chain_invert;
      source[i] = chain_input;
      longest = length[i] > longest ? length[i] : longest;
      mismatches[i] = 0;
      unknowns[i] = 0;
      first_bad[i] = -1;
    end

    // a one and a zero that walk at their own offset in each chain, then a random word
    seed = 32'h5CA1_0000;
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = '0;
      pattern[i][i] = 1'b1;
      for (int b = WALK; b < 2 * WALK; b++)
        pattern[i][b] = b != 2 * WALK - 1 - i;
      for (int b = 2 * WALK; b < PATTERN; b++)
        pattern[i][b] = $random(seed);
    end

    // test mode from the TAP with the core clocks stopped
    #0.1;
    trst_n = 1'b0;
    #30.0;
    trst_n = 1'b1;
    tap_reset();
    tap_check_idcode();
    tap_ir(4'h2);
    tap_dr(1, 32'd1, value);
    tap_dr(1, 32'd1, value);
    if (value[0] !== 1'b1)
      fail($sformatf("TEST_CTRL reads %b after it was written 1", value[0]));

    // shift at 10 ns with both core clocks in phase; scan_out is judged before each edge
    scan_en = 1'b1;
    #20.0;
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[source[i]] = cycle < PATTERN ? pattern[i][cycle] : 1'b0;
        if (cycle >= length[i] && cycle - length[i] < PATTERN) begin
          expected = pattern[i][cycle - length[i]] ^ invert[i][0];
          observed = scan_out[i];
          if ($isunknown(observed))
            unknowns[i]++;
          else if (observed !== expected)
            mismatches[i]++;
          if (observed !== expected && first_bad[i] < 0)
            first_bad[i] = cycle - length[i];
        end
      end
      #5.0;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5.0;
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    for (int i = 0; i < CHAINS; i++)
      if (mismatches[i] != 0 || unknowns[i] != 0)
        fail($sformatf("chain %0d (length %0d): %0d of %0d bits wrong and %0d unknown, first at pattern bit %0d",
                       i, length[i], mismatches[i], PATTERN, unknowns[i], first_bad[i]));
      else
        $display("gate-scan: chain %0d, %0d flops: %0d pattern bits out as shifted in", i, length[i], PATTERN);
    $display("gate-scan: %0d shift cycles, %0d errors", longest + PATTERN, errors);
    if (errors == 0)
      $display("GATE PASS");
    else
      $display("GATE FAIL");
    $finish;
  end

  initial begin
    #200000.0;
    fail("watchdog");
    $display("GATE FAIL");
    $finish;
  end

endmodule
