module rich_pid #(
  parameter int DENSE_COLUMNS = 20
) (
  input  logic        clk_hit,
  input  logic        hit0_valid,
  input  logic [31:0] hit0_data,
  input  logic        hit1_valid,
  input  logic [31:0] hit1_data,

  input  logic        clk_core,
  input  logic        seed_valid,
  input  logic [47:0] seed_data,
  output logic        seed_ready,
  output logic        result_valid,
  output logic [47:0] result_data,
  input  logic        result_ready,

  input  logic        clk_reg,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [12:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        rst_core_n,
  input  logic        rst_hit_n,
  input  logic        rst_reg_n,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  // scan_in and scan_out are connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic core_clk;
  logic ingest_clk;
  logic gather_clk;
  logic dense_clk;
  logic output_clk;
  logic hit_clk;
  logic reg_clk;
  logic core_rst_n;
  logic core_quiesce;
  logic hit_rst_n;
  logic reg_rst_n;

  // clock requests
  logic ingest0_ingest_request;
  logic ingest1_ingest_request;
  logic store_ingest_request;
  logic store_gather_request;
  logic store_dense_request;
  logic gather_gather_request;
  logic dense_dense_request;
  logic output_output_request;
  logic regs_ingest_request;
  logic regs_gather_request;
  logic regs_dense_request;
  logic regs_output_request;

  // register bus
  logic        bus_write;
  logic [12:0] bus_address;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata_ingest0;
  logic [31:0] bus_rdata_ingest1;
  logic [31:0] bus_rdata_hit_store;
  logic [31:0] bus_rdata_binner;
  logic [31:0] bus_rdata_dense;
  logic [31:0] bus_rdata_output;
  logic        ram_request;
  logic        ram_write;
  logic        ram_done_hit_store;
  logic [31:0] ram_rdata_hit_store;
  logic        ram_done_gather;
  logic [31:0] ram_rdata_gather;
  logic        hold_admission;
  logic        pipeline_idle;
  logic [1:0]  cut_busy;

  // hit FIFOs
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_not_empty;
  logic [31:0] fifo_data0;
  logic [31:0] fifo_data1;

  // slot stream, hit store to binner
  logic        slot_valid;
  logic        slot_first;
  logic        slot_end;
  logic        slot_hit_valid;
  logic [31:0] slot_hit;
  logic [47:0] slot_seed;
  logic [3:0]  slot_status;

  // slot stream, binner to gather
  logic        bin_valid;
  logic        bin_first;
  logic        bin_end;
  logic        bin_keep;
  logic [7:0]  bin_index;
  logic [7:0]  bin_track;
  logic [7:0]  bin_momentum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  bin_status;
  /* verilator lint_on UNUSEDSIGNAL */

  // hand-over and dense weight reads
  logic              handover;
  logic [31:0][15:0] handover_sums;
  logic [7:0]        handover_track;
  logic [7:0]        handover_momentum;
  logic [3:0]        handover_status;
  logic              weight_read;
  logic [8:0]        weight_address;
  logic [255:0]      weight_data;

  // scores
  logic             scores_valid;
  logic [3:0][23:0] score_sums;
  logic [7:0]       score_track;
  logic [3:0]       score_status;
  logic             hidden_clamp;
  logic             scores_pending;
  logic             track_done;
  logic             result_taken;

  pid_clocks #(
    .INGEST_REQUESTS (4),
    .GATHER_REQUESTS (3),
    .DENSE_REQUESTS  (3),
    .OUTPUT_REQUESTS (2)
  ) u_clocks (
    .clk_core       (clk_core),
    .clk_hit        (clk_hit),
    .clk_reg        (clk_reg),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .rst_core_n     (rst_core_n),
    .rst_hit_n      (rst_hit_n),
    .rst_reg_n      (rst_reg_n),
    .ingest_request ({regs_ingest_request, store_ingest_request, ingest1_ingest_request, ingest0_ingest_request}),
    .gather_request ({regs_gather_request, store_gather_request, gather_gather_request}),
    .dense_request  ({regs_dense_request, store_dense_request, dense_dense_request}),
    .output_request ({regs_output_request, output_output_request}),
    .core_clk       (core_clk),
    .ingest_clk     (ingest_clk),
    .gather_clk     (gather_clk),
    .dense_clk      (dense_clk),
    .output_clk     (output_clk),
    .hit_clk        (hit_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .core_quiesce   (core_quiesce),
    .hit_rst_n      (hit_rst_n),
    .reg_rst_n      (reg_rst_n)
  );

  pid_ingest #(.LINK(0)) u_ingest0 (
    .hit_clk        (hit_clk),
    .hit_rst_n      (hit_rst_n),
    .hit_valid      (hit0_valid),
    .hit_data       (hit0_data),
    .scan_enable    (scan_en),
    .core_clk       (core_clk),
    .ingest_clk     (ingest_clk),
    .core_rst_n     (core_rst_n),
    .fifo_read      (fifo_read[0]),
    .fifo_not_empty (fifo_not_empty[0]),
    .fifo_data      (fifo_data0),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (bus_rdata_ingest0),
    .cut_busy       (cut_busy[0]),
    .ingest_request (ingest0_ingest_request)
  );

  pid_ingest #(.LINK(1)) u_ingest1 (
    .hit_clk        (hit_clk),
    .hit_rst_n      (hit_rst_n),
    .hit_valid      (hit1_valid),
    .hit_data       (hit1_data),
    .scan_enable    (scan_en),
    .core_clk       (core_clk),
    .ingest_clk     (ingest_clk),
    .core_rst_n     (core_rst_n),
    .fifo_read      (fifo_read[1]),
    .fifo_not_empty (fifo_not_empty[1]),
    .fifo_data      (fifo_data1),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (bus_rdata_ingest1),
    .cut_busy       (cut_busy[1]),
    .ingest_request (ingest1_ingest_request)
  );

  pid_hit_store #(.DENSE_COLUMNS(DENSE_COLUMNS)) u_hit_store (
    .core_clk       (core_clk),
    .ingest_clk     (ingest_clk),
    .core_rst_n     (core_rst_n),
    .core_quiesce   (core_quiesce),
    .fifo_not_empty (fifo_not_empty),
    .fifo_data0     (fifo_data0),
    .fifo_data1     (fifo_data1),
    .fifo_read      (fifo_read),
    .seed_valid     (seed_valid),
    .seed_data      (seed_data),
    .seed_ready     (seed_ready),
    .result_taken   (result_taken),
    .track_done     (track_done),
    .hold_admission (hold_admission),
    .pipeline_idle  (pipeline_idle),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (bus_rdata_hit_store),
    .ram_request    (ram_request),
    .ram_write      (ram_write),
    .ram_done       (ram_done_hit_store),
    .ram_rdata      (ram_rdata_hit_store),
    .slot_valid     (slot_valid),
    .slot_first     (slot_first),
    .slot_end       (slot_end),
    .slot_hit_valid (slot_hit_valid),
    .slot_hit       (slot_hit),
    .slot_seed      (slot_seed),
    .slot_status    (slot_status),
    .ingest_request (store_ingest_request),
    .gather_request (store_gather_request),
    .dense_request  (store_dense_request)
  );

  pid_binner u_binner (
    .ingest_clk     (ingest_clk),
    .core_rst_n     (core_rst_n),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (bus_rdata_binner),
    .slot_valid     (slot_valid),
    .slot_first     (slot_first),
    .slot_end       (slot_end),
    .slot_hit_valid (slot_hit_valid),
    .slot_hit       (slot_hit),
    .slot_seed      (slot_seed),
    .slot_status    (slot_status),
    .bin_valid      (bin_valid),
    .bin_first      (bin_first),
    .bin_end        (bin_end),
    /* verilator lint_off PINCONNECTEMPTY */
    .bin_hit_valid  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .bin_keep       (bin_keep),
    .bin_index      (bin_index),
    .bin_track      (bin_track),
    .bin_momentum   (bin_momentum),
    .bin_status     (bin_status)
  );

  // status bit 1 (no hit kept) is formed in the gather
  pid_gather u_gather (
    .gather_clk        (gather_clk),
    .core_rst_n        (core_rst_n),
    .core_quiesce      (core_quiesce),
    .slot_valid        (bin_valid),
    .slot_first        (bin_first),
    .slot_end          (bin_end),
    .slot_keep         (bin_keep),
    .slot_index        (bin_index),
    .slot_track        (bin_track),
    .slot_momentum     (bin_momentum),
    .slot_empty        (bin_status[0]),
    .slot_truncated    (bin_status[2]),
    .slot_stale        (bin_status[3]),
    .handover          (handover),
    .handover_sums     (handover_sums),
    .handover_track    (handover_track),
    .handover_momentum (handover_momentum),
    .handover_status   (handover_status),
    .weight_read       (weight_read),
    .weight_address    (weight_address),
    .weight_data       (weight_data),
    .ram_request       (ram_request),
    .ram_write         (ram_write),
    .bus_address       (bus_address),
    .bus_wdata         (bus_wdata),
    .ram_done          (ram_done_gather),
    .ram_rdata         (ram_rdata_gather),
    .gather_request    (gather_gather_request)
  );

  pid_dense #(.DENSE_COLUMNS(DENSE_COLUMNS)) u_dense (
    .core_clk          (core_clk),
    .dense_clk         (dense_clk),
    .core_rst_n        (core_rst_n),
    .end_issued        (slot_valid & slot_end),
    .handover          (handover),
    .handover_sums     (handover_sums),
    .handover_track    (handover_track),
    .handover_momentum (handover_momentum),
    .handover_status   (handover_status),
    .weight_read       (weight_read),
    .weight_address    (weight_address),
    .weight_data       (weight_data),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_wdata         (bus_wdata),
    .bus_rdata_dense   (bus_rdata_dense),
    .scores_valid      (scores_valid),
    .score_sums        (score_sums),
    .score_track       (score_track),
    .score_status      (score_status),
    .hidden_clamp      (hidden_clamp),
    .scores_pending    (scores_pending),
    .track_done        (track_done),
    .dense_request     (dense_dense_request)
  );

  pid_output u_output (
    .output_clk       (output_clk),
    .core_rst_n       (core_rst_n),
    .scores_valid     (scores_valid),
    .score_sums       (score_sums),
    .score_track      (score_track),
    .score_status     (score_status),
    .hidden_clamp     (hidden_clamp),
    .scores_pending   (scores_pending),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_wdata        (bus_wdata),
    .bus_rdata_output (bus_rdata_output),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_ready     (result_ready),
    .result_taken     (result_taken),
    .output_request   (output_output_request)
  );

  pid_regs #(.DENSE_COLUMNS(DENSE_COLUMNS)) u_regs (
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .core_quiesce        (core_quiesce),
    .bus_write           (bus_write),
    .bus_address         (bus_address),
    .bus_wdata           (bus_wdata),
    .bus_rdata_ingest0   (bus_rdata_ingest0),
    .bus_rdata_ingest1   (bus_rdata_ingest1),
    .bus_rdata_hit_store (bus_rdata_hit_store),
    .bus_rdata_binner    (bus_rdata_binner),
    .bus_rdata_dense     (bus_rdata_dense),
    .bus_rdata_output    (bus_rdata_output),
    .ram_request         (ram_request),
    .ram_write           (ram_write),
    .ram_done_hit_store  (ram_done_hit_store),
    .ram_rdata_hit_store (ram_rdata_hit_store),
    .ram_done_gather     (ram_done_gather),
    .ram_rdata_gather    (ram_rdata_gather),
    .hold_admission      (hold_admission),
    .pipeline_idle       (pipeline_idle),
    .cut_busy            (cut_busy),
    .result_taken        (result_taken),
    .ingest_request      (regs_ingest_request),
    .gather_request      (regs_gather_request),
    .dense_request       (regs_dense_request),
    .output_request      (regs_output_request)
  );

  assign scan_out = 8'h00;

endmodule
