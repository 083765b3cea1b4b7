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

  // written from the description: LONGEST, cell_inverted and check_cells
  `include "scan_cells.svh"

  int length[CHAINS];
  int invert[CHAINS];
  int source[CHAINS];
  logic [PATTERN-1:0] pattern[CHAINS];
  int mismatches[CHAINS];
  int unknowns[CHAINS];
  int first_bad[CHAINS];
  int cell_errors = 0;
  int cells_checked = 0;
  realtime half_period;

  // load 0 shifts in zeros, and load k a bit of each position's Gray code, so any two cells
  // differ in some load while the chains toggle little; the cells hold the code through the
  // description's inversions
  function automatic logic code(input int position, input int load);
    return load == 0 ? 1'b0 : 1'((position ^ (position >> 1)) >> (load - 1));
  endfunction

  task automatic check_cell(input int chain, input int position, input logic qn, input int load);
    logic held;
    held = code(position, load) ^ cell_inverted[chain][position];
    cells_checked++;
    if (qn !== ~held) begin
      cell_errors++;
      if (cell_errors <= 12)
        fail($sformatf("chain %0d bit %0d: QN %b after load %0d, expected %b", chain, position, qn, load, ~held));
      else
        errors++;
    end
  endtask

  // both core clocks in phase
  task automatic shift_cycle();
    #(half_period);
    clk = 1'b1;
    ring_clk = 1'b1;
    #(half_period);
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  initial begin
    string program_file;
    int period_ps;
    int longest;
    int loads;
    int seed;
    bit more;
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
    if (!$value$plusargs("tap_program=%s", program_file) || !$value$plusargs("shift_period_ps=%d", period_ps)) begin
      fail("no +tap_program or +shift_period_ps");
      $display("GATE FAIL");
      $finish;
    end
    half_period = period_ps / 2000.0;
    tap_load(program_file);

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

    // test mode entry from the description, with the core clocks stopped
    #0.1;
    tap_play("gate-scan", more);
    if (!more)
      fail("the TAP program ends before the shift");

    // flush: scan_out is judged before each edge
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
      shift_cycle();
    end
    for (int i = 0; i < CHAINS; i++)
      if (mismatches[i] != 0 || unknowns[i] != 0)
        fail($sformatf("chain %0d (length %0d): %0d of %0d bits wrong and %0d unknown, first at pattern bit %0d",
                       i, length[i], mismatches[i], PATTERN, unknowns[i], first_bad[i]));
      else
        $display("gate-scan: chain %0d, %0d flops: %0d pattern bits out as shifted in", i, length[i], PATTERN);

    // each cell read after each load, and every bit judged again at scan_out while the next
    // load goes in
    loads = $clog2(longest) + 1;
    for (int i = 0; i < CHAINS; i++) begin
      mismatches[i] = 0;
      first_bad[i] = -1;
    end
    for (int load = 0; load <= loads; load++) begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int i = 0; i < CHAINS; i++) begin
          int position;
          int leaving;
          position = longest - 1 - cycle;
          scan_in[source[i]] = load < loads && position < length[i] ? code(position, load) : 1'b0;
          if (load > 0 && cycle < length[i]) begin
            leaving = length[i] - 1 - cycle;
            expected = code(leaving, load - 1) ^ invert[i][0];
            if (scan_out[i] !== expected) begin
              mismatches[i]++;
              if (first_bad[i] < 0)
                first_bad[i] = leaving;
            end
          end
        end
        shift_cycle();
      end
      if (load < loads)
        check_cells(load);
    end
    for (int i = 0; i < CHAINS; i++)
      if (mismatches[i] != 0)
        fail($sformatf("chain %0d (length %0d): %0d of %0d unloaded bits wrong, first from bit %0d",
                       i, length[i], mismatches[i], loads * length[i], first_bad[i]));
    $display("gate-scan: %0d loads, %0d cell values read, %0d wrong", loads, cells_checked, cell_errors);

    // test mode exit from the description
    scan_en = 1'b0;
    #20.0;
    tap_play("gate-scan", more);

    $display("gate-scan: %0d shift cycles, %0d errors", longest + PATTERN + (loads + 1) * longest, errors);
    if (errors == 0)
      $display("GATE PASS");
    else
      $display("GATE FAIL");
    $finish;
  end

  initial begin
    #1000000.0;
    fail("watchdog");
    $display("GATE FAIL");
    $finish;
  end

endmodule
