module mbist_controller #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               reset_early,

  input  logic               bist_start,
  input  logic               test_mode,
  input  logic               bist_allowed,
  input  logic [LANES-1:0]   dictionary_fail,
  input  logic [LANES-1:0]   transition_fail,

  output logic               bist_select_raw,
  output logic               bist_clear,
  output logic               bist_enable,
  output logic               bist_write,
  output logic [10:0]        bist_address,
  output logic               bist_data,
  output logic               bist_check,
  output logic               bist_expect,

  output logic               bist_running,
  output logic               bist_starting,
  output logic               bist_done,
  output logic               bist_refused,
  output logic [2*LANES-1:0] bist_fail
);

  // march elements of March C-, and a final one that lets the last compares settle before done
  typedef enum logic [2:0] {
    ELEMENT_W0,
    ELEMENT_R0_W1,
    ELEMENT_R1_W0,
    ELEMENT_DOWN_R0_W1,
    ELEMENT_DOWN_R1_W0,
    ELEMENT_R0,
    ELEMENT_SETTLE
  } element_t;

  // done rises this many cycles after the last read, so the TAP never samples done ahead of a fail flag
  localparam logic [10:0] SETTLE_CYCLES = 11'd3;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_early;
  end

  // start request
  logic start;
  logic start_previous;
  logic start_rise;

  sync_2ff u_start_sync (
    .clk (clk),
    .d   (bist_start),
    .q   (start)
  );

  assign start_rise    = start & ~start_previous;
  assign bist_starting = ~reset & start_rise & bist_allowed & ~test_mode;

  // sequence position
  element_t    element;
  logic        second;
  logic        down;
  logic        paired;
  logic        step;
  logic        element_end;
  logic        background;

  assign down        = element == ELEMENT_DOWN_R0_W1 || element == ELEMENT_DOWN_R1_W0;
  assign paired      = element != ELEMENT_W0 && element != ELEMENT_R0;
  assign step        = ~paired | second;
  assign element_end = step && bist_address == (down ? 11'd0 : 11'h7FF);
  assign background  = element == ELEMENT_R1_W0 || element == ELEMENT_DOWN_R1_W0;

  assign bist_enable = bist_running & element != ELEMENT_SETTLE;
  assign bist_write  = element == ELEMENT_W0 || second;
  assign bist_data   = background ^ second;

  // start_previous follows the start bit in reset too, so a rise in the first cycle after the
  // reset starts a run or is refused, and a bit already set in the reset has no rise left
  always_ff @(posedge clk) begin
    start_previous <= start;
  end

  // A reset ends a run. A start bit set during the reset, or still set when it ends, is
  // refused until it is cleared.
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_running   <= 1'b0;
      bist_done      <= 1'b0;
      bist_refused   <= start;
      bist_clear     <= 1'b0;
      bist_check     <= 1'b0;
      element        <= ELEMENT_W0;
      second         <= 1'b0;
      bist_address   <= 11'd0;
    end else begin
      bist_clear     <= bist_starting;
      bist_check     <= bist_enable & ~bist_write;

      if (!start) begin
        bist_running <= 1'b0;
        bist_done    <= 1'b0;
        bist_refused <= 1'b0;
      end else if (start_rise) begin
        bist_running <= bist_starting;
        bist_refused <= ~bist_starting;
        element      <= ELEMENT_W0;
        second       <= 1'b0;
        bist_address <= 11'd0;
      end else if (bist_running) begin
        if (element == ELEMENT_SETTLE) begin
          bist_address <= bist_address + 11'd1;
          if (bist_address == SETTLE_CYCLES) begin
            bist_running <= 1'b0;
            bist_done    <= 1'b1;
          end
        end else begin
          second <= paired & ~second;
          if (element_end) begin
            element <= element_t'(element + 3'd1);
          end
          // the address holds where a down element follows an up one and the reverse
          if (step && !(element_end && (element == ELEMENT_R1_W0 || element == ELEMENT_DOWN_R1_W0))) begin
            bist_address <= down ? bist_address - 11'd1 : bist_address + 11'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bist_expect <= bist_data;
  end

  assign bist_select_raw = bist_running;

  // fail flags, dictionary then transition of each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bist_fail[2*lane]   = dictionary_fail[lane];
      bist_fail[2*lane+1] = transition_fail[lane];
    end
  end

endmodule
