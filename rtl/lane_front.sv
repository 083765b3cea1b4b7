module lane_front (
  input  logic        clk,
  input  logic        lane_clk,
  input  logic        reset_early,

  input  logic [63:0] s_tdata,
  input  logic [7:0]  s_tkeep,
  input  logic        s_tlast,
  input  logic [15:0] s_tuser,
  input  logic        s_tvalid,
  output logic        s_tready,

  input  logic        lane_enable,
  input  logic        enable_write,
  input  logic        restart,

  output logic [7:0]  offer_char,
  output logic [8:0]  offer_end,

  output logic        beat_new,
  output logic        beat_delay,
  output logic        beat_last,
  output logic [15:0] beat_tag,
  output logic [63:0] beat_data,
  output logic [7:0]  beat_keep,

  output logic        discarding
);

  logic reset;
  logic free_reset;
  logic in_name;

  always_ff @(posedge lane_clk) begin
    reset <= reset_early;
  end

  always_ff @(posedge clk) begin
    free_reset <= reset_early;
  end

  // case fold and byte classes
  logic [63:0] folded;
  logic [7:0]  char;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [7:0] byte_in;
      logic       upper;
      logic       lower;
      logic       digit;
      byte_in = s_tdata[8*i+:8];
      upper = byte_in >= 8'h41 && byte_in <= 8'h5A;
      lower = byte_in >= 8'h61 && byte_in <= 8'h7A;
      digit = byte_in >= 8'h30 && byte_in <= 8'h39;
      folded[8*i+:8] = {byte_in[7:6], byte_in[5] | upper, byte_in[4:0]};
      char[i] = s_tkeep[i] & (upper | lower | digit);
    end
  end

  // token marks of the offered beat
  logic       carry;
  logic [7:0] previous;
  logic [8:0] token_end;
  logic [8:0] end_seen;
  logic       has_end;
  logic       two_ends;
  logic       last_char;

  assign previous = {char[6:0], carry};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      token_end[i] = previous[i] & (s_tkeep[i] ? ~char[i] : s_tlast);
    end
    token_end[8] = char[7] & s_tlast;
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      end_seen[i] = 1'b0;
      for (int m = 0; m <= i; m++) begin
        end_seen[i] = end_seen[i] | token_end[m];
      end
    end
  end

  assign has_end  = end_seen[8];
  assign two_ends = |(token_end[8:1] & end_seen[7:0]);

  always_comb begin
    last_char = carry;
    for (int i = 0; i < 8; i++) begin
      if (s_tkeep[i]) begin
        last_char = char[i];
      end
    end
  end

  // acceptance
  logic accept;
  logic accept_name;
  logic discarding_next;
  logic in_name_next;

  assign accept      = s_tvalid & s_tready;
  assign accept_name = accept & ~discarding;

  assign discarding_next = free_reset | (discarding & ~(enable_write & restart) & ~(accept & s_tlast));
  assign in_name_next    = accept_name ? ~s_tlast : in_name;

  // schedule: cycles until the next token end may use T, 2k + delay after a beat with k ends;
  // the ends of a beat just taken are counted from the register in the following cycle
  logic       counting;
  logic [8:0] counted_end;
  logic [3:0] counted;
  logic [3:0] schedule;
  logic [3:0] schedule_now;
  logic       delay;
  logic       schedule_ready;

  always_comb begin
    counted = 4'd0;
    for (int i = 0; i < 9; i++) begin
      counted = counted + 4'(counted_end[i]);
    end
  end

  assign schedule_now   = counting ? {counted[2:0], beat_delay} : schedule;
  assign delay          = schedule_now == 4'd2;
  assign schedule_ready = accept_name && has_end ? ~two_ends & ~delay : schedule_now <= 4'd3;

  always_ff @(posedge clk) begin
    discarding <= discarding_next;
  end

  always_ff @(posedge lane_clk) begin
    if (reset_early) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= (lane_enable | in_name_next) & (discarding_next | schedule_ready);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      carry    <= 1'b0;
      in_name  <= 1'b0;
      counting <= 1'b0;
      schedule <= 4'd0;
      beat_new <= 1'b0;
    end else begin
      if (accept_name) begin
        carry <= ~s_tlast & last_char;
      end
      in_name  <= in_name_next;
      counting <= accept_name & has_end;
      if (schedule_now != 4'd0) begin
        schedule <= schedule_now - 4'd1;
      end
      beat_new <= accept_name;
    end
  end

  // the delay is read only with beat_new or counting
  always_ff @(posedge lane_clk) begin
    beat_delay <= delay;
    if (s_tready) begin
      counted_end <= token_end;
    end
  end

  // marks of the offered beat, loaded into the tokenizer at the accepting edge
  assign offer_char = char;
  assign offer_end  = token_end;

  // input register, loaded whenever TREADY is high because no step of the held beat is left then
  always_ff @(posedge lane_clk) begin
    if (s_tready) begin
      beat_last  <= s_tlast;
      beat_tag   <= s_tuser;
      beat_data  <= folded;
      beat_keep  <= s_tkeep;
    end
  end

endmodule
