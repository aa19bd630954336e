module pid_output (
    input  logic             output_clk,        // gated clock of the output region
    input  logic             core_rst_n,        // clk_core reset, active low

    // scores from pid_dense
    input  logic             scores_valid,      // one-cycle strobe: layer-2 sums final
    input  logic [3:0][23:0] score_sums,        // layer-2 sums s[0] to s[3]
    input  logic [7:0]       score_track,       // track number of the scored track
    input  logic [3:0]       score_status,      // status bits 0 to 3
    input  logic             hidden_clamp,      // status bit 5
    input  logic             scores_pending,    // early token: a track's scores are on their way

    // register bus
    input  logic             bus_write,         // one-cycle register write strobe
    input  logic [12:0]      bus_address,       // register word address
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]      bus_wdata,         // register write data, bits 31 to 13 reserved
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0]      bus_rdata_output,  // SCALE2 read data, else zero

    // result port
    output logic             result_valid,      // result_data holds a result
    output logic [47:0]      result_data,       // result word
    input  logic             result_ready,      // receiver takes the result at this edge
    output logic             result_taken,      // one-cycle strobe, the cycle after a transfer

    output logic             output_request     // clock request for the output region
);

    localparam logic [12:0] SCALE2_ADDRESS = 13'h0006;

    // scale register
    logic [7:0] scale2;
    logic [4:0] shift2;

    always_ff @(posedge output_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            scale2 <= 8'd1;
            shift2 <= 5'd0;
        end else if (bus_write && bus_address == SCALE2_ADDRESS) begin
            scale2 <= bus_wdata[7:0];
            shift2 <= bus_wdata[12:8];
        end
    end

    assign bus_rdata_output = (bus_address == SCALE2_ADDRESS) ? {19'd0, shift2, scale2} : 32'd0;

    // best hypothesis, lowest index among equal sums
    logic       greater_10;
    logic       greater_20;
    logic       greater_30;
    logic       greater_21;
    logic       greater_31;
    logic       greater_32;
    logic [1:0] best;

    assign greater_10 = $signed(score_sums[1]) > $signed(score_sums[0]);
    assign greater_20 = $signed(score_sums[2]) > $signed(score_sums[0]);
    assign greater_30 = $signed(score_sums[3]) > $signed(score_sums[0]);
    assign greater_21 = $signed(score_sums[2]) > $signed(score_sums[1]);
    assign greater_31 = $signed(score_sums[3]) > $signed(score_sums[1]);
    assign greater_32 = $signed(score_sums[3]) > $signed(score_sums[2]);

    always_comb begin
        if (!greater_10 && !greater_20 && !greater_30) begin
            best = 2'd0;
        end else if (greater_10 && !greater_21 && !greater_31) begin
            best = 2'd1;
        end else if (greater_20 && greater_21 && !greater_32) begin
            best = 2'd2;
        end else begin
            best = 2'd3;
        end
    end

    // score products
    logic             stage_valid;
    logic [3:0][31:0] stage_product;
    logic [4:0]       stage_shift;
    logic [1:0]       stage_best;
    logic [7:0]       stage_track;
    logic [3:0]       stage_status;
    logic             stage_hidden_clamp;

    always_ff @(posedge output_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= scores_valid;
        end
    end

    // The shift is taken with the scale so that a SCALE2 write can never
    // split one track between two settings.
    always_ff @(posedge output_clk) begin
        if (scores_valid) begin
            for (int c = 0; c < 4; c++) begin
                stage_product[c] <= $signed(score_sums[c]) * $signed({1'b0, scale2});
            end
            stage_shift <= shift2;
            stage_best <= best;
            stage_track <= score_track;
            stage_status <= score_status;
            stage_hidden_clamp <= hidden_clamp;
        end
    end

    // shift and clamp
    logic [31:0]      score_shifted [4];
    logic [3:0][7:0]  score;
    logic [3:0]       score_over;
    logic [47:0]      word;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            score_shifted[c] = $signed(stage_product[c]) >>> stage_shift;
            score_over[c] = (score_shifted[c][31:7] != {25{score_shifted[c][31]}});
            if (!score_over[c]) begin
                score[c] = score_shifted[c][7:0];
            end else if (score_shifted[c][31]) begin
                score[c] = 8'h80;
            end else begin
                score[c] = 8'h7F;
            end
        end
        word = {stage_hidden_clamp, score_over != 4'd0, stage_status, stage_best, score[3], score[2], score[1], score[0], stage_track};
    end

    // result fifo; the head drives the port
    logic [47:0] backlog [1:3];
    logic [2:0]  count;
    logic [2:0]  count_next;
    logic        push;
    logic        pop;
    logic [2:0]  write_slot;

    assign push = stage_valid;
    assign pop = result_valid & result_ready;
    assign write_slot = count - {2'd0, pop};
    assign count_next = count + {2'd0, push} - {2'd0, pop};

    always_ff @(posedge output_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            count <= 3'd0;
            result_valid <= 1'b0;
            result_taken <= 1'b0;
            result_data <= 48'd0;
        end else begin
            count <= count_next;
            result_valid <= (count_next != 3'd0);
            result_taken <= pop;
            if (push && write_slot == 3'd0) begin
                result_data <= word;
            end else if (pop && count > 3'd1) begin
                result_data <= backlog[1];
            end
        end
    end

    always_ff @(posedge output_clk) begin
        for (int i = 1; i < 3; i++) begin
            if (push && write_slot == 3'(i)) begin
                backlog[i] <= word;
            end else if (pop && count > 3'(i + 1)) begin
                backlog[i] <= backlog[i + 1];
            end
        end
        if (push && write_slot == 3'd3) begin
            backlog[3] <= word;
        end
    end

    assign output_request = scores_pending | stage_valid | result_valid;

endmodule
