module handan_trm #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [64*LANES-1:0]  s_axis_tdata,
  input  logic [8*LANES-1:0]   s_axis_tkeep,
  input  logic [LANES-1:0]     s_axis_tlast,
  input  logic [16*LANES-1:0]  s_axis_tuser,
  input  logic [LANES-1:0]     s_axis_tvalid,
  output logic [LANES-1:0]     s_axis_tready,

  output logic [LANES-1:0]     verdict_valid,
  output logic [16*LANES-1:0]  verdict_tag,
  output logic [LANES-1:0]     verdict_match,
  output logic [11*LANES-1:0]  verdict_rule,

  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic [7:0]           ring_in_data,
  input  logic                 ring_in_first,
  input  logic                 ring_in_valid,
  output logic                 ring_in_ready,
  output logic [7:0]           ring_out_data,
  output logic                 ring_out_first,
  output logic                 ring_out_valid,
  input  logic                 ring_out_ready,

  input  logic                 tck,
  input  logic                 tms,
  input  logic                 tdi,
  input  logic                 trst_n,
  output logic                 tdo,
  output logic                 tdo_en,

  input  logic [11:0]          scan_in,
  output logic [11:0]          scan_out,
  input  logic                 scan_en
);

  // resets
  logic core_reset;
  logic ring_reset;

  reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset_out  (ring_reset)
  );

  // test access port
  logic               test_mode_raw;
  logic               test_mode;
  logic               bist_start;
  logic               bist_running;
  logic               bist_done;
  logic               bist_refused;
  logic [2*LANES-1:0] bist_fail;

  jtag_tap #(
    .LANES (LANES)
  ) u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_refused  (bist_refused),
    .bist_fail     (bist_fail),
    .test_mode_raw (test_mode_raw),
    .bist_start    (bist_start)
  );

  test_buffer u_test_mode_buffer (
    .a (test_mode_raw),
    .y (test_mode)
  );

  // register ring
  logic        access_request;
  logic [15:0] access_address;
  logic        access_write;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic [1:0]  access_status;

  ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .reset_early        (ring_reset),
    .ring_in_data       (ring_in_data),
    .ring_in_first      (ring_in_first),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_out_data      (ring_out_data),
    .ring_out_first     (ring_out_first),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_status      (access_status),
    .core_in_reset      (core_reset)
  );

  // register hub
  logic [LANES-1:0]    lane_idle;
  logic [LANES-1:0]    lane_discarding;
  logic [39*LANES-1:0] table_read_data;
  logic [32*LANES-1:0] counter_value;
  logic                bist_starting;
  logic [LANES-1:0]    lane_enable;
  logic                enable_write;
  logic [LANES-1:0]    restart;
  logic [31:0]         dict_seed;
  logic [10:0]         trans_seed;
  logic                table_dictionary_enable;
  logic                table_transition_enable;
  logic                table_write;
  logic [10:0]         table_index;
  logic [38:0]         table_write_data;
  logic                table_read_select;
  logic [1:0]          counter_select;
  logic                bist_allowed;

  config_hub #(
    .LANES (LANES)
  ) u_config_hub (
    .clk                     (clk),
    .reset_early             (core_reset),
    .scan_en                 (scan_en),
    .access_request          (access_request),
    .access_address          (access_address),
    .access_write            (access_write),
    .access_write_data       (access_write_data),
    .access_acknowledge      (access_acknowledge),
    .access_read_data        (access_read_data),
    .access_status           (access_status),
    .lane_idle               (lane_idle),
    .lane_discarding         (lane_discarding),
    .table_read_data         (table_read_data),
    .counter_value           (counter_value),
    .bist_running            (bist_running),
    .bist_starting           (bist_starting),
    .lane_enable             (lane_enable),
    .enable_write            (enable_write),
    .restart                 (restart),
    .dict_seed               (dict_seed),
    .trans_seed              (trans_seed),
    .table_dictionary_enable (table_dictionary_enable),
    .table_transition_enable (table_transition_enable),
    .table_write             (table_write),
    .table_index             (table_index),
    .table_write_data        (table_write_data),
    .table_read_select       (table_read_select),
    .counter_select          (counter_select),
    .bist_allowed            (bist_allowed),
    .tables_invalid          ()
  );

  // memory test
  logic             bist_select_raw;
  logic             bist_select;
  logic             bist_clear;
  logic             bist_enable;
  logic             bist_write;
  logic [10:0]      bist_address;
  logic             bist_data;
  logic             bist_check;
  logic             bist_expect;
  logic [LANES-1:0] dictionary_fail;
  logic [LANES-1:0] transition_fail;

  mbist_controller #(
    .LANES (LANES)
  ) u_mbist (
    .clk             (clk),
    .reset_early     (core_reset),
    .bist_start      (bist_start),
    .test_mode       (test_mode),
    .bist_allowed    (bist_allowed),
    .dictionary_fail (dictionary_fail),
    .transition_fail (transition_fail),
    .bist_select_raw (bist_select_raw),
    .bist_clear      (bist_clear),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_running    (bist_running),
    .bist_starting   (bist_starting),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_fail       (bist_fail)
  );

  test_buffer u_bist_select_buffer (
    .a (bist_select_raw),
    .y (bist_select)
  );

  // lanes
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    trm_lane u_lane (
      .clk                     (clk),
      .reset_early             (core_reset),
      .test_mode               (test_mode),
      .scan_en                 (scan_en),
      .s_tdata                 (s_axis_tdata[64*k+:64]),
      .s_tkeep                 (s_axis_tkeep[8*k+:8]),
      .s_tlast                 (s_axis_tlast[k]),
      .s_tuser                 (s_axis_tuser[16*k+:16]),
      .s_tvalid                (s_axis_tvalid[k]),
      .s_tready                (s_axis_tready[k]),
      .verdict_valid           (verdict_valid[k]),
      .verdict_tag             (verdict_tag[16*k+:16]),
      .verdict_match           (verdict_match[k]),
      .verdict_rule            (verdict_rule[11*k+:11]),
      .lane_enable             (lane_enable[k]),
      .enable_write            (enable_write),
      .restart                 (restart[k]),
      .dict_seed               (dict_seed),
      .trans_seed              (trans_seed),
      .table_dictionary_enable (table_dictionary_enable),
      .table_transition_enable (table_transition_enable),
      .table_write             (table_write),
      .table_index             (table_index),
      .table_write_data        (table_write_data),
      .table_read_select       (table_read_select),
      .counter_select          (counter_select),
      .bist_select             (bist_select),
      .bist_clear              (bist_clear),
      .bist_enable             (bist_enable),
      .bist_write              (bist_write),
      .bist_address            (bist_address),
      .bist_data               (bist_data),
      .bist_check              (bist_check),
      .bist_expect             (bist_expect),
      .lane_idle               (lane_idle[k]),
      .lane_discarding         (lane_discarding[k]),
      .table_read_data         (table_read_data[39*k+:39]),
      .counter_value           (counter_value[32*k+:32]),
      .dictionary_fail         (dictionary_fail[k]),
      .transition_fail         (transition_fail[k])
    );
  end

  // scan chains are stitched by the flow
  assign scan_out = 12'd0;

endmodule
