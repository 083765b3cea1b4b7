module lane_counters (
  input  logic        clk,
  input  logic        reset_early,
  input  logic        scan_en,

  input  logic        name_given,
  input  logic        name_matched,
  input  logic        token_stepped,
  input  logic        stalled,

  input  logic [1:0]  counter_select,
  output logic [31:0] counter_value
);

  // the counter gates open on this copy of the reset, marked keep so that it stays a register of
  // its own; merged with the other copies it reached the gate enables through the whole reset tree
  logic reset;

  (* keep *)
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

  // counter clocks
  logic name_clk;
  logic token_clk;
  logic match_clk;
  logic stall_clk;

  clock_gate u_name_gate (
    .clk       (clk),
    .enable    (name_given | reset),
    .scan_en   (scan_en),
    .gated_clk (name_clk)
  );

  clock_gate u_token_gate (
    .clk       (clk),
    .enable    (token_stepped | reset),
    .scan_en   (scan_en),
    .gated_clk (token_clk)
  );

  clock_gate u_match_gate (
    .clk       (clk),
    .enable    (name_matched | reset),
    .scan_en   (scan_en),
    .gated_clk (match_clk)
  );

  clock_gate u_stall_gate (
    .clk       (clk),
    .enable    (stall_seen | reset),
    .scan_en   (scan_en),
    .gated_clk (stall_clk)
  );

  always_ff @(posedge name_clk) begin
    if (reset) begin
      name_count <= 32'd0;
    end else begin
      name_count <= name_count + 32'd1;
    end
  end

  always_ff @(posedge token_clk) begin
    if (reset) begin
      token_count <= 32'd0;
    end else begin
      token_count <= token_count + 32'd1;
    end
  end

  always_ff @(posedge match_clk) begin
    if (reset) begin
      match_count <= 32'd0;
    end else begin
      match_count <= match_count + 32'd1;
    end
  end

  always_ff @(posedge stall_clk) begin
    if (reset) begin
      stall_count <= 32'd0;
    end else begin
      stall_count <= stall_count + 32'd1;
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
