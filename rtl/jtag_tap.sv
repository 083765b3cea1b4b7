module jtag_tap #(
  parameter int LANES = 6
) (
  input  logic               tck,
  input  logic               trst_n,
  input  logic               tms,
  input  logic               tdi,
  output logic               tdo,
  output logic               tdo_en,

  input  logic               bist_running,
  input  logic               bist_done,
  input  logic               bist_refused,
  input  logic [2*LANES-1:0] bist_fail,

  output logic               test_mode_raw,
  output logic               bist_start
);

  localparam int BIST_BITS = 4 + 2 * LANES;

  localparam logic [31:0] IDCODE_VALUE = 32'h1485_406F;

  localparam logic [3:0] INSTRUCTION_IDCODE    = 4'h1;
  localparam logic [3:0] INSTRUCTION_TEST_CTRL = 4'h2;
  localparam logic [3:0] INSTRUCTION_BIST_CTRL = 4'h3;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_t;

  // test reset, cleared at once and released on tck
  logic tap_reset;

  reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_trst_sync (
    .clk        (tck),
    .reset_n_in (trst_n),
    .reset_out  (tap_reset)
  );

  // bist status from the core clock
  logic [BIST_BITS-2:0] status;

  sync_2ff #(
    .WIDTH (BIST_BITS - 1)
  ) u_status_sync (
    .clk (tck),
    .d   ({bist_fail, bist_refused, bist_done, bist_running}),
    .q   (status)
  );

  // controller
  tap_t state;
  tap_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0101;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // update registers change on the falling edge, as the standard requires
  always_ff @(negedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  logic select_idcode;
  logic select_test;
  logic select_bist;

  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_test   = instruction == INSTRUCTION_TEST_CTRL;
  assign select_bist   = instruction == INSTRUCTION_BIST_CTRL;

  // data registers share one shift register, entered at the length of the selected one
  logic [31:0] data_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= IDCODE_VALUE;
      end else if (select_bist) begin
        data_shift <= {{(32 - BIST_BITS){1'b0}}, status, bist_start};
      end else begin
        data_shift <= {31'd0, select_test & test_mode_raw};
      end
    end else if (state == SHIFT_DR) begin
      data_shift <= {tdi, data_shift[31:1]};
      if (select_bist) begin
        data_shift[BIST_BITS-1] <= tdi;
      end else if (!select_idcode) begin
        data_shift[0] <= tdi;
      end
    end
  end

  always_ff @(negedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      test_mode_raw <= 1'b0;
      bist_start    <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode_raw <= 1'b0;
      bist_start    <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (select_test) begin
        test_mode_raw <= data_shift[0];
      end
      if (select_bist) begin
        bist_start <= data_shift[0];
      end
    end
  end

  // output on the falling edge
  always_ff @(negedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
      if (state == SHIFT_IR) begin
        tdo <= instruction_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= data_shift[0];
      end
    end
  end

endmodule
