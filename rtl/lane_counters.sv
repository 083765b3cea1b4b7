module lane_counters (
  input  logic        clk,
  input  logic        reset_early,

  input  logic        name_given,
  input  logic        name_matched,
  input  logic        token_stepped,
  input  logic        stalled,

  input  logic [1:0]  counter_select,
  output logic [31:0] counter_value
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_early;
  end

  // the stall comes from the west port, so it is registered before the carry chain and counts one cycle late
  logic stall_seen;

  always_ff @(posedge clk) begin
    stall_seen <= stalled;
  end

  logic [31:0] name_count;
  logic [31:0] token_count;
  logic [31:0] match_count;
  logic [31:0] stall_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      name_count  <= 32'd0;
      token_count <= 32'd0;
      match_count <= 32'd0;
      stall_count <= 32'd0;
    end else begin
      if (name_given) begin
        name_count <= name_count + 32'd1;
      end
      if (token_stepped) begin
        token_count <= token_count + 32'd1;
      end
      if (name_matched) begin
        match_count <= match_count + 32'd1;
      end
      if (stall_seen) begin
        stall_count <= stall_count + 32'd1;
      end
    end
  end

  always_comb begin
    case (counter_select)
      2'd0:    counter_value = name_count;
      2'd1:    counter_value = token_count;
      2'd2:    counter_value = match_count;
      default: counter_value = stall_count;
    endcase
  end

endmodule
