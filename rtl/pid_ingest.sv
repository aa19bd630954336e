module pid_ingest #(
  parameter int LINK = 0
) (
  input  logic        hit_clk,
  input  logic        hit_rst_n,
  input  logic        hit_valid,
  input  logic [31:0] hit_data,
  input  logic        scan_enable,

  input  logic        core_clk,
  input  logic        ingest_clk,
  input  logic        core_rst_n,

  input  logic        fifo_read,
  output logic        fifo_not_empty,
  output logic [31:0] fifo_data,

  input  logic        bus_write,
  input  logic [12:0] bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] bus_rdata,
  output logic        cut_busy,
  output logic        ingest_request
);

  localparam logic [12:0] CutAddress = 13'h0002 + 13'(LINK);
  localparam logic [12:0] OverflowAddress = 13'h0008 + 13'(LINK);

  // hit side states, bit 0 is the request seen by the core side
  localparam logic [1:0] HitRun = 2'b00;
  localparam logic [1:0] HitRequest = 2'b01;
  localparam logic [1:0] HitRelease = 2'b10;

  // core side states, bit 0 is the reset flag and bit 1 the acknowledge
  localparam logic [1:0] CoreRun = 2'b00;
  localparam logic [1:0] CoreReset = 2'b01;
  localparam logic [1:0] CoreAck = 2'b10;

  function automatic logic [4:0] pointer_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] count_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] count_binary(input logic [15:0] value);
    logic [15:0] result;
    result[15] = value[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  logic        input_valid;
  logic [31:0] input_data;
  logic [4:0]  cut_low;
  logic [4:0]  cut_high;
  logic [3:0]  cut_mask;
  logic        cut_loaded;
  logic [1:0]  hit_state;
  logic        hit_ack_seen;
  logic        hit_reset_seen;
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [15:0] overflow_gray;
  logic        cut_ack_toggle;
  logic [31:0] entry_word [16];

  logic [1:0]  core_state;
  logic        core_release_seen;
  logic        awake;
  logic [4:0]  read_pointer;
  logic [4:0]  read_gray;
  logic        cut_toggle;
  logic [4:0]  cut_low_setting;
  logic [4:0]  cut_high_setting;
  logic [3:0]  cut_mask_setting;
  logic [15:0] overflow_count;

  logic [4:0]  read_gray_hit;
  logic        core_reset_hit;
  logic        core_ack_hit;
  logic        cut_toggle_hit;
  logic        hit_request_core;
  logic [4:0]  write_gray_core;
  logic [15:0] overflow_gray_core;
  logic        cut_ack_core;

  // crossings
  pid_sync #(
    .WIDTH(8)
  ) u_core_to_hit (
    .clock  (hit_clk),
    .reset_n(hit_rst_n),
    .d      ({read_gray, core_state, cut_toggle}),
    .q      ({read_gray_hit, core_ack_hit, core_reset_hit, cut_toggle_hit})
  );

  pid_sync #(
    .WIDTH(23)
  ) u_hit_to_core (
    .clock  (core_clk),
    .reset_n(core_rst_n),
    .d      ({hit_state[0], write_gray, overflow_gray, cut_ack_toggle}),
    .q      ({hit_request_core, write_gray_core, overflow_gray_core, cut_ack_core})
  );

  // hit side input register
  always_ff @(posedge hit_clk or negedge hit_rst_n) begin
    if (!hit_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= hit_valid;
    end
  end

  always_ff @(posedge hit_clk) begin
    input_data <= hit_data;
  end

  // time window cut
  logic [4:0] hit_phase;
  logic [3:0] hit_flags;
  logic       cut_pass;
  logic       hit_open;
  logic       fifo_full;
  logic       hit_write;
  logic       hit_lost;

  assign hit_phase = input_data[20:16];
  assign hit_flags = input_data[31:28];
  assign cut_pass = (hit_phase >= cut_low) && (hit_phase <= cut_high) && ((hit_flags & cut_mask) == 4'd0);
  assign hit_open = (hit_state == HitRun) && cut_loaded;
  assign fifo_full = write_gray == {~read_gray_hit[4:3], read_gray_hit[2:0]};
  assign hit_write = input_valid && hit_open && cut_pass && !fifo_full;
  assign hit_lost = input_valid && hit_open && cut_pass && fifo_full;

  // hit side handshake
  logic hit_clear;
  logic cut_load;

  assign hit_clear = (hit_state == HitRequest) && core_ack_hit && hit_ack_seen && !core_reset_hit;
  assign cut_load = (hit_state != HitRequest) && (cut_toggle_hit != cut_ack_toggle);

  always_ff @(posedge hit_clk or negedge hit_rst_n) begin
    if (!hit_rst_n) begin
      hit_state <= HitRequest;
      hit_ack_seen <= 1'b0;
      hit_reset_seen <= 1'b1;
    end else begin
      hit_ack_seen <= core_ack_hit;
      case (hit_state)
        HitRun: begin
          if (core_reset_hit) begin
            hit_state <= HitRequest;
          end
        end
        HitRequest: begin
          if (hit_clear) begin
            hit_state <= HitRelease;
            hit_reset_seen <= 1'b0;
          end
        end
        default: begin
          if (core_reset_hit) begin
            hit_state <= HitRequest;
          end else if (!core_ack_hit) begin
            hit_state <= HitRun;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hit_clk or negedge hit_rst_n) begin
    if (!hit_rst_n) begin
      cut_low <= 5'd0;
      cut_high <= 5'd0;
      cut_mask <= 4'd0;
      cut_loaded <= 1'b0;
    end else begin
      if (cut_load) begin
        cut_low <= cut_low_setting;
        cut_high <= cut_high_setting;
        cut_mask <= cut_mask_setting;
      end
      if (hit_state != HitRequest && core_reset_hit) begin
        cut_loaded <= 1'b0;
      end else if (cut_load) begin
        cut_loaded <= 1'b1;
      end
    end
  end

  // pointer, overflow count and acknowledge toggle have no reset. They keep
  // their value through a hit reset until the core side has blocked its side.
  always_ff @(posedge hit_clk) begin
    if (hit_clear) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (hit_write) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= pointer_gray(write_pointer + 5'd1);
    end
  end

  always_ff @(posedge hit_clk) begin
    if (hit_clear && hit_reset_seen) begin
      overflow_gray <= 16'd0;
    end else if (hit_lost && count_binary(overflow_gray) != 16'hFFFF) begin
      overflow_gray <= count_gray(count_binary(overflow_gray) + 16'd1);
    end
  end

  always_ff @(posedge hit_clk) begin
    if (hit_clear) begin
      cut_ack_toggle <= 1'b0;
    end else if (cut_load) begin
      cut_ack_toggle <= ~cut_ack_toggle;
    end
  end

  // fifo storage, one gated clock per entry
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic entry_write;
    logic entry_clock;

    assign entry_write = hit_write && (write_pointer[3:0] == 4'(entry));

    pid_clock_gate u_gate (
      .clock      (hit_clk),
      .enable     (entry_write),
      .test_enable(scan_enable),
      .gated_clock(entry_clock)
    );

    logic [31:0] entry_data;

    always_ff @(posedge entry_clock) begin
      entry_data <= input_data;
    end

    assign entry_word[entry] = entry_data;
  end

  // core side handshake
  logic core_block;
  logic core_resume;
  logic cut_write;
  logic cut_send;
  logic fifo_pending;

  assign cut_write = bus_write && (bus_address == CutAddress);
  assign core_block = (core_state != CoreAck) && hit_request_core && awake;
  assign core_resume = (core_state == CoreAck) && !hit_request_core && core_release_seen && awake;
  assign cut_send = core_resume || ((core_state == CoreRun) && !core_block && cut_write);
  assign fifo_pending = write_gray_core != read_gray;

  assign ingest_request = (core_state != CoreRun) || hit_request_core || fifo_pending || cut_busy;
  assign cut_busy = (core_state != CoreRun) || (cut_toggle != cut_ack_core);
  assign fifo_not_empty = awake && (core_state == CoreRun) && !hit_request_core && fifo_pending;
  assign fifo_data = entry_word[read_pointer[3:0]];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CoreReset;
      core_release_seen <= 1'b0;
      awake <= 1'b0;
    end else begin
      awake <= ingest_request;
      core_release_seen <= !hit_request_core;
      if (core_block) begin
        core_state <= CoreAck;
      end else if (core_resume) begin
        core_state <= CoreRun;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_count <= 16'd0;
    end else if (core_state == CoreRun) begin
      overflow_count <= count_binary(overflow_gray_core);
    end
  end

  // the read pointer and the cut request toggle have no reset. They keep
  // their value through a core reset until the hit side has blocked its side.
  always_ff @(posedge ingest_clk) begin
    if (core_block) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
    end else if (fifo_read) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray <= pointer_gray(read_pointer + 5'd1);
    end
  end

  always_ff @(posedge ingest_clk) begin
    if (core_block) begin
      cut_toggle <= 1'b0;
    end else if (cut_send) begin
      cut_toggle <= ~cut_toggle;
    end
  end

  // cut register
  always_ff @(posedge ingest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cut_low_setting <= 5'd0;
      cut_high_setting <= 5'd31;
      cut_mask_setting <= 4'd0;
    end else if (cut_write) begin
      cut_low_setting <= bus_wdata[4:0];
      cut_high_setting <= bus_wdata[12:8];
      cut_mask_setting <= bus_wdata[19:16];
    end
  end

  // register reads
  always_comb begin
    bus_rdata = 32'd0;
    if (bus_address == CutAddress) begin
      bus_rdata = {12'd0, cut_mask_setting, 3'd0, cut_high_setting, 3'd0, cut_low_setting};
    end else if (bus_address == OverflowAddress) begin
      bus_rdata = {16'd0, overflow_count};
    end
  end

endmodule
