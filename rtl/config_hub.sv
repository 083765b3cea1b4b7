module config_hub #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 reset_early,
  input  logic                 scan_en,

  input  logic                 access_request,
  input  logic [15:0]          access_address,
  input  logic                 access_write,
  input  logic [31:0]          access_write_data,
  output logic                 access_acknowledge,
  output logic [31:0]          access_read_data,
  output logic [1:0]           access_status,

  input  logic [LANES-1:0]     lane_idle,
  input  logic [LANES-1:0]     lane_discarding,
  input  logic [39*LANES-1:0]  table_read_data,
  input  logic [32*LANES-1:0]  counter_value,

  input  logic                 bist_running,
  input  logic                 bist_starting,

  output logic [LANES-1:0]     lane_enable,
  output logic                 enable_write,
  output logic [LANES-1:0]     restart,
  output logic [31:0]          dict_seed,
  output logic [10:0]          trans_seed,

  output logic                 table_dictionary_enable,
  output logic                 table_transition_enable,
  output logic                 table_write,
  output logic [10:0]          table_index,
  output logic [38:0]          table_write_data,
  output logic                 table_read_select,
  output logic [1:0]           counter_select,

  output logic                 bist_allowed,
  output logic                 tables_invalid
);

  localparam logic [31:0] IDENTITY = 32'h4854_0100 + LANES;

  localparam logic [15:0] ADDRESS_ID              = 16'h0000;
  localparam logic [15:0] ADDRESS_LANE_ENABLE     = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS          = 16'h0008;
  localparam logic [15:0] ADDRESS_CONTROL         = 16'h000C;
  localparam logic [15:0] ADDRESS_DICT_SEED       = 16'h0010;
  localparam logic [15:0] ADDRESS_TRANS_SEED      = 16'h0014;
  localparam logic [15:0] ADDRESS_TABLE_INDEX     = 16'h0018;
  localparam logic [15:0] ADDRESS_TABLE_DATA_LOW  = 16'h001C;
  localparam logic [15:0] ADDRESS_TABLE_DATA_HIGH = 16'h0020;
  localparam logic [15:0] ADDRESS_TABLE_COMMAND   = 16'h0024;

  localparam logic [1:0] STATUS_DONE        = 2'd0;
  localparam logic [1:0] STATUS_REFUSED     = 2'd2;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ  = 2'd2;
  localparam logic [1:0] COMMAND_CLEAR = 2'd3;

  // the macro reads at the first edge after the strobe, the lane captures the entry at the second
  // and the hub takes it at the third
  localparam logic [1:0] READ_WAIT = 2'd2;

  typedef enum logic [1:0] {
    HUB_IDLE,
    HUB_COUNTER,
    HUB_TABLE
  } hub_t;

  // the register gates open on this copy of the reset, marked keep so that it stays a register of
  // its own; merged with the other copies it reached the gate enables through the whole reset tree
  logic reset;

  (* keep *)
  always_ff @(posedge clk) begin
    reset <= reset_early;
  end

  // request synchronizer
  logic request;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request)
  );

  // lane status, registered near the hub
  logic [LANES-1:0] idle;
  logic [LANES-1:0] discarding;

  always_ff @(posedge clk) begin
    idle       <= lane_idle;
    discarding <= lane_discarding;
  end

  // registers
  logic [10:0] selected_entry;
  logic        selected_table;
  logic [2:0]  selected_lane;
  logic [38:0] table_data;
  logic        clearing;
  logic        reading;
  logic [1:0]  read_wait;
  logic        table_busy;
  logic        bist_busy;
  logic        tables_locked;

  assign table_busy    = clearing | reading | table_dictionary_enable | table_transition_enable;
  assign bist_busy     = bist_running | bist_starting;
  assign tables_locked = (|lane_enable) | ~(&idle) | table_busy | bist_busy;
  assign bist_allowed  = ~(|lane_enable) & (&idle) & ~table_busy;

  // transfer control
  hub_t state;
  logic armed;
  logic start;

  assign start = request & armed & state == HUB_IDLE & ~reset & ~reset_early;

  // decode
  logic        counter_address;
  logic [2:0]  counter_lane;
  logic [1:0]  status_next;
  logic [31:0] read_next;
  logic        immediate;
  logic        write_lane_enable;
  logic        write_control;
  logic        write_dict_seed;
  logic        write_trans_seed;
  logic        write_table_index;
  logic        write_table_low;
  logic        write_table_high;
  logic        write_command;

  assign counter_lane    = access_address[7:5];
  assign counter_address = access_address[15:8] == 8'h01 && !access_address[4]
                           && access_address[1:0] == 2'd0 && 32'(counter_lane) < LANES;

  always_comb begin
    status_next       = STATUS_DONE;
    read_next         = 32'd0;
    immediate         = 1'b1;
    write_lane_enable = 1'b0;
    write_control     = 1'b0;
    write_dict_seed   = 1'b0;
    write_trans_seed  = 1'b0;
    write_table_index = 1'b0;
    write_table_low   = 1'b0;
    write_table_high  = 1'b0;
    write_command     = 1'b0;

    if (access_write) begin
      case (access_address)
        ADDRESS_LANE_ENABLE: begin
          // a withdrawn table command may still run, and no lookup may meet it
          if (bist_busy || ((tables_invalid || table_busy) && |access_write_data[LANES-1:0])) begin
            status_next = STATUS_REFUSED;
          end else begin
            write_lane_enable = 1'b1;
          end
        end
        ADDRESS_CONTROL: begin
          if (bist_busy) begin
            status_next = STATUS_REFUSED;
          end else begin
            write_control = 1'b1;
          end
        end
        ADDRESS_DICT_SEED: begin
          if (tables_locked) begin
            status_next = STATUS_REFUSED;
          end else begin
            write_dict_seed = 1'b1;
          end
        end
        ADDRESS_TRANS_SEED: begin
          if (tables_locked) begin
            status_next = STATUS_REFUSED;
          end else begin
            write_trans_seed = 1'b1;
          end
        end
        ADDRESS_TABLE_INDEX: begin
          write_table_index = 1'b1;
        end
        ADDRESS_TABLE_DATA_LOW: begin
          write_table_low = 1'b1;
        end
        ADDRESS_TABLE_DATA_HIGH: begin
          write_table_high = 1'b1;
        end
        ADDRESS_TABLE_COMMAND: begin
          if (tables_locked) begin
            status_next = STATUS_REFUSED;
          end else begin
            write_command = 1'b1;
            immediate     = access_write_data[1:0] != COMMAND_READ && access_write_data[1:0] != COMMAND_CLEAR;
          end
        end
        default: begin
          status_next = STATUS_NO_REGISTER;
        end
      endcase
    end else begin
      case (access_address)
        ADDRESS_ID: begin
          read_next = IDENTITY;
        end
        ADDRESS_LANE_ENABLE: begin
          read_next[LANES-1:0] = lane_enable;
        end
        ADDRESS_STATUS: begin
          read_next[LANES-1:0]   = idle;
          read_next[8+:LANES]    = discarding;
          read_next[16]          = tables_invalid;
          read_next[17]          = bist_running;
          read_next[18]          = table_busy;
        end
        ADDRESS_CONTROL, ADDRESS_TABLE_COMMAND: begin
          read_next = 32'd0;
        end
        ADDRESS_DICT_SEED: begin
          read_next = dict_seed;
        end
        ADDRESS_TRANS_SEED: begin
          read_next[10:0] = trans_seed;
        end
        ADDRESS_TABLE_INDEX: begin
          read_next[10:0]  = selected_entry;
          read_next[12]    = selected_table;
          read_next[18:16] = selected_lane;
        end
        ADDRESS_TABLE_DATA_LOW: begin
          read_next = table_data[31:0];
        end
        ADDRESS_TABLE_DATA_HIGH: begin
          read_next[6:0] = table_data[38:32];
        end
        default: begin
          if (counter_address) begin
            immediate = 1'b0;
          end else begin
            status_next = STATUS_NO_REGISTER;
          end
        end
      endcase
    end
  end

  // counter and table read paths
  logic [31:0] counter_read;
  logic [38:0] entry_read;

  always_comb begin
    counter_read = 32'd0;
    entry_read   = 39'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (32'(counter_lane) == lane) begin
        counter_read = counter_value[32*lane+:32];
      end
      if (32'(selected_lane) == lane) begin
        entry_read = table_read_data[39*lane+:39];
      end
    end
  end

  logic read_done;
  logic clear_done;
  logic counter_done;
  logic table_done;
  logic finish;

  assign read_done    = reading && read_wait == READ_WAIT;
  assign clear_done   = clearing && table_index == 11'h7FF;
  assign counter_done = state == HUB_COUNTER && !reset_early;
  assign table_done   = state == HUB_TABLE && !reset_early && (read_done || clear_done);
  assign finish       = (counter_done || table_done) && request && !armed;

  // a withdrawn table command goes on alone, so a retry after a ring reset is served at once
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HUB_IDLE;
      armed <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end

      if (start && !immediate) begin
        state <= write_command ? HUB_TABLE : HUB_COUNTER;
      end else if (counter_done || table_done || (state == HUB_TABLE && armed)) begin
        state <= HUB_IDLE;
      end
    end
  end

  // the acknowledge has no reset, so an access done just before a core reset is still reported as done
  always_ff @(posedge clk) begin
    access_acknowledge <= (access_acknowledge & request) | (start & immediate) | finish;
  end

  always_ff @(posedge clk) begin
    counter_select <= start ? access_address[3:2] : counter_select;
    if (start && immediate) begin
      access_status    <= status_next;
      access_read_data <= read_next;
    end else if (finish) begin
      access_status    <= STATUS_DONE;
      access_read_data <= counter_done ? counter_read : 32'd0;
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_enable    <= '0;
      enable_write   <= 1'b0;
      tables_invalid <= 1'b1;
    end else begin
      enable_write <= start & write_lane_enable;
      if (start && write_lane_enable) begin
        lane_enable <= access_write_data[LANES-1:0];
      end
      if (bist_starting) begin
        tables_invalid <= 1'b1;
      end else if (start && write_control && access_write_data[0]) begin
        tables_invalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && write_lane_enable) begin
      restart <= access_write_data[16+:LANES];
    end
  end

  // seed and table register writes land one edge after the access starts, so that each gate
  // opens on a register. Nothing reads them in that cycle, and the ring node sees the
  // acknowledge only through its synchronizer, so the write data are still held.
  logic dict_seed_write;
  logic trans_seed_write;
  logic index_write;
  logic data_low_write;
  logic data_high_write;

  always_ff @(posedge clk) begin
    dict_seed_write  <= start & write_dict_seed;
    trans_seed_write <= start & write_trans_seed;
    index_write      <= start & write_table_index;
    data_low_write   <= start & write_table_low;
    data_high_write  <= start & write_table_high;
  end

  logic dict_seed_clk;
  logic trans_seed_clk;
  logic selection_clk;
  logic table_data_clk;

  clock_gate u_dict_seed_gate (
    .clk       (clk),
    .enable    (dict_seed_write),
    .scan_en   (scan_en),
    .gated_clk (dict_seed_clk)
  );

  clock_gate u_trans_seed_gate (
    .clk       (clk),
    .enable    (trans_seed_write),
    .scan_en   (scan_en),
    .gated_clk (trans_seed_clk)
  );

  clock_gate u_selection_gate (
    .clk       (clk),
    .enable    (index_write | reset),
    .scan_en   (scan_en),
    .gated_clk (selection_clk)
  );

  clock_gate u_table_data_gate (
    .clk       (clk),
    .enable    (data_low_write | data_high_write | read_done | reset),
    .scan_en   (scan_en),
    .gated_clk (table_data_clk)
  );

  always_ff @(posedge dict_seed_clk) begin
    dict_seed <= access_write_data;
  end

  always_ff @(posedge trans_seed_clk) begin
    trans_seed <= access_write_data[10:0];
  end

  always_ff @(posedge selection_clk) begin
    if (reset) begin
      selected_entry <= 11'd0;
      selected_table <= 1'b0;
      selected_lane  <= 3'd0;
    end else begin
      selected_entry <= access_write_data[10:0];
      selected_table <= access_write_data[12];
      selected_lane  <= access_write_data[18:16];
    end
  end

  always_ff @(posedge table_data_clk) begin
    if (reset) begin
      table_data <= 39'd0;
    end else begin
      if (data_low_write) begin
        table_data[31:0] <= access_write_data;
      end else if (read_done && !reset_early) begin
        table_data[31:0] <= entry_read[31:0];
      end
      if (data_high_write) begin
        table_data[38:32] <= access_write_data[6:0];
      end else if (read_done && !reset_early) begin
        table_data[38:32] <= entry_read[38:32];
      end
    end
  end

  // table commands
  logic command_write;
  logic command_read;
  logic command_clear;

  assign command_write = start && write_command && access_write_data[1:0] == COMMAND_WRITE;
  assign command_read  = start && write_command && access_write_data[1:0] == COMMAND_READ;
  assign command_clear = start && write_command && access_write_data[1:0] == COMMAND_CLEAR;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_dictionary_enable <= 1'b0;
      table_transition_enable <= 1'b0;
      table_write             <= 1'b0;
      clearing                <= 1'b0;
      reading                 <= 1'b0;
      read_wait               <= 2'd0;
    end else if (command_write || command_read) begin
      table_dictionary_enable <= ~selected_table;
      table_transition_enable <= selected_table;
      table_write             <= command_write;
      reading                 <= command_read;
      read_wait               <= 2'd0;
    end else if (command_clear) begin
      table_dictionary_enable <= 1'b1;
      table_transition_enable <= 1'b1;
      table_write             <= 1'b1;
      clearing                <= 1'b1;
    end else if (clearing) begin
      if (clear_done) begin
        table_dictionary_enable <= 1'b0;
        table_transition_enable <= 1'b0;
        table_write             <= 1'b0;
        clearing                <= 1'b0;
      end
    end else begin
      table_dictionary_enable <= 1'b0;
      table_transition_enable <= 1'b0;
      table_write             <= 1'b0;
      if (reading) begin
        read_wait <= read_wait + 2'd1;
        if (read_done) begin
          reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_write || command_read) begin
      table_index <= selected_entry;
    end else if (command_clear) begin
      table_index <= 11'd0;
    end else if (clearing) begin
      table_index <= table_index + 11'd1;
    end
  end

  assign table_read_select = selected_table;
  assign table_write_data  = clearing ? 39'd0 : table_data;

endmodule
