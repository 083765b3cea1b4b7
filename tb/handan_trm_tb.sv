`timescale 1ns/1ps
module handan_trm_tb;
  import handan_trm_tb_pkg::*;

  localparam int LANES = 6;
  localparam int LATENCY = 12;
  localparam int BIST_BITS = 4 + 2 * LANES;
  localparam longint NEVER = 64'sd1 << 60;
  localparam longint LONG_AGO = -1000;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] LANE_ENABLE = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] CONTROL = 16'h000C;
  localparam logic [15:0] DICT_SEED = 16'h0010;
  localparam logic [15:0] TRANS_SEED = 16'h0014;
  localparam logic [15:0] TABLE_INDEX = 16'h0018;
  localparam logic [15:0] TABLE_DATA_LOW = 16'h001C;
  localparam logic [15:0] TABLE_DATA_HIGH = 16'h0020;
  localparam logic [15:0] TABLE_COMMAND = 16'h0024;
  localparam logic [31:0] ID_VALUE = 32'h4854_0100 + LANES;
  localparam logic [31:0] IDCODE_VALUE = 32'h1485_406F;

  // STATUS and LANE_ENABLE fields that follow LANES
  localparam logic [31:0] LANE_BITS = 32'((64'd1 << LANES) - 1);
  localparam logic [31:0] IDLE_BITS = LANE_BITS;
  localparam logic [31:0] DISCARDING_BITS = LANE_BITS << 8;
  localparam logic [31:0] STATUS_BITS = 32'h0007_0000 | DISCARDING_BITS | IDLE_BITS;

  localparam int NAMES = 0;
  localparam int TOKENS = 1;
  localparam int MATCHES = 2;
  localparam int STALLS = 3;
  localparam int STALLS_MAYBE = 4;
  localparam int BYTES = 5;

  localparam int ENABLE_OFF = 0;
  localparam int ENABLE_ON = 1;
  localparam int ENABLE_RISING = 2;
  localparam int ENABLE_FALLING = 3;

  // clocks and resets
  real clk_period;
  real ring_period;
  real tck_period;
  logic clk;
  logic ring_clk;
  logic tck;
  bit tck_running;
  logic rst_n;
  logic ring_rst_n;
  logic trst_n;
  longint clk_edge;
  string test;
  int unsigned seed;
  int unsigned test_random;

  // dut ports
  logic [64*LANES-1:0] s_axis_tdata;
  logic [8*LANES-1:0] s_axis_tkeep;
  logic [LANES-1:0] s_axis_tlast;
  logic [16*LANES-1:0] s_axis_tuser;
  logic [LANES-1:0] s_axis_tvalid;
  logic [LANES-1:0] s_axis_tready;
  logic [LANES-1:0] verdict_valid;
  logic [16*LANES-1:0] verdict_tag;
  logic [LANES-1:0] verdict_match;
  logic [11*LANES-1:0] verdict_rule;
  logic [7:0] ring_in_data;
  logic ring_in_first;
  logic ring_in_valid;
  logic ring_in_ready;
  logic [7:0] ring_out_data;
  logic ring_out_first;
  logic ring_out_valid;
  logic ring_out_ready;
  logic tms;
  logic tdi;
  logic tdo;
  logic tdo_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic scan_en;

  handan_trm dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .verdict_valid(verdict_valid),
    .verdict_tag(verdict_tag),
    .verdict_match(verdict_match),
    .verdict_rule(verdict_rule),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_first(ring_in_first),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_out_data(ring_out_data),
    .ring_out_first(ring_out_first),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en)
  );

  ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clk_edge(clk_edge),
    .in_data(ring_in_data),
    .in_first(ring_in_first),
    .in_valid(ring_in_valid),
    .in_ready(ring_in_ready),
    .out_data(ring_out_data),
    .out_first(ring_out_first),
    .out_valid(ring_out_valid),
    .out_ready(ring_out_ready)
  );

  jtag_driver u_jtag (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en)
  );

  // clock generation
  real clk_phase;
  real ring_phase;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    ring_period = 4.0;
    tck_period = 20.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    test_random = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1F);
    if (test_random == 0)
      test_random = 1;
    clk_phase = 0.1 + 0.001 * pick(test_random, 500);
    ring_phase = 0.2 + 0.001 * pick(test_random, 3000);
  end

  initial begin
    clk = 1'b0;
    #(clk_phase);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(ring_phase);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    tck = 1'b0;
    tck_running = 0;
    forever begin
      if (tck_running) begin
        #(tck_period / 2.0);
        tck = 1'b1;
        #(tck_period / 2.0);
        tck = 1'b0;
      end
      else begin
        @(tck_running);
      end
    end
  end

  // the resets fall just after time 0, so that flip-flops with an asynchronous clear see an edge
  initial begin
    clk_edge = 0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    scan_in = 12'd0;
    scan_en = 1'b0;
    #0.05;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
  end

  // case files
  lane_record lanes[LANES];
  table_record tables[2];
  logic [31:0] dict_seed_value[2];
  logic [31:0] trans_seed_value[2];
  string case_name[2];

  function automatic int open_case_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    return handle;
  endfunction

  task automatic do_read_case(input int set, input string name, input int beat_mode);
    int handle;
    int count;
    int last;
    string path;
    string line;
    logic [95:0] word;
    logic [31:0] value;
    lane_record lane;
    table_record entries;
    case_name[set] = name;
    path = {"tests/cases/", name, "/tables.hex"};
    handle = open_case_file(path);
    entries = tables[set];
    entries.words.delete();
    if (handle != 0) begin
      while ($fgets(line, handle) > 0) begin
        if ($sscanf(line, "%h", word) != 1)
          fail($sformatf("%s: unreadable line %s", path, line));
        else if (word[63:0] == 64'd0)
          break;
        else if (!word[63] || word[55:51] != 0 || word[62:57] != 0 || word[39] != 0)
          fail($sformatf("%s: malformed word %016h", path, word[63:0]));
        else
          entries.words.push_back(word[63:0]);
      end
      $fclose(handle);
    end

    path = {"tests/cases/", name, "/seeds.hex"};
    handle = open_case_file(path);
    if (handle != 0) begin
      if ($fscanf(handle, "%h", value) != 1)
        fail($sformatf("%s: no dictionary seed", path));
      dict_seed_value[set] = value;
      if ($fscanf(handle, "%h", value) != 1)
        fail($sformatf("%s: no transition seed", path));
      trans_seed_value[set] = value;
      $fclose(handle);
    end

    for (int k = 0; k < LANES; k++) begin
      lane = lanes[k];
      path = {"tests/cases/", name, $sformatf("/lane%0d.hex", k)};

      // beat mode 1 reads the streams, 2 compares them with the streams already read
      if (beat_mode == 2) begin
        handle = open_case_file(path);
        if (handle != 0) begin
          count = 0;
          while ($fgets(line, handle) > 0 && $sscanf(line, "%h", word) == 1 && word != 96'd0) begin
            if (count >= lane.beats.size() || word != {1'b1, 6'd0, lane.beats[count].last, lane.beats[count].keep,
                                                       lane.beats[count].user, lane.beats[count].data})
              fail($sformatf("%s: beat %0d differs from case %s", path, count, case_name[0]));
            count++;
          end
          if (count != lane.beats.size())
            fail($sformatf("%s: %0d beats, case %s has %0d", path, count, case_name[0], lane.beats.size()));
          $fclose(handle);
        end
      end
      if (beat_mode == 1) begin
        handle = open_case_file(path);
        lane.beats.delete();
        lane.beat_name.delete();
        lane.name_start.delete();
        if (handle != 0) begin
          while ($fgets(line, handle) > 0) begin
            if ($sscanf(line, "%h", word) != 1) begin
              fail($sformatf("%s: unreadable line %s", path, line));
              break;
            end
            if (word == 96'd0)
              break;
            if (!word[95] || word[94:89] != 0 || keep_bytes(word[87:80]) != $countones(word[87:80]))
              fail($sformatf("%s: malformed beat %024h", path, word));
            if (lane.beats.size() == 0 || lane.beats[lane.beats.size() - 1].last)
              lane.name_start.push_back(lane.beats.size());
            lane.beat_name.push_back(lane.name_start.size() - 1);
            lane.beats.push_back('{data: word[63:0], keep: word[87:80], last: word[88], user: word[79:64]});
          end
          $fclose(handle);
          if (lane.beats.size() != 0 && !lane.beats[lane.beats.size() - 1].last)
            fail($sformatf("%s: stream ends inside a name", path));
        end
      end

      path = {"tests/cases/", name, $sformatf("/verdicts%0d.hex", k)};
      handle = open_case_file(path);
      lane.clear_verdicts(set);
      if (handle != 0) begin
        while ($fgets(line, handle) > 0) begin
          if ($sscanf(line, "%h", value) != 1) begin
            fail($sformatf("%s: unreadable line %s", path, line));
            break;
          end
          if (value == 32'd0)
            break;
          if (!value[31] || value[30:29] != 0 || value[27] != 0)
            fail($sformatf("%s: malformed verdict %08h", path, value));
          lane.add_verdict(set, '{tag: value[15:0], match: value[28], rule: value[26:16]});
        end
        $fclose(handle);
      end
      if (lane.verdict_count(set) != lane.name_start.size())
        fail($sformatf("case %s lane %0d: %0d verdicts for %0d names", name, k, lane.verdict_count(set),
                       lane.name_start.size()));

      // the tag of a verdict is the TUSER of its name's last beat
      for (int n = 0; n < lane.name_start.size() && n < lane.verdict_count(set); n++) begin
        last = lane.name_end(n) - 1;
        if (lane.verdict(set, n).tag != lane.beats[last].user)
          fail($sformatf("case %s lane %0d name %0d: verdict tag %04h, last TUSER %04h", name, k, n,
                         lane.verdict(set, n).tag, lane.beats[last].user));
      end
    end
    note($sformatf("case %s: %0d table entries, lane 0 has %0d beats and %0d names", name,
                   entries.words.size(), lanes[0].beats.size(), lanes[0].name_start.size()));
  endtask

  // lane driver, acceptance model and verdict checker
  int position[LANES];
  int stop_beat[LANES];
  int valid_percent[LANES];
  int unsigned lane_random[LANES];
  bit lane_taken[LANES];
  bit restart_after_reset[LANES];
  bit skip_to_boundary[LANES];

  longint busy[LANES];
  longint next_slot[LANES];
  bit carry[LANES];
  bit in_name[LANES];
  bit discarding[LANES];
  bit finishing[LANES];
  int enable_mode[LANES];
  longint enable_limit[LANES];
  bit enable_register[LANES];
  int lane_set[LANES];
  int active_set;
  int current_name[LANES];

  expected_t missed[LANES];
  verdict_t last_verdict[LANES];
  bit hold_check[LANES];
  longint first_accept[LANES];
  longint last_accept[LANES];
  longint verdicts_seen[LANES];
  longint verdicts_optional_dropped[LANES];
  int max_latency;
  int min_latency;

  // core reset as the lanes see it
  bit core_reset_window;
  longint core_fall_edge;
  longint core_release_edge;
  bit core_model_reset_done;
  bit powering_up;
  bit ready_low_seen;

  initial begin
    active_set = 0;
    // power-up counts as a core reset that has just begun, and outputs are not judged until it acts
    powering_up = 1;
    core_reset_window = 1;
    core_fall_edge = 1;
    core_release_edge = NEVER;
    core_model_reset_done = 0;
    max_latency = 0;
    min_latency = 1000;
    s_axis_tvalid = '0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = '0;
    s_axis_tuser = '0;
    tables[0] = new();
    tables[1] = new();
    for (int k = 0; k < LANES; k++) begin
      lanes[k] = new();
      position[k] = 0;
      stop_beat[k] = 0;
      valid_percent[k] = 100;
      lane_random[k] = 32'hC0DE_0000 + 32'h1111 * (k + 1) + seed * 32'h3779;
      lane_taken[k] = 0;
      restart_after_reset[k] = 1;
      skip_to_boundary[k] = 0;
      enable_register[k] = 0;
      last_verdict[k] = '0;
      hold_check[k] = 0;
      missed[k] = '{accepted: 0, slot: 0, value: '0, optional: 0, name: -1};
      first_accept[k] = NEVER;
      last_accept[k] = 0;
      verdicts_seen[k] = 0;
      verdicts_optional_dropped[k] = 0;
      lane_set[k] = 0;
      current_name[k] = -1;
      reset_lane_model(k, 0);
    end
  end

  function automatic void reset_lane_model(int k, longint at);
    lane_record lane;
    counter_history history;
    busy[k] = LONG_AGO;
    next_slot[k] = LONG_AGO;
    carry[k] = 0;
    in_name[k] = 0;
    discarding[k] = 1;
    finishing[k] = 0;
    enable_mode[k] = ENABLE_OFF;
    enable_limit[k] = NEVER;
    enable_register[k] = 0;
    current_name[k] = -1;
    rising_stall_count[k] = 0;
    lane = lanes[k];
    for (int c = 0; c < 6; c++) begin
      history = lane.counters[c];
      history.clear(at);
    end
  endfunction

  function automatic void add_count(int k, int which, longint at, longint amount);
    counter_history history;
    lane_record lane;
    lane = lanes[k];
    history = lane.counters[which];
    history.add(at, amount);
  endfunction

  // a set enable is in force at most 8 cycles before TREADY rises, so only the stalls of the
  // last cycles before the rise may have been counted
  localparam int ENABLE_LEAD = 10;
  longint rising_stall_edge[LANES][16];
  int rising_stall_count[LANES];

  function automatic void settle_rising_stalls(int k, longint at);
    int first;
    first = rising_stall_count[k] > 16 ? rising_stall_count[k] - 16 : 0;
    for (int i = first; i < rising_stall_count[k]; i++)
      if (rising_stall_edge[k][i % 16] >= at - ENABLE_LEAD)
        add_count(k, STALLS_MAYBE, rising_stall_edge[k][i % 16], 1);
    rising_stall_count[k] = 0;
  endfunction

  function automatic bit schedule_ready(int k, longint at);
    if (discarding[k])
      return 1;
    return busy[k] <= at - 1 && next_slot[k] <= at + 1;
  endfunction

  function automatic string lane_text(int k);
    return $sformatf("lane %0d (busy %0d next %0d inside %0b discarding %0b enable mode %0d)",
                     k, busy[k], next_slot[k], in_name[k], discarding[k], enable_mode[k]);
  endfunction

  // TREADY at at e against the acceptance rule and the lane enable
  function automatic void check_ready(int k, longint at, bit ready);
    bit rule;
    bit expect_ready;
    rule = schedule_ready(k, at);
    case (enable_mode[k])
      ENABLE_ON: begin
        expect_ready = rule;
      end
      ENABLE_OFF: begin
        expect_ready = finishing[k] && in_name[k] && rule;
      end
      ENABLE_RISING: begin
        if (at > enable_limit[k]) begin
          enable_mode[k] = ENABLE_ON;
          expect_ready = rule;
        end
        else begin
          if (ready && rule)
            enable_mode[k] = ENABLE_ON;
          expect_ready = ready && rule;
        end
        if (enable_mode[k] == ENABLE_ON)
          settle_rising_stalls(k, at);
      end
      default: begin
        if (in_name[k]) begin
          expect_ready = rule;
          if (at > enable_limit[k]) begin
            enable_mode[k] = ENABLE_OFF;
            finishing[k] = 1;
          end
        end
        else if (at > enable_limit[k]) begin
          enable_mode[k] = ENABLE_OFF;
          finishing[k] = 0;
          expect_ready = 0;
        end
        else begin
          if (!ready && rule) begin
            enable_mode[k] = ENABLE_OFF;
            finishing[k] = 0;
          end
          expect_ready = ready && rule;
        end
      end
    endcase
    if (ready != expect_ready)
      fail($sformatf("s_axis_tready[%0d] %0b at edge %0d, expected %0b: %s", k, ready, at, expect_ready, lane_text(k)));
  endfunction

  function automatic void accept_beat(int k, longint at);
    beat_t beat;
    int name;
    int ends;
    longint first;
    bit carry_out;
    lane_record lane;
    lane = lanes[k];
    beat = lane.beats[position[k]];
    name = lanes[k].beat_name[position[k]];
    position[k]++;
    lane_taken[k] = 1;
    add_count(k, BYTES, at, keep_bytes(beat.keep));
    if (first_accept[k] == NEVER)
      first_accept[k] = at;
    last_accept[k] = at;

    // beats taken as the core reset arrives belong to a cut name
    if (core_reset_window)
      return;

    if (discarding[k]) begin
      if (beat.last)
        discarding[k] = 0;
      return;
    end

    if (!in_name[k]) begin
      in_name[k] = 1;
      current_name[k] = name;
      lane_set[k] = active_set;
      if (position[k] - 1 != lanes[k].name_start[name])
        fail($sformatf("lane %0d starts name %0d at beat %0d, not at its first beat", k, name, position[k] - 1));
    end
    ends = token_ends(beat.data, beat.keep, beat.last, carry[k], carry_out);
    carry[k] = carry_out;
    add_count(k, TOKENS, at, ends);
    if (ends == 0) begin
      busy[k] = at;
    end
    else begin
      first = at > next_slot[k] ? at : next_slot[k];
      busy[k] = first + 2 * (ends - 1);
      next_slot[k] = busy[k] + 2;
    end
    if (beat.last) begin
      in_name[k] = 0;
      if (finishing[k])
        finishing[k] = 0;
      lane.expected.push_back('{accepted: at, slot: at + LATENCY, value: lane.verdict(lane_set[k], name), optional: 0,
                                name: name});
    end
  endfunction

  // verdict outputs of one cycle
  function automatic void record_latency(longint latency);
    if (latency > max_latency)
      max_latency = int'(latency);
    if (latency < min_latency)
      min_latency = int'(latency);
  endfunction

  function automatic void miss(int k, expected_t head);
    if (head.optional) begin
      verdicts_optional_dropped[k]++;
    end
    else begin
      fail($sformatf("lane %0d: no verdict for name %0d in its slot, cycle %0d", k, head.name, head.slot));
      missed[k] = head;
    end
  endfunction

  function automatic void check_verdict(int k, longint cycle);
    verdict_t seen;
    expected_t head;
    lane_record lane;
    lane = lanes[k];
    if (powering_up && cycle < core_fall_edge + 2)
      return;
    seen = '{tag: verdict_tag[16*k +: 16], match: verdict_match[k], rule: verdict_rule[11*k +: 11]};
    while (lane.expected.size() != 0 && lane.expected[0].slot < cycle)
      miss(k, lane.expected.pop_front());
    if (verdict_valid[k]) begin
      if (core_reset_window && cycle >= core_fall_edge + 2)
        fail($sformatf("verdict_valid[%0d] high in cycle %0d during core reset", k, cycle));
      if (lane.expected.size() != 0 && lane.expected[0].slot == cycle) begin
        head = lane.expected.pop_front();
        if (seen != head.value)
          fail($sformatf("lane %0d name %0d: verdict tag %04h match %0b rule %0d, expected tag %04h match %0b rule %0d (%s rules)",
                         k, head.name, seen.tag, seen.match, seen.rule, head.value.tag, head.value.match, head.value.rule,
                         case_name[lane_set[k]]));
        verdicts_seen[k]++;
        if (!core_reset_window)
          record_latency(cycle - head.accepted);
      end
      else if (lane.expected.size() != 0 && lane.expected[0].slot <= cycle + LATENCY) begin
        head = lane.expected.pop_front();
        record_latency(cycle - head.accepted);
        fail($sformatf("lane %0d name %0d: verdict in cycle %0d, %0d cycles after its last beat, expected %0d", k,
                       head.name, cycle, cycle - head.accepted, LATENCY));
      end
      else if (missed[k].slot != 0 && cycle - missed[k].slot < 2 * LATENCY) begin
        record_latency(cycle - missed[k].accepted);
        fail($sformatf("lane %0d name %0d: verdict tag %04h in cycle %0d, %0d cycles after its last beat, expected %0d", k,
                       missed[k].name, seen.tag, cycle, cycle - missed[k].accepted, LATENCY));
        missed[k].slot = 0;
      end
      else begin
        fail($sformatf("lane %0d: verdict tag %04h match %0b rule %0d in cycle %0d with no name in that slot", k,
                       seen.tag, seen.match, seen.rule, cycle));
      end
      if (!core_reset_window) begin
        add_count(k, NAMES, cycle, 1);
        add_count(k, MATCHES, cycle, seen.match);
      end
      last_verdict[k] = seen;
    end
    else begin
      if (lane.expected.size() != 0 && lane.expected[0].slot == cycle)
        miss(k, lane.expected.pop_front());
      if (hold_check[k] && seen != last_verdict[k])
        fail($sformatf("lane %0d: verdict outputs changed to tag %04h match %0b rule %0d with verdict_valid low", k,
                       seen.tag, seen.match, seen.rule));
      // entering a core reset the outputs may only hold or clear
      else if (!hold_check[k] && !powering_up && seen != last_verdict[k] && seen != '0)
        fail($sformatf("lane %0d: verdict outputs changed to tag %04h match %0b rule %0d with verdict_valid low in a core reset", k,
                       seen.tag, seen.match, seen.rule));
      if (!hold_check[k] && !powering_up)
        last_verdict[k] = seen;
    end
  endfunction

  always @(posedge clk) begin
    longint at;
    clk_edge = clk_edge + 1;
    at = clk_edge;
    if (core_reset_window && at == core_fall_edge)
      mark_cut_verdicts();
    if (core_reset_window && !powering_up && !ready_low_seen && at >= core_fall_edge && s_axis_tready == '0) begin
      ready_low_seen = 1;
      if (at > core_fall_edge)
        note($sformatf("core reset: every TREADY low from edge %0d after the first edge of the reset", at - core_fall_edge));
    end
    if (core_reset_window && !core_model_reset_done && at >= core_fall_edge + 3)
      core_reset_lanes(at);
    for (int k = 0; k < LANES; k++)
      lane_edge(k, at);
  end

  // verdicts loaded from the second at after a core reset falls cannot leave, and those of the first two may
  function automatic void mark_cut_verdicts();
    lane_record lane;
    for (int k = 0; k < LANES; k++) begin
      lane = lanes[k];
      for (int i = lane.expected.size() - 1; i >= 0; i--) begin
        if (lane.expected[i].slot >= core_fall_edge + 2)
          lane.expected.delete(i);
        else if (lane.expected[i].slot >= core_fall_edge)
          lane.expected[i].optional = 1;
      end
    end
  endfunction

  function automatic void lane_edge(int k, longint at);
    bit ready;
    bit valid;
    ready = s_axis_tready[k];
    valid = s_axis_tvalid[k];

    check_verdict(k, at - 1);

    if (core_reset_window) begin
      if (at >= core_fall_edge + 3) begin
        if (ready)
          fail($sformatf("s_axis_tready[%0d] high at edge %0d in core reset", k, at));
      end
      else if (!powering_up && ready &&
               !(schedule_ready(k, at) && (enable_mode[k] != ENABLE_OFF || (finishing[k] && in_name[k])))) begin
        fail($sformatf("s_axis_tready[%0d] high at edge %0d against the acceptance rule as the core reset arrives", k, at));
      end
      if (valid && ready)
        accept_beat(k, at);
      if (at >= core_release_edge + 8)
        end_core_reset_window(at);
      return;
    end

    check_ready(k, at, ready);
    if (valid && !ready) begin
      if (enable_mode[k] == ENABLE_ON) begin
        add_count(k, STALLS, at - 1, 1);
      end
      else if (enable_mode[k] == ENABLE_RISING) begin
        rising_stall_edge[k][rising_stall_count[k] % 16] = at - 1;
        rising_stall_count[k]++;
      end
      else if (enable_mode[k] != ENABLE_OFF || (finishing[k] && in_name[k])) begin
        add_count(k, STALLS_MAYBE, at - 1, 1);
      end
    end
    if (valid && ready)
      accept_beat(k, at);
  endfunction

  function automatic void core_reset_lanes(longint at);
    lane_record lane;
    core_model_reset_done = 1;
    for (int k = 0; k < LANES; k++) begin
      lane = lanes[k];
      for (int i = lane.expected.size() - 1; i >= 0; i--)
        if (lane.expected[i].slot >= core_fall_edge + 2)
          lane.expected.delete(i);
      reset_lane_model(k, at);
      hold_check[k] = 0;
      if (restart_after_reset[k])
        skip_to_boundary[k] = 1;
    end
  endfunction

  function automatic void end_core_reset_window(longint at);
    core_reset_window = 0;
    powering_up = 0;
    for (int k = 0; k < LANES; k++) begin
      last_verdict[k] = '0;
      hold_check[k] = 1;
    end
  endfunction

  // drive the next beat, or noise when there is none
  always @(negedge clk) begin
    int unsigned random;
    lane_record lane;
    for (int k = 0; k < LANES; k++) begin
      lane = lanes[k];
      random = lane_random[k];
      if (skip_to_boundary[k]) begin
        skip_to_boundary[k] = 0;
        s_axis_tvalid[k] <= 1'b0;
        lane_taken[k] = 1;
        while (position[k] < lane.beats.size() && position[k] != lane.name_start[lane.beat_name[position[k]]])
          position[k]++;
      end
      if (s_axis_tvalid[k] && !lane_taken[k]) begin
        s_axis_tvalid[k] <= 1'b1;
      end
      else if (position[k] < stop_beat[k] && position[k] < lane.beats.size() && chance(random, valid_percent[k])) begin
        s_axis_tvalid[k] <= 1'b1;
        s_axis_tdata[64*k +: 64] <= lane.beats[position[k]].data;
        s_axis_tkeep[8*k +: 8] <= lane.beats[position[k]].keep;
        s_axis_tlast[k] <= lane.beats[position[k]].last;
        s_axis_tuser[16*k +: 16] <= lane.beats[position[k]].user;
      end
      else begin
        s_axis_tvalid[k] <= 1'b0;
        s_axis_tdata[64*k +: 64] <= {next_random(random), next_random(random)};
        s_axis_tkeep[8*k +: 8] <= next_random(random);
        s_axis_tlast[k] <= next_random(random) & 1;
        s_axis_tuser[16*k +: 16] <= next_random(random);
      end
      lane_taken[k] = 0;
      lane_random[k] = random;
    end
  end

  // resets
  always @(negedge rst_n) begin
    if (!core_reset_window || core_model_reset_done) begin
      core_reset_window = 1;
      core_model_reset_done = 0;
      ready_low_seen = 0;
      core_release_edge = NEVER;
      core_fall_edge = clk_edge + 1;
    end
  end

  always @(posedge rst_n) begin
    core_release_edge = clk_edge + 1;
  end

  task automatic pulse_core_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_tap_reset(input real length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  task automatic wait_clk(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_ns(input real length_ns);
    #(length_ns);
  endtask

  // register access
  int last_status;
  longint last_sent_edge;
  longint last_answer_edge;

  // every register access and its checks run in one process, so their code is built once
  bit reg_pending;
  bit reg_call_write;
  logic [15:0] reg_call_address;
  logic [31:0] reg_call_value;
  int reg_call_expect;
  int reg_call_retries;
  logic [31:0] reg_call_mask;
  logic [31:0] reg_call_wanted;
  string reg_call_what;
  int reg_call_status;
  logic [31:0] reg_call_data;

  initial begin
    reg_pending = 0;
    forever begin
      wait (reg_pending);
      u_ring.request(reg_call_write, reg_call_address, reg_call_value, u_ring.default_timeout_ns, reg_call_retries,
                     reg_call_status, reg_call_data, last_sent_edge, last_answer_edge);
      last_status = reg_call_status;
      if (reg_call_expect != STATUS_ANY && reg_call_status != reg_call_expect)
        fail($sformatf("ring %s %04h%s: %s, expected %s", reg_call_write ? "write" : "read", reg_call_address,
                       reg_call_write ? $sformatf(" = %08h", reg_call_value) : "", status_name(reg_call_status),
                       status_name(reg_call_expect)));
      else if (reg_call_mask != 0 && reg_call_status == STATUS_DONE && (reg_call_data & reg_call_mask) != (reg_call_wanted & reg_call_mask))
        fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", reg_call_what, reg_call_address,
                       reg_call_data, reg_call_wanted, reg_call_mask));
      reg_pending = 0;
    end
  end

  task automatic reg_call(input bit write, input logic [15:0] address, input logic [31:0] value, input int expect_status,
                          input int retries, input logic [31:0] mask, input logic [31:0] wanted, input string what,
                          output int status, output logic [31:0] data);
    reg_call_write = write;
    reg_call_address = address;
    reg_call_value = value;
    reg_call_expect = expect_status;
    reg_call_retries = retries;
    reg_call_mask = mask;
    reg_call_wanted = wanted;
    reg_call_what = what;
    reg_pending = 1;
    wait (!reg_pending);
    status = reg_call_status;
    data = reg_call_data;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] value, input int expect_status,
                            input int retries, output int status, output logic [31:0] data);
    reg_call(write, address, value, expect_status, retries, 32'd0, 32'd0, "", status, data);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value, input int expect_status);
    int status;
    logic [31:0] data;
    reg_call(1, address, value, expect_status, 0, 32'd0, 32'd0, "", status, data);
  endtask

  task automatic reg_read(input logic [15:0] address, input int expect_status, output logic [31:0] data);
    int status;
    reg_call(0, address, 32'd0, expect_status, 0, 32'd0, 32'd0, "", status, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    int status;
    logic [31:0] data;
    reg_call(0, address, 32'd0, STATUS_DONE, 0, mask, value, what, status, data);
  endtask

  // access until the core answers done, for the time after a reset
  task automatic do_reg_access_until_done(input bit write, input logic [15:0] address, input logic [31:0] value,
                                       output logic [31:0] data);
    int status;
    int attempts;
    attempts = 0;
    do begin
      reg_access(write, address, value, STATUS_ANY, 3, status, data);
      attempts++;
      if (status == STATUS_IN_RESET)
        wait_ns(100.0);
      else if (status != STATUS_DONE)
        fail($sformatf("ring %s %04h after reset: %s", write ? "write" : "read", address, status_name(status)));
    end while (status == STATUS_IN_RESET && attempts < 50);
    if (status != STATUS_DONE)
      fail($sformatf("ring access %04h not done after %0d attempts", address, attempts));
  endtask

  // lane enable and its effect window
  task automatic do_set_lane_enable(input logic [LANES-1:0] enable, input logic [LANES-1:0] restart, input int expect_status);
    int status;
    logic [31:0] data;
    logic [31:0] value;
    value = (32'(restart) << 16) | 32'(enable);
    if (expect_status == STATUS_DONE) begin
      for (int k = 0; k < LANES; k++) begin
        if (enable[k] && !enable_register[k]) begin
          enable_mode[k] = ENABLE_RISING;
          enable_limit[k] = NEVER;
          if (restart[k])
            discarding[k] = 0;
        end
        else if (!enable[k] && enable_register[k]) begin
          enable_mode[k] = ENABLE_FALLING;
          enable_limit[k] = NEVER;
        end
      end
    end
    reg_access(1, LANE_ENABLE, value, expect_status, 0, status, data);
    if (expect_status == STATUS_DONE) begin
      for (int k = 0; k < LANES; k++) begin
        if (enable[k] != enable_register[k])
          enable_limit[k] = last_answer_edge + 8;
        enable_register[k] = enable[k];
      end
    end
  endtask

  // counters against what the bench saw
  task automatic do_check_counters(input string what);
    logic [31:0] data;
    longint low;
    longint high;
    int status;
    int moving;
    moving = 0;
    for (int k = 0; k < LANES; k++) begin
      for (int c = 0; c < 4; c++) begin
        reg_access(0, 16'h0100 + 16'(32 * k) + 16'(4 * c), 32'd0, STATUS_DONE, 0, status, data);
        if (c == STALLS) begin
          low = lanes[k].counters[STALLS].value_at(last_sent_edge - 2);
          high = lanes[k].counters[STALLS].value_at(last_answer_edge + 2) + lanes[k].counters[STALLS_MAYBE].value_at(last_answer_edge + 2);
        end
        else begin
          low = lanes[k].counters[c].value_at(last_sent_edge - 16);
          high = lanes[k].counters[c].value_at(last_answer_edge + 2);
        end
        if (status == STATUS_DONE && (longint'(data) < low || longint'(data) > high))
          fail($sformatf("%s: lane %0d %s counter %0d, the bench saw %0d to %0d", what, k,
                         c == NAMES ? "NAMES" : c == TOKENS ? "TOKENS" : c == MATCHES ? "MATCHES" : "STALLS", data, low, high));
        if (low != high)
          moving++;
      end
    end
    if (moving != 0)
      note($sformatf("%s: %0d of %0d counter reads met a counter that was counting", what, moving, 4 * LANES));
  endtask

  // tables over the ring
  task automatic do_wait_table_idle();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, STATUS_DONE, data);
      polls++;
    end while (data[18] && polls < 200);
    if (data[18])
      fail("table command still busy after 200 polls");
  endtask

  task automatic do_table_command(input logic [31:0] command);
    int status;
    logic [31:0] data;
    int attempts;
    attempts = 0;
    do begin
      reg_access(1, TABLE_COMMAND, command, STATUS_ANY, 0, status, data);
      attempts++;
    end while (status == STATUS_REFUSED && attempts < 20);
    if (status != STATUS_DONE)
      fail($sformatf("table command %0d: %s after %0d attempts", command, status_name(status), attempts));
  endtask

  task automatic write_entry(input logic [63:0] word, input logic [31:0] previous_high, output logic [31:0] high);
    int status;
    logic [31:0] data;
    high = {25'd0, word[38:32]};
    u_ring.post_write(TABLE_INDEX, {19'd0, word[56], 1'b0, word[50:40]});
    u_ring.post_write(TABLE_DATA_LOW, word[31:0]);
    if (high != previous_high)
      u_ring.post_write(TABLE_DATA_HIGH, high);
    u_ring.post_write(TABLE_COMMAND, 32'd1);
    u_ring.drain_posted(u_ring.default_timeout_ns);
    for (int i = 0; i < u_ring.posted_status.size(); i++) begin
      status = u_ring.posted_status[i];
      if (status == STATUS_REFUSED && i == u_ring.posted_status.size() - 1)
        do_table_command(32'd1);
      else if (status != STATUS_DONE)
        fail($sformatf("table entry %016h: write %0d of %0d %s", word, i + 1, u_ring.posted_status.size(), status_name(status)));
    end
  endtask

  task automatic read_entry(input int lane, input int table_select, input int index, output logic [38:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(TABLE_INDEX, {13'd0, 3'(lane), 3'd0, 1'(table_select), 1'b0, 11'(index)}, STATUS_DONE);
    do_table_command(32'd2);
    reg_read(TABLE_DATA_LOW, STATUS_DONE, low);
    reg_read(TABLE_DATA_HIGH, STATUS_DONE, high);
    if (high[31:7] != 0)
      fail($sformatf("TABLE_DATA_HIGH reads %08h, unused bits set", high));
    entry = {high[6:0], low};
  endtask

  function automatic logic [38:0] table_entry(int set, int table_select, int index);
    for (int i = 0; i < tables[set].words.size(); i++)
      if (tables[set].words[i][56] == table_select && tables[set].words[i][50:40] == index)
        return tables[set].words[i][38:0];
    return 39'd0;
  endfunction

  // read back some entries of every lane, or zeros after a clear or BIST
  task automatic do_spot_check_tables(input int set, input int samples, input bit expect_zero, input string what);
    logic [38:0] entry;
    logic [38:0] wanted;
    int pick_index;
    int table_select;
    int index;
    for (int k = 0; k < LANES; k++) begin
      for (int s = 0; s < samples; s++) begin
        if (!expect_zero && s % 2 == 0 && tables[set].words.size() != 0) begin
          pick_index = pick(test_random, tables[set].words.size());
          table_select = tables[set].words[pick_index][56];
          index = tables[set].words[pick_index][50:40];
        end
        else begin
          table_select = pick(test_random, 2);
          index = pick(test_random, 2048);
        end
        wanted = expect_zero ? 39'd0 : table_entry(set, table_select, index);
        read_entry(k, table_select, index, entry);
        if (entry != wanted)
          fail($sformatf("%s: lane %0d %s entry %0d reads %010h, expected %010h", what, k,
                         table_select ? "transition" : "dictionary", index, entry, wanted));
      end
    end
  endtask

  task automatic do_load_tables(input int set);
    logic [31:0] high;
    logic [31:0] data;
    do_table_command(32'd3);
    do_wait_table_idle();
    high = 32'hFFFF_FFFF;
    for (int i = 0; i < tables[set].words.size(); i++)
      write_entry(tables[set].words[i], high, high);
    reg_write(DICT_SEED, dict_seed_value[set], STATUS_DONE);
    reg_write(TRANS_SEED, trans_seed_value[set], STATUS_DONE);
    reg_expect(DICT_SEED, 32'hFFFF_FFFF, dict_seed_value[set], "dictionary seed");
    reg_expect(TRANS_SEED, 32'hFFFF_FFFF, {21'd0, trans_seed_value[set][10:0]}, "transition seed");
    do_spot_check_tables(set, 4, 0, $sformatf("tables of case %s", case_name[set]));
    reg_write(CONTROL, 32'd1, STATUS_DONE);
    reg_expect(STATUS, 32'h0001_0000, 32'h0000_0000, "TABLES_INVALID after the load");
    note($sformatf("tables of case %s loaded, %0d entries", case_name[set], tables[set].words.size()));
  endtask

  // TAP access
  logic [63:0] tap_data;

  task automatic tap_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    logic [63:0] result;
    u_jtag.request(u_jtag.CALL_IR, 4, {60'd0, instruction}, result);
    captured = result[3:0];
    if (captured != 4'b0101)
      fail($sformatf("IR captured %04b, expected 0101", captured));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data, output logic [63:0] result);
    u_jtag.request(u_jtag.CALL_DR, length, data, result);
  endtask

  task automatic tap_dr_pause(input int length, input logic [63:0] data, output logic [63:0] result);
    u_jtag.request(u_jtag.CALL_DR_PAUSE, length, data, result);
  endtask

  task automatic tap_update();
    logic [63:0] result;
    u_jtag.request(u_jtag.CALL_UPDATE, 0, 64'd0, result);
  endtask

  task automatic tap_idle(input int count);
    logic [63:0] result;
    u_jtag.request(u_jtag.CALL_IDLE, count, 64'd0, result);
  endtask

  task automatic tap_leave_reset();
    logic [63:0] result;
    u_jtag.request(u_jtag.CALL_LEAVE_RESET, 0, 64'd0, result);
  endtask

  task automatic tap_sequence(input int length, input logic [31:0] modes, input logic [31:0] data,
                              output logic [63:0] result);
    u_jtag.request(u_jtag.CALL_SEQUENCE, length, {data, modes}, result);
  endtask

  task automatic tap_reset_by_tms();
    logic [63:0] result;
    u_jtag.request(u_jtag.CALL_RESET, 0, 64'd0, result);
  endtask

  task automatic bist_scan(input bit start, output logic [BIST_BITS-1:0] captured);
    logic [63:0] data;
    u_jtag.request(u_jtag.CALL_DR, BIST_BITS, {63'd0, start}, data);
    captured = data[BIST_BITS-1:0];
  endtask

  // traffic
  task automatic start_traffic(input int low_percent, input int high_percent);
    for (int k = 0; k < LANES; k++) begin
      stop_beat[k] = lanes[k].beats.size();
      valid_percent[k] = low_percent + pick(test_random, high_percent - low_percent + 1);
    end
  endtask

  function automatic bit traffic_done();
    for (int k = 0; k < LANES; k++)
      if (position[k] < stop_beat[k] && position[k] < lanes[k].beats.size() || lanes[k].expected.size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic do_wait_traffic(input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!traffic_done() && $realtime < deadline)
      @(posedge clk);
    if (!traffic_done())
      for (int k = 0; k < LANES; k++)
        fail($sformatf("traffic stuck on lane %0d at beat %0d of %0d, %0d verdicts outstanding, %s", k, position[k],
                       lanes[k].beats.size(), lanes[k].expected.size(), lane_text(k)));
    wait_clk(4);
  endtask

  // name index of the beat that the driver offers next
  function automatic int next_name(int k);
    if (position[k] >= lanes[k].beats.size())
      return lanes[k].name_start.size();
    return lanes[k].beat_name[position[k]];
  endfunction

  function automatic int name_end(int k, int name);
    if (name + 1 < lanes[k].name_start.size())
      return lanes[k].name_start[name + 1];
    return lanes[k].beats.size();
  endfunction

  // bring-up shared by every test
  task automatic do_power_up();
    logic [31:0] data;
    u_ring.gap_percent = pick(test_random, 30);
    u_ring.ready_percent = 60 + pick(test_random, 41);
    u_ring.transmit_random = 32'h5EED_0000 + seed;
    u_ring.receive_random = 32'h0BAD_0000 + seed;
    // tck stays idle with trst_n low, so the block must come up in functional mode
    wait_ns(30.0 + pick(test_random, 20));
    trst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ns(pick(test_random, 10));
    rst_n = 1'b1;
    wait_ns(20.0);
    do_reg_access_until_done(0, ID, 32'd0, data);
    if (data != ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
    reg_expect(STATUS, STATUS_BITS, 32'h0001_0000 | DISCARDING_BITS | IDLE_BITS, "STATUS after power-up");
    reg_expect(LANE_ENABLE, 32'hFFFF_FFFF, 32'd0, "LANE_ENABLE after power-up");
  endtask

  task automatic start_tck();
    tck_running = 1;
    tap_reset_by_tms();
  endtask

  task automatic finish_bench();
    string counts;
    wait_clk(20);
    for (int k = 0; k < LANES; k++)
      if (lanes[k].expected.size() != 0)
        fail($sformatf("lane %0d: %0d verdicts never seen", k, lanes[k].expected.size()));
    counts = "";
    for (int k = 0; k < LANES; k++)
      counts = {counts, $sformatf(" %0d", verdicts_seen[k])};
    $display("summary: test %s seed %0d, %0d ring accesses, %0d retries, verdicts%s, latency %0d to %0d",
             test, seed, u_ring.accesses, u_ring.retries, counts, min_latency, max_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // watchdog
  real watchdog_us;

  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 3000.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.1f us in test %s", watchdog_us, test));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  `include "handan_trm_tb_tests.svh"

  initial begin
    #1;
    run_test();
    finish_bench();
  end

endmodule
