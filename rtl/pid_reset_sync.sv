module pid_reset_sync #(
  parameter bit SYNC_ASSERT = 0
) (
  input  logic clock,
  input  logic reset_in_n,
  input  logic bypass,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clock) begin
      stage1 <= reset_in_n;
      stage2 <= stage1;
    end
  end else begin : g_async_assert
    always_ff @(posedge clock or negedge reset_in_n) begin
      if (!reset_in_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  assign reset_n = bypass ? reset_in_n : stage2;

endmodule
