// TAP and ring access for the gate-level testbenches; tck is driven here and idles low

localparam real TCK_HALF = 10.0;

task automatic tap_step(input logic mode, input logic data, output logic out);
  tms = mode;
  tdi = data;
  #(TCK_HALF);
  out = tdo;
  tck = 1'b1;
  #(TCK_HALF);
  tck = 1'b0;
endtask

// the release passes a synchronizer on tck, so tms stays high for the first edges
task automatic tap_reset();
  logic out;
  repeat (6)
    tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
endtask

task automatic tap_ir(input logic [3:0] instruction);
  logic out;
  logic [3:0] captured;
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  for (int i = 0; i < 4; i++) begin
    tap_step(i == 3, instruction[i], out);
    captured[i] = out;
  end
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  if (captured !== 4'b0101)
    fail($sformatf("instruction register captured %b, expected 0101", captured));
endtask

task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
  logic out;
  data_out = '0;
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, data_in[i], out);
    data_out[i] = out;
  end
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
endtask

task automatic tap_check_idcode();
  logic [31:0] value;
  tap_ir(4'h1);
  tap_dr(32, 32'd0, value);
  if (value !== 32'h1485_406F)
    fail($sformatf("IDCODE reads %h, expected 1485406f", value));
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
