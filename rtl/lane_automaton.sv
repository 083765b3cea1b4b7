module lane_automaton (
  input  logic        clk,
  input  logic        reset_early,

  input  logic        step_token,
  input  logic        step_end,
  input  logic [10:0] step_id,
  input  logic [38:0] transition_data,

  output logic [10:0] state,

  output logic        result_valid,
  output logic        result_match,
  output logic [10:0] result_rule
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_early;
  end

  // check compare
  logic hit;
  logic accept;

  assign hit    = step_token && transition_data[38:23] == {5'b10110, step_id};
  assign accept = hit & transition_data[11];

  // first accepting transition of the name
  logic        match;
  logic [10:0] rule;

  assign result_valid = step_end;
  assign result_match = match | accept;
  assign result_rule  = match ? rule : (accept ? transition_data[10:0] : 11'd0);

  always_ff @(posedge clk) begin
    if (reset || step_end) begin
      match <= 1'b0;
    end else begin
      match <= result_match;
    end
  end

  // the state is read only after the first token of a name has loaded it
  always_ff @(posedge clk) begin
    if (step_token) begin
      state <= hit ? transition_data[22:12] : 11'd0;
    end
    if (!match) begin
      rule <= transition_data[10:0];
    end
  end

endmodule
