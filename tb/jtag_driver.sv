`timescale 1ns/1ps
module jtag_driver
  import handan_trm_tb_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  logic previous_tdo;
  bit tdo_seen;
  longint edges;
  longint update_dr_count;
  bit abort;

  initial begin
    abort = 0;
    tms = 1'b1;
    tdi = 1'b0;
    state = TEST_LOGIC_RESET;
    previous_tdo = 1'b0;
    tdo_seen = 0;
    edges = 0;
    update_dr_count = 0;
  end

  function automatic tap_state_t next_state(tap_state_t current, logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      default: return TEST_LOGIC_RESET;
    endcase
  endfunction

  function automatic bit shifting(tap_state_t current);
    return current == SHIFT_DR || current == SHIFT_IR;
  endfunction

  // the TAP leaves reset through a synchronizer on tck, so it stays in Test-Logic-Reset
  // for the first rising edges after trst_n rises
  localparam int RELEASE_EDGES = 2;
  int release_edges;

  initial
    release_edges = RELEASE_EDGES;

  always @(negedge trst_n) begin
    state = TEST_LOGIC_RESET;
    release_edges = 0;
    tdo_seen = 0;
  end

  // tdo and tdo_en change on the falling edge, so they are judged at the rising edge
  always @(posedge tck) begin
    if (!trst_n) begin
      state = TEST_LOGIC_RESET;
      tdo_seen = 0;
    end
    else if (release_edges < RELEASE_EDGES) begin
      release_edges++;
      state = TEST_LOGIC_RESET;
      if (tdo_en !== 1'b0)
        fail("tdo_en high while the TAP leaves reset");
    end
    else begin
      edges++;
      if (tdo_en !== shifting(state))
        fail($sformatf("tdo_en %0b in TAP state %s", tdo_en, state.name()));
      if (tdo_seen && !shifting(state) && tdo !== previous_tdo)
        fail($sformatf("tdo changed to %0b in TAP state %s", tdo, state.name()));
      previous_tdo = tdo;
      tdo_seen = 1;
      state = next_state(state, tms);
      if (state == UPDATE_DR)
        update_dr_count++;
    end
  end

  // a scan cut by a TAP reset returns at once while abort is set
  task automatic step(input logic mode, input logic data, output logic out);
    out = 1'b0;
    if (abort)
      return;
    @(negedge tck);
    if (abort) begin
      tms = 1'b1;
      return;
    end
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic idle(input int count);
    logic out;
    repeat (count)
      step(1'b0, 1'b0, out);
  endtask

  // any walk: tms and tdi bits in order from bit 0, tdo sampled at each rising edge
  task automatic walk_tms(input int length, input logic [31:0] modes, input logic [31:0] data, output logic [63:0] out);
    logic bit_out;
    out = 64'd0;
    for (int i = 0; i < length; i++) begin
      step(modes[i], data[i], bit_out);
      out[i] = bit_out;
    end
  endtask

  // TMS high while the reset release passes the synchronizer, then Run-Test/Idle
  task automatic leave_reset();
    logic out;
    repeat (RELEASE_EDGES)
      step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  task automatic reset_by_tms();
    logic out;
    repeat (5)
      step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  task automatic go_idle();
    if (!abort && state != RUN_TEST_IDLE)
      fail($sformatf("TAP driver started from state %s", state.name()));
  endtask

  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    logic out;
    go_idle();
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  // shift a data register and stop in Exit1-DR
  task automatic dr_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic out;
    go_idle();
    data_out = 64'd0;
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
  endtask

  task automatic dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic out;
    dr_shift(length, data_in, data_out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  // shift, then wait in Pause-DR so that the update can be placed in time
  task automatic dr_scan_to_pause(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic out;
    dr_shift(length, data_in, data_out);
    step(1'b0, 1'b0, out);
  endtask

  task automatic update_from_pause();
    logic out;
    if (!abort && state != PAUSE_DR)
      fail($sformatf("TAP update from state %s", state.name()));
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  // scans run in this one process, so their code is built once
  localparam int CALL_IR = 0;
  localparam int CALL_DR = 1;
  localparam int CALL_DR_PAUSE = 2;
  localparam int CALL_UPDATE = 3;
  localparam int CALL_IDLE = 4;
  localparam int CALL_RESET = 5;
  localparam int CALL_LEAVE_RESET = 6;
  localparam int CALL_SEQUENCE = 7;

  bit call_pending;
  int call_kind;
  int call_length;
  logic [63:0] call_data;
  logic [63:0] call_result;

  initial begin
    call_pending = 0;
    forever begin
      logic [3:0] captured;
      wait (call_pending);
      case (call_kind)
        CALL_IR: begin
          ir_scan(call_data[3:0], captured);
          call_result = {60'd0, captured};
        end
        CALL_DR: dr_scan(call_length, call_data, call_result);
        CALL_DR_PAUSE: dr_scan_to_pause(call_length, call_data, call_result);
        CALL_UPDATE: update_from_pause();
        CALL_IDLE: idle(call_length);
        CALL_LEAVE_RESET: leave_reset();
        CALL_SEQUENCE: walk_tms(call_length, call_data[31:0], call_data[63:32], call_result);
        default: reset_by_tms();
      endcase
      call_pending = 0;
    end
  end

  task automatic request(input int kind, input int length, input logic [63:0] data, output logic [63:0] result);
    call_kind = kind;
    call_length = length;
    call_data = data;
    call_pending = 1;
    wait (!call_pending);
    result = call_result;
  endtask

endmodule
