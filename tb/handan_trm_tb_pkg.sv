`timescale 1ns/1ps
package handan_trm_tb_pkg;

  int unsigned errors = 0;
  int unsigned error_limit = 40;
  bit quiet = 0;

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s", now(), message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (!quiet)
      $display("note %s: %s", now(), message);
  endfunction

  // xorshift32, one state for each stream of choices
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned pick(ref int unsigned state, input int unsigned range);
    if (range == 0)
      return 0;
    return next_random(state) % range;
  endfunction

  function automatic bit chance(ref int unsigned state, input int unsigned percent);
    return pick(state, 100) < percent;
  endfunction

  // bytes and tokens
  function automatic bit token_char(logic [7:0] value);
    logic [7:0] folded;
    folded = (value >= 8'h41 && value <= 8'h5A) ? value + 8'h20 : value;
    return (folded >= 8'h30 && folded <= 8'h39) || (folded >= 8'h61 && folded <= 8'h7A);
  endfunction

  function automatic int keep_bytes(logic [7:0] keep);
    int count;
    count = 0;
    while (count < 8 && keep[count])
      count++;
    return count;
  endfunction

  // token ends of one beat; carry says that the previous byte of the name is a token character
  function automatic int token_ends(logic [63:0] data, logic [7:0] keep, logic last, input bit carry_in,
                                    output bit carry);
    int ends;
    bit is_token;
    ends = 0;
    carry = carry_in;
    for (int i = 0; i < keep_bytes(keep); i++) begin
      is_token = token_char(data[8*i +: 8]);
      if (carry && !is_token)
        ends++;
      carry = is_token;
    end
    if (last) begin
      if (carry)
        ends++;
      carry = 0;
    end
    return ends;
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    logic [15:0] user;
  } beat_t;

  typedef struct packed {
    logic [15:0] tag;
    logic match;
    logic [10:0] rule;
  } verdict_t;

  typedef struct {
    longint accepted;
    longint slot;
    verdict_t value;
    bit optional;
    int name;
  } expected_t;

  // counter value over time, for reads that the core performs at an unknown cycle
  class counter_history;
    longint stamps[$];
    longint values[$];
    longint total;

    function void clear(longint at);
      stamps.delete();
      values.delete();
      total = 0;
      stamps.push_back(at);
      values.push_back(0);
    endfunction

    function void add(longint at, longint amount);
      if (amount == 0)
        return;
      total += amount;
      stamps.push_back(at);
      values.push_back(total);
    endfunction

    function longint value_at(longint at);
      int low;
      int high;
      int middle;
      low = 0;
      high = stamps.size() - 1;
      if (high < 0 || stamps[0] > at)
        return 0;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (stamps[middle] <= at)
          low = middle;
        else
          high = middle - 1;
      end
      return values[low];
    endfunction
  endclass

  // The installed simulator (5.046) loses queue methods on an array element picked by a
  // variable, so every queue of a lane lives in an object that is reached through a plain handle.
  class lane_record;
    beat_t beats[$];
    int beat_name[$];
    int name_start[$];
    verdict_t first_verdicts[$];
    verdict_t second_verdicts[$];
    expected_t expected[$];
    counter_history counters[6];

    function new();
      foreach (counters[c])
        counters[c] = new();
    endfunction

    function void clear_verdicts(int set);
      if (set == 0)
        first_verdicts.delete();
      else
        second_verdicts.delete();
    endfunction

    function void add_verdict(int set, verdict_t value);
      if (set == 0)
        first_verdicts.push_back(value);
      else
        second_verdicts.push_back(value);
    endfunction

    function int verdict_count(int set);
      return set == 0 ? first_verdicts.size() : second_verdicts.size();
    endfunction

    function verdict_t verdict(int set, int name);
      return set == 0 ? first_verdicts[name] : second_verdicts[name];
    endfunction

    function int name_end(int name);
      return name + 1 < name_start.size() ? name_start[name + 1] : beats.size();
    endfunction
  endclass

  class table_record;
    logic [63:0] words[$];
  endclass

  // ring response status
  localparam int STATUS_DONE = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int STATUS_REFUSED = 2;
  localparam int STATUS_NO_REGISTER = 3;
  localparam int STATUS_LOST = -1;
  localparam int STATUS_ANY = -2;

  function automatic string status_name(int status);
    case (status)
      STATUS_DONE: return "done";
      STATUS_IN_RESET: return "core-in-reset";
      STATUS_REFUSED: return "refused";
      STATUS_NO_REGISTER: return "no-register";
      STATUS_LOST: return "lost";
      STATUS_ANY: return "any";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

endpackage
