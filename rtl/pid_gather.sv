module pid_gather (
    input  logic              gather_clk,         // gated clock of the gather region
    input  logic              core_rst_n,         // clk_core reset, active low
    input  logic              core_quiesce,       // forces every SRAM chip select inactive

    // slot stream from pid_binner
    input  logic              slot_valid,         // a slot in this cycle
    input  logic              slot_first,         // first slot of a track
    input  logic              slot_end,           // last slot of a track (end marker)
    input  logic              slot_keep,          // the slot carries a kept hit
    input  logic [7:0]        slot_index,         // bin index of the kept hit
    input  logic [7:0]        slot_track,         // track number, valid with slot_first
    input  logic [7:0]        slot_momentum,      // momentum, valid with slot_first
    input  logic              slot_empty,         // status bit 0, valid with slot_end
    input  logic              slot_truncated,     // status bit 2, valid with slot_end
    input  logic              slot_stale,         // status bit 3, valid with slot_end

    // hand-over to pid_dense
    output logic              handover,           // one-cycle strobe: sums and track data valid
    output logic [31:0][15:0] handover_sums,      // first-layer sums, channel c in [c]
    output logic [7:0]        handover_track,     // track number of the seed
    output logic [7:0]        handover_momentum,  // momentum of the seed
    output logic [3:0]        handover_status,    // status bits 0 to 3

    // weight bank port 1, for pid_dense
    input  logic              weight_read,        // port-1 read of all eight weight SRAMs
    input  logic [8:0]        weight_address,     // port-1 word address
    output logic [255:0]      weight_data,        // captured port-1 data, Wk in [32k+31:32k]

    // register access to the weight SRAMs
    input  logic              ram_request,        // SRAM access granted, held until ram_done
    input  logic              ram_write,          // write, else read
    input  logic [12:0]       bus_address,        // Wk at bit 12 set, k in [11:9], word in [8:0]
    input  logic [31:0]       bus_wdata,          // write data
    output logic              ram_done,           // one-cycle strobe: access finished
    output logic [31:0]       ram_rdata,          // read data with ram_done, else zero

    output logic              gather_request      // clock request for the gather region
);

    // register access sequence
    typedef enum logic [2:0] {
        ACCESS_IDLE,
        ACCESS_ISSUE,
        ACCESS_WAIT,
        ACCESS_DONE,
        ACCESS_RELEASE
    } access_state_t;

    access_state_t access_state;
    logic          access_mine;
    logic          access_select;
    logic [2:0]    access_macro;

    assign access_mine = ram_request & bus_address[12];
    assign access_select = (access_state != ACCESS_IDLE);
    assign access_macro = bus_address[11:9];

    always_ff @(posedge gather_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            access_state <= ACCESS_IDLE;
        end else begin
            case (access_state)
                ACCESS_IDLE: begin
                    if (access_mine) begin
                        access_state <= ACCESS_ISSUE;
                    end
                end
                ACCESS_ISSUE: begin
                    access_state <= ACCESS_WAIT;
                end
                ACCESS_WAIT: begin
                    access_state <= ACCESS_DONE;
                end
                ACCESS_DONE: begin
                    access_state <= ACCESS_RELEASE;
                end
                default: begin
                    if (!ram_request) begin
                        access_state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    assign ram_done = (access_state == ACCESS_DONE);

    // weight bank
    logic [7:0]       port0_enable;
    logic             port0_write;
    logic [8:0]       port0_address;
    logic [7:0][31:0] port0_data;
    logic [255:0]     port0_bytes;
    logic [7:0][31:0] port1_data;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            port0_enable[k] = (slot_valid & slot_keep) | (access_state == ACCESS_ISSUE && access_macro == 3'(k));
        end
    end

    assign port0_write = (access_state == ACCESS_ISSUE) & ram_write;
    assign port0_address = access_select ? bus_address[8:0] : {1'b0, slot_index};

    pid_sram_512x32 u_weight0 (
        .clk      (gather_clk),
        .quiesce  (core_quiesce),
        .enable0  (port0_enable[0]),
        .write0   (port0_write),
        .mask0    (4'hF),
        .address0 (port0_address),
        .wdata0   (bus_wdata),
        .rdata0   (port0_data[0]),
        .enable1  (weight_read),
        .address1 (weight_address),
        .rdata1   (port1_data[0])
    );

    pid_sram_512x32 u_weight1 (
        .clk      (gather_clk),
        .quiesce  (core_quiesce),
        .enable0  (port0_enable[1]),
        .write0   (port0_write),
        .mask0    (4'hF),
        .address0 (port0_address),
        .wdata0   (bus_wdata),
        .rdata0   (port0_data[1]),
        .enable1  (weight_read),
        .address1 (weight_address),
        .rdata1   (port1_data[1])
    );

    pid_sram_512x32 u_weight2 (
        .clk      (gather_clk),
        .quiesce  (core_quiesce),
        .enable0  (port0_enable[2]),
        .write0   (port0_write),
        .mask0    (4'hF),
        .address0 (port0_address),
        .wdata0   (bus_wdata),
        .rdata0   (port0_data[2]),
        .enable1  (weight_read),
        .address1 (weight_address),
        .rdata1   (port1_data[2])
    );

    pid_sram_512x32 u_weight3 (
        .clk      (gather_clk),
        .quiesce  (core_quiesce),
        .enable0  (port0_enable[3]),
        .write0   (port0_write),
        .mask0    (4'hF),
        .address0 (port0_address),
        .wdata0   (bus_wdata),
        .rdata0   (port0_data[3]),
        .enable1  (weight_read),
        .address1 (weight_address),
        .rdata1   (port1_data[3])
    );

    pid_sram_512x32 u_weight4 (
        .clk      (gather_clk),
        .quiesce  (core_quiesce),
        .enable0  (port0_enable[4]),
        .write0   (port0_write),
        .mask0    (4'hF),
        .address0 (port0_address),
        .wdata0   (bus_wdata),
        .rdata0   (port0_data[4]),
        .enable1  (weight_read),
        .address1 (weight_address),
        .rdata1   (port1_data[4])
    );

    pid_sram_512x32 u_weight5 (
        .clk      (gather_clk),
        .quiesce  (core_quiesce),
        .enable0  (port0_enable[5]),
        .write0   (port0_write),
        .mask0    (4'hF),
        .address0 (port0_address),
        .wdata0   (bus_wdata),
        .rdata0   (port0_data[5]),
        .enable1  (weight_read),
        .address1 (weight_address),
        .rdata1   (port1_data[5])
    );

    pid_sram_512x32 u_weight6 (
        .clk      (gather_clk),
        .quiesce  (core_quiesce),
        .enable0  (port0_enable[6]),
        .write0   (port0_write),
        .mask0    (4'hF),
        .address0 (port0_address),
        .wdata0   (bus_wdata),
        .rdata0   (port0_data[6]),
        .enable1  (weight_read),
        .address1 (weight_address),
        .rdata1   (port1_data[6])
    );

    pid_sram_512x32 u_weight7 (
        .clk      (gather_clk),
        .quiesce  (core_quiesce),
        .enable0  (port0_enable[7]),
        .write0   (port0_write),
        .mask0    (4'hF),
        .address0 (port0_address),
        .wdata0   (bus_wdata),
        .rdata0   (port0_data[7]),
        .enable1  (weight_read),
        .address1 (weight_address),
        .rdata1   (port1_data[7])
    );

    assign weight_data = port1_data;
    assign port0_bytes = port0_data;
    assign ram_rdata = ram_done ? port0_data[access_macro] : 32'd0;

    // slot pipeline: macro read, then capture
    logic       read_valid;
    logic       read_first;
    logic       read_end;
    logic       read_keep;
    logic [7:0] read_track;
    logic [7:0] read_momentum;
    logic [2:0] read_status;
    logic       capture_valid;
    logic       capture_first;
    logic       capture_end;
    logic       capture_keep;
    logic [7:0] capture_track;
    logic [7:0] capture_momentum;
    logic [2:0] capture_status;

    always_ff @(posedge gather_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_valid <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            read_valid <= slot_valid;
            capture_valid <= read_valid;
        end
    end

    always_ff @(posedge gather_clk) begin
        read_first <= slot_first;
        read_end <= slot_end;
        read_keep <= slot_keep;
        read_track <= slot_track;
        read_momentum <= slot_momentum;
        read_status <= {slot_stale, slot_truncated, slot_empty};
        capture_first <= read_first;
        capture_end <= read_end;
        capture_keep <= read_keep;
        capture_track <= read_track;
        capture_momentum <= read_momentum;
        capture_status <= read_status;
    end

    // accumulators; a dropped slot adds zero and a first slot sets
    logic [31:0][15:0] weight_term;
    logic              kept_any;
    logic              kept_next;

    always_comb begin
        for (int c = 0; c < 32; c++) begin
            weight_term[c] = capture_keep ? {{8{port0_bytes[8 * c + 7]}}, port0_bytes[8 * c +: 8]} : 16'd0;
        end
    end

    always_ff @(posedge gather_clk) begin
        if (capture_valid) begin
            for (int c = 0; c < 32; c++) begin
                handover_sums[c] <= capture_first ? weight_term[c] : handover_sums[c] + weight_term[c];
            end
        end
    end

    assign kept_next = capture_keep | (kept_any & !capture_first);

    always_ff @(posedge gather_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            kept_any <= 1'b0;
            handover <= 1'b0;
        end else begin
            if (capture_valid) begin
                kept_any <= kept_next;
            end
            handover <= capture_valid & capture_end;
        end
    end

    always_ff @(posedge gather_clk) begin
        if (capture_valid && capture_first) begin
            handover_track <= capture_track;
            handover_momentum <= capture_momentum;
        end
        if (capture_valid && capture_end) begin
            handover_status <= {capture_status[2:1], !kept_next, capture_status[0]};
        end
    end

    // The hit store covers each slot until it reaches slot_valid, and
    // handover covers the edge that issues the first dense read.
    assign gather_request = slot_valid | read_valid | capture_valid | handover | weight_read | access_select | access_mine;

endmodule
