module lane_lookup (
  input  logic        clk,
  input  logic        reset_early,

  input  logic        lookup_token,
  input  logic        lookup_first,
  input  logic        lookup_end,
  input  logic [27:0] lookup_fingerprint,
  input  logic [38:0] dictionary_data,

  input  logic [10:0] state,
  input  logic [10:0] trans_seed,

  output logic        transition_read,
  output logic [10:0] transition_address,

  output logic        step_token,
  output logic        step_end,
  output logic [10:0] step_id,

  output logic        active
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_early;
  end

  // fingerprint compare, identifier 0 on a miss
  logic        hit;
  logic [10:0] id;
  logic [10:0] from_state;

  assign hit        = dictionary_data[38:11] == lookup_fingerprint;
  assign id         = hit ? dictionary_data[10:0] : 11'd0;
  assign from_state = lookup_first ? 11'd0 : state;

  assign transition_read    = lookup_token;
  assign transition_address = from_state ^ trans_seed ^ id;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_token <= 1'b0;
      step_end   <= 1'b0;
    end else begin
      step_token <= lookup_token;
      step_end   <= lookup_end;
    end
  end

  always_ff @(posedge clk) begin
    step_id <= id;
  end

  assign active = step_token | step_end;

endmodule
