`timescale 1ns/1ps
module gate_bist_tb;

  parameter int LANES = 6;
  localparam int BIST_BITS = 4 + 2 * LANES;

  `include "gate_dut.svh"

  always #0.588 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  longint clk_edges = 0;
  always @(posedge clk)
    clk_edges++;

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("gate-bist: FAIL at %0.1f ns: %s", $realtime, text);
  endfunction

  `include "gate_access.svh"

  function automatic string verdict(input logic flag);
    return flag ? "fails" : "passes";
  endfunction

  initial begin
    logic [31:0] value;
    logic [31:0] expected;
    logic [2*LANES-1:0] fails;
    longint started;
    bit running_seen;

    if (!$value$plusargs("expect_fail=%h", expected))
      expected = '0;

    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #40.0;
    trst_n = 1'b1;
    ring_rst_n = 1'b1;
    #5.0;
    rst_n = 1'b1;
    repeat (50)
      @(posedge clk);

    tap_reset();
    tap_check_idcode();
    tap_ir(4'h3);
    tap_dr(BIST_BITS, 32'd1, value);
    if (value[BIST_BITS-1:0] !== '0)
      fail($sformatf("BIST_CTRL %h before the start, expected 0", value));
    started = clk_edges;

    // poll with the start bit kept set
    running_seen = 0;
    do begin
      #2000.0;
      tap_dr(BIST_BITS, 32'd1, value);
      running_seen |= value[1];
      if (value[3])
        fail($sformatf("BIST_CTRL %h: the start was refused", value));
    end while (value[2] !== 1'b1 && clk_edges - started < 40000 && errors == 0);

    fails = value[BIST_BITS-1:4];
    $display("gate-bist: BIST_CTRL %h after about %0d clk cycles", value[BIST_BITS-1:0], clk_edges - started);
    for (int k = 0; k < LANES; k++)
      $display("gate-bist: lane %0d dictionary macro %0s, transition macro %0s", k,
               verdict(fails[2 * k]), verdict(fails[2 * k + 1]));
    if (value[2] !== 1'b1)
      fail("BIST not done after 40000 clk cycles");
    else if (clk_edges - started < 20480)
      fail($sformatf("done after %0d cycles, March C- on 2048 words needs 20480", clk_edges - started));
    if (!running_seen)
      fail("running was never seen");
    if (value[1] !== 1'b0)
      fail("running and done together");
    if (fails !== expected[2*LANES-1:0])
      fail($sformatf("fail flags %b, expected %b", fails, expected[2*LANES-1:0]));

    // clearing the start ends the run and keeps the flags
    tap_dr(BIST_BITS, 32'd0, value);
    tap_dr(BIST_BITS, 32'd0, value);
    if (value[3:0] !== 4'b0000 || value[BIST_BITS-1:4] !== fails)
      fail($sformatf("BIST_CTRL %h after the start was cleared, expected the flags %b kept", value, fails));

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
