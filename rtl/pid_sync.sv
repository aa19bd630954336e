module pid_sync #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1
) (
  input  logic             clock,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             reset_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  if (RESET) begin : g_reset
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        stage1 <= '0;
        stage2 <= '0;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  end else begin : g_no_reset
    always_ff @(posedge clock) begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
