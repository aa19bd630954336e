`timescale 1ns / 1ps

module rich_pid_scan_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH = 8192;

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  wire seed_ready;
  wire result_valid;
  wire [47:0] result_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // shift mode, functional clocks low, resets released
  rich_pid dut (
    .clk_core     (1'b0),
    .clk_hit      (1'b0),
    .clk_reg      (1'b0),
    .scan_clk     (scan_clk),
    .rst_core_n   (1'b1),
    .rst_hit_n    (1'b1),
    .rst_reg_n    (1'b1),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .hit0_valid   (1'b0),
    .hit0_data    (32'h0),
    .hit1_valid   (1'b0),
    .hit1_data    (32'h0),
    .seed_valid   (1'b0),
    .seed_data    (48'h0),
    .seed_ready   (seed_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (1'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (13'h0),
    .reg_wdata    (32'h0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  always #20 scan_clk = ~scan_clk;

  // expected lengths
  int length [CHAINS];
  int inversions [CHAINS];
  int longest = 0;
  int cycles;

  task read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inversions;
    int found = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot read %s", path);
      $finish;
    end
    for (int n = 0; n < CHAINS; n++)
      length[n] = 0;
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inversions) == 3) begin
      if (chain >= 0 && chain < CHAINS && chain_length > 0) begin
        length[chain] = chain_length;
        inversions[chain] = chain_inversions;
        found++;
      end
    end
    $fclose(file);
    for (int n = 0; n < CHAINS; n++)
      if (length[n] > longest)
        longest = length[n];
    if (found != CHAINS) begin
      $display("SCAN FAIL %s gives %0d of %0d chains", path, found, CHAINS);
      $finish;
    end
  endtask

  // Each chain gets its own 32-bit LFSR, run for twice the longest chain,
  // so every comparison window is longer than its chain.
  logic [CHAINS-1:0] sent [DEPTH];
  logic [CHAINS-1:0] seen [DEPTH];
  logic [31:0] lfsr [CHAINS];

  function automatic int mismatches(int chain, int lag);
    int count = 0;
    for (int cycle = lag - 1; cycle < cycles; cycle++)
      if (seen[cycle][chain] !== (sent[cycle - lag + 1][chain] ^ inversions[chain][0]))
        count++;
    return count;
  endfunction

  int failures = 0;

  initial begin
    read_chains();
    cycles = 2 * longest + 64;
    if (cycles > DEPTH) begin
      $display("SCAN FAIL %0d cycles exceed the bench depth of %0d", cycles, DEPTH);
      $finish;
    end
    for (int n = 0; n < CHAINS; n++)
      lfsr[n] = 32'h1234_5678 + 32'h0101_0101 * n;

    // shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int n = 0; n < CHAINS; n++) begin
        lfsr[n] = {lfsr[n][30:0], lfsr[n][31] ^ lfsr[n][21] ^ lfsr[n][1] ^ lfsr[n][0]};
        sent[cycle][n] = lfsr[n][0];
      end
      scan_in = sent[cycle];
      @(posedge scan_clk);
      @(negedge scan_clk);
      seen[cycle] = scan_out;
    end

    // compare at the traced length, and search the others on a miss
    for (int n = 0; n < CHAINS; n++) begin
      int wrong;
      int measured = 0;
      wrong = mismatches(n, length[n]);
      if (wrong == 0) begin
        $display("SCAN chain %0d length %0d compared %0d bits PASS", n, length[n], cycles - length[n] + 1);
      end else begin
        failures++;
        for (int lag = 1; lag <= cycles / 2 && measured == 0; lag++)
          if (mismatches(n, lag) == 0)
            measured = lag;
        if (measured > 0)
          $display("SCAN chain %0d length %0d FAIL %0d of %0d bits wrong, the pattern emerges after %0d",
                   n, length[n], wrong, cycles - length[n] + 1, measured);
        else
          $display("SCAN chain %0d length %0d FAIL %0d of %0d bits wrong, the pattern never emerges",
                   n, length[n], wrong, cycles - length[n] + 1);
      end
    end

    if (failures == 0)
      $display("SCAN PASS %0d chains flushed in %0d cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
