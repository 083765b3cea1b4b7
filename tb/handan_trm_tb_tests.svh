// test sequences of handan_trm_tb, included in its module

task automatic run_test();
  note($sformatf("test %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns, tck %0.1f ns", test, seed, clk_period,
                 ring_period, tck_period));
  case (test)
    "workload": test_workload();
    "dense": test_dense();
    "resets": test_resets();
    "reset_sweep": test_reset_sweep();
    "ring": test_ring();
    "reload": test_reload();
    "bist": test_bist();
    "bist_fault": test_bist_fault();
    "tap": test_tap();
    "overlap": test_overlap();
    default: fail($sformatf("unknown test %s", test));
  endcase
endtask

function automatic logic [LANES-1:0] all_lanes();
  return {LANES{1'b1}};
endfunction

function automatic logic [31:0] walk(string steps);
  logic [31:0] bits;
  bits = 32'd0;
  for (int i = 0; i < steps.len() && i < 32; i++)
    bits[i] = steps.getc(i) == "1";
  return bits;
endfunction

task automatic stop_lanes_at_boundary(input int names_from_now);
  for (int k = 0; k < LANES; k++)
    stop_beat[k] = lanes[k].name_start[(next_name(k) + names_from_now < lanes[k].name_start.size()) ?
                   next_name(k) + names_from_now : lanes[k].name_start.size() - 1];
endtask

// a reset that is meant to meet traffic fails the test when every lane is quiet
function automatic int lanes_in_traffic();
  int count;
  count = 0;
  for (int k = 0; k < LANES; k++)
    if (in_name[k] || lanes[k].expected.size() != 0)
      count++;
  return count;
endfunction

task automatic require_traffic(input string what);
  if (lanes_in_traffic() == 0)
    fail($sformatf("%s met no traffic", what));
endtask

task automatic wait_inside_names(input real limit_ns);
  real deadline;
  bit all_inside;
  deadline = $realtime + limit_ns;
  do begin
    @(posedge clk);
    all_inside = 1;
    for (int k = 0; k < LANES; k++)
      if (!in_name[k])
        all_inside = 0;
  end while (!all_inside && $realtime < deadline);
  if (!all_inside)
    fail($sformatf("the lanes were never all inside a name within %0.1f ns", limit_ns));

  // leave the clock edge, so that a reset that follows does not fall on it
  wait_ns(clk_period / 4.0);
endtask

// a name's verdict does not depend on the names before it, so copies of one keep its verdict
function automatic void repeat_matching_name(int copies);
  lane_record lane;
  beat_t beat;
  int best;
  int best_cost;
  int cost;
  int ends;
  bit carry_in;
  bit carry_out;
  for (int k = 0; k < LANES; k++) begin
    lane = lanes[k];
    best = -1;
    best_cost = 0;
    for (int n = 0; n < lane.name_start.size(); n++) begin
      if (!lane.verdict(0, n).match)
        continue;
      cost = 0;
      carry_in = 0;
      for (int b = lane.name_start[n]; b < lane.name_end(n); b++) begin
        beat = lane.beats[b];
        ends = token_ends(beat.data, beat.keep, beat.last, carry_in, carry_out);
        carry_in = carry_out;
        cost += ends > 1 ? 2 * ends : 1;
      end
      if (best < 0 || cost < best_cost) begin
        best = n;
        best_cost = cost;
      end
    end
    if (best < 0) begin
      fail($sformatf("lane %0d has no matching name to repeat", k));
      continue;
    end
    for (int c = 0; c < copies; c++) begin
      lane.name_start.push_back(lane.beats.size());
      for (int b = lane.name_start[best]; b < lane.name_end(best); b++) begin
        lane.beat_name.push_back(lane.name_start.size() - 1);
        lane.beats.push_back(lane.beats[b]);
      end
      lane.add_verdict(0, lane.verdict(0, best));
    end
    note($sformatf("lane %0d repeats name %0d (about %0d cycles) %0d times", k, best, best_cost, copies));
  end
endfunction

task automatic do_disable_and_wait_idle();
  do_set_lane_enable('0, '0, STATUS_DONE);
  do_wait_traffic(200000.0);
  wait_clk(20);
  reg_expect(STATUS, IDLE_BITS, IDLE_BITS, "lanes idle after the enable was cleared");
endtask

task automatic do_restore_after_core_reset(input logic [LANES-1:0] restart);
  logic [31:0] data;
  do_reg_access_until_done(0, STATUS, 32'd0, data);
  if (data[16] !== 1'b1 || (data & DISCARDING_BITS) !== DISCARDING_BITS || (data & IDLE_BITS) !== IDLE_BITS)
    fail($sformatf("STATUS %08h after a core reset, expected TABLES_INVALID, every lane discarding and idle", data));
  reg_expect(LANE_ENABLE, 32'hFFFF_FFFF, 32'd0, "LANE_ENABLE after a core reset");
  do_check_counters("counters after a core reset");
  reg_expect(DICT_SEED, 32'hFFFF_FFFF, dict_seed_value[active_set], "dictionary seed kept over a core reset");
  reg_write(CONTROL, 32'd1, STATUS_DONE);
  do_set_lane_enable(all_lanes(), restart, STATUS_DONE);
endtask

// sustained workload: every lane always valid
task automatic test_workload();
  longint window_start;
  longint window_end;
  longint total;
  real start_ns;
  real end_ns;
  real rate;
  read_case(0, "workload", 1);
  power_up();
  load_tables(0);
  u_ring.ready_percent = 100;
  u_ring.gap_percent = 0;
  for (int k = 0; k < LANES; k++) begin
    valid_percent[k] = 100;
    stop_beat[k] = lanes[k].beats.size();
  end
  set_lane_enable(all_lanes(), all_lanes(), STATUS_DONE);
  wait_traffic(500000.0);
  check_counters("counters after the workload");

  window_start = 0;
  window_end = NEVER;
  for (int k = 0; k < LANES; k++) begin
    if (first_accept[k] > window_start)
      window_start = first_accept[k];
    if (last_accept[k] < window_end)
      window_end = last_accept[k];
  end
  window_start += 16;
  window_end -= 16;
  if (window_end - window_start < 200) begin
    fail($sformatf("workload steady state of %0d cycles is too short to measure", window_end - window_start));
    return;
  end
  total = 0;
  for (int k = 0; k < LANES; k++)
    total += lanes[k].counters[BYTES].value_at(window_end) - lanes[k].counters[BYTES].value_at(window_start);
  rate = real'(total) / real'(window_end - window_start);
  start_ns = clk_phase + clk_period * (real'(window_start) - 0.5);
  end_ns = clk_phase + clk_period * (real'(window_end) - 0.5);
  for (int k = 0; k < LANES; k++)
    if (lanes[k].counters[STALLS].total != 0)
      note($sformatf("lane %0d stalled %0d cycles in the workload", k, lanes[k].counters[STALLS].total));
  $display("FIGURE bytes_per_cycle %0.3f", rate);
  $display("FIGURE verdict_latency %0d", max_latency);
  $display("FIGURE workload_from_ns %0.1f", start_ns);
  $display("FIGURE workload_to_ns %0.1f", end_ns);
  note($sformatf("steady state from edge %0d to %0d: %0d bytes", window_start, window_end, total));
endtask

// dense names, random gaps, refused writes and counter reads during traffic
task automatic test_dense();
  read_case(0, "dense", 1);
  power_up();
  load_tables(0);
  start_traffic(15, 100);
  valid_percent[0] = 100;
  set_lane_enable(all_lanes(), all_lanes(), STATUS_DONE);

  // the names last about as long as these accesses, so they meet the traffic
  reg_write(DICT_SEED, ~dict_seed_value[0], STATUS_REFUSED);
  reg_write(TRANS_SEED, ~trans_seed_value[0], STATUS_REFUSED);
  reg_write(TABLE_COMMAND, 32'd1, STATUS_REFUSED);
  reg_write(TABLE_COMMAND, 32'd3, STATUS_REFUSED);
  reg_expect(DICT_SEED, 32'hFFFF_FFFF, dict_seed_value[0], "dictionary seed after a refused write");
  reg_expect(TRANS_SEED, 32'hFFFF_FFFF, trans_seed_value[0], "transition seed after a refused write");
  check_counters("counters during traffic");
  wait_traffic(500000.0);
  check_counters("counters after the dense names");

  // the cheapest matching name again and again, so that every counter carries past bit 13
  repeat_matching_name(8192);
  for (int k = 0; k < LANES; k++) begin
    stop_beat[k] = lanes[k].beats.size();
    valid_percent[k] = 100;
  end
  wait_ns(20000.0);
  check_counters("counters during the repeated names");
  wait_traffic(500000.0);
  check_counters("counters after the repeated names");

  // enabled lanes refuse table writes even with no name in them
  reg_write(DICT_SEED, ~dict_seed_value[0], STATUS_REFUSED);
  reg_write(TABLE_COMMAND, 32'd1, STATUS_REFUSED);
  reg_expect(DICT_SEED, 32'hFFFF_FFFF, dict_seed_value[0], "dictionary seed after a refused write");
  disable_and_wait_idle();
  reg_expect(STATUS, STATUS_BITS, IDLE_BITS, "STATUS after the dense names");
  spot_check_tables(0, 2, 0, "tables after refused table commands");
endtask

// each reset alone in mid-traffic, and an access in the first cycle after it
task automatic test_resets();
  logic [31:0] data;
  logic [63:0] captured;
  int status;
  logic [LANES-1:0] restart;
  read_case(0, "basic", 1);
  power_up();
  start_tck();
  load_tables(0);

  // without restart-at-boundary every lane discards its first name
  start_traffic(40, 100);
  stop_lanes_at_boundary(lanes[0].name_start.size() / 4);
  set_lane_enable(all_lanes(), '0, STATUS_DONE);
  for (int k = 0; k < LANES; k++)
    while (position[k] < name_end(k, 0))
      @(posedge clk);
  wait_ns(20.0);
  reg_expect(STATUS, DISCARDING_BITS, 32'h0000_0000, "lanes leave discarding after their first name");
  wait_traffic(200000.0);

  // core reset with every lane inside a name, long enough to meet a request in reset
  for (int k = 0; k < LANES; k++) begin
    restart[k] = (k % 2 == 0) ^ (seed % 2 == 1);
    restart_after_reset[k] = restart[k];
  end
  stop_lanes_at_boundary(12);
  wait_ns(10.0 + pick(test_random, 50));
  wait_inside_names(2000.0);
  note("core reset in mid-traffic");
  fork
    pulse_core_reset(300.0);
    begin
      wait_ns(60.0);
      reg_write(DICT_SEED, ~dict_seed_value[0], STATUS_IN_RESET);
      reg_read(ID, STATUS_IN_RESET, data);
    end
  join
  reg_access(0, STATUS, 32'd0, STATUS_ANY, 0, status, data);
  if (status != STATUS_DONE && status != STATUS_IN_RESET)
    fail($sformatf("read in the first cycle after a core reset: %s", status_name(status)));
  restore_after_core_reset(restart);
  wait_ns(500.0);
  reg_expect(DICT_SEED, 32'hFFFF_FFFF, dict_seed_value[0], "a write answered core-in-reset is never done");
  wait_traffic(200000.0);

  // ring reset during a counter read
  note("ring reset in mid-traffic");
  u_ring.loose_framing = 1;
  stop_lanes_at_boundary(8);
  fork
    reg_access(0, 16'h0100, 32'd0, STATUS_ANY, 3, status, data);
    begin
      wait_ns(10.0 + pick(test_random, 40));
      require_traffic("ring reset");
      pulse_ring_reset(40.0);
    end
  join
  if (status != STATUS_DONE)
    fail($sformatf("counter read around a ring reset: %s after retries", status_name(status)));
  reg_access(0, ID, 32'd0, STATUS_DONE, 2, status, data);
  if (data != ID_VALUE)
    fail($sformatf("ID reads %08h after a ring reset", data));
  u_ring.loose_framing = 0;
  fork
    pulse_ring_reset(30.0);
  join
  reg_access(0, ID, 32'd0, STATUS_DONE, 2, status, data);
  if (data != ID_VALUE)
    fail($sformatf("ID read in the first cycle after a ring reset gives %08h", data));
  wait_traffic(200000.0);

  // TAP reset during a scan
  note("TAP reset in mid-traffic");
  tap_ir(4'hF);
  fork
    tap_dr(64, {next_random(test_random), next_random(test_random)}, captured);
    begin
      wait_ns(200.0 + pick(test_random, 400));
      stop_lanes_at_boundary(8);
      wait_ns(10.0 + pick(test_random, 30));
      require_traffic("TAP reset");
      u_jtag.abort = 1;
      pulse_tap_reset(15.0);
    end
  join
  u_jtag.abort = 0;
  tap_leave_reset();
  tap_dr(32, 64'd0, captured);
  if (captured[31:0] != IDCODE_VALUE)
    fail($sformatf("IDCODE %08h in the first scan after a TAP reset", captured[31:0]));

  for (int k = 0; k < LANES; k++)
    stop_beat[k] = lanes[k].beats.size();
  wait_traffic(500000.0);
  check_counters("counters after the resets");
endtask

// one random state and a random set of resets at their minimum lengths
int names_cut;

task automatic do_reset_event(input logic [2:0] which, input bit with_access);
  int status;
  logic [31:0] data;
  logic [63:0] captured;
  logic [LANES-1:0] restart;
  real core_at;
  real ring_at;
  real tap_at;
  core_at = pick(test_random, 20);
  ring_at = pick(test_random, 20);
  tap_at = pick(test_random, 20);
  for (int k = 0; k < LANES; k++) begin
    restart[k] = pick(test_random, 2);
    restart_after_reset[k] = restart[k];
  end
  note($sformatf("minimum resets: core %0b ring %0b tap %0b", which[0], which[1], which[2]));
  u_ring.loose_framing = 1;
  u_jtag.abort = 0;
  fork
    if (which[0]) begin
      wait_ns(core_at);
      for (int k = 0; k < LANES; k++)
        if (in_name[k])
          names_cut++;
      pulse_core_reset(12.0);
    end
    if (which[1]) begin
      wait_ns(ring_at);
      pulse_ring_reset(12.0);
    end
    if (which[2]) begin
      wait_ns(tap_at);
      u_jtag.abort = 1;
      pulse_tap_reset(10.0);
    end
    if (with_access)
      reg_access(0, STATUS, 32'd0, STATUS_ANY, 3, status, data);
    tap_dr(32, 64'd0, captured);
  join
  u_jtag.abort = 0;
  if (which[2])
    tap_leave_reset();
  tap_dr(32, 64'd0, captured);
  if (captured[31:0] != IDCODE_VALUE)
    fail($sformatf("IDCODE %08h after the resets", captured[31:0]));
  reg_access(0, ID, 32'd0, STATUS_ANY, 3, status, data);
  if (status == STATUS_DONE && data != ID_VALUE)
    fail($sformatf("ID reads %08h after the resets", data));
  if (status != STATUS_DONE && status != STATUS_IN_RESET)
    fail($sformatf("ID read after the resets: %s", status_name(status)));
  u_ring.loose_framing = 0;
  if (which[0])
    do_restore_after_core_reset(restart);
endtask

task automatic test_reset_sweep();
  int status;
  logic [31:0] data;
  logic [31:0] value;
  logic [31:0] previous;
  longint sent;
  longint answered;
  real access_ns;
  real start_ns;
  int outcome[4];
  int write_status;
  read_case(0, "basic", 1);
  power_up();
  start_tck();
  load_tables(0);
  start_traffic(30, 100);
  stop_lanes_at_boundary(2);
  set_lane_enable(all_lanes(), all_lanes(), STATUS_DONE);
  tap_ir(4'h1);

  // random sets from random traffic states: a few names are released and met at a random cycle
  names_cut = 0;
  for (int round = 0; round < 8; round++) begin
    wait_traffic(200000.0);
    stop_lanes_at_boundary(3 + pick(test_random, 4));
    wait_ns(pick(test_random, 40));
    require_traffic("minimum resets");
    reset_event(round >= 6 ? 3'b111 : 3'(1 + pick(test_random, 7)), round == 7 ? 1 : pick(test_random, 2));
  end
  note($sformatf("minimum core resets cut %0d names", names_cut));
  if (names_cut == 0)
    fail("the minimum core resets cut no name");
  for (int k = 0; k < LANES; k++)
    stop_beat[k] = lanes[k].beats.size();
  wait_traffic(500000.0);
  check_counters("counters after the minimum resets");
  disable_and_wait_idle();

  // core reset swept over the cycles of one access
  start_ns = $realtime;
  reg_write(DICT_SEED, 32'h0F0F_0F0F, STATUS_DONE);
  access_ns = $realtime - start_ns;
  previous = 32'h0F0F_0F0F;
  outcome = '{0, 0, 0, 0};
  for (real offset = 0.0; offset < access_ns + 10.0; offset += 1.1 * clk_period) begin
    bit write;
    write = pick(test_random, 3) != 0;
    value = next_random(test_random);
    fork
      reg_access(write, write ? DICT_SEED : ID, value, STATUS_ANY, 0, status, data);
      begin
        wait_ns(offset);
        pulse_core_reset(12.0);
      end
    join
    if (status == STATUS_DONE && !write && data != ID_VALUE)
      fail($sformatf("ID read with a core reset %0.1f ns in: done with %08h", offset, data));
    if (status != STATUS_DONE && status != STATUS_IN_RESET)
      fail($sformatf("%s with a core reset %0.1f ns in: %s", write ? "write" : "read", offset, status_name(status)));
    outcome[status == STATUS_DONE ? 0 : 1]++;
    wait_ns(40.0);
    reg_access_until_done(0, DICT_SEED, 32'd0, data);
    if (write && status == STATUS_DONE)
      previous = value;
    if (data != previous)
      fail($sformatf("DICT_SEED %08h after a %s write with a core reset %0.1f ns in, expected %08h", data,
                     status_name(status), offset, previous));
  end
  note($sformatf("core reset sweep over %0.1f ns: %0d done, %0d core-in-reset", access_ns, outcome[0], outcome[1]));
  if (outcome[0] == 0 || outcome[1] == 0)
    fail("the core reset sweep did not meet both outcomes");

  // ring reset swept over the cycles of one access
  u_ring.loose_framing = 1;
  outcome = '{0, 0, 0, 0};
  for (real offset = 0.0; offset < access_ns + 10.0; offset += 1.7) begin
    value = next_random(test_random);
    fork
      u_ring.request(1, DICT_SEED, value, 600.0, 0, status, data, sent, answered);
      begin
        wait_ns(offset);
        pulse_ring_reset(12.0);
      end
    join
    if (status != STATUS_DONE && status != STATUS_LOST)
      fail($sformatf("write with a ring reset %0.1f ns in: %s", offset, status_name(status)));
    wait_ns(40.0);
    write_status = status;
    u_ring.request(0, DICT_SEED, 32'd0, 1000.0, 3, status, data, sent, answered);
    if (status != STATUS_DONE)
      fail($sformatf("DICT_SEED read after a ring reset: %s", status_name(status)));
    else if (data != value && data != previous)
      fail($sformatf("DICT_SEED %08h after a write of %08h with a ring reset %0.1f ns in, previous %08h", data, value,
                     offset, previous));
    else if (write_status == STATUS_DONE && data != value)
      fail($sformatf("DICT_SEED %08h after a write of %08h answered done", data, value));
    outcome[data == value ? 2 : 3]++;
    previous = data;
  end
  reg_expect(TRANS_SEED, 32'hFFFF_FFFF, trans_seed_value[0], "transition seed after the ring reset sweep");
  note($sformatf("ring reset sweep: write done %0d, not done %0d", outcome[2], outcome[3]));
  if (outcome[2] == 0 || outcome[3] == 0)
    fail("the ring reset sweep did not meet both outcomes");
  u_ring.loose_framing = 0;
  reg_write(DICT_SEED, dict_seed_value[0], STATUS_DONE);
endtask

// register map, packets, hop counts, table load and ring reset in mid-packet
task automatic do_forward_expect(input logic [127:0] bytes, input int count, input string what);
  real deadline;
  deadline = $realtime + 2000.0;
  while (u_ring.forwarded.size() == 0 && $realtime < deadline)
    @(posedge ring_clk);
  if (u_ring.forwarded.size() == 0) begin
    fail($sformatf("%s: nothing forwarded", what));
    return;
  end
  if (u_ring.forwarded[0].length != count)
    fail($sformatf("%s: forwarded %0d bytes, expected %0d:%s", what, u_ring.forwarded[0].length, count,
                   u_ring.packet_text(u_ring.forwarded[0])));
  else
    for (int i = 0; i < count; i++)
      if (u_ring.forwarded[0].bytes[i] != bytes[8*(count-1-i) +: 8])
        fail($sformatf("%s: forwarded byte %0d is %02h, expected %02h", what, i, u_ring.forwarded[0].bytes[i],
                       bytes[8*(count-1-i) +: 8]));
  void'(u_ring.forwarded.pop_front());
endtask

task automatic test_ring();
  int status;
  logic [31:0] data;
  logic [127:0] packet;
  longint sent;
  longint answered;
  longint sent_before;
  read_case(0, "capacity", 1);
  power_up();

  // register map
  reg_write(TRANS_SEED, 32'hFFFF_FFFF, STATUS_DONE);
  reg_expect(TRANS_SEED, 32'hFFFF_FFFF, 32'h0000_07FF, "TRANS_SEED unused bits");
  reg_write(DICT_SEED, 32'hA5C3_5A3C, STATUS_DONE);
  reg_expect(DICT_SEED, 32'hFFFF_FFFF, 32'hA5C3_5A3C, "DICT_SEED");
  reg_write(TABLE_INDEX, 32'hFFFF_FFFF, STATUS_DONE);
  reg_expect(TABLE_INDEX, 32'hFFFF_FFFF, 32'h0007_17FF, "TABLE_INDEX unused bits");
  reg_write(TABLE_DATA_LOW, 32'h1234_5678, STATUS_DONE);
  reg_expect(TABLE_DATA_LOW, 32'hFFFF_FFFF, 32'h1234_5678, "TABLE_DATA_LOW");
  reg_write(TABLE_DATA_HIGH, 32'hFFFF_FFFF, STATUS_DONE);
  reg_expect(TABLE_DATA_HIGH, 32'hFFFF_FFFF, 32'h0000_007F, "TABLE_DATA_HIGH unused bits");
  set_lane_enable(all_lanes(), all_lanes(), STATUS_REFUSED);
  reg_expect(LANE_ENABLE, 32'hFFFF_FFFF, 32'd0, "LANE_ENABLE after a refused write");
  set_lane_enable('0, '0, STATUS_DONE);
  for (int i = 0; i < 8; i++) begin
    logic [15:0] address;
    address = i == 0 ? 16'h0028 : i == 1 ? 16'h0002 : i == 2 ? 16'h00FC : i == 3 ? 16'h0110 :
              i == 4 ? 16'h0100 + 16'(32 * LANES) : i == 5 ? 16'h0200 : i == 6 ? 16'h1000 : 16'hFFFC;
    reg_read(address, STATUS_NO_REGISTER, data);
  end
  reg_write(ID, 32'd0, STATUS_NO_REGISTER);
  reg_write(STATUS, 32'd0, STATUS_NO_REGISTER);
  reg_write(16'h0100, 32'd5, STATUS_NO_REGISTER);
  reg_write(16'h010C + 16'(32 * (LANES - 1)), 32'd5, STATUS_NO_REGISTER);
  reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write to it");

  // hop counts and forwarding
  u_ring.send_request(0, 4'd1, ID, 32'd0);
  forward_expect(128'h10_0000, 3, "read with hop 1");
  u_ring.send_request(1, 4'd5, DICT_SEED, 32'hCAFE_F00D);
  forward_expect(128'h24_0010_CAFE_F00D, 7, "write with hop 5");
  u_ring.send_request(0, 4'd15, STATUS, 32'd0);
  forward_expect(128'h1E_0008, 3, "read with hop 15");
  reg_expect(DICT_SEED, 32'hFFFF_FFFF, 32'hA5C3_5A3C, "DICT_SEED after a write for another node");
  packet = 128'h8002_DEAD_BEEF;
  u_ring.send_bytes(packet, 6);
  wait_ns(400.0);
  if (u_ring.responses.size() != 1)
    fail($sformatf("a response from another node gave %0d packets", u_ring.responses.size()));
  else begin
    for (int i = 0; i < 6; i++)
      if (u_ring.responses[0].bytes[i] != packet[8*(5-i) +: 8])
        fail($sformatf("a passing response changed at byte %0d to %02h", i, u_ring.responses[0].bytes[i]));
    void'(u_ring.responses.pop_front());
  end
  u_ring.send_bytes(128'h4011_2233, 4);
  reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a packet of another kind");
  forward_expect(128'h4011_2233, 4, "packet of another kind");

  // short and long requests
  u_ring.send_bytes(128'h20_0010_1122, 5);
  reg_expect(DICT_SEED, 32'hFFFF_FFFF, 32'hA5C3_5A3C, "DICT_SEED after a short write");
  u_ring.send_bytes(128'h10_0000_2000_10, 6);
  wait_ns(600.0);
  if (u_ring.responses.size() != 1)
    fail($sformatf("a read with extra bytes gave %0d responses", u_ring.responses.size()));
  else if ({u_ring.responses[0].bytes[1], u_ring.responses[0].bytes[2], u_ring.responses[0].bytes[3],
            u_ring.responses[0].bytes[4], u_ring.responses[0].bytes[5]} != {8'h00, ID_VALUE})
    fail($sformatf("a read with extra bytes answered%s", u_ring.packet_text(u_ring.responses[0])));
  u_ring.responses.delete();
  if (u_ring.forwarded.size() != 0)
    fail("bytes past the end of a request were forwarded");
  u_ring.forwarded.delete();

  // table load at capacity
  u_ring.ready_percent = 70;
  u_ring.gap_percent = 20;
  load_tables(0);

  // ring reset in a packet that passes through
  note("ring reset in a passing packet");
  u_ring.loose_framing = 1;
  u_ring.gap_percent = 60;
  sent_before = u_ring.bytes_sent;
  u_ring.send_request(1, 4'd2, DICT_SEED, 32'h1357_9BDF);
  while (u_ring.bytes_sent < sent_before + 3)
    @(posedge ring_clk);
  pulse_ring_reset(12.0);
  u_ring.wait_transmit_empty();
  u_ring.gap_percent = 20;
  wait_ns(100.0);
  u_ring.send_request(1, 4'd2, DICT_SEED, 32'h1357_9BDF);
  reg_expect(DICT_SEED, 32'hFFFF_FFFF, dict_seed_value[0], "DICT_SEED after a ring reset in a passing packet");
  while (u_ring.forwarded.size() != 0 && u_ring.forwarded[0].length != 7)
    void'(u_ring.forwarded.pop_front());
  forward_expect(128'h21_0010_1357_9BDF, 7, "packet sent again after a ring reset");
  if (u_ring.forwarded.size() != 0)
    fail($sformatf("%0d more packets forwarded after a ring reset", u_ring.forwarded.size()));

  // ring reset in a request for this node
  sent_before = u_ring.bytes_sent;
  u_ring.gap_percent = 60;
  u_ring.send_request(1, 4'd0, DICT_SEED, 32'h2468_ACE0);
  while (u_ring.bytes_sent < sent_before + 2)
    @(posedge ring_clk);
  pulse_ring_reset(12.0);
  u_ring.wait_transmit_empty();
  u_ring.gap_percent = 20;
  wait_ns(600.0);
  if (u_ring.responses.size() != 0)
    fail("a request cut by a ring reset was answered");
  u_ring.responses.delete();
  u_ring.forwarded.delete();
  u_ring.loose_framing = 0;
  reg_expect(DICT_SEED, 32'hFFFF_FFFF, dict_seed_value[0], "DICT_SEED after a ring reset in its write");

  // traffic on the full tables with counter reads
  start_traffic(30, 100);
  set_lane_enable(all_lanes(), all_lanes(), STATUS_DONE);
  check_counters("counters during traffic");
  wait_traffic(500000.0);
  check_counters("counters after the capacity names");
endtask

// lane disable in mid-name, refused writes, reload, one rule set for every name
task automatic test_reload();
  int target[LANES];
  int differ;
  bit all_inside;
  logic [31:0] data;
  read_case(0, "basic", 1);
  read_case(1, "reload", 2);
  differ = 0;
  for (int k = 0; k < LANES; k++)
    for (int n = 0; n < lanes[k].verdict_count(0) && n < lanes[k].verdict_count(1); n++)
      if (lanes[k].verdict(0, n) != lanes[k].verdict(1, n))
        differ++;
  note($sformatf("%0d names have other verdicts under the reload rules", differ));
  if (differ == 0)
    fail("the reload case gives the same verdicts as the basic case");
  power_up();
  load_tables(0);
  start_traffic(40, 100);
  stop_lanes_at_boundary(lanes[0].name_start.size() / 3);
  set_lane_enable(all_lanes(), all_lanes(), STATUS_DONE);
  wait_traffic(200000.0);

  // stop every lane after the first beat of a name with two beats or more
  for (int k = 0; k < LANES; k++) begin
    target[k] = next_name(k) + pick(test_random, 3);
    while (target[k] < lanes[k].name_start.size() && name_end(k, target[k]) - lanes[k].name_start[target[k]] < 2)
      target[k]++;
    if (target[k] >= lanes[k].name_start.size())
      fail($sformatf("lane %0d has no name of two beats left to stop in", k));
    else
      stop_beat[k] = lanes[k].name_start[target[k]] + 1;
  end
  do begin
    @(posedge clk);
    all_inside = 1;
    for (int k = 0; k < LANES; k++)
      if (position[k] < stop_beat[k])
        all_inside = 0;
  end while (!all_inside);
  set_lane_enable('0, '0, STATUS_DONE);
  wait_ns(100.0);
  reg_expect(STATUS, IDLE_BITS, 32'h0000_0000, "lanes inside a name are not idle");
  reg_write(DICT_SEED, dict_seed_value[1], STATUS_REFUSED);
  reg_write(TRANS_SEED, trans_seed_value[1], STATUS_REFUSED);
  reg_write(TABLE_COMMAND, 32'd3, STATUS_REFUSED);
  reg_write(TABLE_COMMAND, 32'd1, STATUS_REFUSED);
  reg_write(TABLE_COMMAND, 32'd2, STATUS_REFUSED);
  reg_expect(DICT_SEED, 32'hFFFF_FFFF, dict_seed_value[0], "DICT_SEED after a refused write");

  // finish the names, then offer the next one, which must wait
  for (int k = 0; k < LANES; k++)
    stop_beat[k] = name_end(k, target[k]) + 1;
  wait_ns(200.0);
  for (int k = 0; k < LANES; k++)
    if (position[k] != name_end(k, target[k]))
      fail($sformatf("lane %0d took %0d beats past its name after the enable was cleared", k,
                     position[k] - name_end(k, target[k])));
  reg_expect(STATUS, IDLE_BITS, IDLE_BITS, "lanes idle after their last name");
  check_counters("counters with the lanes stopped");

  // other rule set
  active_set = 1;
  load_tables(1);
  spot_check_tables(1, 2, 0, "reloaded tables");
  for (int k = 0; k < LANES; k++)
    stop_beat[k] = lanes[k].beats.size();
  set_lane_enable(all_lanes(), '0, STATUS_DONE);
  wait_traffic(500000.0);
  check_counters("counters after the reload");
endtask

// BIST from the TAP
task automatic do_bist_wait_done(input longint started, output logic [BIST_BITS-1:0] captured);
  longint cycles;
  do begin
    wait_ns(2000.0);
    bist_scan(1, captured);
    if (!captured[2] && !captured[1])
      fail($sformatf("BIST_CTRL %04h: neither running nor done", captured));
  end while (!captured[2] && clk_edge - started < 40000);
  cycles = clk_edge - started;
  note($sformatf("BIST done after about %0d cycles, BIST_CTRL %04h", cycles, captured));
  if (!captured[2])
    fail("BIST not done after 40000 cycles");
  else if (cycles < 20480)
    fail($sformatf("BIST done after %0d cycles, March C- on 2048 words needs 20480", cycles));
  if (captured[1])
    fail("BIST running and done together");
endtask

task automatic do_bist_check_run_refusals();
  reg_expect(STATUS, 32'h0002_0000, 32'h0002_0000, "STATUS shows BIST running");
  do_set_lane_enable(all_lanes(), all_lanes(), STATUS_REFUSED);
  reg_write(LANE_ENABLE, 32'd0, STATUS_REFUSED);
  reg_write(DICT_SEED, 32'h1111_2222, STATUS_REFUSED);
  reg_write(TRANS_SEED, 32'h0000_0333, STATUS_REFUSED);
  reg_write(TABLE_COMMAND, 32'd1, STATUS_REFUSED);
  reg_write(TABLE_COMMAND, 32'd3, STATUS_REFUSED);
  reg_write(CONTROL, 32'd1, STATUS_REFUSED);
endtask

task automatic test_bist();
  logic [BIST_BITS-1:0] captured;
  logic [31:0] data;
  logic [31:0] value;
  logic [31:0] previous;
  logic [63:0] shifted;
  longint started;
  int status;
  int outcome[3];
  real delay;
  real delays[$];
  bit coarse_done[14];
  read_case(0, "basic", 1);
  power_up();
  start_tck();
  load_tables(0);
  tap_ir(4'h3);
  bist_scan(0, captured);
  if (captured != 0)
    fail($sformatf("BIST_CTRL %04h before any run", captured));

  // refused during traffic, with the update placed while the names run
  start_traffic(40, 100);
  stop_lanes_at_boundary(lanes[0].name_start.size() / 2);
  tap_dr_pause(BIST_BITS, 64'd1, shifted);
  set_lane_enable(all_lanes(), all_lanes(), STATUS_DONE);
  wait_ns(100.0 + pick(test_random, 200));
  require_traffic("BIST start");
  tap_update();
  bist_scan(1, captured);
  if (captured[3:0] != 4'b1001)
    fail($sformatf("BIST start during traffic: BIST_CTRL %04h, expected refused", captured));
  reg_expect(STATUS, 32'h0003_0000, 32'h0000_0000, "STATUS after a refused BIST start");
  bist_scan(0, captured);
  bist_scan(0, captured);
  if (captured[3:0] != 4'b0000)
    fail($sformatf("BIST_CTRL %04h after the start bit was cleared", captured));
  wait_traffic(500000.0);

  // refused with the lanes enabled and idle
  bist_scan(1, captured);
  bist_scan(1, captured);
  if (captured[3:0] != 4'b1001)
    fail($sformatf("BIST start with the lanes enabled: BIST_CTRL %04h, expected refused", captured));
  bist_scan(0, captured);
  disable_and_wait_idle();

  // refused during a table command
  tap_dr_pause(BIST_BITS, 64'd1, shifted);
  fork
    reg_write(TABLE_COMMAND, 32'd3, STATUS_DONE);
    begin
      wait (u_ring.transmit.size() != 0);
      u_ring.wait_transmit_empty();
      wait_ns(150.0);
      tap_update();
    end
  join
  bist_scan(1, captured);
  if (captured[3:0] != 4'b1001)
    fail($sformatf("BIST start during a table command: BIST_CTRL %04h, expected refused", captured));
  bist_scan(0, captured);
  wait_table_idle();

  // passing run, with the window of the march for the BIST power run
  bist_scan(1, captured);
  started = clk_edge;
  $display("FIGURE bist_from_ns %0.1f", $realtime + 50.0 * clk_period);
  $display("FIGURE bist_to_ns %0.1f", $realtime + 20000.0 * clk_period);
  bist_check_run_refusals();
  bist_wait_done(started, captured);
  if (captured[BIST_BITS-1:4] != 0)
    fail($sformatf("passing BIST shows fail flags %0b", captured[BIST_BITS-1:4]));
  if (captured[3:0] != 4'b0101)
    fail($sformatf("BIST_CTRL %04h after a passing run", captured));
  reg_expect(STATUS, 32'h0007_0000, 32'h0001_0000, "STATUS after BIST");
  set_lane_enable(all_lanes(), all_lanes(), STATUS_REFUSED);
  spot_check_tables(0, 3, 1, "tables after a passing BIST");
  bist_scan(0, captured);
  bist_scan(0, captured);
  if (captured != 0)
    fail($sformatf("BIST_CTRL %04h after the start bit was cleared", captured));

  // BIST start against a ring write: a coarse sweep finds where the outcome turns, and a fine
  // one steps through every clk phase there, so that some step meets in one cycle
  reg_write(DICT_SEED, 32'h5555_0000, STATUS_DONE);
  previous = 32'h5555_0000;
  outcome = '{0, 0, 0};
  for (int j = 0; j < 14; j++)
    delays.push_back(-80.0 + 12.3 * j);
  for (int j = 0; j < delays.size(); j++) begin
    value = 32'h5555_0001 + j;
    delay = delays[j];
    tap_dr_pause(BIST_BITS, 64'd1, shifted);
    if (delay < 0.0) begin
      fork
        reg_access(1, DICT_SEED, value, STATUS_ANY, 0, status, data);
        begin
          wait_ns(-delay);
          tap_update();
        end
      join
    end
    else begin
      fork
        tap_update();
        begin
          wait_ns(delay);
          reg_access(1, DICT_SEED, value, STATUS_ANY, 0, status, data);
        end
      join
    end
    bist_scan(1, captured);
    if (captured[3] || !(captured[1] || captured[2]))
      fail($sformatf("BIST start %0.1f ns before a ring write: BIST_CTRL %04h", delay, captured));
    if (status == STATUS_DONE)
      previous = value;
    else if (status != STATUS_REFUSED)
      fail($sformatf("DICT_SEED write %0.1f ns after a BIST start: %s", delay, status_name(status)));
    outcome[status == STATUS_DONE ? 0 : 1]++;
    if (j < 14)
      coarse_done[j] = status == STATUS_DONE;
    if (j == 13)
      for (int c = 0; c < 13; c++)
        if (coarse_done[c] != coarse_done[c + 1] && delays.size() == 14)
          for (real fine = delays[c] + 0.4; fine < delays[c + 1]; fine += 0.4)
            delays.push_back(fine);
    bist_scan(0, captured);
    do
      reg_read(STATUS, STATUS_DONE, data);
    while (data[17]);
    reg_expect(DICT_SEED, 32'hFFFF_FFFF, previous, "DICT_SEED against its write status");
  end
  note($sformatf("BIST start against a write over %0d steps: %0d writes done, %0d refused", delays.size(), outcome[0],
                 outcome[1]));
  if (outcome[0] == 0 || outcome[1] == 0)
    fail("the BIST start sweep did not meet both outcomes");

  // TAP reset during a run, with tck stopped
  bist_scan(1, captured);
  wait_ns(3000.0);
  reg_expect(STATUS, 32'h0002_0000, 32'h0002_0000, "STATUS with BIST running");
  tap_idle(1);
  tck_running = 0;
  wait_ns(50.0);
  pulse_tap_reset(10.0);
  wait_ns(200.0);
  reg_expect(STATUS, 32'h0003_0000, 32'h0001_0000, "STATUS after a TAP reset during BIST");
  tck_running = 1;
  tap_leave_reset();
  tap_ir(4'h3);
  bist_scan(0, captured);
  if (captured[1:0] != 2'b00)
    fail($sformatf("BIST_CTRL %04h after a TAP reset", captured));

  // the collars are back on the lanes
  reg_write(DICT_SEED, dict_seed_value[0], STATUS_DONE);
  load_tables(0);
  for (int k = 0; k < LANES; k++)
    stop_beat[k] = lanes[k].beats.size();
  set_lane_enable(all_lanes(), '0, STATUS_DONE);
  wait_traffic(500000.0);
  check_counters("counters after BIST");
endtask

// BIST with one faulty macro model
task automatic test_bist_fault();
  logic [BIST_BITS-1:0] captured;
  logic [BIST_BITS-1:0] wanted;
  string macro;
  longint started;
  int lane;
  bit transition;
  lane = -1;
  if (!$value$plusargs("fault_macro=%s", macro)) begin
    fail("bist_fault needs +fault_macro");
    return;
  end
  for (int i = 0; i + 10 < macro.len(); i++)
    if (macro.substr(i, i + 8) == "gen_lane[")
      lane = macro.getc(i + 9) - "0";
  transition = 0;
  for (int i = 0; i + 12 <= macro.len(); i++)
    if (macro.substr(i, i + 11) == "u_transition")
      transition = 1;
  if (lane < 0 || lane >= LANES) begin
    fail($sformatf("+fault_macro=%s names no lane", macro));
    return;
  end
  wanted = '0;
  wanted[4 + 2 * lane + transition] = 1'b1;
  wanted[2] = 1'b1;
  wanted[0] = 1'b1;
  power_up();
  start_tck();
  tap_ir(4'h3);
  bist_scan(1, captured);
  started = clk_edge;
  bist_check_run_refusals();
  bist_wait_done(started, captured);
  if (captured != wanted)
    fail($sformatf("BIST_CTRL %04h with %s faulty, expected %04h", captured, macro, wanted));
  reg_expect(STATUS, 32'h0007_0000, 32'h0001_0000, "STATUS after a failing BIST");
  set_lane_enable(all_lanes(), all_lanes(), STATUS_REFUSED);
  bist_scan(0, captured);
  bist_scan(0, captured);
  wanted[2] = 1'b0;
  wanted[0] = 1'b0;
  if (captured != wanted)
    fail($sformatf("BIST_CTRL %04h after the start bit was cleared, expected the fail flags %04h kept", captured, wanted));
  reg_write(CONTROL, 32'd1, STATUS_DONE);
  set_lane_enable(all_lanes(), all_lanes(), STATUS_DONE);
  reg_expect(LANE_ENABLE, 32'hFFFF_FFFF, LANE_BITS, "LANE_ENABLE once TABLES_INVALID is cleared");
  set_lane_enable('0, '0, STATUS_DONE);
endtask

// TAP registers, and a TAP reset with tck stopped
task automatic test_tap();
  logic [BIST_BITS-1:0] captured;
  logic [63:0] shifted;
  logic [63:0] pattern;
  logic [31:0] data;
  read_case(0, "basic", 1);
  power_up();

  // with tck idle since power-up, the lanes must match, so test mode is off
  reg_expect(STATUS, 32'h0002_0000, 32'h0000_0000, "no BIST request at power-up");
  load_tables(0);
  start_traffic(40, 100);
  stop_lanes_at_boundary(lanes[0].name_start.size() / 4);
  set_lane_enable(all_lanes(), all_lanes(), STATUS_DONE);
  wait_traffic(200000.0);
  disable_and_wait_idle();
  tck_running = 1;
  tap_leave_reset();
  tap_dr(32, 64'd0, shifted);
  if (shifted[31:0] != IDCODE_VALUE)
    fail($sformatf("IDCODE %08h after power-up, expected %08h", shifted[31:0], IDCODE_VALUE));
  pattern = {next_random(test_random), next_random(test_random)};
  tap_dr(64, pattern, shifted);
  if (shifted != {pattern[31:0], IDCODE_VALUE})
    fail($sformatf("64 bits through IDCODE give %016h", shifted));
  for (int code = 0; code < 16; code++) begin
    tap_ir(4'(code));
    pattern = {next_random(test_random), next_random(test_random)};
    if (code == 1) begin
      tap_dr(32, pattern, shifted);
      if (shifted[31:0] != IDCODE_VALUE)
        fail($sformatf("IDCODE %08h through its instruction", shifted[31:0]));
    end
    else if (code != 2 && code != 3) begin
      tap_dr(16, pattern, shifted);
      if (shifted[15:0] != {pattern[14:0], 1'b0})
        fail($sformatf("instruction %0h: 16 bits through BYPASS give %04h from %04h", code, shifted[15:0], pattern[15:0]));
    end
  end
  tap_reset_by_tms();
  tap_dr(32, 64'd0, shifted);
  if (shifted[31:0] != IDCODE_VALUE)
    fail($sformatf("IDCODE %08h after Test-Logic-Reset by TMS", shifted[31:0]));

  // scans paused and resumed, and scans of no bits; step i of a walk takes character i
  tap_ir(4'h1);
  tap_sequence(25, walk("1000000000100100000000110"), 32'd0, shifted);
  if ({shifted[22:15], shifted[10:3]} != IDCODE_VALUE[15:0])
    fail($sformatf("IDCODE scan paused after 8 bits gives %04h", {shifted[22:15], shifted[10:3]}));
  tap_sequence(14, walk("11000100100110"), walk("00001100001100"), shifted);
  if ({shifted[11], shifted[10], shifted[5], shifted[4]} != 4'b0101)
    fail($sformatf("IR scan paused after 2 bits captures %04b", {shifted[11], shifted[10], shifted[5], shifted[4]}));
  pattern = {next_random(test_random), next_random(test_random)};
  tap_dr(16, pattern, shifted);
  if (shifted[15:0] != {pattern[14:0], 1'b0})
    fail($sformatf("BYPASS loaded by a paused IR scan gives %04h from %04h", shifted[15:0], pattern[15:0]));
  tap_ir(4'h1);
  tap_sequence(5, walk("10110"), 32'd0, shifted);
  tap_dr(32, 64'd0, shifted);
  if (shifted[31:0] != IDCODE_VALUE)
    fail($sformatf("IDCODE %08h after a scan of no bits", shifted[31:0]));
  tap_sequence(6, walk("110110"), 32'd0, shifted);
  tap_dr(16, pattern, shifted);
  if (shifted[15:0] != {pattern[14:0], 1'b0})
    fail($sformatf("the captured IR (0101) updated without a shift gives %04h from %04h, not BYPASS", shifted[15:0],
                   pattern[15:0]));

  // test mode set, then cleared by trst_n alone
  tap_ir(4'h2);
  tap_dr(1, 64'd1, shifted);
  if (shifted[0] != 1'b0)
    fail("TEST_CTRL captures 1 before it was set");
  tap_dr(1, 64'd1, shifted);
  if (shifted[0] != 1'b1)
    fail("TEST_CTRL captures 0 after it was set");
  tap_ir(4'h3);
  bist_scan(1, captured);
  bist_scan(1, captured);
  if (captured[3:0] != 4'b1001)
    fail($sformatf("BIST start in test mode: BIST_CTRL %04h, expected refused", captured));
  tap_idle(2);
  tck_running = 0;
  wait_ns(60.0);
  pulse_tap_reset(10.0);
  wait_ns(40.0);
  reg_write(CONTROL, 32'd1, STATUS_DONE);
  start_traffic(40, 100);
  stop_lanes_at_boundary(lanes[0].name_start.size() / 3);
  set_lane_enable(all_lanes(), all_lanes(), STATUS_DONE);
  wait_traffic(500000.0);
  disable_and_wait_idle();

  // a BIST run stopped by trst_n alone
  tck_running = 1;
  tap_leave_reset();
  tap_ir(4'h3);
  bist_scan(1, captured);
  wait_ns(1000.0);
  reg_expect(STATUS, 32'h0002_0000, 32'h0002_0000, "BIST running");
  tap_idle(1);
  tck_running = 0;
  wait_ns(60.0);
  pulse_tap_reset(10.0);
  wait_ns(100.0);
  reg_expect(STATUS, 32'h0003_0000, 32'h0001_0000, "BIST stopped by trst_n with tck stopped");
  tck_running = 1;
  tap_leave_reset();
  tap_dr(32, 64'd0, shifted);
  if (shifted[31:0] != IDCODE_VALUE)
    fail($sformatf("IDCODE %08h in the first scan after trst_n", shifted[31:0]));
  tap_ir(4'h3);
  bist_scan(0, captured);
  if (captured[1:0] != 2'b00)
    fail($sformatf("BIST_CTRL %04h after trst_n", captured));
  tap_ir(4'h2);
  tap_dr(1, 64'd0, shifted);
  if (shifted[0] != 1'b0)
    fail("TEST_CTRL captures 1 after trst_n");

  // tables again, and the rest of the names
  load_tables(0);
  for (int k = 0; k < LANES; k++)
    stop_beat[k] = lanes[k].beats.size();
  set_lane_enable(all_lanes(), '0, STATUS_DONE);
  wait_traffic(500000.0);
  check_counters("counters after the TAP test");
endtask

// a BIST start held over a core reset, and a lane enable against a clear cut from its answer
task automatic test_overlap();
  logic [BIST_BITS-1:0] captured;
  logic [63:0] shifted;
  logic [31:0] data;
  longint started;
  int status;
  int refused_count;
  int running_count;
  read_case(0, "workload", 1);
  power_up();
  start_tck();
  load_tables(0);
  tap_ir(4'h3);
  bist_scan(0, captured);
  if (captured != 0)
    fail($sformatf("BIST_CTRL %04h before any run", captured));

  // start written while the core is in reset
  tap_dr_pause(BIST_BITS, 64'd1, shifted);
  @(posedge tck);
  fork
    begin
      wait_ns(17.0);
      pulse_core_reset(1000.0);
    end
    begin
      // the start bit is written at the fifth tck edge from here, 33 ns after rst_n falls,
      // and the update returns 10 ns after it
      tap_update();
      wait_ns(90.0);
      bist_scan(1, captured);
      note($sformatf("BIST_CTRL %04h with the core in reset", captured));
      // refused may still be low in the reset, and must be set once it ends
      if (captured[2:0] != 3'b001)
        fail($sformatf("BIST start with the core in reset: BIST_CTRL %04h in the reset", captured));
    end
  join
  wait_ns(300.0);
  bist_scan(1, captured);
  if (captured[3:0] != 4'b1001)
    fail($sformatf("BIST start with the core in reset: BIST_CTRL %04h after the reset, expected refused", captured));
  reg_access_until_done(0, STATUS, 32'd0, data);
  if (data[18:16] != 3'b001)
    fail($sformatf("STATUS %08h after a BIST start in reset, expected TABLES_INVALID alone", data));
  wait_ns(2000.0);
  bist_scan(1, captured);
  if (captured[3:0] != 4'b1001)
    fail($sformatf("BIST start with the core in reset: BIST_CTRL %04h later, expected refused", captured));
  spot_check_tables(0, 2, 0, "tables after a BIST start in reset");
  bist_scan(0, captured);
  bist_scan(0, captured);
  if (captured[3:0] != 4'b0000)
    fail($sformatf("BIST_CTRL %04h after the start bit was cleared", captured));

  // clear command whose response a ring reset cuts, on the tables kept over the reset
  reg_write(CONTROL, 32'd1, STATUS_DONE);
  u_ring.send_request(1, 4'd0, TABLE_COMMAND, 32'd3);
  u_ring.wait_transmit_empty();
  wait_clk(20);
  pulse_ring_reset(12.0);

  // the answer is open, so the lane model takes either until it arrives
  for (int k = 0; k < LANES; k++) begin
    enable_mode[k] = ENABLE_RISING;
    enable_limit[k] = NEVER;
  end
  reg_access(1, LANE_ENABLE, (LANE_BITS << 16) | LANE_BITS, STATUS_ANY, 0, status, data);
  for (int k = 0; k < LANES; k++) begin
    if (status == STATUS_DONE) begin
      enable_limit[k] = last_answer_edge + 8;
      enable_register[k] = 1;
      discarding[k] = 0;
    end
    else begin
      enable_mode[k] = ENABLE_OFF;
    end
  end
  if (status != STATUS_REFUSED)
    fail($sformatf("LANE_ENABLE write while a withdrawn clear runs: %s, expected refused", status_name(status)));
  reg_read(STATUS, STATUS_DONE, data);
  if (!data[18])
    fail($sformatf("STATUS %08h: the clear had ended before the lane enable write", data));
  reg_expect(LANE_ENABLE, 32'hFFFF_FFFF, 32'd0, "LANE_ENABLE after a write against a withdrawn clear");
  if (status == STATUS_DONE)
    disable_and_wait_idle();
  wait_table_idle();
  spot_check_tables(0, 2, 1, "tables after a withdrawn clear");

  // a fresh start runs
  bist_scan(1, captured);
  started = clk_edge;
  bist_check_run_refusals();
  bist_wait_done(started, captured);
  if (captured[BIST_BITS-1:4] != 0)
    fail($sformatf("passing BIST shows fail flags %0b", captured[BIST_BITS-1:4]));
  if (captured[3:0] != 4'b0101)
    fail($sformatf("BIST_CTRL %04h after a passing run", captured));

  // core reset after done, start still set
  pulse_core_reset(12.0);
  wait_ns(300.0);
  bist_scan(1, captured);
  if (captured[3:0] != 4'b1001)
    fail($sformatf("core reset after a run with the start bit set: BIST_CTRL %04h, expected refused", captured));
  bist_scan(0, captured);
  bist_scan(0, captured);
  if (captured[3:0] != 4'b0000)
    fail($sformatf("BIST_CTRL %04h after the start bit was cleared", captured));

  // core reset in mid-run, start still set
  bist_scan(1, captured);
  wait_ns(2000.0);
  bist_scan(1, captured);
  if (captured[3:0] != 4'b0011)
    fail($sformatf("BIST_CTRL %04h before the core reset, expected running", captured));
  pulse_core_reset(12.0);
  wait_ns(300.0);
  bist_scan(1, captured);
  if (captured[3:0] != 4'b1001)
    fail($sformatf("core reset in a run with the start bit set: BIST_CTRL %04h, expected refused", captured));
  reg_access_until_done(0, STATUS, 32'd0, data);
  if (data[17])
    fail($sformatf("STATUS %08h: BIST running after a core reset in the run", data));
  wait_ns(2000.0);
  bist_scan(1, captured);
  if (captured[3:0] != 4'b1001)
    fail($sformatf("core reset in a run with the start bit set: BIST_CTRL %04h later, expected refused", captured));
  bist_scan(0, captured);
  bist_scan(0, captured);
  if (captured[3:0] != 4'b0000)
    fail($sformatf("BIST_CTRL %04h after the start bit was cleared", captured));

  // start updated from 0.4 ns before to 2.0 ns after the end of a 12 ns core reset, in steps of 0.1 ns;
  // tck and clk are not related, so the cases also meet clk at different phases
  refused_count = 0;
  running_count = 0;
  for (int step = 0; step < 25; step++) begin
    real after;
    after = 0.1 * step - 0.4;
    tap_dr_pause(BIST_BITS, 64'd1, shifted);
    @(posedge tck);
    fork
      begin
        // the update is at the fifth tck edge from here, 50 ns on
        wait_ns(38.0 - after);
        pulse_core_reset(12.0);
      end
      tap_update();
    join
    wait_ns(300.0);
    bist_scan(1, captured);
    if (captured[3:0] == 4'b1001)
      refused_count++;
    else if (captured[3:0] == 4'b0011)
      running_count++;
    else
      fail($sformatf("BIST start updated %.1f ns after a core reset ends: BIST_CTRL %04h, expected refused or running",
                     after, captured));
    bist_scan(0, captured);
    bist_scan(0, captured);
    if (captured[3:0] != 4'b0000)
      fail($sformatf("BIST_CTRL %04h after the start bit was cleared", captured));
  end
  note($sformatf("BIST start around the end of a core reset: %0d refused, %0d running", refused_count, running_count));
  if (refused_count == 0 || running_count == 0)
    fail("BIST start around the end of a core reset: the cases did not reach both sides of the reset's end");

  // the names follow the loaded rules again
  load_tables(0);
  start_traffic(40, 100);
  stop_lanes_at_boundary(12);
  set_lane_enable(all_lanes(), all_lanes(), STATUS_DONE);
  wait_traffic(200000.0);
  check_counters("counters after the overlaps");
endtask

// operations shared by the tests run in one process, so that their code is built once
bit op_pending;
int op_kind;
int op_a;
int op_b;
int op_c;
logic [31:0] op_x;
logic [31:0] op_y;
logic [127:0] op_wide;
longint op_long;
real op_real;
string op_text;
logic [63:0] op_result;
logic [BIST_BITS-1:0] op_bist;

initial begin
  op_pending = 0;
  forever begin
    wait (op_pending);
    case (op_kind)
      0: begin
        do_read_case(op_a, op_text, op_b);
      end
      1: begin
        do_reg_access_until_done(op_a, op_x[15:0], op_y, op_x);
        op_result = {32'd0, op_x};
      end
      2: begin
        do_set_lane_enable(op_x[LANES-1:0], op_y[LANES-1:0], op_a);
      end
      3: begin
        do_check_counters(op_text);
      end
      4: begin
        do_wait_table_idle();
      end
      5: begin
        do_table_command(op_x);
      end
      6: begin
        do_spot_check_tables(op_a, op_b, op_c[0], op_text);
      end
      7: begin
        do_load_tables(op_a);
      end
      8: begin
        do_wait_traffic(op_real);
      end
      9: begin
        do_power_up();
      end
      10: begin
        do_disable_and_wait_idle();
      end
      11: begin
        do_restore_after_core_reset(op_x[LANES-1:0]);
      end
      12: begin
        do_reset_event(op_a[2:0], op_b[0]);
      end
      13: begin
        do_forward_expect(op_wide, op_a, op_text);
      end
      14: begin
        do_bist_wait_done(op_long, op_bist);
        op_result = 64'(op_bist);
      end
      15: begin
        do_bist_check_run_refusals();
      end
      default: fail($sformatf("unknown bench operation %0d", op_kind));
    endcase
    op_pending = 0;
  end
end

task automatic run_op(input int kind);
  op_kind = kind;
  op_pending = 1;
  wait (!op_pending);
endtask

task automatic read_case(input int set, input string name, input int beat_mode);
  op_a = set;
  op_text = name;
  op_b = beat_mode;
  run_op(0);
endtask

task automatic reg_access_until_done(input bit write, input logic [15:0] address, input logic [31:0] value, output logic [31:0] data);
  op_a = write;
  op_x = address;
  op_y = value;
  run_op(1);
  data = op_result[31:0];
endtask

task automatic set_lane_enable(input logic [LANES-1:0] enable, input logic [LANES-1:0] restart, input int expect_status);
  op_x = enable;
  op_y = restart;
  op_a = expect_status;
  run_op(2);
endtask

task automatic check_counters(input string what);
  op_text = what;
  run_op(3);
endtask

task automatic wait_table_idle();
  run_op(4);
endtask

task automatic table_command(input logic [31:0] command);
  op_x = command;
  run_op(5);
endtask

task automatic spot_check_tables(input int set, input int samples, input bit expect_zero, input string what);
  op_a = set;
  op_b = samples;
  op_c = expect_zero;
  op_text = what;
  run_op(6);
endtask

task automatic load_tables(input int set);
  op_a = set;
  run_op(7);
endtask

task automatic wait_traffic(input real limit_ns);
  op_real = limit_ns;
  run_op(8);
endtask

task automatic power_up();
  run_op(9);
endtask

task automatic disable_and_wait_idle();
  run_op(10);
endtask

task automatic restore_after_core_reset(input logic [LANES-1:0] restart);
  op_x = restart;
  run_op(11);
endtask

task automatic reset_event(input logic [2:0] which, input bit with_access);
  op_a = which;
  op_b = with_access;
  run_op(12);
endtask

task automatic forward_expect(input logic [127:0] bytes, input int count, input string what);
  op_wide = bytes;
  op_a = count;
  op_text = what;
  run_op(13);
endtask

task automatic bist_wait_done(input longint started, output logic [BIST_BITS-1:0] captured);
  op_long = started;
  run_op(14);
  captured = op_result[BIST_BITS-1:0];
endtask

task automatic bist_check_run_refusals();
  run_op(15);
endtask
