`timescale 1ns / 1ps

module rich_pid_tb;

  // clocks
  real core_period = 13.333;
  logic clk_core = 1'b0;
  logic clk_hit = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;

  // resets
  logic rst_core_n = 1'b0;
  logic rst_hit_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // scan held off
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  // hit links
  logic hit0_valid = 1'b0;
  logic [31:0] hit0_data = 32'd0;
  logic hit1_valid = 1'b0;
  logic [31:0] hit1_data = 32'd0;

  // seeds and results
  logic seed_valid = 1'b0;
  logic [47:0] seed_data = 48'd0;
  wire seed_ready;
  wire result_valid;
  wire [47:0] result_data;
  logic result_ready = 1'b0;

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [12:0] reg_addr = 13'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  rich_pid dut (
    .clk_core     (clk_core),
    .clk_hit      (clk_hit),
    .clk_reg      (clk_reg),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_hit_n    (rst_hit_n),
    .rst_reg_n    (rst_reg_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .hit0_valid   (hit0_valid),
    .hit0_data    (hit0_data),
    .hit1_valid   (hit1_valid),
    .hit1_data    (hit1_data),
    .seed_valid   (seed_valid),
    .seed_data    (seed_data),
    .seed_ready   (seed_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // clock generation
  // the functional clocks stop low while shift mode runs on scan_clk
  bit functional_clocks = 1'b1;
  bit scan_clock_on = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 13.333;
    #3.1;
    forever #(core_period / 2.0) clk_core = functional_clocks && !clk_core;
  end

  initial begin
    #7.3;
    forever #10.0 clk_hit = functional_clocks && !clk_hit;
  end

  initial begin
    #11.9;
    forever #25.0 clk_reg = functional_clocks && !clk_reg;
  end

  initial begin
    #5.0;
    forever #20.0 scan_clk = scan_clock_on && !scan_clk;
  end

  longint core_cycle = 0;
  longint hit_tick = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_hit)
    hit_tick <= hit_tick + 1;

  // reporting
  string test_name = "";
  int failures = 0;
  bit checking = 1'b0;

  int results_checked = 0;

  task automatic finish_run();
    note($sformatf("%0d results checked", results_checked));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d check(s) failed in test %s", failures, test_name);
    $finish;
  endtask

  function automatic void fail(input string message);
    if (!checking)
      return;
    failures++;
    if (failures <= 60)
      $display("BENCH FAIL t=%0d ns cycle=%0d: %s", $time, core_cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("note t=%0d ns cycle=%0d: %s", $time, core_cycle, message);
  endfunction

  // configuration as the bench has written it
  // loop bounds are variables so that Verilator does not unroll the scoring loops
  int channel_count = 32;
  int layer1_inputs = 34;
  int layer2_inputs = 33;
  int score_count = 4;
  int rbound_count = 33;
  int tbound_count = 9;
  int bucket_count = 64;
  int link_count = 2;

  int columns = 24;
  int lane_width = 6;
  int layer1_steps = 6;
  int layer2_steps = 6;
  int occupancy = 54;

  logic [31:0] window_reg = 32'h11;
  logic [31:0] cut_reg [2];
  logic [31:0] scale_reg [3];
  logic [31:0] rbound_reg [33];
  logic [31:0] tbound_reg [9];
  logic [31:0] weight [8][512];
  bit weight_known [8][512];

  bit pending_on = 1'b0;
  bit pending_loose = 1'b0;
  logic [12:0] pending_address = 13'd0;
  logic [31:0] pending_data = 32'd0;
  bit cut_pending = 1'b0;

  localparam logic [12:0] ADDRESS_ID = 13'h0000;
  localparam logic [12:0] ADDRESS_WINDOW = 13'h0001;
  localparam logic [12:0] ADDRESS_CUT = 13'h0002;
  localparam logic [12:0] ADDRESS_SCALE = 13'h0004;
  localparam logic [12:0] ADDRESS_OVERFLOW = 13'h0008;
  localparam logic [12:0] ADDRESS_SEEDS = 13'h000A;
  localparam logic [12:0] ADDRESS_RESULTS = 13'h000B;
  localparam logic [12:0] ADDRESS_RBOUND = 13'h0010;
  localparam logic [12:0] ADDRESS_TBOUND = 13'h0040;
  localparam logic [12:0] ADDRESS_H = 13'h0800;
  localparam logic [12:0] ADDRESS_W = 13'h1000;

  function automatic logic [12:0] weight_address(input int macro, input int word);
    return ADDRESS_W + 13'(512 * macro + word);
  endfunction

  function automatic logic [31:0] register_mask(input logic [12:0] address);
    if (address == ADDRESS_WINDOW)
      return 32'h0000_0077;
    if (address == ADDRESS_CUT || address == ADDRESS_CUT + 1)
      return 32'h000F_1F1F;
    if (address >= ADDRESS_SCALE && address <= ADDRESS_SCALE + 2)
      return 32'h0000_1FFF;
    if (address >= ADDRESS_RBOUND && address <= ADDRESS_RBOUND + 32)
      return 32'h001F_FFFF;
    if (address >= ADDRESS_TBOUND && address <= ADDRESS_TBOUND + 8)
      return 32'h0000_0FFF;
    if (address >= ADDRESS_W)
      return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  function automatic bit is_cut(input logic [12:0] address);
    return address == ADDRESS_CUT || address == ADDRESS_CUT + 1;
  endfunction

  function automatic bit needs_idle(input logic [12:0] address);
    return address == ADDRESS_WINDOW
        || (address >= ADDRESS_SCALE && address <= ADDRESS_SCALE + 2)
        || (address >= ADDRESS_RBOUND && address <= ADDRESS_RBOUND + 32)
        || (address >= ADDRESS_TBOUND && address <= ADDRESS_TBOUND + 8)
        || address >= ADDRESS_H;
  endfunction

  function automatic logic [31:0] config_value(input logic [12:0] address, input bit with_pending);
    if (with_pending && pending_on && pending_address == address)
      return pending_data & register_mask(address);
    if (address == ADDRESS_WINDOW)
      return window_reg;
    if (is_cut(address))
      return cut_reg[address - ADDRESS_CUT];
    if (address >= ADDRESS_SCALE && address <= ADDRESS_SCALE + 2)
      return scale_reg[address - ADDRESS_SCALE];
    if (address >= ADDRESS_RBOUND && address <= ADDRESS_RBOUND + 32)
      return rbound_reg[address - ADDRESS_RBOUND];
    if (address >= ADDRESS_TBOUND && address <= ADDRESS_TBOUND + 8)
      return tbound_reg[address - ADDRESS_TBOUND];
    if (address >= ADDRESS_W)
      return weight[(address - ADDRESS_W) / 512][(address - ADDRESS_W) % 512];
    return 32'h0;
  endfunction

  function automatic void config_store(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] value;
    value = data & register_mask(address);
    if (address == ADDRESS_WINDOW)
      window_reg = value;
    else if (is_cut(address))
      cut_reg[address - ADDRESS_CUT] = value;
    else if (address >= ADDRESS_SCALE && address <= ADDRESS_SCALE + 2)
      scale_reg[address - ADDRESS_SCALE] = value;
    else if (address >= ADDRESS_RBOUND && address <= ADDRESS_RBOUND + 32)
      rbound_reg[address - ADDRESS_RBOUND] = value;
    else if (address >= ADDRESS_TBOUND && address <= ADDRESS_TBOUND + 8)
      tbound_reg[address - ADDRESS_TBOUND] = value;
    else if (address >= ADDRESS_W) begin
      weight[(address - ADDRESS_W) / 512][(address - ADDRESS_W) % 512] = value;
      weight_known[(address - ADDRESS_W) / 512][(address - ADDRESS_W) % 512] = 1'b1;
    end
  endfunction

  function automatic void config_reset();
    window_reg = 32'h11;
    cut_reg[0] = 32'h1F00;
    cut_reg[1] = 32'h1F00;
    for (int k = 0; k < 3; k++)
      scale_reg[k] = 32'h1;
    for (int k = 0; k < rbound_count; k++)
      rbound_reg[k] = 32'h0;
    for (int k = 0; k < tbound_count; k++)
      tbound_reg[k] = 32'h0;
  endfunction

  // hit store as the bench expects it
  int write_count [2];
  logic [31:0] ring [2][256];
  bit ring_known [2][256];
  bit table_valid [2][64];
  int table_start [2][64];
  int table_stop [2][64];
  longint table_last [2][64];
  bit table_unsure [2][64];
  int previous_bucket [2];
  bit has_previous [2];
  int count_slack [2];
  int queued [2][64];
  longint last_store_cycle [2];
  longint last_store_time [2][$];
  int last_store_bucket [2][$];

  localparam int AGE_MARGIN = 64;
  localparam int SETTLE_CYCLES = 40;

  function automatic void store_clear();
    for (int link = 0; link < 2; link++) begin
      write_count[link] = 0;
      previous_bucket[link] = 0;
      has_previous[link] = 1'b0;
      count_slack[link] = 0;
      last_store_cycle[link] = -1000;
      last_store_time[link].delete();
      last_store_bucket[link].delete();
      for (int b = 0; b < bucket_count; b++) begin
        table_valid[link][b] = 1'b0;
        table_unsure[link][b] = 1'b0;
        table_start[link][b] = 0;
        table_stop[link][b] = 0;
        table_last[link][b] = 0;
      end
    end
  endfunction

  // 0 invalid, 1 valid, 2 cannot tell because the entry is near its ageing limit
  function automatic int entry_state(input int link, input int bucket);
    longint age;
    if (!table_valid[link][bucket])
      return 0;
    age = core_cycle - table_last[link][bucket];
    if (age < 2048 - AGE_MARGIN)
      return 1;
    if (age > 3072 + AGE_MARGIN)
      return 0;
    return 2;
  endfunction

  function automatic void store_hit(input int link, input logic [31:0] word, input bit unsure);
    int bucket;
    int state;
    bucket = int'(word[27:22]);
    state = entry_state(link, bucket);
    if (has_previous[link] && previous_bucket[link] == bucket && state != 0) begin
      if (state == 2)
        table_unsure[link][bucket] = 1'b1;
      table_stop[link][bucket] = (write_count[link] + 1) & 4095;
    end else begin
      table_unsure[link][bucket] = 1'b0;
      table_valid[link][bucket] = 1'b1;
      table_start[link][bucket] = write_count[link];
      table_stop[link][bucket] = (write_count[link] + 1) & 4095;
    end
    table_last[link][bucket] = core_cycle;
    if (unsure) begin
      table_unsure[link][bucket] = 1'b1;
      count_slack[link]++;
    end
    ring[link][write_count[link] & 255] = word;
    ring_known[link][write_count[link] & 255] = 1'b1;
    write_count[link] = (write_count[link] + 1) & 4095;
    previous_bucket[link] = bucket;
    has_previous[link] = 1'b1;
    last_store_cycle[link] = core_cycle;
    last_store_time[link].push_back(longint'($time));
    last_store_bucket[link].push_back(bucket);
    while (last_store_time[link].size() > 64) begin
      void'(last_store_time[link].pop_front());
      void'(last_store_bucket[link].pop_front());
    end
  endfunction

  function automatic bit cut_passes(input int link, input logic [31:0] word);
    logic [31:0] cut;
    logic [4:0] phase;
    cut = cut_reg[link];
    phase = word[20:16];
    return phase >= cut[4:0] && phase <= cut[12:8] && (word[31:28] & cut[19:16]) == 4'h0;
  endfunction

  // reference scoring
  function automatic int requantize(input longint value, input logic [31:0] scale, output bit clamped);
    longint product;
    int factor;
    int shift;
    factor = int'(scale[7:0]);
    shift = int'(scale[12:8]);
    clamped = 1'b0;
    if (value <= 0)
      return 0;
    product = (value * longint'(factor)) >>> shift;
    if (product > 127) begin
      clamped = 1'b1;
      return 127;
    end
    return int'(product);
  endfunction

  function automatic int weight_byte(input int macro, input int word, input int lane_byte, input bit with_pending);
    logic [31:0] value;
    logic signed [7:0] byte_value;
    value = config_value(weight_address(macro, word), with_pending);
    byte_value = value[8 * lane_byte +: 8];
    return int'(byte_value);
  endfunction

  function automatic void bin_hit(input logic [47:0] seed, input logic [31:0] hit, input bit with_pending,
                                  output bit keep, output int index);
    int dx;
    int dy;
    int r2;
    int dt;
    int rbin;
    int tbin;
    int rb [33];
    int tb [9];
    logic [11:0] difference;
    logic [31:0] value;
    logic signed [11:0] signed_bound;
    dx = 4 * int'(hit[7:0]) - int'(seed[17:8]);
    dy = 4 * int'(hit[15:8]) - int'(seed[27:18]);
    r2 = dx * dx + dy * dy;
    difference = hit[27:16] - seed[39:28];
    dt = int'(difference);
    if (dt >= 2048)
      dt -= 4096;
    for (int k = 0; k < rbound_count; k++) begin
      value = config_value(ADDRESS_RBOUND + 13'(k), with_pending);
      rb[k] = int'(value[20:0]);
    end
    for (int k = 0; k < tbound_count; k++) begin
      value = config_value(ADDRESS_TBOUND + 13'(k), with_pending);
      signed_bound = value[11:0];
      tb[k] = int'(signed_bound);
    end
    keep = r2 >= rb[0] && r2 < rb[32] && dt >= tb[0] && dt < tb[8];
    rbin = 0;
    for (int k = 1; k < rbound_count - 1; k++)
      if (r2 >= rb[k])
        rbin++;
    tbin = 0;
    for (int k = 1; k < tbound_count - 1; k++)
      if (dt >= tb[k])
        tbin++;
    index = 8 * rbin + tbin;
  endfunction

  function automatic logic [47:0] score_track(input logic [47:0] seed, ref logic [31:0] hits [$],
                                              input bit truncated, input bit stale, input bit with_pending);
    logic signed [15:0] sums [32];
    int activation [34];
    int hidden [33];
    longint layer2 [4];
    int score [4];
    int kept;
    int index;
    int best;
    bit keep;
    bit clamped;
    bit hidden_clamp;
    bit score_clamp;
    longint total;
    longint scaled;
    logic [31:0] scale;
    logic [5:0] status;
    logic [7:0] score_byte [4];

    kept = 0;
    for (int c = 0; c < channel_count; c++)
      sums[c] = 16'sd0;
    foreach (hits[n]) begin
      bin_hit(seed, hits[n], with_pending, keep, index);
      if (keep) begin
        kept++;
        for (int c = 0; c < channel_count; c++)
          sums[c] = sums[c] + 16'(weight_byte(c / 4, index, c % 4, with_pending));
      end
    end

    // first requantization
    scale = config_value(ADDRESS_SCALE, with_pending);
    for (int c = 0; c < channel_count; c++)
      activation[c] = requantize(longint'(sums[c]), scale, clamped);
    activation[32] = int'(seed[47:41]);
    activation[33] = 64;

    // layer 1
    hidden_clamp = 1'b0;
    scale = config_value(ADDRESS_SCALE + 1, with_pending);
    for (int o = 0; o < channel_count; o++) begin
      total = 0;
      for (int i = 0; i < layer1_inputs; i++) begin
        int lane_byte;
        lane_byte = 8 * (o % 4) + i % lane_width;
        total += longint'(weight_byte(lane_byte / 4, 256 + (o / 4) * layer1_steps + i / lane_width,
                                      lane_byte % 4, with_pending)) * longint'(activation[i]);
      end
      hidden[o] = requantize(total, scale, clamped);
      hidden_clamp |= clamped;
    end
    hidden[32] = 64;

    // layer 2 and scores
    score_clamp = 1'b0;
    scale = config_value(ADDRESS_SCALE + 2, with_pending);
    for (int c = 0; c < score_count; c++) begin
      total = 0;
      for (int j = 0; j < layer2_inputs; j++) begin
        int lane_byte;
        lane_byte = 8 * c + j % lane_width;
        total += longint'(weight_byte(lane_byte / 4, 256 + 8 * layer1_steps + j / lane_width,
                                      lane_byte % 4, with_pending)) * longint'(hidden[j]);
      end
      layer2[c] = total;
      scaled = (total * longint'(int'(scale[7:0]))) >>> int'(scale[12:8]);
      if (scaled > 127) begin
        scaled = 127;
        score_clamp = 1'b1;
      end else if (scaled < -128) begin
        scaled = -128;
        score_clamp = 1'b1;
      end
      score[c] = int'(scaled);
      score_byte[c] = 8'(score[c]);
    end
    best = 0;
    for (int c = 1; c < score_count; c++)
      if (layer2[c] > layer2[best])
        best = c;

    status[0] = hits.size() == 0;
    status[1] = kept == 0;
    status[2] = truncated;
    status[3] = stale;
    status[4] = score_clamp;
    status[5] = hidden_clamp;
    return {status, 2'(best), score_byte[3], score_byte[2], score_byte[1], score_byte[0], seed[7:0]};
  endfunction

  // window lookup against the expected hit store
  function automatic bit link_quiet(input int link);
    return hit_queue_size(link) == 0 && core_cycle - last_store_cycle[link] >= SETTLE_CYCLES;
  endfunction

  function automatic bit predict(input logic [47:0] seed, input bit with_pending,
                                 output logic [47:0] result, output string reason);
    logic [31:0] window;
    int reach_back;
    int reach_ahead;
    int seed_bucket;
    int first;
    int last;
    int bucket;
    int state;
    int count [2];
    int start [2];
    int take [2];
    int distance;
    int low;
    int high;
    bit truncated;
    bit stale;
    logic [31:0] reads [$];

    result = 48'd0;
    reason = "";
    window = config_value(ADDRESS_WINDOW, with_pending);
    reach_back = int'(window[2:0]);
    reach_ahead = int'(window[6:4]);
    seed_bucket = int'(seed[39:34]);
    for (int link = 0; link < link_count; link++) begin
      first = -1;
      last = -1;
      for (int k = 0; k <= reach_back + reach_ahead; k++) begin
        bucket = (seed_bucket - reach_back + k) & 63;
        state = entry_state(link, bucket);
        if (queued[link][bucket] > 0) begin
          reason = $sformatf("hits of link %0d bucket %0d still queued", link, bucket);
          return 1'b0;
        end
        if (state == 2) begin
          reason = $sformatf("link %0d bucket %0d is near its ageing limit", link, bucket);
          return 1'b0;
        end
        if (state == 1 && table_unsure[link][bucket]) begin
          reason = $sformatf("link %0d bucket %0d holds hits of unknown fate", link, bucket);
          return 1'b0;
        end
        if (state == 1 && core_cycle - table_last[link][bucket] < SETTLE_CYCLES) begin
          reason = $sformatf("link %0d bucket %0d written too recently", link, bucket);
          return 1'b0;
        end
        if (state == 1) begin
          if (first < 0)
            first = bucket;
          last = bucket;
        end
      end
      if (first < 0) begin
        count[link] = 0;
        start[link] = 0;
      end else begin
        start[link] = table_start[link][first];
        count[link] = (table_stop[link][last] - start[link]) & 4095;
      end
    end

    take[0] = count[0] < 64 ? count[0] : 64;
    take[1] = count[1] < 64 - take[0] ? count[1] : 64 - take[0];
    truncated = count[0] + count[1] > 64;

    // stale flag, with the count of hits that may still be on their way
    stale = 1'b0;
    for (int link = 0; link < link_count; link++) begin
      if (count[link] > 0) begin
        distance = (write_count[link] - start[link]) & 4095;
        if (link_quiet(link)) begin
          low = distance - count_slack[link];
          high = distance + count_slack[link];
        end else begin
          low = distance - 24 - count_slack[link];
          high = distance + 64 + count_slack[link];
        end
        if (low > 256) begin
          stale = 1'b1;
          if (!link_quiet(link)) begin
            reason = $sformatf("stale window on link %0d while hits still arrive", link);
            return 1'b0;
          end
        end else if (high > 256) begin
          reason = $sformatf("link %0d window is %0d writes back, too close to the ring size", link, distance);
          return 1'b0;
        end
      end
    end

    for (int link = 0; link < link_count; link++)
      for (int n = 0; n < take[link]; n++) begin
        if (!ring_known[link][(start[link] + n) & 255]) begin
          reason = "window reads an unwritten ring entry";
          return 1'b0;
        end
        reads.push_back(ring[link][(start[link] + n) & 255]);
      end

    result = score_track(seed, reads, truncated, stale, with_pending);
    return 1'b1;
  endfunction

  // hit links
  typedef struct {
    logic [31:0] word;
    longint send_at;
    int tag;
  } hit_item_t;

  hit_item_t hit_queue0 [$];
  hit_item_t hit_queue1 [$];
  longint cursor [2];
  real hit_rate = 1.3;
  real hit_tokens = 0.0;
  longint tag_sent [int];

  realtime core_release_time = -1.0e9;
  realtime hit_release_time = -1.0e9;
  realtime core_assert_time = -1.0e9;
  bit core_reset_event = 1'b0;

  function automatic int hit_queue_size(input int link);
    return link == 0 ? hit_queue0.size() : hit_queue1.size();
  endfunction

  function automatic void push_hit(input int link, input longint time_tick, input int x, input int y,
                                   input logic [3:0] flags, input longint send_at = 0, input int tag = 0);
    hit_item_t item;
    int bucket;
    if (time_tick < cursor[link])
      fail($sformatf("bench: hit time %0d on link %0d is before %0d", time_tick, link, cursor[link]));
    cursor[link] = time_tick;
    item.word = {flags, 12'(time_tick), 8'(y), 8'(x)};
    item.send_at = send_at;
    item.tag = tag;
    bucket = int'(item.word[27:22]);
    queued[link][bucket]++;
    if (link == 0)
      hit_queue0.push_back(item);
    else
      hit_queue1.push_back(item);
  endfunction

  function automatic void hit_sent(input int link, input hit_item_t item);
    bit unsure;
    queued[link][int'(item.word[27:22])]--;
    if (item.tag > 0)
      tag_sent[item.tag] = hit_tick + 1;
    if (!rst_hit_n || !rst_core_n)
      return;
    if (!cut_passes(link, item.word))
      return;
    unsure = $realtime < core_release_time + 1200.0 || $realtime < hit_release_time + 1200.0 || cut_pending;
    store_hit(link, item.word, unsure);
  endfunction

  always @(negedge clk_hit) begin
    int first;
    int link;
    bit sent [2];
    hit_item_t item;
    first = int'(hit_tick % 2);
    hit_tokens = hit_tokens + hit_rate > 2.0 ? 2.0 : hit_tokens + hit_rate;
    sent[0] = 1'b0;
    sent[1] = 1'b0;
    for (int n = 0; n < 2; n++) begin
      link = (first + n) % 2;
      if (hit_queue_size(link) > 0 && hit_tokens >= 1.0) begin
        item = link == 0 ? hit_queue0[0] : hit_queue1[0];
        if (item.send_at <= hit_tick) begin
          if (link == 0)
            void'(hit_queue0.pop_front());
          else
            void'(hit_queue1.pop_front());
          hit_tokens -= 1.0;
          sent[link] = 1'b1;
          if (link == 0)
            hit0_data = item.word;
          else
            hit1_data = item.word;
          hit_sent(link, item);
        end
      end
    end
    hit0_valid = sent[0];
    hit1_valid = sent[1];
    if (!sent[0])
      hit0_data = 32'h0;
    if (!sent[1])
      hit1_data = 32'h0;
  end

  // hits stored shortly before a clk_hit reset may or may not have crossed
  function automatic void mark_recent_unsure(input realtime window_ns);
    for (int link = 0; link < 2; link++)
      for (int n = 0; n < last_store_time[link].size(); n++)
        if (real'(last_store_time[link][n]) > $realtime - window_ns) begin
          table_unsure[link][last_store_bucket[link][n]] = 1'b1;
          count_slack[link]++;
        end
  endfunction

  // seeds, results and the scoreboard
  typedef struct {
    logic [47:0] seed;
    int option_count;
    logic [47:0] options [2];
    bit isolated;
    longint present_at;
    longint accepted;
    bit shown;
  } track_t;

  track_t seed_queue [$];
  track_t tracks [$];
  track_t current_seed;

  bit seed_ready_seen = 1'b0;
  bit result_valid_seen = 1'b0;
  logic [47:0] result_data_seen = 48'd0;
  int ready_mode = 0;
  int ready_percent = 60;
  int seeds_accepted = 0;
  int results_taken = 0;
  longint accept_log [$];
  longint accept_time_log [$];
  longint result_log [$];
  int latency_worst = -1;
  int core_reset_cycles = 0;
  int since_release = -1;
  bit quiet_check = 1'b0;
  logic [47:0] quiet_data = 48'd0;

  bit seed_stream_on = 1'b0;
  int seed_stream_left = 0;
  bit seed_stream_isolated = 1'b0;
  logic [7:0] track_number = 8'd0;

  function automatic track_t plain_track(input logic [47:0] seed, input bit isolated = 1'b0);
    track_t track;
    track.seed = seed;
    track.option_count = 0;
    track.isolated = isolated;
    track.present_at = 0;
    track.accepted = 0;
    track.shown = 1'b0;
    return track;
  endfunction

  function automatic void seed_accepted(input track_t track);
    logic [47:0] result;
    string reason;
    track.accepted = core_cycle;
    if (track.option_count == 0) begin
      if (!predict(track.seed, 1'b0, result, reason)) begin
        fail($sformatf("test construction, track %0d: %s", track.seed[7:0], reason));
        track.option_count = -1;
      end else begin
        track.options[0] = result;
        track.option_count = 1;
        if (pending_on && pending_loose && predict(track.seed, 1'b1, result, reason)) begin
          track.options[1] = result;
          track.option_count = 2;
        end
      end
    end
    tracks.push_back(track);
    seeds_accepted++;
    accept_log.push_back(core_cycle);
    accept_time_log.push_back($time);
  endfunction

  function automatic void result_taken(input logic [47:0] data);
    track_t track;
    bit match;
    results_taken++;
    result_log.push_back(core_cycle);
    if (tracks.size() == 0) begin
      fail($sformatf("result %h with no track in flight", data));
      return;
    end
    track = tracks.pop_front();
    if (track.option_count < 0)
      return;
    match = 1'b0;
    results_checked++;
    for (int n = 0; n < track.option_count; n++)
      if (data === track.options[n])
        match = 1'b1;
    if (!match)
      fail($sformatf("track %0d (seed %h, accepted at cycle %0d): result %h, expected %h%s",
                     track.seed[7:0], track.seed, track.accepted, data, track.options[0],
                     track.option_count > 1 ? $sformatf(" or %h", track.options[1]) : ""));
  endfunction

  function automatic logic [47:0] make_seed(input longint time_tick, input int centre_x, input int centre_y,
                                            input int momentum);
    logic [47:0] seed;
    seed = {8'(momentum), 12'(time_tick), 10'(centre_y), 10'(centre_x), track_number};
    track_number++;
    return seed;
  endfunction

  // workload seeds: the newest pair of buckets whose hits are all in
  longint stream_base = 0;

  function automatic logic [47:0] stream_seed();
    longint newest;
    longint bucket;
    newest = cursor[0] < cursor[1] ? cursor[0] : cursor[1];
    bucket = (newest - 40) / 64 - 1;
    if (bucket * 64 < stream_base + 64)
      bucket = stream_base / 64 + 1;
    return make_seed(bucket * 64 + 32, 480 + $urandom_range(64), 480 + $urandom_range(64), $urandom_range(255));
  endfunction

  always @(negedge clk_core) begin
    bit ready_before;
    bit lost;
    ready_before = result_ready;

    // The clk_core logic enters reset on the fourth edge after rst_core_n falls, and transfers
    // on those edges are lost with the rest of the state, so they are neither scored nor expected.
    if (!rst_core_n) begin
      core_reset_cycles++;
      since_release = -1;
    end else begin
      if (core_reset_cycles > 0)
        since_release = 0;
      core_reset_cycles = 0;
    end
    lost = core_reset_cycles >= 2;

    // transfers on the edge just past
    if (checking && !lost) begin
      if (result_valid_seen && result_ready)
        result_taken(result_data_seen);
      else if (result_valid_seen && rst_core_n) begin
        if (!result_valid)
          fail("result_valid fell before its transfer");
        else if (result_data !== result_data_seen)
          fail($sformatf("result_data changed from %h to %h before its transfer", result_data_seen, result_data));
      end
    end
    if (seed_valid && seed_ready_seen) begin
      if (checking && !lost)
        seed_accepted(current_seed);
      seed_valid = 1'b0;
    end
    if (core_reset_event) begin
      if (pending_on)
        pending_loose = 1'b1;
      tracks.delete();
      seeds_accepted = 0;
      results_taken = 0;
      core_reset_event = 1'b0;
    end

    // seed_ready within 32 cycles of the release, unless a register access holds admission
    if (since_release >= 0) begin
      since_release = reg_req ? 0 : since_release + 1;
      if (seed_ready)
        since_release = -1;
      else if (since_release > 32) begin
        fail("seed_ready did not rise within 32 clk_core cycles of the rst_core_n release");
        since_release = -1;
      end
    end

    // behaviour in reset
    if (checking && core_reset_cycles >= 5) begin
      if (seed_ready)
        fail($sformatf("seed_ready high %0d clk_core edges after rst_core_n fell", core_reset_cycles - 1));
      if (result_valid)
        fail($sformatf("result_valid high %0d clk_core edges after rst_core_n fell", core_reset_cycles - 1));
    end

    // quiet outputs
    if (checking && quiet_check) begin
      if (result_valid)
        fail("result_valid rose while idle");
      if (!seed_ready)
        fail("seed_ready fell while idle");
      if (result_data !== quiet_data)
        fail("result_data toggled while idle");
    end

    // first cycle of each result, counted in clk_core edges from the edge that took the seed
    if (checking && result_valid && rst_core_n && (!result_valid_seen || ready_before)) begin
      for (int n = 0; n < tracks.size(); n++)
        if (!tracks[n].shown) begin
          tracks[n].shown = 1'b1;
          if (tracks[n].isolated) begin
            if (int'(core_cycle - tracks[n].accepted) > latency_worst)
              latency_worst = int'(core_cycle - tracks[n].accepted);
          end
          break;
        end
    end

    // next seed
    if (!seed_valid) begin
      if (seed_queue.size() > 0 && core_cycle >= seed_queue[0].present_at) begin
        current_seed = seed_queue.pop_front();
        seed_data = current_seed.seed;
        seed_valid = 1'b1;
      end else if (seed_stream_on && seed_stream_left > 0) begin
        current_seed = plain_track(stream_seed(), seed_stream_isolated);
        seed_stream_left--;
        seed_data = current_seed.seed;
        seed_valid = 1'b1;
      end
    end

    seed_ready_seen = seed_ready;
    result_valid_seen = result_valid;
    result_data_seen = result_data;
    case (ready_mode)
      0: result_ready = 1'b1;
      1: result_ready = $urandom_range(99) < ready_percent;
      default: result_ready = 1'b0;
    endcase
  end

  // register port
  bit reg_busy = 1'b0;
  bit reg_req_at_edge = 1'b0;
  bit reg_ack_seen = 1'b0;
  int reg_reset_cycles = 0;

  always @(posedge clk_reg)
    reg_req_at_edge <= reg_req;

  always @(negedge clk_reg) begin
    if (!rst_reg_n)
      reg_reset_cycles++;
    else
      reg_reset_cycles = 0;
    if (checking) begin
      if (reg_reset_cycles > 0 && reg_ack)
        fail("reg_ack high while clk_reg logic is in reset");
      if (reg_ack && !reg_ack_seen && !reg_req_at_edge)
        fail("reg_ack rose with no request");
      if (reg_ack && !reg_ack_seen && !rst_core_n && $realtime > core_assert_time + 250.0)
        fail("reg_ack rose while clk_core logic is in reset");
      if (quiet_check && reg_ack)
        fail("reg_ack rose while idle");
    end
    reg_ack_seen = reg_ack;
  end

  // done stays low when a clk_reg reset cuts the access short
  task automatic reg_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done, input int limit = 400);
    int cycles;
    bit aborted;
    while (reg_busy)
      @(negedge clk_reg);
    reg_busy = 1'b1;
    @(negedge clk_reg);
    while (!rst_reg_n || reg_ack)
      @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom();
    reg_req = 1'b1;
    if (write && needs_idle(address) && !(address >= ADDRESS_H && address < ADDRESS_W)) begin
      pending_on = 1'b1;
      pending_address = address;
      pending_data = data;
    end
    if (write && is_cut(address))
      cut_pending = 1'b1;
    cycles = 0;
    aborted = 1'b0;
    forever begin
      @(negedge clk_reg);
      cycles++;
      if (!rst_reg_n) begin
        aborted = 1'b1;
        break;
      end
      if (reg_ack)
        break;
      if (cycles > limit) begin
        fail($sformatf("no reg_ack for the %0s of address %h after %0d clk_reg cycles",
                       write ? "write" : "read", address, cycles));
        aborted = 1'b1;
        break;
      end
    end
    // reg_req is raised between edges, so the first edge sees it and the earliest
    // acknowledge follows the third edge
    if (!aborted && cycles < 3)
      fail($sformatf("reg_ack for address %h rose %0d clk_reg edge(s) after reg_req was seen high",
                     address, cycles - 1));
    read_data = reg_rdata;
    reg_req = 1'b0;
    if (aborted && pending_on && pending_address == address)
      pending_loose = 1'b1;
    if (!aborted) begin
      if (write) begin
        config_store(address, data);
        if (pending_on && pending_address == address) begin
          pending_on = 1'b0;
          pending_loose = 1'b0;
        end
        if (is_cut(address))
          cut_pending = 1'b0;
      end
      cycles = 0;
      while (reg_ack) begin
        @(negedge clk_reg);
        cycles++;
        if (cycles > 9) begin
          fail($sformatf("reg_ack still high %0d clk_reg cycles after reg_req fell", cycles));
          break;
        end
      end
    end
    done = !aborted;
    reg_busy = 1'b0;
  endtask

  // every access goes through one server process, so that the handshake is built once
  typedef struct {
    bit write;
    logic [12:0] address;
    logic [31:0] data;
    int limit;
  } reg_request_t;

  reg_request_t reg_requests [$];
  int reg_issued = 0;
  int reg_completed = 0;
  logic [31:0] reg_answer [int];
  bit reg_answer_done [int];

  initial begin
    reg_request_t request;
    logic [31:0] data;
    bit done;
    forever begin
      while (reg_requests.size() == 0)
        @(negedge clk_reg);
      request = reg_requests.pop_front();
      reg_access(request.write, request.address, request.data, data, done, request.limit);
      reg_answer[reg_completed + 1] = data;
      reg_answer_done[reg_completed + 1] = done;
      reg_completed++;
    end
  end

  function automatic int reg_submit(input bit write, input logic [12:0] address, input logic [31:0] data,
                                    input int limit = 400);
    reg_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.limit = limit;
    reg_requests.push_back(request);
    reg_issued++;
    return reg_issued;
  endfunction

  task automatic reg_wait(input int id);
    while (reg_completed < id)
      @(negedge clk_reg);
  endtask

  task automatic reg_transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done, input int limit = 400);
    int id;
    id = reg_submit(write, address, data, limit);
    while (reg_completed < id)
      @(negedge clk_reg);
    read_data = reg_answer[id];
    done = reg_answer_done[id];
    reg_answer.delete(id);
    reg_answer_done.delete(id);
  endtask

  task automatic reg_write_word(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_transfer(1'b1, address, data, unused, done);
  endtask

  task automatic reg_read_word(input logic [12:0] address, output logic [31:0] data);
    bit done;
    reg_transfer(1'b0, address, 32'h0, data, done);
  endtask

  task automatic reg_expect(input logic [12:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s: address %h reads %h, expected %h", what, address, data, expected));
  endtask

  // resets
  task automatic core_reset_assert();
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b0;
    core_assert_time = $realtime;
    core_reset_event = 1'b1;
    store_clear();
    config_reset();
    for (int link = 0; link < 2; link++)
      for (int b = 0; b < 64; b++)
        if (queued[link][b] < 0)
          queued[link][b] = 0;
  endtask

  task automatic core_reset_release();
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic hit_reset_assert();
    rst_hit_n = 1'b0;
    mark_recent_unsure(300.0);
  endtask

  task automatic hit_reset_release();
    rst_hit_n = 1'b1;
    hit_release_time = $realtime;
  endtask

  task automatic pulse_core_reset(input real length);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  task automatic pulse_hit_reset(input real length);
    hit_reset_assert();
    #(length);
    hit_reset_release();
  endtask

  task automatic pulse_reg_reset(input real length);
    rst_reg_n = 1'b0;
    #(length);
    rst_reg_n = 1'b1;
  endtask

  // helpers for tests
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_hits_drained();
    int cycles;
    cycles = 0;
    while (hit_queue0.size() > 0 || hit_queue1.size() > 0) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 200000) begin
        fail("hit queues never drained");
        finish_run();
      end
    end
    wait_core(SETTLE_CYCLES + 5);
  endtask

  task automatic wait_tracks_done(input int limit = 20000);
    int cycles;
    cycles = 0;
    while (seed_queue.size() > 0 || seed_valid || tracks.size() > 0 || (seed_stream_on && seed_stream_left > 0)) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%0d track(s) still outstanding after %0d cycles (seed_valid %0b, seed_ready %0b)",
                       tracks.size() + seed_queue.size(), cycles, seed_valid, seed_ready));
        finish_run();
      end
    end
  endtask

  function automatic void queue_seed(input logic [47:0] seed, input bit isolated = 1'b0);
    seed_queue.push_back(plain_track(seed, isolated));
  endfunction

  // start of a run of fresh buckets after everything sent or reserved so far
  longint reserved_until = 0;

  function automatic longint fresh_buckets(input int count);
    longint base;
    base = cursor[0] > cursor[1] ? cursor[0] : cursor[1];
    if (base < reserved_until)
      base = reserved_until;
    if (base < hit_tick + 4)
      base = hit_tick + 4;
    base = (base / 64 + 2) * 64;
    cursor[0] = base;
    cursor[1] = base;
    reserved_until = base + 64 * count;
    return base;
  endfunction

  function automatic int clamp_pixel(input int value);
    return value < 0 ? 0 : (value > 255 ? 255 : value);
  endfunction

  // hits on a ring around a centre, at times ts + offset in [low, high], spread over both links
  function automatic void ring_hits(input longint ts, input int count, input int centre_x, input int centre_y,
                                    input int radius, input int low, input int high, input int link_mask = 3,
                                    input int flag_percent = 0);
    int offsets [$];
    int x;
    int y;
    real angle;
    for (int l = 0; l < 2; l++) begin
      // offsets are kept positive, since Verilator sorts a queue of int as unsigned
      offsets.delete();
      for (int n = 0; n < count; n++)
        if ((link_mask == 3 && n % 2 == l) || link_mask == 1 + l)
          offsets.push_back(int'($urandom_range(high - low)));
      offsets.sort();
      foreach (offsets[n]) begin
        angle = 6.2831853 * real'($urandom_range(9999)) / 10000.0;
        x = clamp_pixel(centre_x / 4 + $rtoi(real'(radius + int'($urandom_range(4))) * $cos(angle)));
        y = clamp_pixel(centre_y / 4 + $rtoi(real'(radius + int'($urandom_range(4))) * $sin(angle)));
        push_hit(l, ts + low + offsets[n], x, y, $urandom_range(99) < flag_percent ? 4'h8 : 4'h0);
      end
    end
  endfunction

  // configuration
  function automatic int random_between(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic logic [31:0] random_word(input int address);
    logic [31:0] word;
    for (int j = 0; j < 4; j++)
      if (address < 256)
        word[8 * j +: 8] = 8'(random_between(-12, 20));
      else
        word[8 * j +: 8] = 8'(random_between(-64, 63));
    return word;
  endfunction

  task automatic read_id();
    logic [31:0] data;
    reg_read_word(ADDRESS_ID, data);
    if (data[31:8] !== 24'h504901)
      fail($sformatf("ID reads %h", data));
    if (data[7:0] == 8'd20 || data[7:0] == 8'd24 || data[7:0] == 8'd28 || data[7:0] == 8'd32)
      columns = int'(data[7:0]);
    else
      fail($sformatf("ID gives DENSE_COLUMNS %0d", data[7:0]));
    lane_width = columns / 4;
    layer1_steps = (34 + lane_width - 1) / lane_width;
    layer2_steps = (33 + lane_width - 1) / lane_width;
    occupancy = 8 * layer1_steps + layer2_steps;
  endtask

  task automatic load_weights();
    for (int k = 0; k < 8; k++)
      for (int a = 0; a < 256 + occupancy; a++)
        reg_write_word(weight_address(k, a), random_word(a));
  endtask

  task automatic write_bounds(input int radius_base, input int radius_step, input int time_low, input int time_step);
    for (int k = 0; k < 33; k++)
      reg_write_word(ADDRESS_RBOUND + 13'(k), 32'(16 * (radius_base + radius_step * k) * (radius_base + radius_step * k)));
    for (int k = 0; k < 9; k++)
      reg_write_word(ADDRESS_TBOUND + 13'(k), 32'(time_low + time_step * k) & 32'hFFF);
  endtask

  task automatic write_scales();
    reg_write_word(ADDRESS_SCALE, 32'h0618);
    reg_write_word(ADDRESS_SCALE + 1, 32'h0701);
    reg_write_word(ADDRESS_SCALE + 2, 32'h0701);
  endtask

  task automatic check_config();
    reg_expect(ADDRESS_WINDOW, window_reg, "WINDOW");
    for (int k = 0; k < 2; k++)
      reg_expect(ADDRESS_CUT + 13'(k), cut_reg[k], "CUT");
    for (int k = 0; k < 3; k++)
      reg_expect(ADDRESS_SCALE + 13'(k), scale_reg[k], "SCALE");
    for (int k = 0; k < 33; k++)
      reg_expect(ADDRESS_RBOUND + 13'(k), rbound_reg[k], "RBOUND");
    for (int k = 0; k < 9; k++)
      reg_expect(ADDRESS_TBOUND + 13'(k), tbound_reg[k], "TBOUND");
  endtask

  task automatic check_counters();
    logic [31:0] data;
    reg_read_word(ADDRESS_SEEDS, data);
    if (data !== 32'(seeds_accepted & 16'hFFFF))
      fail($sformatf("SEEDS reads %0d, %0d seeds were accepted", data, seeds_accepted));
    reg_read_word(ADDRESS_RESULTS, data);
    if (data !== 32'(results_taken & 16'hFFFF))
      fail($sformatf("RESULTS reads %0d, %0d results were taken", data, results_taken));
    for (int k = 0; k < 2; k++)
      reg_expect(ADDRESS_OVERFLOW + 13'(k), 32'h0, "OVERFLOW");
  endtask

  // all three resets from power-up, held past the minimum
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_hit_n = 1'b0;
    rst_reg_n = 1'b0;
    store_clear();
    config_reset();
    #300;
    checking = 1'b1;
    #200;
    rst_reg_n = 1'b1;
    #37;
    hit_reset_release();
    @(posedge clk_core);
    #1.0;
    core_reset_release();
    wait_core(40);
  endtask

  task automatic standard_setup(input logic [31:0] window, input int time_low, input int time_step);
    read_id();
    reg_write_word(ADDRESS_WINDOW, window);
    reg_write_word(ADDRESS_CUT, 32'h0008_1F00);
    reg_write_word(ADDRESS_CUT + 1, 32'h0000_1F00);
    write_scales();
    write_bounds(4, 2, time_low, time_step);
    load_weights();
  endtask

  // workload traffic: one hit every fourth tick on each link, so every bucket holds 16 per link
  // only link 1 carries flagged hits, and CUT1 keeps them, so that a two-bucket window holds
  // exactly 64 hits
  bit stream_on = 1'b0;
  int stream_centre = 128;

  always @(negedge clk_hit) begin
    longint now;
    int x;
    int y;
    if (stream_on) begin
      for (int link = 0; link < 2; link++) begin
        now = hit_tick > cursor[link] ? hit_tick : cursor[link];
        if ((now % 4) == 2 * link) begin
          if ($urandom_range(99) < 60) begin
            x = clamp_pixel(stream_centre + random_between(-70, 70));
            y = clamp_pixel(stream_centre + random_between(-70, 70));
          end else begin
            x = $urandom_range(255);
            y = $urandom_range(255);
          end
          push_hit(link, now, x, y, (link == 1 && $urandom_range(99) < 10) ? 4'h8 : 4'h0);
        end
      end
    end
  end

  task automatic stream_start();
    cursor[0] = cursor[0] > hit_tick ? cursor[0] : hit_tick;
    cursor[1] = cursor[0];
    stream_base = cursor[0];
    stream_on = 1'b1;
  endtask

  // tests
  task automatic test_workload();
    longint first;
    longint last;
    int interval;
    int result_interval;
    int steady;
    standard_setup(32'h01, -96, 16);
    note("configuration loaded");

    stream_start();
    $display("FIGURE workload_start_ns %0d", $time);
    wait_core(4 * 96);

    // back-to-back tracks; the interval is taken between seed acceptances
    accept_log.delete();
    accept_time_log.delete();
    result_log.delete();
    ready_mode = 0;
    seed_stream_isolated = 1'b0;
    seed_stream_left = 40;
    seed_stream_on = 1'b1;
    wait_tracks_done();
    seed_stream_on = 1'b0;
    steady = 8;
    first = accept_log[steady];
    last = accept_log[accept_log.size() - 1];
    interval = int'((last - first + (accept_log.size() - 1 - steady) - 1) / (accept_log.size() - 1 - steady));
    first = result_log[steady];
    last = result_log[result_log.size() - 1];
    result_interval = int'((last - first + (result_log.size() - 1 - steady) - 1) / (result_log.size() - 1 - steady));
    if (result_interval != interval)
      fail($sformatf("results leave every %0d cycles while seeds enter every %0d", result_interval, interval));
    if (interval > 64)
      fail($sformatf("back-to-back tracks of 64 hits every %0d cycles", interval));
    $display("FIGURE track_interval_cycles %0d", interval);
    // full load: from the steady track's acceptance to the last one's, while every stage
    // holds a track of 64 hits; sign-off's power window
    $display("FIGURE full_load_start_ns %0d", accept_time_log[steady]);
    $display("FIGURE full_load_end_ns %0d", accept_time_log[accept_time_log.size() - 1]);

    // isolated tracks
    for (int n = 0; n < 8; n++) begin
      wait_core(30);
      seed_stream_isolated = 1'b1;
      seed_stream_left = 1;
      seed_stream_on = 1'b1;
      wait_tracks_done();
      seed_stream_on = 1'b0;
    end
    if (latency_worst < 0 || latency_worst > 150)
      fail($sformatf("worst latency %0d cycles", latency_worst));
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE workload_end_ns %0d", $time);

    stream_on = 1'b0;
    wait_hits_drained();
    check_counters();
  endtask

  task automatic test_idle();
    standard_setup(32'h11, -96, 16);
    check_config();
    wait_core(200);
    quiet_data = result_data;
    quiet_check = 1'b1;
    $display("FIGURE idle_start_ns %0d", $time);
    #21000;
    $display("FIGURE idle_end_ns %0d", $time);
    quiet_check = 1'b0;
    check_counters();
    flood_links();
  endtask

  // both links at the full clk_hit rate outrun the merge and the FIFOs overflow. every kept hit
  // then ends up in its ring or in OVERFLOWn, and reading the ring back through H tells which
  task automatic flood_links();
    logic [31:0] sent [2][$];
    logic [31:0] word;
    logic [31:0] lost;
    longint base;
    longint start;
    int stored;
    int next;
    bit found;

    base = fresh_buckets(4);
    start = hit_tick + 8;
    for (int n = 0; n < 200; n++) begin
      push_hit(0, base + n, n, 20, n % 9 == 4 ? 4'h8 : 4'h0, start + n);
      push_hit(1, base + n, n, 21, 4'h0, start + n + n / 7);
      if (n % 9 != 4)
        sent[0].push_back({4'h0, 12'(base + n), 8'd20, 8'(n)});
      sent[1].push_back({4'h0, 12'(base + n), 8'd21, 8'(n)});
    end
    hit_rate = 2.0;
    wait_hits_drained();
    hit_rate = 1.3;

    for (int link = 0; link < 2; link++) begin
      reg_read_word(ADDRESS_OVERFLOW + 13'(link), lost);
      stored = 0;
      next = 0;
      for (int k = 0; k < 256 && next < sent[link].size(); k++) begin
        reg_read_word(ADDRESS_H + 13'(256 * link + k), word);
        found = 1'b0;
        while (next < sent[link].size() && !found) begin
          found = sent[link][next] === word;
          next++;
        end
        if (!found)
          break;
        stored++;
      end
      note($sformatf("flood on link %0d: %0d kept hits sent, %0d stored, OVERFLOW%0d reads %0d",
                     link, sent[link].size(), stored, link, lost));
      if (lost == 0)
        fail($sformatf("test construction: the flood lost no hit on link %0d", link));
      if (32'(stored) + lost != 32'(sent[link].size()))
        fail($sformatf("link %0d: %0d kept hits sent, %0d in the ring, but OVERFLOW%0d reads %0d",
                       link, sent[link].size(), stored, link, lost));
    end
  endtask

  // golden cases of the reference model
  logic [79:0] golden [0:16383];

  function automatic void golden_hit(input int link, input logic [31:0] word, input longint send_at);
    hit_item_t item;
    item.word = word;
    item.send_at = send_at;
    item.tag = 0;
    queued[link][int'(word[27:22])]++;
    if (link == 0)
      hit_queue0.push_back(item);
    else
      hit_queue1.push_back(item);
  endfunction

  task automatic golden_reset();
    core_reset_assert();
    rst_hit_n = 1'b0;
    rst_reg_n = 1'b0;
    #450;
    rst_reg_n = 1'b1;
    hit_reset_release();
    core_reset_release();
    wait_core(40);
  endtask

  task automatic test_golden();
    string file;
    logic [79:0] record;
    longint core_base;
    longint hit_base;
    track_t section_seeds [$];
    track_t track;
    int expected;
    int section;
    int sections;
    int tracks_checked;

    read_id();
    file = $sformatf("tests/cases/golden_c%0d.hex", columns);
    for (int n = 0; n < 16384; n++)
      golden[n] = 80'h0;
    $readmemh(file, golden);
    if (golden[0][79:76] == 4'h0) begin
      fail($sformatf("no golden cases read from %s", file));
      return;
    end
    hit_rate = 2.0;
    sections = 0;
    tracks_checked = 0;
    core_base = 0;
    hit_base = 0;
    section = 0;
    for (int index = 0; index < 16384; index++) begin
      record = golden[index];
      case (record[79:76])
        4'h1: golden_reset();
        4'h2: reg_write_word(record[44:32], record[31:0]);
        4'h3: reg_expect(record[44:32], record[31:0], $sformatf("golden record %0d after section %0d", index, section));
        4'h4: begin
          section = int'(record[15:0]);
          section_seeds.delete();
          expected = 0;
          @(posedge clk_core);
          hit_base = hit_tick;
          @(negedge clk_core);
          core_base = core_cycle;
        end
        4'h5: golden_hit(int'(record[56]), record[31:0], hit_base + longint'(record[55:32]));
        4'h6: begin
          track = plain_track(record[47:0]);
          track.present_at = core_base + longint'(record[71:48]) - 1;
          section_seeds.push_back(track);
        end
        4'h7: begin
          if (expected >= section_seeds.size())
            fail($sformatf("golden record %0d: an expected result with no seed before it", index));
          else begin
            section_seeds[expected].options[0] = record[47:0];
            section_seeds[expected].option_count = 1;
            expected++;
          end
        end
        4'h8: begin
          if (expected != section_seeds.size())
            fail($sformatf("golden section %0d: %0d seeds but %0d expected results", section, section_seeds.size(), expected));
          foreach (section_seeds[n])
            seed_queue.push_back(section_seeds[n]);
          tracks_checked += section_seeds.size();
          wait_tracks_done(200000);
          while (hit_queue0.size() > 0 || hit_queue1.size() > 0)
            @(negedge clk_core);
          sections++;
        end
        4'hF: break;
        default: begin
          fail($sformatf("golden record %0d has opcode %0h", index, record[79:76]));
          break;
        end
      endcase
    end
    hit_rate = 1.3;
    note($sformatf("golden: %0d sections, %0d tracks from %s", sections, tracks_checked, file));
  endtask

  // windows of four buckets with 8 hits per bucket and link, behind a ring that has wrapped
  task automatic fill_ring(input int buckets, output longint base);
    base = fresh_buckets(buckets);
    for (int b = 0; b < buckets; b++)
      for (int link = 0; link < 2; link++)
        for (int n = 0; n < 8; n++)
          push_hit(link, base + 64 * b + 8 * n + 3 * link + $urandom_range(2),
                   128 + random_between(-60, 60), 128 + random_between(-60, 60), 4'h0);
    wait_hits_drained();
  endtask

  task automatic test_ring();
    longint base;
    longint first;
    longint last;
    int interval;
    int buckets;
    standard_setup(32'h12, -160, 32);

    buckets = 40;
    fill_ring(buckets, base);

    // windows far back in the ring are stale
    for (int n = 0; n < 3; n++)
      queue_seed(make_seed(base + 64 * (3 + n) + 32, 500, 520, 40));
    wait_tracks_done();

    // back-to-back tracks over the newest buckets
    accept_log.delete();
    for (int n = 0; n < 16; n++)
      queue_seed(make_seed(base + 64 * (buckets - 2 - (n % 12)) + 32, 440 + 8 * n, 560 - 6 * n, 7 * n));
    wait_tracks_done();
    first = accept_log[4];
    last = accept_log[accept_log.size() - 1];
    interval = int'((last - first + accept_log.size() - 6) / (accept_log.size() - 5));
    if (interval > 64)
      fail($sformatf("tracks of 64 hits across bucket edges every %0d cycles", interval));
    note($sformatf("ring: back-to-back interval %0d cycles", interval));

    // isolated tracks
    fill_ring(36, base);
    latency_worst = -1;
    for (int n = 0; n < 4; n++) begin
      queue_seed(make_seed(base + 64 * (34 - n) + 32, 512, 512, 100 + n), 1'b1);
      wait_tracks_done();
      wait_core(20);
    end
    if (latency_worst > 150)
      fail($sformatf("latency %0d cycles across bucket edges", latency_worst));
    note($sformatf("ring: worst latency %0d cycles", latency_worst));

    // windows of five buckets hold 80 hits and are truncated
    reg_write_word(ADDRESS_WINDOW, 32'h13);
    for (int n = 0; n < 6; n++)
      queue_seed(make_seed(base + 64 * (34 - n) + 32, 512 + n, 500, 3 * n));
    wait_tracks_done();
    check_counters();
  endtask

  // one track per bucket, n hits each, seeds back to back
  task automatic bucket_tracks(input int counts [$], input int flag_percent = 0);
    longint base;
    base = fresh_buckets(counts.size());
    foreach (counts[n])
      ring_hits(base + 64 * n + 32, counts[n], 400 + 8 * n, 620 - 8 * n, 10 + 3 * n, -31, 31, 3, flag_percent);
    wait_hits_drained();
    foreach (counts[n])
      queue_seed(make_seed(base + 64 * n + 32, 400 + 8 * n + $urandom_range(3), 620 - 8 * n, $urandom_range(255)));
    wait_tracks_done();
    cursor[0] = base + 64 * counts.size();
    cursor[1] = cursor[0];
  endtask

  task automatic test_short();
    standard_setup(32'h00, -32, 8);
    bucket_tracks('{64, 4, 1, 0});
    bucket_tracks('{64, 1, 64, 4, 64, 0, 64, 64});
    ready_mode = 1;
    bucket_tracks('{64, 4, 1, 0, 2, 64, 3, 0, 0, 64});
    ready_mode = 2;
    fork
      bucket_tracks('{64, 4, 1, 0, 64, 0});
      begin
        wait_core(900);
        ready_mode = 0;
      end
    join
    ready_mode = 0;
    check_counters();
  endtask

  task automatic test_empty();
    longint base;
    standard_setup(32'h00, -32, 8);

    // full, empty, all dropped, normal, then empties in a row
    base = fresh_buckets(8);
    ring_hits(base + 32, 64, 512, 512, 30, -31, 31);
    ring_hits(base + 64 * 2 + 32, 20, 512, 512, 90, -31, 31);
    ring_hits(base + 64 * 3 + 32, 30, 512, 512, 25, -31, 31);
    ring_hits(base + 64 * 5 + 32, 64, 512, 512, 20, -31, 31);
    wait_hits_drained();
    queue_seed(make_seed(base + 32, 512, 512, 200));
    queue_seed(make_seed(base + 64 + 32, 512, 512, 201));
    queue_seed(make_seed(base + 64 * 2 + 32, 512, 512, 202));
    queue_seed(make_seed(base + 64 * 3 + 32, 512, 512, 203));
    for (int n = 0; n < 7; n++)
      queue_seed(make_seed(base + 64 * 4 + 32, 512, 512, n));
    queue_seed(make_seed(base + 64 * 5 + 32, 512, 512, 99));
    queue_seed(make_seed(base + 64 * 6 + 32, 512, 512, 254));
    queue_seed(make_seed(base + 32, 520, 500, 13));
    queue_seed(make_seed(base + 64 * 7 + 32, 520, 500, 255));
    wait_tracks_done();

    // hits outside the time bounds only
    base = fresh_buckets(3);
    ring_hits(base + 64 + 32, 40, 512, 512, 30, -31, -27);
    ring_hits(base + 64 + 32, 40, 512, 512, 30, 28, 31);
    wait_hits_drained();
    reg_write_word(ADDRESS_TBOUND, 32'hFE6);
    reg_write_word(ADDRESS_TBOUND + 8, 32'h01A);
    queue_seed(make_seed(base + 64 + 32, 512, 512, 77));
    queue_seed(make_seed(base + 32, 512, 512, 78));
    wait_tracks_done();

    // under back-pressure
    ready_mode = 1;
    ready_percent = 30;
    for (int n = 0; n < 3; n++)
      bucket_tracks('{64, 0, 0, 5, 0, 64, 0});
    ready_mode = 0;
    check_counters();
  endtask

  // one hit per track at an exact squared radius and time residual
  int radius_bound [33];
  int time_bound [9];

  function automatic bit two_squares(input int value, output int dx, output int dy);
    for (int a = 0; a * a <= value && a <= 500; a++) begin
      int rest;
      int b;
      rest = value - a * a;
      b = $rtoi($sqrt(real'(rest)));
      while (b * b > rest)
        b--;
      while ((b + 1) * (b + 1) <= rest)
        b++;
      if (b * b == rest && b <= 500) begin
        dx = a;
        dy = b;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void bound_values();
    int value;
    int dx;
    int dy;
    value = 0;
    for (int k = 0; k < 33; k++) begin
      value = value + 2 > 16 * (4 + 2 * k) * (4 + 2 * k) ? value + 3 : 16 * (4 + 2 * k) * (4 + 2 * k);
      while (!(two_squares(value - 1, dx, dy) && two_squares(value, dx, dy) && two_squares(value + 1, dx, dy)))
        value++;
      radius_bound[k] = value;
    end
    for (int k = 0; k < 9; k++)
      time_bound[k] = -24 + 6 * k;
  endfunction

  // seed and hit with dx, dy and dt exactly as asked
  task automatic exact_track(input longint ts, input int r2, input int dt, input int link,
                             output logic [47:0] seed);
    int dx;
    int dy;
    int x;
    int y;
    if (!two_squares(r2, dx, dy))
      fail($sformatf("bench: %0d is no sum of two squares", r2));
    if ($urandom_range(1))
      dx = -dx;
    x = 129 + (dx >= 0 ? dx / 4 : -((-dx + 3) / 4));
    y = 129 + (dy >= 0 ? dy / 4 : -((-dy + 3) / 4));
    push_hit(link, ts + dt, x, y, 4'h0);
    seed = make_seed(ts, 4 * x - dx, 4 * y - dy, $urandom_range(255));
  endtask

  task automatic test_bounds();
    int r2 [$];
    int dt [$];
    logic [47:0] seeds [$];
    logic [47:0] seed;
    longint base;
    int batch;

    read_id();
    bound_values();
    reg_write_word(ADDRESS_WINDOW, 32'h00);
    reg_write_word(ADDRESS_SCALE, 32'h0220);
    reg_write_word(ADDRESS_SCALE + 1, 32'h0601);
    reg_write_word(ADDRESS_SCALE + 2, 32'h0701);
    for (int k = 0; k < 33; k++)
      reg_write_word(ADDRESS_RBOUND + 13'(k), 32'(radius_bound[k]));
    for (int k = 0; k < 9; k++)
      reg_write_word(ADDRESS_TBOUND + 13'(k), 32'(time_bound[k]) & 32'hFFF);
    load_weights();
    check_config();

    for (int k = 0; k < 33; k++)
      for (int d = -1; d <= 1; d++) begin
        r2.push_back(radius_bound[k] + d);
        dt.push_back(0);
      end
    for (int k = 0; k < 9; k++)
      for (int d = -1; d <= 1; d++) begin
        r2.push_back(radius_bound[16]);
        dt.push_back(time_bound[k] + d);
      end
    r2.push_back(radius_bound[0] - 1);
    dt.push_back(time_bound[8]);

    // batches of 20 one-hit tracks keep every bucket well inside its ageing limit
    for (int start = 0; start < r2.size(); start += 20) begin
      batch = r2.size() - start < 20 ? r2.size() - start : 20;
      base = fresh_buckets(batch);
      seeds.delete();
      for (int n = 0; n < batch; n++) begin
        exact_track(base + 64 * n + 32, r2[start + n], dt[start + n], (start + n) % 2, seed);
        seeds.push_back(seed);
      end
      wait_hits_drained();
      foreach (seeds[n])
        queue_seed(seeds[n]);
      wait_tracks_done();
    end
    check_counters();
  endtask

  task automatic test_gates();
    standard_setup(32'h01, -96, 16);
    stream_start();
    wait_core(4 * 96);
    ready_mode = 1;
    ready_percent = 50;
    seed_stream_isolated = 1'b0;
    seed_stream_left = 30;
    seed_stream_on = 1'b1;
    wait_tracks_done();
    seed_stream_on = 1'b0;
    ready_mode = 0;
    stream_on = 1'b0;
    wait_hits_drained();

    // reads while every region is idle
    wait_core(300);
    for (int n = 0; n < 6; n++) begin
      int link;
      int address;
      link = n % 2;
      address = (write_count[link] - 1 - 7 * n) & 255;
      reg_expect(ADDRESS_H + 13'(256 * link + address), ring[link][address], "H read while idle");
      wait_core(100);
    end
    for (int k = 0; k < 8; k++) begin
      reg_expect(weight_address(k, 17 * k), weight[k][17 * k], "W read while idle");
      reg_expect(weight_address(k, 256 + k), weight[k][256 + k], "W read while idle");
    end
    reg_expect(ADDRESS_SCALE + 2, scale_reg[2], "SCALE2 read while idle");

    // first tracks after the idle period
    stream_start();
    wait_core(4 * 96);
    seed_stream_left = 6;
    seed_stream_on = 1'b1;
    wait_tracks_done();
    seed_stream_on = 1'b0;
    stream_on = 1'b0;
    wait_hits_drained();
    check_counters();
    shift_mode();
  endtask

  // with the functional clocks stopped, seed_ready (clk_core) and reg_ack (clk_reg) can change only
  // on scan_clk edges. before scan insertion they follow their own logic, after it the chains,
  // which a toggling scan_in fills
  task automatic shift_mode();
    bit ready_moved;
    bit ack_moved;
    bit ready_start;
    bit ack_start;
    int cycles;

    while (reg_busy || reg_requests.size() > 0)
      @(negedge clk_reg);
    reg_busy = 1'b1;

    // stop the functional clocks low, then enter shift mode under reset
    @(negedge clk_core);
    functional_clocks = 1'b0;
    #60;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b0;
    rst_hit_n = 1'b0;
    rst_reg_n = 1'b0;
    core_assert_time = $realtime;
    core_reset_event = 1'b1;
    store_clear();
    config_reset();
    scan_clock_on = 1'b1;
    repeat (10)
      @(negedge scan_clk);
    ready_start = seed_ready;
    ack_start = reg_ack;

    // release, then an ID read and a toggling scan_in
    rst_core_n = 1'b1;
    rst_hit_n = 1'b1;
    rst_reg_n = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    reg_req = 1'b1;
    ready_moved = 1'b0;
    ack_moved = 1'b0;
    cycles = 0;
    while (!(ready_moved && ack_moved) && cycles < 4096) begin
      scan_in = ~scan_in;
      @(negedge scan_clk);
      cycles++;
      ready_moved |= seed_ready !== ready_start;
      ack_moved |= reg_ack !== ack_start;
    end
    if (!ready_moved)
      fail($sformatf("seed_ready held %b for %0d scan_clk cycles in shift mode", ready_start, cycles));
    if (!ack_moved)
      fail($sformatf("reg_ack held %b for %0d scan_clk cycles in shift mode", ack_start, cycles));
    if (ready_moved && ack_moved)
      note($sformatf("shift mode: seed_ready and reg_ack changed within %0d scan_clk cycles", cycles));

    // back to functional mode through all three resets
    reg_req = 1'b0;
    scan_in = 8'h00;
    rst_core_n = 1'b0;
    rst_hit_n = 1'b0;
    rst_reg_n = 1'b0;
    core_assert_time = $realtime;
    core_reset_event = 1'b1;
    repeat (4)
      @(negedge scan_clk);
    scan_clock_on = 1'b0;
    #60;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    functional_clocks = 1'b1;
    #450;
    rst_reg_n = 1'b1;
    hit_reset_release();
    @(posedge clk_core);
    #1.0;
    core_reset_release();
    wait_core(40);
    reg_busy = 1'b0;
    reg_expect(ADDRESS_ID, {24'h504901, 8'(columns)}, "ID after shift mode");
  endtask

  // random register writes under sustained traffic
  task automatic random_config_write();
    int choice;
    int k;
    int a;
    choice = $urandom_range(9);
    if (choice < 4) begin
      k = $urandom_range(7);
      a = $urandom_range(255);
      reg_write_word(weight_address(k, a), random_word(a));
    end else if (choice < 6) begin
      k = $urandom_range(7);
      a = 256 + $urandom_range(occupancy - 1);
      reg_write_word(weight_address(k, a), random_word(a));
    end else if (choice == 6) begin
      k = $urandom_range(2);
      reg_write_word(ADDRESS_SCALE + 13'(k), 32'(random_between(1, 255)) | 32'(random_between(4, 8)) << 8);
    end else if (choice == 7) begin
      k = 1 + $urandom_range(30);
      reg_write_word(ADDRESS_RBOUND + 13'(k),
                     32'(int'(rbound_reg[k - 1]) + 1 + $urandom_range(int'(rbound_reg[k + 1] - rbound_reg[k - 1]) - 2)));
    end else if (choice == 8) begin
      k = 1 + $urandom_range(6);
      reg_write_word(ADDRESS_TBOUND + 13'(k), 32'(random_between(-96 + 16 * k - 8, -96 + 16 * k + 8)) & 32'hFFF);
    end else begin
      reg_write_word(ADDRESS_RBOUND + 32, 32'(16 * 68 * 68 - 2000 + $urandom_range(4000)));
    end
  endtask

  // tracks already accepted whose result the given write would change
  function automatic int tracks_changed(input logic [12:0] address, input logic [31:0] data);
    logic [47:0] result;
    string reason;
    bit saved_on;
    logic [12:0] saved_address;
    logic [31:0] saved_data;
    int changed;
    saved_on = pending_on;
    saved_address = pending_address;
    saved_data = pending_data;
    pending_on = 1'b1;
    pending_address = address;
    pending_data = data;
    changed = 0;
    foreach (tracks[n])
      if (tracks[n].option_count == 1 && predict(tracks[n].seed, 1'b1, result, reason)
          && result !== tracks[n].options[0])
        changed++;
    pending_on = saved_on;
    pending_address = saved_address;
    pending_data = saved_data;
    return changed;
  endfunction

  // one write that needs an idle pipeline, issued while tracks it would change are in flight
  task automatic write_in_flight(input logic [12:0] address, input logic [31:0] data, input string what);
    int cycles;
    int changed;
    int id;
    cycles = 0;
    changed = 0;
    while (changed == 0) begin
      @(negedge clk_core);
      if (tracks.size() >= 3)
        changed = tracks_changed(address, data);
      cycles++;
      if (cycles > 4000) begin
        fail($sformatf("test construction: no moment found where the %s write changes a track in flight", what));
        return;
      end
    end
    id = reg_submit(1'b1, address, data);
    reg_wait(id);
    note($sformatf("%s written with %0d of the tracks in flight changed by it", what, changed));
  endtask

  // CUT1 rewritten between two buckets, with hits sent up to the request and from the acknowledge
  task automatic cut_write_between_buckets();
    longint base;
    logic [31:0] value;
    int id;

    seed_stream_on = 1'b0;
    wait_tracks_done();
    stream_on = 1'b0;
    wait_hits_drained();
    base = fresh_buckets(4);
    value = cut_reg[1] == 32'h0008_0F00 ? 32'h0000_1F10 : 32'h0008_0F00;

    ring_hits(base, 48, 512, 512, 12, 0, 63, 3, 30);
    while (hit_queue0.size() > 0 || hit_queue1.size() > 0)
      @(negedge clk_hit);
    fork
      begin
        id = reg_submit(1'b1, ADDRESS_CUT + 1, value);
        reg_wait(id);
      end
      begin
        @(posedge reg_ack);
        @(negedge clk_reg);
        #1;
        ring_hits(base + 64, 48, 512, 512, 12, 0, 63, 3, 30);
      end
    join
    wait_hits_drained();

    for (int b = 0; b < 3; b++)
      queue_seed(make_seed(base + 64 * b + 32, 512, 512, $urandom_range(255)));
    wait_tracks_done();
  endtask

  task automatic test_writes();
    logic [31:0] radius_low;
    standard_setup(32'h01, -96, 16);
    stream_start();
    wait_core(4 * 96);
    ready_mode = 1;
    ready_percent = 80;
    seed_stream_isolated = 1'b0;
    seed_stream_left = 100000;
    seed_stream_on = 1'b1;
    for (int n = 0; n < 40; n++) begin
      wait_core($urandom_range(60));
      random_config_write();
    end

    // changes that the tracks in flight must not see
    ready_mode = 0;
    // the random writes above leave most scores clamped, so SCALE2 goes first
    write_in_flight(ADDRESS_SCALE + 2, scale_reg[2] == 32'h0C01 ? 32'h0A01 : 32'h0C01, "SCALE2");
    write_in_flight(weight_address(0, 256 + 8 * layer1_steps), ~weight[0][256 + 8 * layer1_steps], "W0 score word");
    write_in_flight(ADDRESS_SCALE, scale_reg[0] == 32'h0618 ? 32'h0720 : 32'h0618, "SCALE0");
    write_in_flight(ADDRESS_SCALE + 1, scale_reg[1] == 32'h0701 ? 32'h0640 : 32'h0701, "SCALE1");
    radius_low = rbound_reg[0];
    write_in_flight(ADDRESS_RBOUND, rbound_reg[32], "RBOUND0 above every hit");
    write_in_flight(ADDRESS_RBOUND, radius_low, "RBOUND0 restored");
    check_config();

    cut_write_between_buckets();
    check_config();
    check_counters();
  endtask

  // resets
  task automatic check_weights(input int macro, input int word, input logic [31:0] old_value,
                               input logic [31:0] new_value);
    logic [31:0] data;
    for (int a = 0; a < 256 + occupancy; a++) begin
      if (a == word)
        continue;
      if (weight_known[macro][a])
        reg_expect(weight_address(macro, a), weight[macro][a], "weight after reset");
    end
    for (int k = 0; k < 8; k++)
      if (k != macro && weight_known[k][word])
        reg_expect(weight_address(k, word), weight[k][word], "weight after reset");
    reg_read_word(weight_address(macro, word), data);
    if (data !== old_value && data !== new_value)
      fail($sformatf("W%0d word %0d holds %h after a reset during its write (old %h, new %h)",
                     macro, word, data, old_value, new_value));
    weight[macro][word] = data;
    pending_on = 1'b0;
    pending_loose = 1'b0;
  endtask

  task automatic reload_config(input logic [31:0] window);
    reg_write_word(ADDRESS_WINDOW, window);
    reg_write_word(ADDRESS_CUT, 32'h0008_1F00);
    write_scales();
    write_bounds(4, 2, -96, 16);
  endtask

  task automatic traffic_with_tracks(input int tracks_count);
    stream_start();
    wait_core(4 * 96);
    seed_stream_left = tracks_count;
    seed_stream_on = 1'b1;
  endtask

  task automatic test_resets_alone();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int macro;
    int word;
    int write_id;

    standard_setup(32'h01, -96, 16);
    for (int kind = 0; kind < 3; kind++) begin
      // hits flowing, tracks in flight and a dense weight write waiting
      traffic_with_tracks(100000);
      wait_core(300);
      macro = $urandom_range(7);
      word = 256 + $urandom_range(occupancy - 1);
      old_value = weight[macro][word];
      new_value = ~old_value;
      write_id = reg_submit(1'b1, weight_address(macro, word), new_value, 2000);
      wait_core(4 + $urandom_range(20));
      seed_stream_on = 1'b0;
      seed_stream_left = 0;

      if (kind == 0) begin
        note("rst_core_n alone");
        core_reset_assert();
        #450;
        core_reset_release();
        @(negedge clk_core);
        queue_seed(make_seed(hit_tick + 64 * 20, 512, 512, 3));
        wait_tracks_done();
        reg_wait(write_id);
        check_config();
        check_counters();
        reload_config(32'h01);
      end else if (kind == 1) begin
        note("rst_hit_n alone");
        pulse_hit_reset(450.0);
        wait_tracks_done();
        reg_wait(write_id);
        check_config();
      end else begin
        // the request has reached clk_core and waits there for the tracks in flight
        note("rst_reg_n alone");
        while (!reg_req)
          @(negedge clk_reg);
        repeat (6)
          @(negedge clk_reg);
        if (reg_ack)
          note("the weight write was acknowledged before the clk_reg reset");
        rst_reg_n = 1'b0;
        #450;
        rst_reg_n = 1'b1;
        reg_read_word(weight_address(macro, word), data);
        if (data !== new_value)
          fail($sformatf("W%0d word %0d holds %h after clk_reg reset, the write that had reached clk_core gives %h",
                         macro, word, data, new_value));
        wait_tracks_done();
        check_config();
      end
      check_weights(macro, word, old_value, new_value);

      // traffic after the reset must be scored exactly
      wait_core(2 * 96);
      seed_stream_left = 12;
      seed_stream_on = 1'b1;
      wait_tracks_done();
      seed_stream_on = 1'b0;
      stream_on = 1'b0;
      wait_hits_drained();
    end
    reg_request_across_reset();
    for (int offset = 60; offset <= 180; offset += 40)
      cut_write_across_reg_reset(offset);
    check_counters();
  endtask

  // rst_hit_n stalls a CUT write near the point where the link loads it, then rst_reg_n drops its
  // request, and the next access must still wait until that write is finished
  task automatic cut_write_across_reg_reset(input int offset);
    logic [31:0] value;
    int id;

    value = cut_reg[1] == 32'h0000_1A02 ? 32'h0004_1D01 : 32'h0000_1A02;
    reg_expect(ADDRESS_WINDOW, window_reg, "WINDOW");
    id = reg_submit(1'b1, ADDRESS_CUT + 1, value, 2000);
    @(posedge reg_req);
    #(25 + offset);
    hit_reset_assert();
    #100;
    pulse_reg_reset(450.0);
    reg_wait(id);
    fork
      begin
        #1000;
        hit_reset_release();
      end
      reg_expect(ADDRESS_ID, {24'h504901, 8'(columns)}, "ID read after a CUT write cut off by rst_reg_n");
    join
    reg_expect(ADDRESS_CUT + 1, value, "CUT1 written before the clk_reg reset");
    config_store(ADDRESS_CUT + 1, value);
    cut_pending = 1'b0;
  endtask

  // a request held high through rst_reg_n is not taken again, one raised during the reset is
  task automatic reg_request_across_reset();
    int cycles;

    while (reg_busy || reg_requests.size() > 0)
      @(negedge clk_reg);
    reg_busy = 1'b1;
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    reg_wdata = $urandom();
    reg_req = 1'b1;
    cycles = 0;
    while (!reg_ack && cycles < 100) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (!reg_ack)
      fail("no reg_ack for the ID read before the clk_reg reset");

    #7;
    rst_reg_n = 1'b0;
    #450;
    rst_reg_n = 1'b1;
    for (int n = 0; n < 16; n++) begin
      @(negedge clk_reg);
      if (reg_ack) begin
        fail($sformatf("reg_ack rose %0d clk_reg cycles after the rst_reg_n release for a request held high through it",
                       n + 1));
        break;
      end
    end
    reg_req = 1'b0;
    repeat (10)
      @(negedge clk_reg);
    if (reg_ack)
      fail("reg_ack still high after the held request fell");

    #7;
    rst_reg_n = 1'b0;
    repeat (2)
      @(negedge clk_reg);
    reg_wdata = $urandom();
    reg_req = 1'b1;
    #400;
    rst_reg_n = 1'b1;
    cycles = 0;
    while (!reg_ack && cycles < 100) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (!reg_ack)
      fail("a request raised during the clk_reg reset was not served after it");
    else if (reg_rdata !== {24'h504901, 8'(columns)})
      fail($sformatf("ID reads %h for a request raised during the clk_reg reset", reg_rdata));
    reg_req = 1'b0;
    repeat (10)
      @(negedge clk_reg);
    reg_busy = 1'b0;
    reg_expect(ADDRESS_ID, {24'h504901, 8'(columns)}, "ID after the clk_reg resets");
  endtask

  task automatic small_batch();
    bucket_tracks('{64, 5, 0, 17});
  endtask

  task automatic minimal_config();
    reg_write_word(ADDRESS_WINDOW, 32'h00);
    reg_write_word(ADDRESS_RBOUND, 32'd256);
    reg_write_word(ADDRESS_RBOUND + 32, 32'd80000);
    reg_write_word(ADDRESS_TBOUND, 32'hFE0);
    reg_write_word(ADDRESS_TBOUND + 8, 32'h020);
  endtask

  task automatic scramble(input realtime length);
    logic [31:0] unused;
    bit done;
    realtime stop;
    stop = $realtime + length;
    fork
      while ($realtime < stop) begin
        push_hit($urandom_range(1), cursor[0] + $urandom_range(3), $urandom_range(255), $urandom_range(255),
                 4'($urandom_range(15)));
        cursor[1] = cursor[0];
        #(5 + $urandom_range(30));
      end
      while ($realtime < stop) begin
        queue_seed({$urandom(), 16'($urandom())});
        #(20 + $urandom_range(200));
      end
      while ($realtime < stop) begin
        reg_transfer($urandom_range(1), 13'($urandom_range(8191)), $urandom(), unused, done, 20);
        #($urandom_range(100));
      end
    join
  endtask

  task automatic test_resets_cross();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [47:0] with_hit;
    logic [47:0] without_hit;
    logic [47:0] seed;
    logic [31:0] hits [$];
    longint base;
    longint edge_tick;
    int word;
    int macro;
    int write_id;

    // random start: traffic and register accesses with the resets released and unjudged
    checking = 1'b0;
    rst_core_n = 1'b1;
    rst_hit_n = 1'b1;
    rst_reg_n = 1'b1;
    ready_mode = 1;
    scramble(3000.0);
    while (reg_completed != reg_issued)
      @(negedge clk_reg);
    seed_queue.delete();
    hit_queue0.delete();
    hit_queue1.delete();
    for (int link = 0; link < 2; link++)
      for (int b = 0; b < 64; b++)
        queued[link][b] = 0;
    seed_valid = 1'b0;
    ready_mode = 0;
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b0;
    rst_hit_n = 1'b0;
    rst_reg_n = 1'b0;
    core_assert_time = $realtime;
    core_reset_event = 1'b1;
    store_clear();
    config_reset();
    wait_core(3);
    checking = 1'b1;
    #(400.0 - 3 * core_period - 1.0);
    rst_reg_n = 1'b1;
    hit_reset_release();
    core_reset_release();
    wait_core(80);
    read_id();
    check_config();
    check_counters();
    reload_config(32'h00);
    load_weights();
    small_batch();

    // each reset alone and together at the minimum length
    for (int kind = 0; kind < 5; kind++) begin
      case (kind)
        0: pulse_core_reset(400.0);
        1: pulse_hit_reset(400.0);
        2: pulse_reg_reset(400.0);
        3: begin
          core_reset_assert();
          rst_hit_n = 1'b0;
          rst_reg_n = 1'b0;
          mark_recent_unsure(300.0);
          #400;
          rst_reg_n = 1'b1;
          hit_reset_release();
          core_reset_release();
        end
        default: begin
          core_reset_assert();
          #150;
          hit_reset_assert();
          #130;
          rst_reg_n = 1'b0;
          #270;
          core_reset_release();
          #130;
          hit_reset_release();
          #270;
          rst_reg_n = 1'b1;
        end
      endcase
      wait_core(100);
      if (kind != 1 && kind != 2)
        minimal_config();
      small_batch();
    end

    // a reset in each clk_hit cycle of one hit's way into the hit store
    for (int kind = 0; kind < 2; kind++)
      for (int position = 0; position < 8; position++) begin
        base = fresh_buckets(1);
        push_hit(0, base + 32, 140, 120, 4'h0, 0, 1000 + position);
        @(negedge clk_hit);
        while (!tag_sent.exists(1000 + position))
          @(negedge clk_hit);
        edge_tick = tag_sent[1000 + position];
        while (hit_tick < edge_tick + position)
          @(posedge clk_hit);
        #(3.0 + 2.0 * position);
        seed = make_seed(base + 32, 512, 512, 60);
        if (kind == 0) begin
          hit_reset_assert();
          #400;
          hit_reset_release();
          #1200;
          hits.delete();
          without_hit = score_track(seed, hits, 1'b0, 1'b0, 1'b0);
          hits.push_back({4'h0, 12'(base + 32), 8'd120, 8'd140});
          with_hit = score_track(seed, hits, 1'b0, 1'b0, 1'b0);
          begin
            track_t track;
            track = plain_track(seed);
            track.option_count = 2;
            track.options[0] = with_hit;
            track.options[1] = without_hit;
            seed_queue.push_back(track);
          end
        end else begin
          if (!rst_core_n)
            fail("bench: core reset already low");
          core_reset_assert();
          #400;
          core_reset_release();
          wait_core(40);
          minimal_config();
          queue_seed(seed);
        end
        wait_tracks_done();
        small_batch();
      end

    // a reset in each clk_reg cycle of a weight write
    for (int kind = 0; kind < 2; kind++)
      for (int position = 0; position < 10; position++) begin
        macro = $urandom_range(7);
        word = $urandom_range(255);
        old_value = weight[macro][word];
        new_value = ~old_value;
        write_id = reg_submit(1'b1, weight_address(macro, word), new_value, 2000);
        @(negedge clk_reg);
        repeat (position)
          @(posedge clk_reg);
        #(2.0 + 4.0 * position);
        if (kind == 0) begin
          pulse_reg_reset(400.0);
          reg_wait(write_id);
          @(negedge clk_reg);
          reg_read_word(weight_address(macro, word), data);
          if (data !== old_value && data !== new_value)
            fail($sformatf("W%0d word %0d holds %h after clk_reg reset in cycle %0d of its write",
                           macro, word, data, position));
          weight[macro][word] = data;
          pending_on = 1'b0;
          pending_loose = 1'b0;
        end else begin
          pulse_core_reset(400.0);
          reg_wait(write_id);
          reg_expect(weight_address(macro, word), new_value, "weight written across a clk_core reset");
          minimal_config();
        end
        reg_expect(ADDRESS_ID, {24'h504901, 8'(columns)}, "ID after a reset");
        small_batch();
      end
    check_counters();
  endtask

  // the scoreboard's own view of a case, to show that the case tests what it names
  task automatic expect_status(input logic [47:0] seed, input int bit_index, input bit value, input string what);
    logic [47:0] result;
    string reason;
    if (!predict(seed, 1'b0, result, reason))
      fail($sformatf("test construction, %s: %s", what, reason));
    else if (result[42 + bit_index] !== value)
      fail($sformatf("test construction: %s gives status %b", what, result[47:42]));
    queue_seed(seed);
    wait_tracks_done();
  endtask

  task automatic test_stale();
    longint base;
    longint turn_base;
    realtime quiet_start;
    standard_setup(32'h00, -32, 8);

    // a bucket well inside its ageing limit and one well past it, on link 0
    base = fresh_buckets(3);
    ring_hits(base + 32, 24, 512, 512, 30, -31, 31, 1);
    ring_hits(base + 64 + 32, 24, 512, 512, 30, -31, 31, 1);
    wait_hits_drained();
    wait_core(1500);
    expect_status(make_seed(base + 32, 512, 512, 10), 0, 1'b0, "bucket read 1,500 cycles after its hits");
    wait_core(2000);
    expect_status(make_seed(base + 64 + 32, 512, 512, 11), 0, 1'b1, "bucket read 3,500 cycles after its hits");

    // ring overwritten behind a window, on link 0 only
    base = fresh_buckets(8);
    ring_hits(base + 32, 20, 512, 512, 30, -31, 31, 1);
    ring_hits(base + 32, 20, 512, 512, 30, -31, 31, 2);
    for (int b = 1; b < 6; b++)
      ring_hits(base + 64 * b + 32, 60, 512, 512, 30, -31, 31, 1);
    wait_hits_drained();
    expect_status(make_seed(base + 32, 512, 512, 12), 3, 1'b1, "window overwritten in the ring");
    expect_status(make_seed(base + 64 * 4 + 32, 512, 512, 13), 3, 1'b0, "window still in the ring");

    // more than one time turn of silence on link 0 while link 1 carries on
    turn_base = fresh_buckets(2);
    ring_hits(turn_base + 32, 30, 512, 512, 30, -31, 31, 1);
    wait_hits_drained();
    expect_status(make_seed(turn_base + 32, 512, 512, 14), 0, 1'b0, "link 0 bucket before the quiet turn");
    quiet_start = $realtime;
    while ($realtime < quiet_start + 84000.0) begin
      base = fresh_buckets(1);
      ring_hits(base + 32, 2, 512, 512, 30, -31, 31, 2);
      wait_core(96);
    end
    base = fresh_buckets(1);
    while (base % 4096 != turn_base % 4096)
      base += 64;
    cursor[0] = base;
    cursor[1] = base;
    ring_hits(base + 32, 30, 512, 512, 30, -31, 31, 2);
    wait_hits_drained();
    if (entry_state(0, int'((turn_base / 64) % 64)) != 0)
      fail("test construction: link 0 bucket still valid after the quiet turn");
    expect_status(make_seed(base + 32, 512, 512, 15), 0, 1'b0, "link 1 bucket one turn later");

    // cut settings after each reset alone
    reg_write_word(ADDRESS_CUT, 32'h0003_1708);
    reg_write_word(ADDRESS_CUT + 1, 32'h0008_0F00);
    bucket_tracks('{60, 60}, 30);
    pulse_hit_reset(500.0);
    #1500;
    bucket_tracks('{60, 60}, 30);
    check_config();
    pulse_core_reset(500.0);
    #1500;
    check_config();
    write_scales();
    write_bounds(4, 2, -32, 8);
    bucket_tracks('{60, 60}, 30);
    ageing_sweep();
    check_counters();
  endtask

  function automatic void sweep_seed(input longint ts, input bit empty);
    logic [47:0] seed;
    logic [47:0] result;
    string reason;
    seed = make_seed(ts, 512, 512, $urandom_range(255));
    if (!predict(seed, 1'b0, result, reason))
      fail($sformatf("test construction, ageing sweep: %s", reason));
    else if (result[42] !== empty)
      fail($sformatf("test construction: ageing sweep seed at time %0d gives status %b", ts, result[47:42]));
    queue_seed(seed);
  endfunction

  // every entry of both bucket tables, read 1,600 cycles after its hit and again 3,160 cycles after,
  // just past the longest life that the bench allows for an entry. The hits lie ten pixels from the
  // centre, inside the bins, so a track that loses one link's entry changes its sums.
  task automatic ageing_sweep();
    longint base;
    longint start;

    reg_write_word(ADDRESS_WINDOW, 32'h00);
    base = fresh_buckets(64);
    start = core_cycle + 20;
    for (int step = 0; step < 64 + 20; step++) begin
      while (core_cycle < start + 160 * step)
        @(negedge clk_core);
      if (step < 64)
        for (int link = 0; link < 2; link++)
          push_hit(link, base + 64 * step + 16 + 8 * link, 138, 128 + link, 4'h0);
      if (step >= 10 && step < 64 + 10)
        sweep_seed(base + 64 * (step - 10) + 32, 1'b0);
      while (core_cycle < start + 160 * step + 120)
        @(negedge clk_core);
      if (step >= 19 && step < 64 + 19)
        sweep_seed(base + 64 * (step - 19) + 32, 1'b1);
    end
    wait_tracks_done();
  endtask

  // run control
  realtime watchdog_limit = 6.0e6;

  initial begin
    for (int link = 0; link < 2; link++) begin
      cursor[link] = 0;
      for (int b = 0; b < 64; b++)
        queued[link][b] = 0;
      for (int a = 0; a < 256; a++) begin
        ring[link][a] = 32'h0;
        ring_known[link][a] = 1'b0;
      end
    end
    for (int k = 0; k < 8; k++)
      for (int a = 0; a < 512; a++) begin
        weight[k][a] = 32'h0;
        weight_known[k][a] = 1'b0;
      end
    store_clear();
    config_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    if (test_name != "resets_cross")
      power_up();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "golden": test_golden();
      "ring": test_ring();
      "short": test_short();
      "bounds": test_bounds();
      "empty": test_empty();
      "gates": test_gates();
      "writes": test_writes();
      "resets_alone": test_resets_alone();
      "resets_cross": test_resets_cross();
      "stale": test_stale();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_tracks_done();
    finish_run();
  end

  initial begin
    #(watchdog_limit);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
