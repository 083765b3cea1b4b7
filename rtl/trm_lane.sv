module trm_lane (
  input  logic        clk,
  input  logic        reset_early,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [63:0] s_tdata,
  input  logic [7:0]  s_tkeep,
  input  logic        s_tlast,
  input  logic [15:0] s_tuser,
  input  logic        s_tvalid,
  output logic        s_tready,

  output logic        verdict_valid,
  output logic [15:0] verdict_tag,
  output logic        verdict_match,
  output logic [10:0] verdict_rule,

  input  logic        lane_enable,
  input  logic        enable_write,
  input  logic        restart,
  input  logic [31:0] dict_seed,
  input  logic [10:0] trans_seed,

  input  logic        table_dictionary_enable,
  input  logic        table_transition_enable,
  input  logic        table_write,
  input  logic [10:0] table_index,
  input  logic [38:0] table_write_data,
  input  logic        table_read_select,
  input  logic [1:0]  counter_select,

  input  logic        bist_select,
  input  logic        bist_clear,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [10:0] bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,

  output logic        lane_idle,
  output logic        lane_discarding,
  output logic [38:0] table_read_data,
  output logic [31:0] counter_value,
  output logic        dictionary_fail,
  output logic        transition_fail
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_early;
  end

  // pipeline clock
  logic gate_enable;
  logic lane_clk;

  always_ff @(posedge clk) begin
    gate_enable <= lane_enable | ~lane_idle | reset_early | reset
                   | table_dictionary_enable | table_transition_enable;
  end

  // reset_early opens the gate directly, so the port handshakes clear at the
  // same edge from any power-up state of gate_enable
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable | reset_early),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // input stage
  logic [7:0]  offer_char;
  logic [8:0]  offer_end;
  logic        beat_new;
  logic        beat_delay;
  logic        beat_last;
  logic [15:0] beat_tag;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;

  lane_front u_front (
    .clk               (clk),
    .lane_clk          (lane_clk),
    .reset_early       (reset_early),
    .s_tdata           (s_tdata),
    .s_tkeep           (s_tkeep),
    .s_tlast           (s_tlast),
    .s_tuser           (s_tuser),
    .s_tvalid          (s_tvalid),
    .s_tready          (s_tready),
    .lane_enable       (lane_enable),
    .enable_write      (enable_write),
    .restart           (restart),
    .offer_char        (offer_char),
    .offer_end         (offer_end),
    .beat_new          (beat_new),
    .beat_delay        (beat_delay),
    .beat_last         (beat_last),
    .beat_tag          (beat_tag),
    .beat_data         (beat_data),
    .beat_keep         (beat_keep),
    .discarding        (lane_discarding)
  );

  // T stage
  logic        dictionary_read;
  logic [10:0] dictionary_address;
  logic        lookup_token;
  logic        lookup_first;
  logic        lookup_end;
  logic [27:0] lookup_fingerprint;
  logic        tokenizer_active;

  lane_tokenizer u_tokenizer (
    .clk                (lane_clk),
    .reset_early        (reset_early),
    .s_tready           (s_tready),
    .offer_char         (offer_char),
    .offer_end          (offer_end),
    .beat_new           (beat_new),
    .beat_delay         (beat_delay),
    .beat_last          (beat_last),
    .beat_data          (beat_data),
    .beat_keep          (beat_keep),
    .dict_seed          (dict_seed),
    .dictionary_read    (dictionary_read),
    .dictionary_address (dictionary_address),
    .lookup_token       (lookup_token),
    .lookup_first       (lookup_first),
    .lookup_end         (lookup_end),
    .lookup_fingerprint (lookup_fingerprint),
    .active             (tokenizer_active)
  );

  // A stage
  logic [38:0] dictionary_data;
  logic [10:0] state;
  logic        transition_read;
  logic [10:0] transition_address;
  logic        step_token;
  logic        step_end;
  logic [10:0] step_id;
  logic        lookup_active;

  lane_lookup u_lookup (
    .clk                (lane_clk),
    .reset_early        (reset_early),
    .lookup_token       (lookup_token),
    .lookup_first       (lookup_first),
    .lookup_end         (lookup_end),
    .lookup_fingerprint (lookup_fingerprint),
    .dictionary_data    (dictionary_data),
    .state              (state),
    .trans_seed         (trans_seed),
    .transition_read    (transition_read),
    .transition_address (transition_address),
    .step_token         (step_token),
    .step_end           (step_end),
    .step_id            (step_id),
    .active             (lookup_active)
  );

  // B stage
  logic [38:0] transition_data;
  logic        result_valid;
  logic        result_match;
  logic [10:0] result_rule;

  lane_automaton u_automaton (
    .clk             (lane_clk),
    .reset_early     (reset_early),
    .step_token      (step_token),
    .step_end        (step_end),
    .step_id         (step_id),
    .transition_data (transition_data),
    .state           (state),
    .result_valid    (result_valid),
    .result_match    (result_match),
    .result_rule     (result_rule)
  );

  // verdict slots
  logic verdict_active;

  lane_verdict u_verdict (
    .clk           (clk),
    .lane_clk      (lane_clk),
    .reset_early   (reset_early),
    .scan_en       (scan_en),
    .name_accepted (beat_new & beat_last),
    .name_tag      (beat_tag),
    .result_valid  (result_valid),
    .result_match  (result_match),
    .result_rule   (result_rule),
    .verdict_valid (verdict_valid),
    .verdict_tag   (verdict_tag),
    .verdict_match (verdict_match),
    .verdict_rule  (verdict_rule),
    .active        (verdict_active)
  );

  // inside a name either TREADY is high or a step is pending, so the name itself needs no term
  assign lane_idle = ~(s_tready | beat_new | tokenizer_active | lookup_active | verdict_active);

  // counters see every clock, so a stall is counted in the cycle the enable rises
  lane_counters u_counters (
    .clk            (clk),
    .reset_early    (reset_early),
    .scan_en        (scan_en),
    .name_given     (verdict_valid),
    .name_matched   (verdict_valid & verdict_match),
    .token_stepped  (step_token),
    .stalled        (lane_enable & s_tvalid & ~s_tready),
    .counter_select (counter_select),
    .counter_value  (counter_value)
  );

  // dictionary macro
  logic        dictionary_enable;
  logic        dictionary_write;
  logic [10:0] dictionary_index;
  logic        dictionary_ram_enable;
  logic        dictionary_ram_write;
  logic [10:0] dictionary_ram_address;
  logic [38:0] dictionary_ram_write_data;
  logic [38:0] dictionary_ram_read_data;

  assign dictionary_enable = dictionary_read | table_dictionary_enable;
  assign dictionary_write  = table_dictionary_enable & table_write;
  assign dictionary_index  = table_dictionary_enable ? table_index : dictionary_address;

  bist_collar u_dictionary_collar (
    .clk              (clk),
    .reset_early      (reset_early),
    .test_mode        (test_mode),
    .bist_select      (bist_select),
    .bist_clear       (bist_clear),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .chip_enable      (dictionary_enable),
    .write_enable     (dictionary_write),
    .address          (dictionary_index),
    .write_data       (table_write_data),
    .read_data        (dictionary_data),
    .ram_chip_enable  (dictionary_ram_enable),
    .ram_write_enable (dictionary_ram_write),
    .ram_address      (dictionary_ram_address),
    .ram_write_data   (dictionary_ram_write_data),
    .ram_read_data    (dictionary_ram_read_data),
    .fail             (dictionary_fail)
  );

  sram_2048x39 u_dictionary_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (dictionary_ram_enable),
    .write_enable (dictionary_ram_write),
    .address      (dictionary_ram_address),
    .write_data   (dictionary_ram_write_data),
    .read_data    (dictionary_ram_read_data)
  );

  // transition macro
  logic        transition_enable;
  logic        transition_write;
  logic [10:0] transition_index;
  logic        transition_ram_enable;
  logic        transition_ram_write;
  logic [10:0] transition_ram_address;
  logic [38:0] transition_ram_write_data;
  logic [38:0] transition_ram_read_data;

  assign transition_enable = transition_read | table_transition_enable;
  assign transition_write  = table_transition_enable & table_write;
  assign transition_index  = table_transition_enable ? table_index : transition_address;

  bist_collar u_transition_collar (
    .clk              (clk),
    .reset_early      (reset_early),
    .test_mode        (test_mode),
    .bist_select      (bist_select),
    .bist_clear       (bist_clear),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .chip_enable      (transition_enable),
    .write_enable     (transition_write),
    .address          (transition_index),
    .write_data       (table_write_data),
    .read_data        (transition_data),
    .ram_chip_enable  (transition_ram_enable),
    .ram_write_enable (transition_ram_write),
    .ram_address      (transition_ram_address),
    .ram_write_data   (transition_ram_write_data),
    .ram_read_data    (transition_ram_read_data),
    .fail             (transition_fail)
  );

  sram_2048x39 u_transition_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (transition_ram_enable),
    .write_enable (transition_ram_write),
    .address      (transition_ram_address),
    .write_data   (transition_ram_write_data),
    .read_data    (transition_ram_read_data)
  );

  // table read port
  logic table_read_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_read_pending <= 1'b0;
    end else begin
      table_read_pending <= (table_dictionary_enable | table_transition_enable) & ~table_write;
    end
  end

  logic table_read_clk;

  clock_gate u_table_read_gate (
    .clk       (clk),
    .enable    (table_read_pending),
    .scan_en   (scan_en),
    .gated_clk (table_read_clk)
  );

  always_ff @(posedge table_read_clk) begin
    table_read_data <= table_read_select ? transition_data : dictionary_data;
  end

endmodule
