module pid_dense #(
    parameter int DENSE_COLUMNS = 20
) (
    input  logic              core_clk,           // always-on clk_core branch
    input  logic              dense_clk,          // gated clock of the dense region
    input  logic              core_rst_n,         // clk_core reset, active low

    // early token
    input  logic              end_issued,         // pulse: the reader issued a track's end marker

    // hand-over from pid_gather
    input  logic              handover,           // one-cycle strobe: sums and track data valid
    input  logic [31:0][15:0] handover_sums,      // first-layer sums, channel c in [c]
    input  logic [7:0]        handover_track,     // track number of the seed
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]        handover_momentum,  // momentum of the seed, bit 0 unused
    // verilator lint_on UNUSEDSIGNAL
    input  logic [3:0]        handover_status,    // status bits 0 to 3

    // weight bank port 1
    output logic              weight_read,        // port-1 read of all eight weight SRAMs
    output logic [8:0]        weight_address,     // port-1 word address
    input  logic [255:0]      weight_data,        // captured port-1 data, Wk in [32k+31:32k]

    // register bus
    input  logic              bus_write,          // one-cycle register write strobe
    input  logic [12:0]       bus_address,        // register word address
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]       bus_wdata,          // register write data, bits 31 to 13 reserved
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0]       bus_rdata_dense,    // SCALE0 or SCALE1 read data, else zero

    // scores to pid_output
    output logic              scores_valid,       // one-cycle strobe: layer-2 sums final
    output logic [3:0][23:0]  score_sums,         // layer-2 sums s[0] to s[3]
    output logic [7:0]        score_track,        // track number of the scored track
    output logic [3:0]        score_status,       // status bits 0 to 3 of the scored track
    output logic              hidden_clamp,       // status bit 5: a layer-1 output was clamped
    output logic              scores_pending,     // from the last layer-2 read to scores_valid
    output logic              track_done,         // one-cycle strobe: track has left the dense stage

    output logic              dense_request       // clock request for the dense region
);

    localparam int Q  = DENSE_COLUMNS / 4;
    localparam int C1 = (34 + Q - 1) / Q;
    localparam int C2 = (33 + Q - 1) / Q;
    localparam int D  = 8 * C1 + C2;

    localparam logic [12:0] SCALE0_ADDRESS = 13'h0004;
    localparam logic [12:0] SCALE1_ADDRESS = 13'h0005;

    // scale registers
    logic [7:0] scale0;
    logic [4:0] shift0;
    logic [7:0] scale1;
    logic [4:0] shift1;

    always_ff @(posedge dense_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            scale0 <= 8'd1;
            shift0 <= 5'd0;
            scale1 <= 8'd1;
            shift1 <= 5'd0;
        end else if (bus_write) begin
            if (bus_address == SCALE0_ADDRESS) begin
                scale0 <= bus_wdata[7:0];
                shift0 <= bus_wdata[12:8];
            end
            if (bus_address == SCALE1_ADDRESS) begin
                scale1 <= bus_wdata[7:0];
                shift1 <= bus_wdata[12:8];
            end
        end
    end

    always_comb begin
        bus_rdata_dense = 32'd0;
        if (bus_address == SCALE0_ADDRESS) begin
            bus_rdata_dense = {19'd0, shift0, scale0};
        end
        if (bus_address == SCALE1_ADDRESS) begin
            bus_rdata_dense = {19'd0, shift1, scale1};
        end
    end

    // clock request
    logic token_pending;
    logic dense_active;
    logic final_sum_edge;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            token_pending <= 1'b0;
        end else if (end_issued) begin
            token_pending <= 1'b1;
        end else if (handover) begin
            token_pending <= 1'b0;
        end
    end

    // The next track can hand over while this one drains, so the flag
    // only falls when no read of a later track has started.
    always_ff @(posedge dense_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dense_active <= 1'b0;
        end else if (handover) begin
            dense_active <= 1'b1;
        end else if (final_sum_edge && !weight_read) begin
            dense_active <= 1'b0;
        end
    end

    assign dense_request = token_pending | dense_active;

    // track data
    logic [7:0] track_number;
    logic [3:0] track_status;

    always_ff @(posedge dense_clk) begin
        if (handover) begin
            track_number <= handover_track;
            track_status <= handover_status;
        end
    end

    // first requantization, Q channels per cycle as layer 1 consumes them
    localparam int P = (32 + Q - 1) / Q;

    logic [15:0] sum_hold [32 - Q];
    logic        requant_busy;
    logic [2:0]  requant_phase;
    logic        requant_valid;
    logic [2:0]  requant_group;
    logic [15:0] requant_sum [Q];
    logic [14:0] requant_input [Q];
    logic [22:0] requant_product [Q];
    logic [22:0] requant_shifted [Q];
    logic [22:0] clamp_mask0;
    logic [6:0]  activation [33];

    // The first group is taken straight from the hand-over, so each group is
    // written a cycle before layer 1 selects it.
    always_ff @(posedge dense_clk) begin
        if (handover) begin
            for (int i = 0; i < 32 - Q; i++) begin
                sum_hold[i] <= handover_sums[i + Q];
            end
        end else if (requant_busy) begin
            for (int i = 0; i < 32 - 2 * Q; i++) begin
                sum_hold[i] <= sum_hold[i + Q];
            end
        end
    end

    always_ff @(posedge dense_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            requant_busy <= 1'b0;
            requant_phase <= 3'd0;
            requant_valid <= 1'b0;
            requant_group <= 3'd0;
        end else begin
            if (handover) begin
                requant_busy <= 1'b1;
                requant_phase <= 3'd1;
            end else if (requant_busy) begin
                requant_busy <= (requant_phase != 3'(P - 1));
                requant_phase <= requant_phase + 3'd1;
            end
            requant_valid <= handover | requant_busy;
            requant_group <= handover ? 3'd0 : requant_phase;
        end
    end

    // relu and multiply
    always_comb begin
        for (int i = 0; i < Q; i++) begin
            requant_sum[i] = handover ? handover_sums[i] : sum_hold[i];
            requant_input[i] = requant_sum[i][15] ? 15'd0 : requant_sum[i][14:0];
        end
    end

    always_ff @(posedge dense_clk) begin
        if (handover || requant_busy) begin
            for (int i = 0; i < Q; i++) begin
                requant_product[i] <= requant_input[i] * scale0;
            end
        end
    end

    // shift and clamp
    assign clamp_mask0 = 23'h7FFFFF << (6'(shift0) + 6'd7);

    always_comb begin
        for (int i = 0; i < Q; i++) begin
            requant_shifted[i] = requant_product[i] >> shift0;
        end
    end

    always_ff @(posedge dense_clk) begin
        if (handover) begin
            activation[32] <= handover_momentum[7:1];
        end
        if (requant_valid) begin
            for (int i = 0; i < Q; i++) begin
                if (Q * requant_group + i < 32) begin
                    activation[Q * requant_group + i] <= ((requant_product[i] & clamp_mask0) != 23'd0) ? 7'd127 : requant_shifted[i][6:0];
                end
            end
        end
    end

    // read sequencer
    logic [5:0] read_count;
    logic [2:0] read_cycle;
    logic [2:0] read_group;
    logic       read_layer2;
    logic       read_first;
    logic       read_last;

    assign read_first = (read_cycle == 3'd0);
    assign read_last = read_layer2 ? (read_cycle == 3'(C2 - 1)) : (read_cycle == 3'(C1 - 1));
    assign weight_address = {3'b100, read_count};

    always_ff @(posedge dense_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            weight_read <= 1'b0;
            read_count <= 6'd0;
            read_cycle <= 3'd0;
            read_group <= 3'd0;
            read_layer2 <= 1'b0;
        end else if (handover) begin
            weight_read <= 1'b1;
            read_count <= 6'd0;
            read_cycle <= 3'd0;
            read_group <= 3'd0;
            read_layer2 <= 1'b0;
        end else if (weight_read) begin
            weight_read <= (read_count != 6'(D - 1));
            read_count <= read_count + 6'd1;
            if (read_last) begin
                read_cycle <= 3'd0;
                read_group <= read_group + 3'd1;
                read_layer2 <= read_layer2 | (read_group == 3'd7);
            end else begin
                read_cycle <= read_cycle + 3'd1;
            end
        end
    end

    always_ff @(posedge dense_clk) begin
        if (weight_read && !read_layer2 && read_last && read_group == 3'd7) begin
            score_track <= track_number;
            score_status <= track_status;
        end
    end

    // control pipeline: macro read, then capture
    logic       issue_valid;
    logic       issue_layer2;
    logic [2:0] issue_cycle;
    logic [2:0] issue_group;
    logic       issue_first;
    logic       issue_last;
    logic       capture_valid;
    logic       capture_layer2;
    logic [2:0] capture_group;
    logic       capture_first;
    logic       capture_last;

    always_ff @(posedge dense_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            issue_valid <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            issue_valid <= weight_read;
            capture_valid <= issue_valid;
        end
    end

    always_ff @(posedge dense_clk) begin
        issue_layer2 <= read_layer2;
        issue_cycle <= read_cycle;
        issue_group <= read_group;
        issue_first <= read_first;
        issue_last <= read_last;
        capture_layer2 <= issue_layer2;
        capture_group <= issue_group;
        capture_first <= issue_first;
        capture_last <= issue_last;
    end

    // multiplier operands
    logic [6:0] layer1_input [C1 * Q];
    logic [6:0] layer2_input [C2 * Q];
    logic [6:0] hidden [32];
    logic [6:0] hidden_result [4];
    logic       hidden_valid;
    logic [2:0] hidden_group;
    logic [Q-1:0][6:0] operand_select;
    logic [Q-1:0][6:0] operand;

    always_comb begin
        for (int i = 0; i < C1 * Q; i++) begin
            if (i < 33) begin
                layer1_input[i] = activation[i];
            end else if (i == 33) begin
                layer1_input[i] = 7'd64;
            end else begin
                layer1_input[i] = 7'd0;
            end
        end
        for (int i = 0; i < C2 * Q; i++) begin
            if (i < 32) begin
                layer2_input[i] = hidden[i];
            end else if (i == 32) begin
                layer2_input[i] = 7'd64;
            end else begin
                layer2_input[i] = 7'd0;
            end
        end
    end

    // Operands are selected while the macro reads and are registered with
    // the captured word. Layer-2 cycle 3 is selected in the cycle that h[28]
    // to h[31] are written, which matters only at 32 columns, so those
    // lanes take the value being written.
    always_comb begin
        for (int m = 0; m < Q; m++) begin
            operand_select[m] = 7'd0;
            for (int c = 0; c < C1; c++) begin
                if (!issue_layer2 && issue_cycle == 3'(c)) begin
                    operand_select[m] = layer1_input[c * Q + m];
                end
            end
            for (int c = 0; c < C2; c++) begin
                if (issue_layer2 && issue_cycle == 3'(c)) begin
                    operand_select[m] = layer2_input[c * Q + m];
                end
            end
            if (3 * Q + m >= 28 && 3 * Q + m < 32) begin
                if (issue_layer2 && issue_cycle == 3'd3 && hidden_valid && hidden_group == 3'd7) begin
                    operand_select[m] = hidden_result[(3 * Q + m) % 4];
                end
            end
        end
    end

    always_ff @(posedge dense_clk) begin
        if (issue_valid) begin
            operand <= operand_select;
        end
    end

    // products
    logic             product_valid;
    logic             product_layer2;
    logic [2:0]       product_group;
    logic             product_first;
    logic             product_last;
    logic [14:0]      product [4][Q];

    always_ff @(posedge dense_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= capture_valid;
        end
    end

    always_ff @(posedge dense_clk) begin
        product_layer2 <= capture_layer2;
        product_group <= capture_group;
        product_first <= capture_first;
        product_last <= capture_last;
        if (capture_valid) begin
            for (int l = 0; l < 4; l++) begin
                for (int m = 0; m < Q; m++) begin
                    product[l][m] <= $signed(weight_data[8 * (8 * l + m) +: 8]) * $signed({1'b0, operand[m]});
                end
            end
        end
    end

    // lane sums and accumulators
    logic [23:0] lane_total [4];
    logic [23:0] accumulator [4];

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            lane_total[l] = product_first ? 24'd0 : accumulator[l];
            for (int m = 0; m < Q; m++) begin
                lane_total[l] = lane_total[l] + {{9{product[l][m][14]}}, product[l][m]};
            end
        end
    end

    always_ff @(posedge dense_clk) begin
        if (product_valid) begin
            for (int l = 0; l < 4; l++) begin
                accumulator[l] <= lane_total[l];
            end
        end
    end

    assign final_sum_edge = product_valid & product_last & product_layer2;

    logic       group_done;
    logic [2:0] done_group;

    always_ff @(posedge dense_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            group_done <= 1'b0;
            scores_valid <= 1'b0;
        end else begin
            group_done <= product_valid & product_last & !product_layer2;
            scores_valid <= final_sum_edge;
        end
    end

    always_ff @(posedge dense_clk) begin
        done_group <= product_group;
    end

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            score_sums[l] = accumulator[l];
        end
    end

    assign track_done = scores_valid;

    always_ff @(posedge dense_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            scores_pending <= 1'b0;
        end else if (scores_valid) begin
            scores_pending <= 1'b0;
        end else if (weight_read && read_count == 6'(D - 2)) begin
            scores_pending <= 1'b1;
        end
    end

    // layer-1 requantization into the hidden register
    logic [19:0] hidden_input [4];
    logic [27:0] hidden_product [4];
    logic [27:0] hidden_shifted [4];
    logic [27:0] clamp_mask1;
    logic [3:0]  hidden_over;

    always_ff @(posedge dense_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hidden_valid <= 1'b0;
        end else begin
            hidden_valid <= group_done;
        end
    end

    // A layer-1 sum never exceeds 34 x 127 x 127, so 20 bits carry every
    // positive value and the upper bits only saturate.
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            if (accumulator[l][23]) begin
                hidden_input[l] = 20'd0;
            end else if (accumulator[l][22:20] != 3'd0) begin
                hidden_input[l] = 20'hFFFFF;
            end else begin
                hidden_input[l] = accumulator[l][19:0];
            end
        end
    end

    always_ff @(posedge dense_clk) begin
        hidden_group <= done_group;
        if (group_done) begin
            for (int l = 0; l < 4; l++) begin
                hidden_product[l] <= hidden_input[l] * scale1;
            end
        end
    end

    assign clamp_mask1 = 28'hFFFFFFF << (6'(shift1) + 6'd7);

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            hidden_shifted[l] = hidden_product[l] >> shift1;
            hidden_over[l] = ((hidden_product[l] & clamp_mask1) != 28'd0);
            hidden_result[l] = hidden_over[l] ? 7'd127 : hidden_shifted[l][6:0];
        end
    end

    always_ff @(posedge dense_clk) begin
        if (hidden_valid) begin
            for (int l = 0; l < 4; l++) begin
                hidden[4 * hidden_group + l] <= hidden_result[l];
            end
        end
    end

    // hidden clamp flag, restarted by each track's first group
    always_ff @(posedge dense_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hidden_clamp <= 1'b0;
        end else if (hidden_valid) begin
            hidden_clamp <= (hidden_group != 3'd0 && hidden_clamp) || hidden_over != 4'd0;
        end
    end

endmodule
