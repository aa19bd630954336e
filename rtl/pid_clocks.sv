module pid_clocks #(
  parameter int INGEST_REQUESTS = 1,
  parameter int GATHER_REQUESTS = 1,
  parameter int DENSE_REQUESTS  = 1,
  parameter int OUTPUT_REQUESTS = 1
) (
  input  logic                       clk_core,
  input  logic                       clk_hit,
  input  logic                       clk_reg,
  input  logic                       scan_clk,
  input  logic                       scan_mode,
  input  logic                       scan_en,
  input  logic                       rst_core_n,
  input  logic                       rst_hit_n,
  input  logic                       rst_reg_n,

  input  logic [INGEST_REQUESTS-1:0] ingest_request,
  input  logic [GATHER_REQUESTS-1:0] gather_request,
  input  logic [DENSE_REQUESTS-1:0]  dense_request,
  input  logic [OUTPUT_REQUESTS-1:0] output_request,

  output logic                       core_clk,
  output logic                       ingest_clk,
  output logic                       gather_clk,
  output logic                       dense_clk,
  output logic                       output_clk,
  output logic                       hit_clk,
  output logic                       reg_clk,
  output logic                       core_rst_n,
  output logic                       core_quiesce,
  output logic                       hit_rst_n,
  output logic                       reg_rst_n
);

  // scan muxes
  pid_clock_mux u_core_mux (
    .clock0    (clk_core),
    .clock1    (scan_clk),
    .select    (scan_mode),
    .clock_out (core_clk)
  );

  pid_clock_mux u_hit_mux (
    .clock0    (clk_hit),
    .clock1    (scan_clk),
    .select    (scan_mode),
    .clock_out (hit_clk)
  );

  pid_clock_mux u_reg_mux (
    .clock0    (clk_reg),
    .clock1    (scan_clk),
    .select    (scan_mode),
    .clock_out (reg_clk)
  );

  // reset synchronizers
  logic core_reset_sync_n;

  pid_reset_sync #(.SYNC_ASSERT(1)) u_core_reset (
    .clock      (core_clk),
    .reset_in_n (rst_core_n),
    .bypass     (scan_mode),
    .reset_n    (core_reset_sync_n)
  );

  pid_reset_sync #(.SYNC_ASSERT(0)) u_hit_reset (
    .clock      (hit_clk),
    .reset_in_n (rst_hit_n),
    .bypass     (scan_mode),
    .reset_n    (hit_rst_n)
  );

  pid_reset_sync #(.SYNC_ASSERT(0)) u_reg_reset (
    .clock      (reg_clk),
    .reset_in_n (rst_reg_n),
    .bypass     (scan_mode),
    .reset_n    (reg_rst_n)
  );

  // core reset sequence
  // quiesce leads the reset by one cycle and both end on the same edge, so
  // every SRAM chip select is already inactive when the units clear
  logic quiesce;
  logic sequenced_rst_n;

  always_ff @(posedge core_clk) begin
    quiesce         <= ~core_reset_sync_n;
    sequenced_rst_n <= core_reset_sync_n | ~quiesce;
  end

  // shift mode takes the reset from the pin, as the synchronizers do
  assign core_rst_n   = scan_mode ? rst_core_n : sequenced_rst_n;
  assign core_quiesce = quiesce;

  // region enables
  logic ingest_enable;
  logic gather_enable;
  logic dense_enable;
  logic output_enable;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ingest_enable <= 1'b0;
      gather_enable <= 1'b0;
      dense_enable  <= 1'b0;
      output_enable <= 1'b0;
    end else begin
      ingest_enable <= |ingest_request;
      gather_enable <= |gather_request;
      dense_enable  <= |dense_request;
      output_enable <= |output_request;
    end
  end

  // regional gates
  pid_clock_gate u_gate_ingest (
    .clock       (core_clk),
    .enable      (ingest_enable),
    .test_enable (scan_en),
    .gated_clock (ingest_clk)
  );

  pid_clock_gate u_gate_gather (
    .clock       (core_clk),
    .enable      (gather_enable),
    .test_enable (scan_en),
    .gated_clock (gather_clk)
  );

  pid_clock_gate u_gate_dense (
    .clock       (core_clk),
    .enable      (dense_enable),
    .test_enable (scan_en),
    .gated_clock (dense_clk)
  );

  pid_clock_gate u_gate_output (
    .clock       (core_clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clock (output_clk)
  );

endmodule
