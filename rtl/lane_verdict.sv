module lane_verdict (
  input  logic        clk,
  input  logic        lane_clk,
  input  logic        reset_early,
  input  logic        scan_en,

  input  logic        name_accepted,
  input  logic [15:0] name_tag,

  input  logic        result_valid,
  input  logic        result_match,
  input  logic [10:0] result_rule,

  output logic        verdict_valid,
  output logic [15:0] verdict_tag,
  output logic        verdict_match,
  output logic [10:0] verdict_rule,

  output logic        active
);

  // a name enters stage 0 one edge after its last beat was taken and leaves from stage 10 at its slot
  localparam int STAGES = 11;

  logic reset;

  always_ff @(posedge lane_clk) begin
    reset <= reset_early;
  end

  logic        name_valid [STAGES];
  logic [15:0] name_tags  [STAGES];
  logic        name_done  [STAGES];
  logic        name_match [STAGES];
  logic [10:0] name_rule  [STAGES];

  // a result belongs to the oldest name still waiting for one
  logic [STAGES-1:0] waiting;
  logic [STAGES-1:0] target;

  // no result can arrive before its name reaches stage 1
  always_comb begin
    waiting[0] = 1'b0;
    for (int k = 1; k < STAGES; k++) begin
      waiting[k] = name_valid[k] & ~name_done[k];
    end
    for (int k = 0; k < STAGES; k++) begin
      target[k] = result_valid & waiting[k];
      for (int m = k + 1; m < STAGES; m++) begin
        target[k] = target[k] & ~waiting[m];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      for (int k = 0; k < STAGES; k++) begin
        name_valid[k] <= 1'b0;
      end
    end else begin
      name_valid[0] <= name_accepted;
      for (int k = 1; k < STAGES; k++) begin
        name_valid[k] <= name_valid[k-1];
      end
    end
  end

  // a stage loads only while the stage before holds a name, because the data of a stage
  // without a valid name are never read and a result only ever targets a valid name. The
  // stage gates take the ungated clock, because behind the lane gate their extra level made
  // the tree builder's latency balancing clock the port registers about 170 ps later. A valid
  // name in the stage before keeps the lane gate open, so the stages load at the same edges.
  logic [STAGES-1:0] stage_load;

  always_comb begin
    stage_load[0] = name_accepted;
    for (int k = 1; k < STAGES; k++) begin
      stage_load[k] = name_valid[k-1];
    end
  end

  for (genvar k = 0; k < STAGES; k++) begin : gen_stage
    logic        stage_clk;
    logic [15:0] tag;
    logic        done;
    logic        match;
    logic [10:0] rule;

    clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_load[k]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    if (k == 0) begin : gen_first
      always_ff @(posedge stage_clk) begin
        tag   <= name_tag;
        done  <= 1'b0;
        match <= 1'b0;
        rule  <= 11'd0;
      end
    end else begin : gen_next
      always_ff @(posedge stage_clk) begin
        tag <= name_tags[k-1];
        if (target[k-1]) begin
          done  <= 1'b1;
          match <= result_match;
          rule  <= result_rule;
        end else begin
          done  <= name_done[k-1];
          match <= name_match[k-1];
          rule  <= name_rule[k-1];
        end
      end
    end

    assign name_tags[k]  = tag;
    assign name_done[k]  = done;
    assign name_match[k] = match;
    assign name_rule[k]  = rule;
  end

  // east ports
  always_ff @(posedge lane_clk) begin
    if (reset_early) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= name_valid[STAGES-1];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      verdict_tag   <= 16'd0;
      verdict_match <= 1'b0;
      verdict_rule  <= 11'd0;
    end else if (name_valid[STAGES-1] && !reset_early) begin
      verdict_tag <= name_tags[STAGES-1];
      if (target[STAGES-1]) begin
        verdict_match <= result_match;
        verdict_rule  <= result_rule;
      end else begin
        verdict_match <= name_match[STAGES-1];
        verdict_rule  <= name_rule[STAGES-1];
      end
    end
  end

  logic any_valid;

  always_comb begin
    any_valid = verdict_valid;
    for (int k = 0; k < STAGES; k++) begin
      any_valid = any_valid | name_valid[k];
    end
  end

  assign active = any_valid;

endmodule
