module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  // both stages hold the active-low level, so a clear means reset
  logic stage1;
  logic stage2;

  if (ASYNC_ASSERT) begin : gen_async
    always_ff @(posedge clk or negedge reset_n_in) begin
      if (!reset_n_in) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : gen_sampled
    always_ff @(posedge clk) begin
      stage1 <= reset_n_in;
      stage2 <= stage1;
    end
  end

  assign reset_out = ~stage2;

endmodule
