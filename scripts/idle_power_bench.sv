`timescale 1ns / 1ps

module idle_power_bench;

  import "DPI-C" function void idle_power_window(input int open);

  rich_pid_tb bench ();

  string test_name = "workload";
  int window_cycles = 1400;
  int settle_cycles = 0;
  bit window_open = 1'b0;
  int scan_faults = 0;

  // The idle window starts once the bench holds the block quiet. The workload
  // window skips the first ten back-to-back tracks, since the pipeline only
  // reaches one track every 64 cycles after it has filled.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    case (test_name)
      "idle": begin
        wait (bench.quiet_check);
        settle_cycles = 40;
      end
      "workload": begin
        wait (bench.seed_stream_on && !bench.seed_stream_isolated);
        settle_cycles = 640;
      end
      default: begin
        $display("WINDOW FAIL no activity window for test %s", test_name);
        $finish;
      end
    endcase
    repeat (settle_cycles)
      @(posedge bench.clk_core);

    window_open = 1'b1;
    idle_power_window(1);
    $display("WINDOW open at %0.1f ns", $realtime);
    repeat (window_cycles)
      @(posedge bench.clk_core);
    idle_power_window(0);
    window_open = 1'b0;
    $display("WINDOW close at %0.1f ns after %0d clk_core cycles", $realtime, window_cycles);

    // the window must lie inside the phase that it stands for
    if (test_name == "idle" && !bench.quiet_check)
      $display("WINDOW FAIL the idle phase ended inside the window");
    else if (test_name == "workload" && !(bench.seed_stream_on && !bench.seed_stream_isolated))
      $display("WINDOW FAIL the back-to-back tracks ended inside the window");
    else if (scan_faults > 0)
      $display("WINDOW FAIL scan_mode or scan_en high in %0d cycles", scan_faults);
    else
      $display("WINDOW PASS");
  end

  always @(posedge bench.clk_core)
    if (window_open && (bench.dut.scan_mode !== 1'b0 || bench.dut.scan_en !== 1'b0))
      scan_faults++;

endmodule
