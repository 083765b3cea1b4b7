`timescale 1ns/1ps
module gate_bist_tb;

  parameter int LANES = 6;

  `include "gate_dut.svh"

  always #0.588 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("gate-bist: FAIL at %0.1f ns: %s", $realtime, text);
  endfunction

  `include "gate_access.svh"

  initial begin
    string program_file;
    logic [31:0] flag_mask;
    logic [31:0] expected;
    bit more;

    if (!$value$plusargs("tap_program=%s", program_file) || !$value$plusargs("flag_mask=%h", flag_mask)) begin
      fail("no +tap_program or +flag_mask");
      $display("GATE FAIL");
      $finish;
    end
    if (!$value$plusargs("expect_fail=%h", expected))
      expected = '0;
    tap_load(program_file);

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

    // the BIST procedure of the description; each read it reports carries the fail flags
    tap_reports = 0;
    do begin
      tap_play("gate-bist", more);
    end while (more);
    for (int i = 0; i < tap_reports; i++)
      if (((tap_report_values[i] ^ expected) & flag_mask) != 0)
        fail($sformatf("fail flags %h in the read of TAP step %0d, expected %h", tap_report_values[i] & flag_mask,
                       tap_report_steps[i], expected & flag_mask));
    if (tap_reports == 0)
      fail("the procedure reads no fail flags");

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
