`timescale 1ns / 1ps

module rich_pid_xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_hit = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_hit_n = 1'b0;
  logic rst_reg_n = 1'b0;

  wire seed_ready;
  wire result_valid;
  wire [47:0] result_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  // Data inputs stay unknown for the whole run. Each domain's handshake inputs are unknown
  // while that domain is in reset and low afterwards, since an unknown valid or request
  // after reset would make any registered ready unknown whatever the reset did.
  logic hit_valid = 1'bx;
  logic seed_valid = 1'bx;
  logic result_ready = 1'bx;
  logic reg_req = 1'bx;

  rich_pid dut (
    .clk_core     (clk_core),
    .clk_hit      (clk_hit),
    .clk_reg      (clk_reg),
    .scan_clk     (1'b0),
    .rst_core_n   (rst_core_n),
    .rst_hit_n    (rst_hit_n),
    .rst_reg_n    (rst_reg_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'bx),
    .scan_out     (scan_out),
    .hit0_valid   (hit_valid),
    .hit0_data    (32'bx),
    .hit1_valid   (hit_valid),
    .hit1_data    (32'bx),
    .seed_valid   (seed_valid),
    .seed_data    (48'bx),
    .seed_ready   (seed_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .reg_req      (reg_req),
    .reg_write    (1'bx),
    .reg_addr     (13'bx),
    .reg_wdata    (32'bx),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // clocks
  initial begin
    #3.1;
    forever #6.667 clk_core = ~clk_core;
  end

  initial begin
    #7.3;
    forever #10.0 clk_hit = ~clk_hit;
  end

  initial begin
    #11.9;
    forever #25.0 clk_reg = ~clk_reg;
  end

  // judging
  string phase = "all resets";
  bit judging = 1'b0;
  int unknowns = 0;

  task report(input string name);
    unknowns++;
    if (unknowns <= 20)
      $display("XCHECK FAIL %s is unknown at %0t ps, after %s", name, $time, phase);
  endtask

  always @(negedge clk_core)
    if (judging) begin
      if ($isunknown(seed_ready))
        report("seed_ready");
      if ($isunknown(result_valid))
        report("result_valid");
    end

  always @(negedge clk_reg)
    if (judging) begin
      if ($isunknown(reg_ack))
        report("reg_ack");
      if ($isunknown(scan_out))
        report("scan_out");
    end

  task settle();
    repeat (300)
      @(negedge clk_core);
  endtask

  initial begin
    #400;
    rst_reg_n = 1'b1;
    judging = 1'b1;
    rst_hit_n = 1'b1;
    rst_core_n = 1'b1;
    hit_valid = 1'b0;
    seed_valid = 1'b0;
    result_ready = 1'b0;
    reg_req = 1'b0;
    judging = 1'b1;
    settle();

    phase = "rst_core_n alone";
    judging = 1'b0;
    rst_core_n = 1'b0;
    seed_valid = 1'bx;
    result_ready = 1'bx;
    #400;
    rst_core_n = 1'b1;
    judging = 1'b1;
    seed_valid = 1'b0;
    result_ready = 1'b0;
    settle();

    phase = "rst_hit_n alone";
    judging = 1'b0;
    rst_hit_n = 1'b0;
    hit_valid = 1'bx;
    #400;
    rst_hit_n = 1'b1;
    judging = 1'b1;
    hit_valid = 1'b0;
    settle();

    phase = "rst_reg_n alone";
    judging = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'bx;
    #400;
    rst_reg_n = 1'b1;
    judging = 1'b1;
    reg_req = 1'b0;
    settle();

    if (unknowns == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown samples", unknowns);
    $finish;
  end

endmodule
