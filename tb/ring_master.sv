`timescale 1ns/1ps
module ring_master
  import handan_trm_tb_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  longint clk_edge,
  output logic [7:0] in_data,
  output logic in_first,
  output logic in_valid,
  input  logic in_ready,
  input  logic [7:0] out_data,
  input  logic out_first,
  input  logic out_valid,
  output logic out_ready
);

  typedef struct packed {
    logic [7:0] data;
    logic first;
  } ring_byte_t;

  typedef struct {
    logic [7:0] bytes [16];
    int length;
    longint stamp;
  } packet_t;

  ring_byte_t transmit[$];
  packet_t responses[$];
  packet_t forwarded[$];
  packet_t receiving;
  bit receiving_open;

  int gap_percent;
  int ready_percent;
  int unsigned transmit_random;
  int unsigned receive_random;
  bit taken;
  bit loose_framing;
  longint bytes_sent;
  longint bytes_received;
  longint packets_cut;
  longint retries;
  longint accesses;
  longint last_answer_edge;
  real default_timeout_ns;
  real reset_fall_ns;

  // posted requests and their statuses, in order
  int posted;
  int posted_status[$];
  logic [31:0] posted_data[$];

  initial begin
    in_data = 8'h00;
    in_first = 1'b0;
    in_valid = 1'b0;
    out_ready = 1'b0;
    gap_percent = 0;
    ready_percent = 100;
    transmit_random = 32'h1234_5678;
    receive_random = 32'h8765_4321;
    taken = 0;
    loose_framing = 0;
    receiving_open = 0;
    receiving.length = 0;
    receiving.stamp = 0;
    bytes_sent = 0;
    bytes_received = 0;
    packets_cut = 0;
    retries = 0;
    accesses = 0;
    last_answer_edge = 0;
    default_timeout_ns = 5000.0;
    reset_fall_ns = -1.0;
    posted = 0;
  end

  function automatic int packet_length(logic [7:0] head);
    case (head[7:4])
      4'h1: return 3;
      4'h2: return 7;
      4'h8: return 6;
      default: return 0;
    endcase
  endfunction

  function automatic string packet_text(packet_t packet);
    string text;
    text = "";
    for (int i = 0; i < packet.length && i < 16; i++)
      text = {text, $sformatf(" %02h", packet.bytes[i])};
    return text;
  endfunction

  // transmit side: the byte on in_data is taken at a rising edge with in_ready high
  always @(posedge ring_clk) begin
    if (in_valid && in_ready) begin
      taken = 1;
      bytes_sent++;
    end
  end

  always @(negedge ring_clk) begin
    if (in_valid && taken)
      void'(transmit.pop_front());
    if (in_valid && !taken) begin
      in_valid <= 1'b1;
    end
    else if (transmit.size() > 0 && !chance(transmit_random, gap_percent)) begin
      in_valid <= 1'b1;
      in_data <= transmit[0].data;
      in_first <= transmit[0].first;
    end
    else begin
      in_valid <= 1'b0;
    end
    taken = 0;
    out_ready <= chance(receive_random, ready_percent);
  end

  // receive side
  logic [7:0] previous_data;
  logic previous_first;
  logic previous_valid;
  logic previous_ready;
  bit zero_after_reset;
  int reset_edges;

  initial begin
    previous_data = 8'h00;
    previous_first = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    zero_after_reset = 0;
    reset_edges = 0;
  end

  task automatic close_packet(bit complete);
    if (!complete) begin
      packets_cut++;
      if (!loose_framing)
        fail($sformatf("ring_out: packet cut after %0d bytes:%s", receiving.length, packet_text(receiving)));
    end
    else if (receiving.bytes[0] == 8'h80) begin
      if (receiving.bytes[1] > 8'd3)
        fail($sformatf("ring_out: response with status %0d:%s", receiving.bytes[1], packet_text(receiving)));
      responses.push_back(receiving);
    end
    else begin
      forwarded.push_back(receiving);
    end
    receiving_open = 0;
    receiving.length = 0;
  endtask

  bit trace;
  initial
    trace = $test$plusargs("ring_trace");

  // after a ring reset the node must drop ring_in_ready, and once it takes bytes again
  // its outputs read 0 until it sends; the node sees the reset a few edges late
  localparam int RESET_SEEN_EDGES = 8;
  localparam int RESET_SETTLED_EDGES = 6;
  int edges_since_fall;
  bit ready_dropped;
  bit powered;

  initial begin
    edges_since_fall = 0;
    ready_dropped = 0;
    powered = 0;
  end

  always @(negedge ring_rst_n) begin
    edges_since_fall = 0;
    ready_dropped = 0;
  end

  always @(posedge ring_clk) begin
    if (trace)
      $display("ring %0.1f: rst_n %0b in %0b/%0b %02h %0b out %0b/%0b %02h %0b", $realtime, ring_rst_n, in_valid,
               in_ready, in_data, in_first, out_valid, out_ready, out_data, out_first);
    if (!ring_rst_n) begin
      reset_edges++;
      if (reset_edges >= 4 && (out_valid || in_ready))
        fail($sformatf("ring handshake in reset: ring_out_valid %0b ring_in_ready %0b", out_valid, in_ready));
    end
    else begin
      reset_edges = 0;
    end

    if (!ring_rst_n && !powered) begin
      // outputs are not judged before the first reset has acted
      ready_dropped = reset_edges >= 4;
    end
    else if (edges_since_fall >= 0) begin
      edges_since_fall++;
      if (edges_since_fall > 1 && !in_ready)
        ready_dropped = 1;
      if (!ready_dropped && edges_since_fall > RESET_SEEN_EDGES && ring_rst_n)
        fail("ring_in_ready never fell after a ring reset");
      if (ring_rst_n && ready_dropped && edges_since_fall >= RESET_SETTLED_EDGES && in_ready) begin
        edges_since_fall = -1;
        zero_after_reset = 1;
      end
    end
    else if (zero_after_reset) begin
      if (out_valid)
        zero_after_reset = 0;
      else if (out_data != 8'h00 || out_first)
        fail($sformatf("ring_out_data %02h first %0b after ring reset, expected 0", out_data, out_first));
    end
    else if (ring_rst_n) begin
      if (previous_valid && !previous_ready) begin
        if (!out_valid || out_data != previous_data || out_first != previous_first)
          fail($sformatf("ring_out byte %02h first %0b withdrawn or changed while waiting for ready", previous_data,
                         previous_first));
      end
      else if (!out_valid && (out_data != previous_data || out_first != previous_first)) begin
        fail($sformatf("ring_out_data changed from %02h to %02h with ring_out_valid low", previous_data, out_data));
      end
    end

    if (ring_rst_n)
      powered = 1;
    if (out_valid && out_ready && powered) begin
      bytes_received++;
      if (out_first) begin
        if (receiving_open)
          close_packet(packet_length(receiving.bytes[0]) == 0);
        receiving_open = 1;
        receiving.length = 0;
        receiving.stamp = clk_edge;
      end
      if (!receiving_open) begin
        packets_cut++;
        if (!loose_framing)
          fail($sformatf("ring_out: byte %02h outside a packet", out_data));
      end
      else begin
        if (receiving.length < 16)
          receiving.bytes[receiving.length] = out_data;
        receiving.length++;
        receiving.stamp = clk_edge;
        if (packet_length(receiving.bytes[0]) != 0 && receiving.length == packet_length(receiving.bytes[0]))
          close_packet(1);
      end
    end
    previous_data = out_data;
    previous_first = out_first;
    previous_valid = out_valid;
    previous_ready = out_ready;
  end

  // packets of unknown length end at the next marked byte or when the test says so
  task automatic close_open_packet();
    if (receiving_open)
      close_packet(packet_length(receiving.bytes[0]) == 0);
  endtask

  // bytes in order from the most significant end, the first one marked
  task automatic send_bytes(input logic [127:0] bytes, input int count);
    for (int i = 0; i < count; i++)
      transmit.push_back('{data: bytes[8*(count-1-i) +: 8], first: i == 0});
  endtask

  task automatic send_request(input bit write, input logic [3:0] hop, input logic [15:0] address, input logic [31:0] data);
    transmit.push_back('{data: {write ? 4'h2 : 4'h1, hop}, first: 1'b1});
    transmit.push_back('{data: address[15:8], first: 1'b0});
    transmit.push_back('{data: address[7:0], first: 1'b0});
    if (write) begin
      transmit.push_back('{data: data[31:24], first: 1'b0});
      transmit.push_back('{data: data[23:16], first: 1'b0});
      transmit.push_back('{data: data[15:8], first: 1'b0});
      transmit.push_back('{data: data[7:0], first: 1'b0});
    end
  endtask

  task automatic send_raw(input logic [7:0] data, input bit first);
    transmit.push_back('{data: data, first: first});
  endtask

  task automatic wait_transmit_empty();
    while (transmit.size() > 0)
      @(posedge ring_clk);
  endtask

  function automatic bit check_response(packet_t packet, bit write, output int status, output logic [31:0] data);
    status = packet.bytes[1];
    data = {packet.bytes[2], packet.bytes[3], packet.bytes[4], packet.bytes[5]};
    if ((write || status != STATUS_DONE) && data != 32'd0) begin
      fail($sformatf("response %s with data %08h, expected zeros", status_name(status), data));
      return 0;
    end
    return 1;
  endfunction

  // one register access; a lost response is retried after the time-out
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input real timeout_ns, input int allowed_retries,
                        output int status, output logic [31:0] read_data,
                        output longint sent_edge, output longint answer_edge);
    int attempt;
    real deadline;
    packet_t packet;
    attempt = 0;
    status = STATUS_LOST;
    read_data = 32'd0;
    accesses++;
    if (responses.size() != 0) begin
      fail($sformatf("%0d unexpected responses on ring_out, first:%s", responses.size(), packet_text(responses[0])));
      responses.delete();
    end
    forever begin
      sent_edge = clk_edge;
      send_request(write, 4'd0, address, data);
      deadline = $realtime + timeout_ns;
      while (responses.size() == 0 && $realtime < deadline)
        @(posedge ring_clk);
      if (responses.size() != 0) begin
        packet = responses.pop_front();
        answer_edge = packet.stamp;
        last_answer_edge = packet.stamp;
        void'(check_response(packet, write, status, read_data));
        return;
      end
      if (attempt >= allowed_retries) begin
        answer_edge = clk_edge;
        status = STATUS_LOST;
        return;
      end
      attempt++;
      retries++;
      note($sformatf("ring access %s %04h timed out, retry %0d", write ? "write" : "read", address, attempt));
    end
  endtask

  // every access runs in this one process, so its code is built once
  bit call_pending;
  bit call_write;
  logic [15:0] call_address;
  logic [31:0] call_value;
  real call_timeout_ns;
  int call_retries;
  int call_status;
  logic [31:0] call_data;
  longint call_sent_edge;
  longint call_answer_edge;

  initial begin
    call_pending = 0;
    forever begin
      wait (call_pending);
      access(call_write, call_address, call_value, call_timeout_ns, call_retries, call_status, call_data,
             call_sent_edge, call_answer_edge);
      call_pending = 0;
    end
  end

  task automatic request(input bit write, input logic [15:0] address, input logic [31:0] data,
                         input real timeout_ns, input int allowed_retries,
                         output int status, output logic [31:0] read_data,
                         output longint sent_edge, output longint answer_edge);
    call_write = write;
    call_address = address;
    call_value = data;
    call_timeout_ns = timeout_ns;
    call_retries = allowed_retries;
    call_pending = 1;
    wait (!call_pending);
    status = call_status;
    read_data = call_data;
    sent_edge = call_sent_edge;
    answer_edge = call_answer_edge;
  endtask

  task automatic post_write(input logic [15:0] address, input logic [31:0] data);
    send_request(1, 4'd0, address, data);
    posted++;
  endtask

  // collect the responses of the posted writes
  task automatic drain_posted(input real timeout_ns);
    real deadline;
    packet_t packet;
    int status;
    logic [31:0] data;
    posted_status.delete();
    posted_data.delete();
    deadline = $realtime + timeout_ns;
    while (posted_status.size() < posted && $realtime < deadline) begin
      @(posedge ring_clk);
      while (responses.size() != 0) begin
        packet = responses.pop_front();
        last_answer_edge = packet.stamp;
        void'(check_response(packet, 1, status, data));
        posted_status.push_back(status);
        posted_data.push_back(data);
      end
    end
    while (posted_status.size() < posted) begin
      posted_status.push_back(STATUS_LOST);
      posted_data.push_back(32'd0);
    end
    if (posted_status.size() > posted)
      fail($sformatf("%0d responses to %0d posted writes", posted_status.size(), posted));
    posted = 0;
  endtask

endmodule
