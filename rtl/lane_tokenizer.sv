module lane_tokenizer (
  input  logic        clk,
  input  logic        reset_early,

  input  logic        s_tready,
  input  logic [7:0]  offer_char,
  input  logic [8:0]  offer_end,

  input  logic        beat_new,
  input  logic        beat_delay,
  input  logic        beat_last,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_keep,

  input  logic [31:0] dict_seed,

  output logic        dictionary_read,
  output logic [10:0] dictionary_address,

  output logic        lookup_token,
  output logic        lookup_first,
  output logic        lookup_end,
  output logic [27:0] lookup_fingerprint,

  output logic        active
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_early;
  end

  // token ends of the held beat not yet stepped
  logic [7:0] chars_left;
  logic [8:0] ends_left;
  logic [8:0] end_seen;
  logic [7:0] mask;
  logic [8:0] ends_after;
  logic [7:0] chars_after;
  logic       token;
  logic       final_step;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      end_seen[i] = 1'b0;
      for (int m = 0; m <= i; m++) begin
        end_seen[i] = end_seen[i] | ends_left[m];
      end
    end
  end

  assign mask        = chars_left & ~end_seen[7:0];
  assign ends_after  = ends_left & {end_seen[7:0], 1'b0};
  assign chars_after = chars_left & end_seen[7:0];
  assign token       = |ends_left;
  assign final_step  = ~|ends_after;

  // step sequence, token ends two cycles apart;
  // a beat with token ends waits one cycle when the last token end used T in the previous cycle
  logic waiting;
  logic gap;
  logic later;
  logic step;

  assign step = (beat_new & ~(beat_delay & token)) | waiting | later;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      gap     <= 1'b0;
      later   <= 1'b0;
    end else begin
      waiting <= beat_new & beat_delay & token;
      gap     <= step & ~final_step;
      later   <= gap;
    end
  end

  // the offered beat is loaded while TREADY is high, because no step of the held beat is left then
  always_ff @(posedge clk) begin
    if (s_tready) begin
      ends_left <= offer_end;
    end else if (step) begin
      ends_left <= ends_after;
    end
  end

  // running fold of the token in progress, zero without one; fold_offset is where byte 0 of its
  // block would lie in the next beat (fold_start one-hot), fold_room the bytes that still fit the block
  logic [63:0] fold;
  logic        carried;
  logic [2:0]  fold_offset;
  logic [7:0]  fold_start;
  logic [7:0]  fold_room;

  // a new token starts at the lowest char left, found by a priority encoder whose
  // bits are ready in the order the rotator stages use them
  function automatic logic [2:0] lowest(input logic [6:0] c);
    logic [2:0] r;
    r[2] = ~|c[3:0];
    r[1] = (~|c[1:0] & |c[3:2]) | (~|c[3:0] & ~|c[5:4]);
    r[0] = (~c[0] & c[1]) | (~|c[1:0] & ~c[2] & c[3]) | (~|c[3:0] & ~c[4] & c[5]) | (~|c[5:0] & ~c[6]);
    return r;
  endfunction

  logic [2:0]  offset;
  logic [7:0]  current_mask;
  logic [7:0]  spill_mask;
  logic        ends_in_room;
  logic [3:0]  spill;

  assign offset       = carried ? fold_offset : lowest(chars_left[6:0]);

  // The state that sets the rotate amount is kept again in one copy for each quarter of the
  // data, because a single select drove about 120 gates across the lane and missed the T stage.
  logic [3:0][6:0] chars_copy;
  logic [3:0]      carried_copy;
  logic [3:0][2:0] fold_offset_copy;
  logic [3:0][2:0] offset_copy;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      offset_copy[q] = carried_copy[q] ? fold_offset_copy[q] : lowest(chars_copy[q]);
    end
  end
  assign current_mask = mask & fold_room;
  assign spill_mask   = mask & ~fold_room;

  // bytes spill into the next block unless a carried token ends before its room is full;
  // each quarter of the data takes the flag from its own copy of the rotate state
  assign ends_in_room = |(ends_left[7:0] & (fold_room | fold_start));

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      spill[q] = ~carried_copy[q] | (|({chars_left[7], chars_copy[q]} & fold_start) & ~ends_in_room);
    end
  end

  // alignment: byte p of the token block is byte (p + offset) mod 8 of the beat
  logic [63:0] data_by4;
  logic [63:0] data_by2;
  logic [63:0] aligned;
  logic [15:0] lanes_by4;
  logic [15:0] lanes_by2;
  logic [7:0]  current_lanes;
  logic [7:0]  spill_lanes;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      data_by4[b] = offset_copy[b/16][2] ? beat_data[(b+32)%64] : beat_data[b];
    end
    for (int b = 0; b < 64; b++) begin
      data_by2[b] = offset_copy[b/16][1] ? data_by4[(b+16)%64] : data_by4[b];
    end
    for (int b = 0; b < 64; b++) begin
      aligned[b] = offset_copy[b/16][0] ? data_by2[(b+8)%64] : data_by2[b];
    end
  end
  assign lanes_by4 = offset[2] ? {current_mask[3:0], current_mask[7:4], spill_mask[3:0], spill_mask[7:4]}
                               : {current_mask, spill_mask};
  assign lanes_by2 = offset[1] ? {lanes_by4[9:8], lanes_by4[15:10], lanes_by4[1:0], lanes_by4[7:2]} : lanes_by4;
  assign current_lanes = offset[0] ? {lanes_by2[8], lanes_by2[15:9]} : lanes_by2[15:8];
  assign spill_lanes   = offset[0] ? {lanes_by2[0], lanes_by2[7:1]} : lanes_by2[7:0];

  // the new bytes of the fold: rotated right one bit with the current block when bytes spill
  logic [7:0]  shifted_lanes;
  logic [7:0]  direct_lanes;
  logic [63:0] bytes_in;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      shifted_lanes[i] = spill[i/2] & current_lanes[i];
      direct_lanes[i]  = spill[i/2] ? spill_lanes[i] : current_lanes[i];
    end
  end

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      if (b % 8 == 7) begin
        bytes_in[b] = (aligned[(b+1)%64] & shifted_lanes[((b+1)%64)/8]) ^ (aligned[b] & direct_lanes[b/8]);
      end else begin
        bytes_in[b] = (aligned[b+1] & shifted_lanes[b/8]) | (aligned[b] & direct_lanes[b/8]);
      end
    end
  end

  logic [63:0] fold_kept;
  logic [63:0] token_fold;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      fold_kept[b] = spill[b/16] ? fold[(b+1)%64] : fold[b];
    end
  end

  assign token_fold = fold_kept ^ bytes_in;

  // seeded finaliser: R(R(token_fold ^ {S, S}, 3, 17), 29, 47), split so that the
  // running fold and the seed enter the linear parts early; the second round's
  // linear part of the first round's linear part is rol 3, 17, 29, 32, 46, 47, 50
  function automatic logic [63:0] lin_first(input logic [63:0] x);
    return x ^ {x[60:0], x[63:61]} ^ {x[46:0], x[63:47]};
  endfunction

  function automatic logic [63:0] lin_second(input logic [63:0] x);
    return x ^ {x[34:0], x[63:35]} ^ {x[16:0], x[63:17]};
  endfunction

  function automatic logic [63:0] lin_both(input logic [63:0] x);
    return {x[60:0], x[63:61]} ^ {x[46:0], x[63:47]} ^ {x[34:0], x[63:35]} ^ {x[31:0], x[63:32]}
         ^ {x[17:0], x[63:18]} ^ {x[16:0], x[63:17]} ^ {x[13:0], x[63:14]};
  endfunction

  function automatic logic [63:0] chi(input logic [63:0] y);
    return ~{y[0], y[63:1]} & {y[1:0], y[63:2]};
  endfunction

  logic [63:0] key;
  logic [63:0] key_lin;
  logic [63:0] key_lin_twice;
  logic [63:0] fold_lin;
  logic [63:0] fold_lin_twice;
  logic [63:0] early_lin;
  logic [63:0] early_lin_twice;
  logic [63:0] first_lin;
  logic [63:0] first_chi;
  logic [63:0] second_lin;
  logic [63:0] mixed;
  logic [38:0] hash;

  assign key            = {dict_seed, dict_seed};
  assign key_lin        = lin_first(key);
  assign key_lin_twice  = lin_both(key);
  assign fold_lin       = lin_first(fold);
  assign fold_lin_twice = lin_both(fold);

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      early_lin[b]       = (spill[b/16] ? fold_lin[(b+1)%64] : fold_lin[b]) ^ key_lin[b];
      early_lin_twice[b] = (spill[b/16] ? fold_lin_twice[(b+1)%64] : fold_lin_twice[b]) ^ key_lin_twice[b];
    end
  end

  assign first_lin  = lin_first(bytes_in) ^ early_lin;
  assign first_chi  = chi(first_lin);
  assign second_lin = lin_both(bytes_in) ^ early_lin_twice ^ lin_second(first_chi);
  assign mixed      = second_lin ^ chi(second_lin);
  assign hash       = mixed[38:0] ^ {14'd0, mixed[63:39]};

  assign dictionary_read    = step & token;
  assign dictionary_address = hash[10:0];

  // trailing bytes start the next token
  logic [2:0]  trailing_offset;
  logic [7:0]  trailing_start;
  logic [63:0] trailing_fold;

  assign trailing_offset = lowest(chars_after[6:0]);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      trailing_start[i] = trailing_offset == 3'(i);
    end
    for (int p = 0; p < 8; p++) begin
      trailing_fold[8*p+:8] = 8'd0;
      for (int i = 0; i < 8; i++) begin
        if (trailing_start[i] && chars_after[(p+i)%8]) begin
          trailing_fold[8*p+:8] = trailing_fold[8*p+:8] | beat_data[8*((p+i)%8)+:8];
        end
      end
    end
  end

  // the next beat's byte 0 follows the last valid byte of this one
  logic [2:0] count;
  logic [2:0] next_offset;

  always_comb begin
    count = 3'd0;
    for (int i = 0; i < 8; i++) begin
      count = count + 3'(beat_keep[i]);
    end
  end

  assign next_offset = (token ? trailing_offset : offset) - count;

  // a token goes on into the next beat after trailing bytes, or through a beat without an end
  logic carry_on;

  assign carry_on = final_step & (token ? |chars_after : carried | |chars_left);

  always_ff @(posedge clk) begin
    if (reset) begin
      fold      <= 64'd0;
      fold_room <= 8'd0;
    end else if (step) begin
      if (!final_step) begin
        fold <= 64'd0;
      end else if (token) begin
        fold <= trailing_fold;
      end else begin
        fold <= token_fold;
      end
      for (int i = 0; i < 8; i++) begin
        fold_room[i] <= carry_on & (3'(i) < next_offset);
      end
    end
  end

  // the offset is read only while a token is carried
  always_ff @(posedge clk) begin
    if (step) begin
      for (int i = 0; i < 8; i++) begin
        fold_start[i] <= next_offset == 3'(i);
      end
    end
  end

  // rotate state and its copies
  // Every set is marked keep, because synthesis otherwise merges registers that load alike and
  // leaves one set driving the whole lane. Each copy has its own process so that its carried flag
  // is a register of its own and not one bit of a vector that synthesis narrows.
  (* keep *)
  always_ff @(posedge clk) begin
    if (s_tready) begin
      chars_left <= offer_char;
    end else if (step) begin
      chars_left <= chars_after;
    end
    if (reset) begin
      carried <= 1'b0;
    end else if (step) begin
      carried <= carry_on;
    end
    if (step) begin
      fold_offset <= next_offset;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : quarter
    (* keep *)
    always_ff @(posedge clk) begin
      if (s_tready) begin
        chars_copy[q] <= offer_char[6:0];
      end else if (step) begin
        chars_copy[q] <= chars_after[6:0];
      end
      if (reset) begin
        carried_copy[q] <= 1'b0;
      end else if (step) begin
        carried_copy[q] <= carry_on;
      end
      if (step) begin
        fold_offset_copy[q] <= next_offset;
      end
    end
  end

  // step handed to the lookup
  logic name_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      name_open    <= 1'b0;
      lookup_token <= 1'b0;
      lookup_first <= 1'b0;
      lookup_end   <= 1'b0;
    end else begin
      if (step) begin
        name_open <= (name_open | token) & ~(final_step & beat_last);
      end
      lookup_token <= step & token;
      lookup_first <= step & token & ~name_open;
      lookup_end   <= step & final_step & beat_last;
    end
  end

  always_ff @(posedge clk) begin
    lookup_fingerprint <= hash[38:11];
  end

  assign active = waiting | gap | later | lookup_token | lookup_end;

endmodule
