// TAP and ring access for the gate-level testbenches; tck is driven here and idles low

realtime tck_half = 10.0;

task automatic tap_step(input logic mode, input logic data, output logic out);
  tms = mode;
  tdi = data;
  #(tck_half);
  out = tdo;
  tck = 1'b1;
  #(tck_half);
  tck = 1'b0;
endtask

// TAP player for a program from the test access description: each word is one tck cycle
// (step number, shift, care, expected tdo, tdi, tms), a wait in clk cycles, a trst_n pulse,
// a report of the last step's shifted bits, a hand-over back to the testbench, the tck
// half period in ps, or the end
localparam int TAP_WORDS = 8192;
logic [31:0] tap_program[TAP_WORDS];
int tap_position = 0;
logic [31:0] tap_report_values[8];
int tap_report_steps[8];
int tap_reports = 0;

task automatic tap_load(input string path);
  for (int i = 0; i < TAP_WORDS; i++)
    tap_program[i] = '0;
  $readmemh(path, tap_program);
  tap_position = 0;
endtask

// plays up to the next hand-over, and sets more to 0 at the end of the program
task automatic tap_play(input string prefix, output bit more);
  logic out;
  logic [31:0] word;
  logic [31:0] shifted;
  int shift_bits;
  int step;
  int cycle;
  bit playing;
  shifted = '0;
  shift_bits = 0;
  step = -1;
  cycle = 0;
  playing = 1;
  more = 0;
  while (playing) begin
    word = tap_program[tap_position];
    tap_position++;
    case (word[31:28])
      4'd1: begin
        if (word[27:12] != step) begin
          step = word[27:12];
          shifted = '0;
          shift_bits = 0;
          cycle = 0;
        end
        tap_step(word[0], word[1], out);
        if (word[3] && out !== word[2])
          fail($sformatf("TAP step %0d cycle %0d: tdo %b, expected %b", step, cycle, out, word[2]));
        if (word[4]) begin
          shifted[shift_bits] = out;
          shift_bits++;
        end
        cycle++;
      end
      4'd2: repeat (word[27:0]) @(posedge clk);
      4'd3: begin
        trst_n = 1'b0;
        #(word[27:0]);
        trst_n = 1'b1;
      end
      4'd5: begin
        $display("%s: TAP step %0d read %h", prefix, word[27:12], shifted);
        if (tap_reports < 8) begin
          tap_report_values[tap_reports] = shifted;
          tap_report_steps[tap_reports] = word[27:12];
          tap_reports++;
        end
      end
      4'd4: begin
        more = 1;
        playing = 0;
      end
      4'd6: tck_half = word[27:0] / 1000.0;
      default: playing = 0;
    endcase
  end
endtask

// ring: one request at hop 0, answered by a six-byte response
logic [7:0] response[6];
logic response_first[6];
int response_count;

always @(posedge ring_clk)
  if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
    if (response_count < 6) begin
      response[response_count] = ring_out_data;
      response_first[response_count] = ring_out_first;
    end
    response_count = response_count + 1;
  end

task automatic ring_send(input logic [7:0] data, input logic first);
  @(negedge ring_clk);
  ring_in_data = data;
  ring_in_first = first;
  ring_in_valid = 1'b1;
  do
    @(posedge ring_clk);
  while (ring_in_ready !== 1'b1);
  @(negedge ring_clk);
  ring_in_valid = 1'b0;
  ring_in_first = 1'b0;
endtask

task automatic ring_read(input logic [15:0] address, output logic [31:0] data, output logic [7:0] status);
  int waited;
  response_count = 0;
  ring_send(8'h10, 1'b1);
  ring_send(address[15:8], 1'b0);
  ring_send(address[7:0], 1'b0);
  waited = 0;
  while (response_count < 6 && waited < 400) begin
    @(posedge ring_clk);
    waited++;
  end
  #1;
  if (response_count != 6)
    fail($sformatf("ring read of %h: %0d response bytes, expected 6", address, response_count));
  if (response[0] !== 8'h80 || response_first[0] !== 1'b1)
    fail($sformatf("ring read of %h: response header %h first %b", address, response[0], response_first[0]));
  for (int i = 1; i < 6; i++)
    if (response_first[i] !== 1'b0)
      fail($sformatf("ring read of %h: byte %0d marked first", address, i));
  status = response[1];
  data = {response[2], response[3], response[4], response[5]};
endtask
