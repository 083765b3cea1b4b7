`timescale 1ns/1ps
module gate_xprop_tb;

  parameter int LANES = 6;

  `include "gate_dut.svh"

  always #0.588 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("gate-xprop: FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  `include "gate_access.svh"

  // outputs are judged from the edge after which their reset has acted, counting the first
  // rising edge after the reset input falls as edge 1. The lane handshakes clear at edge 3,
  // since the synchronizer output opens the lane clock gate directly. The verdict data are
  // judged once the shortest core reset (11 clk periods) has passed.
  int core_edges = 0;
  int ring_edges = 0;
  bit core_armed = 0;
  bit core_data_armed = 0;
  bit ring_armed = 0;
  bit ring_data_armed = 0;
  bit tap_armed = 0;
  longint core_checks = 0;
  longint ring_checks = 0;
  longint tap_checks = 0;

  always @(posedge clk)
    if (!rst_n && core_edges < 11) begin
      core_edges++;
      #0.05;
      core_armed = core_edges >= 3;
      core_data_armed = core_edges >= 11;
    end

  always @(posedge ring_clk)
    if (!ring_rst_n && ring_edges < 4) begin
      ring_edges++;
      #0.05;
      ring_armed = ring_edges >= 3;
      ring_data_armed = ring_edges >= 4;
    end

  always @(s_axis_tready or verdict_valid or verdict_tag or verdict_match or verdict_rule or core_armed or clk)
    if (core_armed) begin
      core_checks++;
      if ($isunknown(s_axis_tready))
        fail($sformatf("s_axis_tready %b", s_axis_tready));
      if ($isunknown(verdict_valid))
        fail($sformatf("verdict_valid %b", verdict_valid));
      // Icarus 13 misreads $isunknown of a concatenation wider than 64 bits
      if (core_data_armed && ($isunknown(verdict_tag) || $isunknown(verdict_match) || $isunknown(verdict_rule)))
        fail($sformatf("verdict_tag %h verdict_match %b verdict_rule %h", verdict_tag, verdict_match, verdict_rule));
    end

  always @(ring_in_ready or ring_out_valid or ring_out_first or ring_out_data or ring_armed or ring_clk)
    if (ring_armed) begin
      ring_checks++;
      if ($isunknown(ring_in_ready) || $isunknown(ring_out_valid))
        fail($sformatf("ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
      if (ring_data_armed && ($isunknown(ring_out_first) || $isunknown(ring_out_data)))
        fail($sformatf("ring_out_first %b ring_out_data %b", ring_out_first, ring_out_data));
    end

  always @(tdo_en or tdo or tap_armed or tck)
    if (tap_armed) begin
      tap_checks++;
      if ($isunknown(tdo_en))
        fail($sformatf("tdo_en %b", tdo_en));
      if ($isunknown(tdo))
        fail($sformatf("tdo %b", tdo));
    end

  initial begin
    string program_file;
    logic [31:0] value;
    logic [7:0] status;
    bit more;

    if (!$value$plusargs("tap_program=%s", program_file)) begin
      fail("no +tap_program");
      $display("GATE FAIL");
      $finish;
    end
    tap_load(program_file);

    // resets fall just after time 0 and act from unknown states
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #1.0;
    tap_armed = 1;
    #40.0;
    trst_n = 1'b1;
    ring_rst_n = 1'b1;
    #5.0;
    rst_n = 1'b1;
    repeat (300)
      @(posedge clk);

    // the TAP's reset values, read as the description gives them
    do begin
      tap_play("gate-xprop", more);
    end while (more);
    ring_read(16'h0000, value, status);
    if (status !== 8'h00 || value !== 32'h4854_0100 + LANES)
      fail($sformatf("ID reads %h with status %h, expected %h with status 00", value, status, 32'h4854_0100 + LANES));
    repeat (100)
      @(posedge clk);

    if (!core_data_armed || !ring_data_armed || core_checks == 0 || ring_checks == 0 || tap_checks == 0)
      fail("a reset never acted or a group was never checked");
    $display("gate-xprop: %0d core, %0d ring and %0d TAP samples, %0d clk cycles, %0d errors",
             core_checks, ring_checks, tap_checks, int'($realtime / 1.176), errors);
    if (errors == 0)
      $display("GATE PASS");
    else
      $display("GATE FAIL");
    $finish;
  end

  initial begin
    #100000.0;
    fail("watchdog");
    $display("GATE FAIL");
    $finish;
  end

endmodule
