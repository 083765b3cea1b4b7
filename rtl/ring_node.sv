module ring_node (
  input  logic        ring_clk,
  input  logic        reset_early,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_first,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,

  output logic [7:0]  ring_out_data,
  output logic        ring_out_first,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,

  output logic        access_request,
  output logic [15:0] access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic [1:0]  access_status,

  input  logic        core_in_reset
);

  localparam logic [1:0] STATUS_CORE_IN_RESET = 2'd1;

  typedef enum logic [1:0] {
    PARSE_DISCARD,
    PARSE_FORWARD,
    PARSE_OWN
  } parse_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_REQUEST,
    ACCESS_CONFIRM,
    ACCESS_RELEASE,
    ACCESS_RESPOND
  } access_t;

  logic reset;

  always_ff @(posedge ring_clk) begin
    reset <= reset_early;
  end

  // synchronizers
  logic acknowledge;
  logic core_reset;

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (access_acknowledge),
    .q   (acknowledge)
  );

  sync_2ff u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_in_reset),
    .q   (core_reset)
  );

  // input skid register
  logic       skid_valid;
  logic [7:0] skid_data;
  logic       skid_first;

  logic       accepted;
  logic       head_valid;
  logic [7:0] head_data;
  logic       head_first;

  assign accepted   = ring_in_valid & ring_in_ready;
  assign head_valid = skid_valid | accepted;
  assign head_data  = skid_valid ? skid_data : ring_in_data;
  assign head_first = skid_valid ? skid_first : ring_in_first;

  // header decode
  logic [3:0] head_command;
  logic [3:0] head_hop;
  logic       head_request;
  logic       head_own;
  logic [7:0] forward_data;

  assign head_command = head_data[7:4];
  assign head_hop     = head_data[3:0];
  assign head_request = head_command == 4'h1 || head_command == 4'h2;
  assign head_own     = head_first && head_request && head_hop == 4'd0;
  assign forward_data = (head_first && head_request) ? {head_command, head_hop - 4'd1} : head_data;

  // byte handling
  parse_t     parse_state;
  access_t    access_state;
  logic [2:0] byte_index;
  logic       out_free;
  logic       take;
  logic       forward;
  logic       own_last;

  assign out_free = ~ring_out_valid | ring_out_ready;
  assign own_last = byte_index == (access_write ? 3'd6 : 3'd2);

  always_comb begin
    take    = 1'b0;
    forward = 1'b0;
    if (!reset && head_valid && access_state == ACCESS_IDLE) begin
      if (head_own) begin
        // the header waits until the previous handshake has closed, because it loads a holding register
        take = ~acknowledge;
      end else if (head_first || parse_state == PARSE_FORWARD) begin
        take    = out_free;
        forward = out_free;
      end else begin
        take = 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= head_valid & ~take;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!skid_valid) begin
      skid_data  <= ring_in_data;
      skid_first <= ring_in_first;
    end
  end

  // packet parser
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      parse_state <= PARSE_DISCARD;
      byte_index  <= 3'd0;
    end else if (take) begin
      if (head_own) begin
        parse_state <= PARSE_OWN;
        byte_index  <= 3'd1;
      end else if (head_first) begin
        parse_state <= PARSE_FORWARD;
      end else if (parse_state == PARSE_OWN) begin
        byte_index <= byte_index + 3'd1;
        if (own_last) begin
          parse_state <= PARSE_DISCARD;
        end
      end
    end
  end

  // holding registers
  always_ff @(posedge ring_clk) begin
    if (take && head_own) begin
      access_write <= head_command == 4'h2;
    end
    if (take && !head_first && parse_state == PARSE_OWN) begin
      case (byte_index)
        3'd1:    access_address[15:8]     <= head_data;
        3'd2:    access_address[7:0]      <= head_data;
        3'd3:    access_write_data[31:24] <= head_data;
        3'd4:    access_write_data[23:16] <= head_data;
        3'd5:    access_write_data[15:8]  <= head_data;
        default: access_write_data[7:0]   <= head_data;
      endcase
    end
  end

  // handshake with the core
  logic       own_complete;
  logic       capture;
  logic       withdraw;
  logic [1:0] response_status;
  logic [31:0] response_data;
  logic [2:0] response_index;
  logic       response_load;
  logic       response_last;

  assign own_complete  = take && !head_first && parse_state == PARSE_OWN && own_last;
  assign capture       = (access_state == ACCESS_REQUEST || access_state == ACCESS_CONFIRM) && acknowledge;
  assign withdraw      = access_state == ACCESS_CONFIRM && !acknowledge;
  assign response_load = access_state == ACCESS_RESPOND && out_free;
  assign response_last = response_index == 3'd5;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      access_state   <= ACCESS_IDLE;
      access_request <= 1'b0;
      response_index <= 3'd0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (own_complete) begin
            access_state   <= core_reset ? ACCESS_RESPOND : ACCESS_REQUEST;
            access_request <= ~core_reset;
          end
        end
        ACCESS_REQUEST: begin
          // an acknowledge launched just before the core reset can arrive one cycle after it, so confirm first
          if (capture) begin
            access_state   <= ACCESS_RELEASE;
            access_request <= 1'b0;
          end else if (core_reset) begin
            access_state <= ACCESS_CONFIRM;
          end
        end
        ACCESS_CONFIRM: begin
          access_state   <= capture ? ACCESS_RELEASE : ACCESS_RESPOND;
          access_request <= 1'b0;
        end
        ACCESS_RELEASE: begin
          if (!acknowledge) begin
            access_state <= ACCESS_RESPOND;
          end
        end
        default: begin
          if (response_load) begin
            response_index <= response_index + 3'd1;
            if (response_last) begin
              access_state   <= ACCESS_IDLE;
              response_index <= 3'd0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      response_status <= access_status;
      response_data   <= access_read_data;
    end else if (withdraw || (own_complete && core_reset)) begin
      response_status <= STATUS_CORE_IN_RESET;
      response_data   <= 32'd0;
    end
  end

  // output register
  logic [7:0] response_byte;

  always_comb begin
    case (response_index)
      3'd0:    response_byte = 8'h80;
      3'd1:    response_byte = {6'd0, response_status};
      3'd2:    response_byte = response_data[31:24];
      3'd3:    response_byte = response_data[23:16];
      3'd4:    response_byte = response_data[15:8];
      default: response_byte = response_data[7:0];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (reset_early) begin
      ring_out_valid <= 1'b0;
    end else if (forward || response_load) begin
      ring_out_valid <= 1'b1;
    end else if (ring_out_ready) begin
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      ring_out_data  <= 8'd0;
      ring_out_first <= 1'b0;
    end else if (forward) begin
      ring_out_data  <= forward_data;
      ring_out_first <= head_first;
    end else if (response_load) begin
      ring_out_data  <= response_byte;
      ring_out_first <= response_index == 3'd0;
    end
  end

  // input ready
  logic holding;

  assign holding = (head_valid && !take) || own_complete || access_state != ACCESS_IDLE;

  always_ff @(posedge ring_clk) begin
    if (reset_early) begin
      ring_in_ready <= 1'b0;
    end else begin
      ring_in_ready <= ~reset & ~holding;
    end
  end

endmodule
