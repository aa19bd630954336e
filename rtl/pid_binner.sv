module pid_binner (
  input  logic        ingest_clk,
  input  logic        core_rst_n,

  input  logic        bus_write,
  input  logic [12:0] bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] bus_rdata,

  input  logic        slot_valid,
  input  logic        slot_first,
  input  logic        slot_end,
  input  logic        slot_hit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] slot_hit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [47:0] slot_seed,
  input  logic [3:0]  slot_status,

  output logic        bin_valid,
  output logic        bin_first,
  output logic        bin_end,
  output logic        bin_hit_valid,
  output logic        bin_keep,
  output logic [7:0]  bin_index,
  output logic [7:0]  bin_track,
  output logic [7:0]  bin_momentum,
  output logic [3:0]  bin_status
);

  localparam logic [12:0] RadiusBase = 13'h0010;
  localparam logic [12:0] TimeBase = 13'h0040;

  // control and seed fields carried along the pipeline
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       hit_valid;
    logic [7:0] track;
    logic [7:0] momentum;
    logic [3:0] status;
  } carry_t;

  // bound registers
  logic [20:0] radius_bound [33];
  logic [11:0] time_bound [9];

  for (genvar bound = 0; bound < 33; bound++) begin : g_radius
    always_ff @(posedge ingest_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        radius_bound[bound] <= 21'd0;
      end else if (bus_write && bus_address == RadiusBase + 13'(bound)) begin
        radius_bound[bound] <= bus_wdata[20:0];
      end
    end
  end

  for (genvar bound = 0; bound < 9; bound++) begin : g_time
    always_ff @(posedge ingest_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        time_bound[bound] <= 12'd0;
      end else if (bus_write && bus_address == TimeBase + 13'(bound)) begin
        time_bound[bound] <= bus_wdata[11:0];
      end
    end
  end

  // bound read-back
  // The read data is registered here, next to the bounds, because the path
  // from the register port's address across the die and back does not fit
  // one cycle. The register port samples it two cycles after the address.
  logic        radius_read;
  logic        time_read;
  logic [5:0]  radius_index;
  logic [3:0]  time_index;
  logic [31:0] read_word;

  assign radius_read  = bus_address >= RadiusBase && bus_address <= RadiusBase + 13'd32;
  assign time_read    = bus_address >= TimeBase && bus_address <= TimeBase + 13'd8;
  assign radius_index = 6'(bus_address - RadiusBase);
  assign time_index   = bus_address[3:0];

  always_comb begin
    read_word = 32'd0;
    if (radius_read) begin
      read_word = {11'd0, radius_bound[radius_index]};
    end
    if (time_read) begin
      read_word = {20'd0, time_bound[time_index]};
    end
  end

  always_ff @(posedge ingest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_rdata <= 32'd0;
    end else begin
      bus_rdata <= read_word;
    end
  end

  // stage 1, offsets from the seed
  logic [47:0] seed_current;
  logic [47:0] seed;
  logic [10:0] dx_plus;
  logic [9:0]  dx_minus;
  logic [10:0] dy_plus;
  logic [9:0]  dy_minus;
  carry_t      carry1;
  logic [9:0]  dx_magnitude;
  logic [9:0]  dy_magnitude;
  logic [11:0] dt1;

  assign seed = slot_first ? slot_seed : seed_current;
  assign dx_plus = {1'b0, slot_hit[7:0], 2'b00} - {1'b0, seed[17:8]};
  assign dx_minus = seed[17:8] - {slot_hit[7:0], 2'b00};
  assign dy_plus = {1'b0, slot_hit[15:8], 2'b00} - {1'b0, seed[27:18]};
  assign dy_minus = seed[27:18] - {slot_hit[15:8], 2'b00};

  always_ff @(posedge ingest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seed_current <= 48'd0;
    end else if (slot_valid && slot_first) begin
      seed_current <= slot_seed;
    end
  end

  always_ff @(posedge ingest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carry1 <= '0;
      dx_magnitude <= 10'd0;
      dy_magnitude <= 10'd0;
      dt1 <= 12'd0;
    end else begin
      carry1.valid <= slot_valid;
      carry1.first <= slot_first;
      carry1.last <= slot_end;
      carry1.hit_valid <= slot_hit_valid;
      carry1.track <= seed[7:0];
      carry1.momentum <= seed[47:40];
      carry1.status <= slot_status;
      dx_magnitude <= dx_plus[10] ? dx_minus : dx_plus[9:0];
      dy_magnitude <= dy_plus[10] ? dy_minus : dy_plus[9:0];
      dt1 <= slot_hit[27:16] - seed[39:28];
    end
  end

  // stage 2, partial squares on 5-bit halves
  carry_t      carry2;
  logic [9:0]  dx_high;
  logic [9:0]  dx_cross;
  logic [9:0]  dx_low;
  logic [9:0]  dy_high;
  logic [9:0]  dy_cross;
  logic [9:0]  dy_low;
  logic [11:0] dt2;

  always_ff @(posedge ingest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carry2 <= '0;
      dx_high <= 10'd0;
      dx_cross <= 10'd0;
      dx_low <= 10'd0;
      dy_high <= 10'd0;
      dy_cross <= 10'd0;
      dy_low <= 10'd0;
      dt2 <= 12'd0;
    end else begin
      carry2 <= carry1;
      dx_high <= dx_magnitude[9:5] * dx_magnitude[9:5];
      dx_cross <= dx_magnitude[9:5] * dx_magnitude[4:0];
      dx_low <= dx_magnitude[4:0] * dx_magnitude[4:0];
      dy_high <= dy_magnitude[9:5] * dy_magnitude[9:5];
      dy_cross <= dy_magnitude[9:5] * dy_magnitude[4:0];
      dy_low <= dy_magnitude[4:0] * dy_magnitude[4:0];
      dt2 <= dt1;
    end
  end

  // stage 3, squared radius
  carry_t      carry3;
  logic [20:0] r2;
  logic [11:0] dt3;

  always_ff @(posedge ingest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carry3 <= '0;
      r2 <= 21'd0;
      dt3 <= 12'd0;
    end else begin
      carry3 <= carry2;
      r2 <= {1'b0, dx_high, dx_low} + {1'b0, dy_high, dy_low} + {5'd0, dx_cross, 6'd0} + {5'd0, dy_cross, 6'd0};
      dt3 <= dt2;
    end
  end

  // stage 4, bound comparisons and partial counts
  logic [32:0] radius_above;
  logic [8:0]  time_above;
  carry_t      carry4;
  logic        in_bounds;
  logic [3:0]  radius_part [4];
  logic [2:0]  time_bin;

  always_comb begin
    for (int bound = 0; bound < 33; bound++) begin
      radius_above[bound] = r2 >= radius_bound[bound];
    end
    for (int bound = 0; bound < 9; bound++) begin
      time_above[bound] = $signed(dt3) >= $signed(time_bound[bound]);
    end
  end

  always_ff @(posedge ingest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carry4 <= '0;
      in_bounds <= 1'b0;
      radius_part[0] <= 4'd0;
      radius_part[1] <= 4'd0;
      radius_part[2] <= 4'd0;
      radius_part[3] <= 4'd0;
      time_bin <= 3'd0;
    end else begin
      carry4 <= carry3;
      in_bounds <= carry3.hit_valid && radius_above[0] && !radius_above[32] && time_above[0] && !time_above[8];
      radius_part[0] <= 4'($countones(radius_above[8:1]));
      radius_part[1] <= 4'($countones(radius_above[16:9]));
      radius_part[2] <= 4'($countones(radius_above[24:17]));
      radius_part[3] <= 4'($countones(radius_above[31:25]));
      time_bin <= 3'($countones(time_above[7:1]));
    end
  end

  // stage 5, index
  logic [4:0] radius_bin;

  assign radius_bin = {1'b0, radius_part[0]} + {1'b0, radius_part[1]} + {1'b0, radius_part[2]} + {1'b0, radius_part[3]};

  always_ff @(posedge ingest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_end <= 1'b0;
      bin_hit_valid <= 1'b0;
      bin_keep <= 1'b0;
      bin_index <= 8'd0;
      bin_track <= 8'd0;
      bin_momentum <= 8'd0;
      bin_status <= 4'd0;
    end else begin
      bin_valid <= carry4.valid;
      bin_first <= carry4.first;
      bin_end <= carry4.last;
      bin_hit_valid <= carry4.hit_valid;
      bin_keep <= in_bounds;
      bin_index <= {radius_bin, time_bin};
      bin_track <= carry4.track;
      bin_momentum <= carry4.momentum;
      bin_status <= carry4.status;
    end
  end

endmodule
