// handan_trm ports and the netlist under test; LANES is set by the testbench

logic                 clk = 1'b0;
logic                 ring_clk = 1'b0;
logic                 tck = 1'b0;
logic                 rst_n = 1'b1;
logic                 ring_rst_n = 1'b1;
logic                 trst_n = 1'b1;
logic [64*LANES-1:0]  s_axis_tdata = '0;
logic [8*LANES-1:0]   s_axis_tkeep = '0;
logic [LANES-1:0]     s_axis_tlast = '0;
logic [16*LANES-1:0]  s_axis_tuser = '0;
logic [LANES-1:0]     s_axis_tvalid = '0;
wire  [LANES-1:0]     s_axis_tready;
wire  [LANES-1:0]     verdict_valid;
wire  [16*LANES-1:0]  verdict_tag;
wire  [LANES-1:0]     verdict_match;
wire  [11*LANES-1:0]  verdict_rule;
logic [7:0]           ring_in_data = '0;
logic                 ring_in_first = 1'b0;
logic                 ring_in_valid = 1'b0;
wire                  ring_in_ready;
wire  [7:0]           ring_out_data;
wire                  ring_out_first;
wire                  ring_out_valid;
logic                 ring_out_ready = 1'b1;
logic                 tms = 1'b1;
logic                 tdi = 1'b0;
wire                  tdo;
wire                  tdo_en;
logic [11:0]          scan_in = '0;
wire  [11:0]          scan_out;
logic                 scan_en = 1'b0;

handan_trm dut (.*);
