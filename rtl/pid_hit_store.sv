module pid_hit_store #(
  parameter int DENSE_COLUMNS = 20
) (
  input  logic        core_clk,
  input  logic        ingest_clk,
  input  logic        core_rst_n,
  input  logic        core_quiesce,

  input  logic [1:0]  fifo_not_empty,
  input  logic [31:0] fifo_data0,
  input  logic [31:0] fifo_data1,
  output logic [1:0]  fifo_read,

  input  logic        seed_valid,
  input  logic [47:0] seed_data,
  output logic        seed_ready,
  input  logic        result_taken,
  input  logic        track_done,
  input  logic        hold_admission,
  output logic        pipeline_idle,

  input  logic        bus_write,
  input  logic [12:0] bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] bus_rdata,
  input  logic        ram_request,
  input  logic        ram_write,
  output logic        ram_done,
  output logic [31:0] ram_rdata,

  output logic        slot_valid,
  output logic        slot_first,
  output logic        slot_end,
  output logic        slot_hit_valid,
  output logic [31:0] slot_hit,
  output logic [47:0] slot_seed,
  output logic [3:0]  slot_status,

  output logic        ingest_request,
  output logic        gather_request,
  output logic        dense_request
);

  localparam int LaneWidth = DENSE_COLUMNS / 4;
  localparam int Layer1Cycles = (34 + LaneWidth - 1) / LaneWidth;
  localparam int Layer2Cycles = (33 + LaneWidth - 1) / LaneWidth;
  localparam logic [6:0] DenseCycles = 7'(8 * Layer1Cycles + Layer2Cycles);

  localparam logic [12:0] WindowAddress = 13'h0001;
  localparam logic [12:0] SeedsAddress = 13'h000A;

  // the gather token covers the binner and the first gather edge, and the
  // dense token the gather pipeline up to the hand-over, counted in edges
  // after the issue of the slot or end marker.
  localparam logic [2:0] GatherToken = 3'd7;
  localparam logic [3:0] DenseToken = 4'd15;

  localparam logic [2:0] PhaseEmpty = 3'd0;
  localparam logic [2:0] PhaseSeed = 3'd1;
  localparam logic [2:0] PhaseWindow = 3'd2;
  localparam logic [2:0] PhaseRange = 3'd3;
  localparam logic [2:0] PhaseReady = 3'd4;
  localparam logic [2:0] PhaseTaken = 3'd5;

  logic [8:0]  ram_address1;
  logic        ram_enable1;
  logic        merge_valid;
  logic        merge_link;
  logic [31:0] merge_hit;
  logic [11:0] write_count [2];
  logic [11:0] write_next [2];
  logic [31:0] read_data;

  // hit store memory
  pid_sram_512x32 u_ram (
    .clk     (ingest_clk),
    .quiesce (core_quiesce),
    .enable0 (merge_valid),
    .write0  (1'b1),
    .mask0   (4'hF),
    .address0({merge_link, write_count[merge_link][7:0]}),
    .wdata0  (merge_hit),
    /* verilator lint_off PINCONNECTEMPTY */
    .rdata0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .enable1 (ram_enable1),
    .address1(ram_address1),
    .rdata1  (read_data)
  );

  assign slot_hit = read_data;
  assign ram_rdata = read_data;

  // admission
  logic [2:0]  track_phase;
  logic [47:0] seed_register;
  logic [2:0]  credits;
  logic [2:0]  tracks_in_flight;
  logic [15:0] seed_count;
  // the count follows the accept by a cycle, since the increment behind the
  // 6 ns input budget of seed_valid does not fit the period
  logic        seed_counted;
  logic        seed_accept;
  logic        seed_release;
  logic        seed_full_next;
  logic [2:0]  credits_next;
  logic        take;

  assign seed_accept = seed_valid && seed_ready;
  assign seed_release = slot_valid && slot_first;
  assign seed_full_next = seed_accept || ((track_phase != PhaseEmpty) && !seed_release);
  assign credits_next = credits + {2'd0, seed_accept} - {2'd0, result_taken};
  assign slot_seed = seed_register;
  assign pipeline_idle = (tracks_in_flight == 3'd0) && !seed_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seed_ready <= 1'b0;
      credits <= 3'd0;
      tracks_in_flight <= 3'd0;
      seed_count <= 16'd0;
      seed_counted <= 1'b0;
    end else begin
      seed_ready <= !seed_full_next && (credits_next < 3'd4) && !hold_admission;
      credits <= credits_next;
      tracks_in_flight <= tracks_in_flight + {2'd0, seed_accept} - {2'd0, track_done};
      seed_counted <= seed_accept;
      if (seed_counted) begin
        seed_count <= seed_count + 16'd1;
      end
    end
  end

  // the first window bucket is formed at acceptance, so the search below
  // starts from a register and not from a subtractor with a wide fanout.
  logic [5:0] window_start;
  logic [2:0] window_before;
  logic [2:0] window_after;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seed_register <= 48'd0;
      window_start <= 6'd0;
    end else if (seed_accept) begin
      seed_register <= seed_data;
      window_start <= seed_data[39:34] - {3'd0, window_before};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      track_phase <= PhaseEmpty;
    end else begin
      case (track_phase)
        PhaseEmpty: begin
          if (seed_accept) begin
            track_phase <= PhaseSeed;
          end
        end
        PhaseSeed: begin
          track_phase <= PhaseWindow;
        end
        PhaseWindow: begin
          track_phase <= PhaseRange;
        end
        PhaseRange: begin
          track_phase <= take ? PhaseTaken : PhaseReady;
        end
        PhaseReady: begin
          if (take) begin
            track_phase <= PhaseTaken;
          end
        end
        default: begin
          if (seed_release) begin
            track_phase <= PhaseEmpty;
          end
        end
      endcase
    end
  end

  // window register

  always_ff @(posedge ingest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_before <= 3'd1;
      window_after <= 3'd1;
    end else if (bus_write && bus_address == WindowAddress) begin
      window_before <= bus_wdata[2:0];
      window_after <= bus_wdata[6:4];
    end
  end

  always_comb begin
    bus_rdata = 32'd0;
    if (bus_address == WindowAddress) begin
      bus_rdata = {25'd0, window_after, 1'b0, window_before};
    end else if (bus_address == SeedsAddress) begin
      bus_rdata = {16'd0, seed_count};
    end
  end

  // merge
  logic        last_served;
  logic        read_link1;
  logic        read_link0;

  assign read_link1 = fifo_not_empty[1] && (!fifo_not_empty[0] || !last_served);
  assign read_link0 = fifo_not_empty[0] && !read_link1;
  assign fifo_read = {read_link1, read_link0};

  always_ff @(posedge ingest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      merge_valid <= 1'b0;
      merge_link <= 1'b0;
      merge_hit <= 32'd0;
      last_served <= 1'b0;
    end else begin
      merge_valid <= read_link0 || read_link1;
      if (read_link0 || read_link1) begin
        merge_link <= read_link1;
        merge_hit <= read_link1 ? fifo_data1 : fifo_data0;
        last_served <= read_link1;
      end
    end
  end

  // age tick
  logic [9:0] age_counter;
  logic       age_tick;

  assign age_tick = age_counter == 10'd1023;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      age_counter <= 10'd0;
    end else begin
      age_counter <= age_counter + 10'd1;
    end
  end

  // bucket tables
  logic [5:0]  merge_bucket;
  logic [11:0] merge_count;
  logic [11:0] merge_next;
  logic [63:0] bucket_valid [2];
  logic [1:0]  bucket_age [2][64];
  logic [11:0] bucket_start [2][64];
  logic [11:0] bucket_end [2][64];
  logic [5:0]  previous_bucket [2];

  assign merge_bucket = merge_hit[27:22];
  assign merge_count = write_count[merge_link];
  assign merge_next = write_next[merge_link];

  for (genvar link = 0; link < 2; link++) begin : g_link
    logic link_write;
    logic extend;

    assign link_write = merge_valid && (merge_link == 1'(link));

    // the valid bit is selected by the registered bucket, which equals the
    // merged one whenever extend is true, so the select is off the merge path
    assign extend = (merge_bucket == previous_bucket[link]) && bucket_valid[link][previous_bucket[link]];

    always_ff @(posedge ingest_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        write_count[link] <= 12'd0;
        write_next[link] <= 12'd1;
        previous_bucket[link] <= 6'd0;
      end else if (link_write) begin
        write_count[link] <= write_next[link];
        write_next[link] <= write_next[link] + 12'd1;
        previous_bucket[link] <= merge_bucket;
      end
    end

    for (genvar entry = 0; entry < 64; entry++) begin : g_entry
      logic entry_write;

      assign entry_write = link_write && (merge_bucket == 6'(entry));

      always_ff @(posedge ingest_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          bucket_valid[link][entry] <= 1'b0;
          bucket_age[link][entry] <= 2'd0;
        end else if (entry_write) begin
          bucket_valid[link][entry] <= 1'b1;
          bucket_age[link][entry] <= 2'd0;
        end else if (age_tick && bucket_valid[link][entry]) begin
          bucket_valid[link][entry] <= bucket_age[link][entry] != 2'd2;
          bucket_age[link][entry] <= bucket_age[link][entry] + 2'd1;
        end
      end

      // start and end are read only behind a set valid bit, so they need no reset
      always_ff @(posedge ingest_clk) begin
        if (entry_write) begin
          bucket_end[link][entry] <= merge_next;
          if (!extend) begin
            bucket_start[link][entry] <= merge_count;
          end
        end
      end
    end
  end

  // lookup stage 1, first and last valid bucket of the window
  logic [3:0] first_index [2];
  logic [3:0] last_index [2];
  logic [1:0] range_found;
  logic [3:0] window_span;

  assign window_span = {1'b0, window_before} + {1'b0, window_after};

  for (genvar link = 0; link < 2; link++) begin : g_search
    logic [127:0] doubled;
    logic [14:0]  window_valid;
    logic [3:0]   first_found;
    logic [3:0]   last_found;

    assign doubled = {bucket_valid[link], bucket_valid[link]};

    always_comb begin
      window_valid = doubled[{1'b0, window_start} +: 15];
      for (int slot = 0; slot < 15; slot++) begin
        if (4'(slot) > window_span) begin
          window_valid[slot] = 1'b0;
        end
      end
      first_found = 4'd0;
      for (int slot = 14; slot >= 0; slot--) begin
        if (window_valid[slot]) begin
          first_found = 4'(slot);
        end
      end
      last_found = 4'd0;
      for (int slot = 0; slot < 15; slot++) begin
        if (window_valid[slot]) begin
          last_found = 4'(slot);
        end
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        first_index[link] <= 4'd0;
        last_index[link] <= 4'd0;
        range_found[link] <= 1'b0;
      end else if (track_phase == PhaseSeed) begin
        first_index[link] <= first_found;
        last_index[link] <= last_found;
        range_found[link] <= window_valid != 15'd0;
      end
    end
  end

  // lookup stage 2, range of each link
  logic [11:0] range_start [2];
  logic [11:0] range_end [2];

  for (genvar link = 0; link < 2; link++) begin : g_range
    logic [5:0] first_bucket;
    logic [5:0] last_bucket;

    assign first_bucket = window_start + {2'd0, first_index[link]};
    assign last_bucket = window_start + {2'd0, last_index[link]};

    always_ff @(posedge ingest_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        range_start[link] <= 12'd0;
        range_end[link] <= 12'd0;
      end else if (track_phase == PhaseWindow) begin
        range_start[link] <= range_found[link] ? bucket_start[link][first_bucket] : 12'd0;
        range_end[link] <= range_found[link] ? bucket_end[link][last_bucket] : 12'd0;
      end
    end
  end

  // lookup stage 3, read counts
  logic [11:0] range_count [2];
  logic [1:0]  range_nonzero;
  logic [1:0]  range_over;
  logic [6:0]  range_clipped [2];
  logic [7:0]  total_clipped;
  logic        range_truncated;
  logic [6:0]  track_length;
  logic [6:0]  link0_reads;
  logic [6:0]  link1_reads;
  logic [11:0] link1_age;
  logic        link1_stale;

  for (genvar link = 0; link < 2; link++) begin : g_count
    assign range_count[link] = range_end[link] - range_start[link];
    assign range_nonzero[link] = range_end[link] != range_start[link];
    assign range_over[link] = range_count[link] > 12'd64;
    assign range_clipped[link] = range_over[link] ? 7'd65 : range_count[link][6:0];
  end

  assign total_clipped = {1'b0, range_clipped[0]} + {1'b0, range_clipped[1]};
  assign range_truncated = total_clipped > 8'd64;
  assign track_length = range_truncated ? 7'd64 : total_clipped[6:0];
  assign link0_reads = range_over[0] ? 7'd64 : range_count[0][6:0];
  assign link1_reads = track_length - link0_reads;
  assign link1_age = write_count[1] - range_start[1];
  assign link1_stale = range_nonzero[1] && (link1_reads == 7'd0) && (link1_age > 12'd256);

  logic [6:0] track_slots;
  logic [6:0] track_link0_reads;
  logic       track_truncated;
  logic       track_stale;

  always_ff @(posedge ingest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      track_slots <= 7'd0;
      track_link0_reads <= 7'd0;
      track_truncated <= 1'b0;
      track_stale <= 1'b0;
    end else if (track_phase == PhaseRange) begin
      track_slots <= (track_length == 7'd0) ? 7'd1 : track_length;
      track_link0_reads <= link0_reads;
      track_truncated <= range_truncated;
      track_stale <= link1_stale;
    end
  end

  // scheduler
  logic       reader_active;
  logic       reader_first;
  logic [6:0] slots_left;
  logic       last_slot;
  logic [6:0] handover_gap;
  logic       gap_clear;
  logic       access_busy;
  logic       reader_free;
  logic       take_fast;
  logic       take_slow;
  logic [7:0] gap_sum;

  assign reader_free = !reader_active || last_slot;
  assign gap_sum = {1'b0, handover_gap} + {1'b0, track_slots};
  assign take_fast = (track_phase == PhaseRange) && !reader_active && gap_clear;
  assign take_slow = (track_phase == PhaseReady) && (reader_active ? (track_slots >= DenseCycles) : (gap_sum > {1'b0, DenseCycles}));
  assign take = reader_free && !access_busy && (take_fast || take_slow);

  logic [6:0] gap_next;

  always_comb begin
    if (reader_active && last_slot) begin
      gap_next = 7'd2;
    end else if (handover_gap == 7'd64) begin
      gap_next = 7'd64;
    end else begin
      gap_next = handover_gap + 7'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      handover_gap <= 7'd64;
      gap_clear <= 1'b1;
    end else begin
      handover_gap <= gap_next;
      gap_clear <= gap_next >= DenseCycles;
    end
  end

  // reader
  logic [8:0]  reader_address;
  logic        reader_hit;
  logic [11:0] reader_start [2];
  logic [6:0]  link0_left;
  logic        reader_truncated;
  logic        reader_stale;
  logic [6:0]  slots_now;
  logic [6:0]  link0_now;
  logic        link0_last;
  logic        link1_last;
  logic [11:0] link0_age;
  logic [11:0] link1_read_age;
  logic        stale_now;
  logic        stale_end;
  logic        truncated_end;

  assign slots_now = reader_first ? track_slots : slots_left;
  assign link0_now = reader_first ? track_link0_reads : link0_left;
  assign last_slot = slots_now == 7'd1;
  assign link0_last = reader_hit && !reader_address[8] && (link0_now == 7'd1);
  assign link1_last = reader_hit && reader_address[8] && last_slot;
  assign link0_age = write_count[0] - reader_start[0];
  assign link1_read_age = write_count[1] - reader_start[1];
  assign stale_now = (link0_last && (link0_age > 12'd256)) || (link1_last && (link1_read_age > 12'd256));
  assign stale_end = stale_now || (reader_first ? track_stale : reader_stale);
  assign truncated_end = reader_first ? track_truncated : reader_truncated;

  always_ff @(posedge ingest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reader_active <= 1'b0;
      reader_first <= 1'b0;
      reader_hit <= 1'b0;
      reader_address <= 9'd0;
      reader_start[0] <= 12'd0;
      reader_start[1] <= 12'd0;
      slots_left <= 7'd0;
      link0_left <= 7'd0;
      reader_truncated <= 1'b0;
      reader_stale <= 1'b0;
    end else if (take) begin
      reader_active <= 1'b1;
      reader_first <= 1'b1;
      reader_hit <= range_nonzero != 2'd0;
      reader_address <= range_nonzero[0] ? {1'b0, range_start[0][7:0]} : {1'b1, range_start[1][7:0]};
      reader_start[0] <= range_start[0];
      reader_start[1] <= range_start[1];
    end else if (reader_active) begin
      reader_active <= !last_slot;
      reader_first <= 1'b0;
      slots_left <= slots_now - 7'd1;
      link0_left <= reader_address[8] ? link0_now : link0_now - 7'd1;
      reader_truncated <= truncated_end;
      reader_stale <= stale_end;
      if (link0_last) begin
        reader_address <= {1'b1, reader_start[1][7:0]};
      end else begin
        reader_address[7:0] <= reader_address[7:0] + 8'd1;
      end
    end
  end

  // register access to the hit store
  logic own_access;
  logic access_seen;
  logic access_issue;
  logic access_wait;
  logic access_done;
  logic access_start;

  assign own_access = ram_request && (bus_address[12:9] == 4'b0100);
  assign access_busy = access_issue || access_wait;
  assign access_start = own_access && access_seen && !access_busy && !ram_done && !access_done && !reader_active && !take;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_seen <= 1'b0;
      access_issue <= 1'b0;
      access_wait <= 1'b0;
      ram_done <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_seen <= own_access;
      access_issue <= access_start;
      access_wait <= access_issue;
      ram_done <= access_wait;
      if (ram_done) begin
        access_done <= 1'b1;
      end else if (!ram_request) begin
        access_done <= 1'b0;
      end
    end
  end

  assign ram_enable1 = (reader_active && reader_hit) || (access_issue && !ram_write);
  assign ram_address1 = access_issue ? bus_address[8:0] : reader_address;

  // slot stream
  logic       issue_valid;
  logic       issue_first;
  logic       issue_end;
  logic       issue_hit;
  logic [3:0] issue_status;

  always_ff @(posedge ingest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_end <= 1'b0;
      issue_hit <= 1'b0;
      issue_status <= 4'd0;
      slot_valid <= 1'b0;
      slot_first <= 1'b0;
      slot_end <= 1'b0;
      slot_hit_valid <= 1'b0;
      slot_status <= 4'd0;
    end else begin
      issue_valid <= reader_active;
      issue_first <= reader_active && reader_first;
      issue_end <= reader_active && last_slot;
      issue_hit <= reader_active && reader_hit;
      issue_status <= {stale_end, truncated_end, 1'b0, !reader_hit};
      slot_valid <= issue_valid;
      slot_first <= issue_first;
      slot_end <= issue_end;
      slot_hit_valid <= issue_hit;
      slot_status <= issue_status;
    end
  end

  // clock requests
  logic [2:0] gather_flight;
  logic [3:0] dense_flight;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gather_flight <= 3'd0;
      dense_flight <= 4'd0;
    end else begin
      if (reader_active) begin
        gather_flight <= GatherToken;
      end else if (gather_flight != 3'd0) begin
        gather_flight <= gather_flight - 3'd1;
      end
      if (reader_active && last_slot) begin
        dense_flight <= DenseToken;
      end else if (dense_flight != 4'd0) begin
        dense_flight <= dense_flight - 4'd1;
      end
    end
  end

  assign ingest_request = (track_phase != PhaseEmpty) || reader_active || (gather_flight != 3'd0) || merge_valid
                          || own_access || access_busy || ram_done || (age_counter[9:1] == 9'h1FF);
  assign gather_request = reader_active || (gather_flight != 3'd0);
  assign dense_request = (reader_active && last_slot) || (dense_flight != 4'd0);

endmodule
