module bist_collar (
  input  logic        clk,
  input  logic        reset_early,
  input  logic        test_mode,

  input  logic        bist_select,
  input  logic        bist_clear,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [10:0] bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,

  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data,

  output logic        ram_chip_enable,
  output logic        ram_write_enable,
  output logic [10:0] ram_address,
  output logic [38:0] ram_write_data,
  input  logic [38:0] ram_read_data,

  output logic        fail
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_early;
  end

  // port select
  assign ram_chip_enable  = ~test_mode & (bist_select ? bist_enable : chip_enable);
  assign ram_write_enable = bist_select ? bist_write : write_enable;
  assign ram_address      = bist_select ? bist_address : address;
  assign ram_write_data   = bist_select ? {39{bist_data}} : write_data;

  assign read_data = ram_read_data;

  // sticky compare
  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      fail <= 1'b0;
    end else if (bist_check && ram_read_data != {39{bist_expect}}) begin
      fail <= 1'b1;
    end
  end

endmodule
