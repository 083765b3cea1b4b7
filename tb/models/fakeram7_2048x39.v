module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [38:0] rd_out;
  input [10:0] addr_in;
  input we_in;
  input [38:0] wd_in;
  input clk;
  input ce_in;

  reg [38:0] mem [0:2047];
  reg [38:0] stuck_mask;
  reg [38:0] stuck_value;
  reg [38:0] noise;
  integer fault_address;

  // fault injection
  string instance_path;
  string fault_macro;
  integer fault_bit;
  integer fault_level;
  integer position;

  initial begin
    stuck_mask = 39'd0;
    stuck_value = 39'd0;
    noise = 39'h5a_c3e1_9b27;
    fault_address = -1;
    instance_path = $sformatf("%m");
    if ($value$plusargs("fault_macro=%s", fault_macro)) begin
      for (position = 0; position + fault_macro.len() <= instance_path.len(); position = position + 1) begin
        if (stuck_mask == 39'd0 && instance_path.substr(position, position + fault_macro.len() - 1) == fault_macro) begin
          fault_bit = 0;
          fault_level = 1;
          if (!$value$plusargs("fault_bit=%d", fault_bit))
            fault_bit = 0;
          if (!$value$plusargs("fault_value=%d", fault_level))
            fault_level = 1;
          if (!$value$plusargs("fault_address=%d", fault_address))
            fault_address = -1;
          stuck_mask = 39'd1 << fault_bit;
          stuck_value = fault_level != 0 ? stuck_mask : 39'd0;
          $display("fakeram7_2048x39 %s: bit %0d stuck at %0d, address %0d (-1 for every word)",
                   instance_path, fault_bit, fault_level != 0, fault_address);
        end
      end
    end
  end

  // a word is replaced on write, and read data is valid only in the cycle after a read
  always @(posedge clk) begin
    noise <= {noise[37:0], noise[38] ^ noise[34]};
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      if (fault_address < 0 || fault_address == addr_in)
        rd_out <= (mem[addr_in] & ~stuck_mask) | stuck_value;
      else
        rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= noise;
    end
  end
endmodule
