module pid_regs #(
  parameter int DENSE_COLUMNS = 20
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [12:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_quiesce,

  output logic        bus_write,
  output logic [12:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata_ingest0,
  input  logic [31:0] bus_rdata_ingest1,
  input  logic [31:0] bus_rdata_hit_store,
  input  logic [31:0] bus_rdata_binner,
  input  logic [31:0] bus_rdata_dense,
  input  logic [31:0] bus_rdata_output,

  output logic        ram_request,
  output logic        ram_write,
  input  logic        ram_done_hit_store,
  input  logic [31:0] ram_rdata_hit_store,
  input  logic        ram_done_gather,
  input  logic [31:0] ram_rdata_gather,

  output logic        hold_admission,
  input  logic        pipeline_idle,
  input  logic [1:0]  cut_busy,
  input  logic        result_taken,

  output logic        ingest_request,
  output logic        gather_request,
  output logic        dense_request,
  output logic        output_request
);

  // clk_reg side

  typedef enum logic [1:0] {
    PORT_DRAIN,
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  port_state_t port_state;
  logic        request;
  logic        held_write;
  logic [12:0] held_address;
  logic [31:0] held_wdata;
  logic        low_seen;
  logic        port_accept;
  logic        core_busy;
  logic        core_done;
  logic        busy_synced;
  logic        done_synced;
  logic [31:0] read_data;

  // this synchronizer has no reset, so that after a clk_reg reset it still
  // shows whether the core side is finishing an access that the reset cut off
  pid_sync #(.WIDTH(2), .RESET(0)) u_ack_sync (
    .clock   (reg_clk),
    .reset_n (1'b1),
    .d       ({core_busy, core_done}),
    .q       ({busy_synced, done_synced})
  );

  // a request still high from before a reset is not taken as new, but one
  // that was low at any edge during the reset is
  always_ff @(posedge reg_clk) begin
    low_seen <= port_state == PORT_DRAIN && (low_seen || !reg_req);
  end

  assign port_accept = port_state == PORT_IDLE && reg_req && !busy_synced && !done_synced;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_state <= PORT_DRAIN;
      request    <= 1'b0;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      case (port_state)
        PORT_DRAIN: begin
          if (!reg_req || low_seen) begin
            port_state <= PORT_IDLE;
          end
        end
        PORT_IDLE: begin
          if (port_accept) begin
            request    <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (done_synced) begin
            request    <= 1'b0;
            reg_ack    <= 1'b1;
            reg_rdata  <= read_data;
            port_state <= PORT_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // request fields
  // held without reset, so a clk_reg reset never changes them under the core
  always_ff @(posedge reg_clk) begin
    if (port_accept) begin
      held_write   <= reg_write;
      held_address <= reg_addr;
      held_wdata   <= reg_wdata;
    end
  end

  // clk_core side

  logic request_synced;

  pid_sync #(.WIDTH(1), .RESET(1)) u_request_sync (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .d       (request),
    .q       (request_synced)
  );

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_WAKE,
    CORE_READY,
    CORE_SETTLE,
    CORE_CUT,
    CORE_RAM,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        wake_second;
  logic        engaged;
  logic        access_write;

  // address decode
  logic is_id;
  logic is_window;
  logic is_cut;
  logic is_scale_dense;
  logic is_scale_output;
  logic is_overflow;
  logic is_results;
  logic is_rbound;
  logic is_tbound;
  logic is_hit_store;
  logic is_weight;
  logic needs_idle;
  logic cut_link_busy;

  assign is_id           = bus_address == 13'h0000;
  assign is_window       = bus_address == 13'h0001;
  assign is_cut          = bus_address[12:1] == 12'h001;
  assign is_scale_dense  = bus_address[12:1] == 12'h002;
  assign is_scale_output = bus_address == 13'h0006;
  assign is_overflow     = bus_address[12:1] == 12'h004;
  assign is_results      = bus_address == 13'h000B;
  assign is_rbound       = bus_address >= 13'h0010 && bus_address <= 13'h0030;
  assign is_tbound       = bus_address >= 13'h0040 && bus_address <= 13'h0048;
  assign is_hit_store    = bus_address[12:9] == 4'b0100;
  assign is_weight       = bus_address[12];

  assign needs_idle = is_hit_store
                    | is_weight
                    | access_write & (is_window | is_scale_dense | is_scale_output | is_rbound | is_tbound);

  assign cut_link_busy = cut_busy[bus_address[0]];

  // region clock requests
  assign ingest_request = engaged & (is_window | is_cut | is_overflow | is_rbound | is_tbound | is_hit_store);
  assign gather_request = engaged & is_weight;
  assign dense_request  = engaged & is_scale_dense;
  assign output_request = engaged & is_scale_output;

  // admission stays held until the request falls, which is after reg_ack has
  // risen, so that no track is admitted between the access and its acknowledge
  assign hold_admission = core_busy & needs_idle;

  // local registers
  logic [15:0] results_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      results_count <= '0;
    end else if (result_taken) begin
      results_count <= results_count + 16'd1;
    end
  end

  logic [31:0] identity;
  logic [31:0] local_rdata;
  logic [31:0] register_rdata;
  logic        ram_done;
  logic [31:0] ram_rdata;

  assign identity = {16'h5049, 8'h01, 8'(DENSE_COLUMNS)};

  always_comb begin
    local_rdata = '0;
    if (is_id) begin
      local_rdata = identity;
    end
    if (is_results) begin
      local_rdata = {16'h0000, results_count};
    end
  end

  assign register_rdata = local_rdata
                        | bus_rdata_ingest0
                        | bus_rdata_ingest1
                        | bus_rdata_hit_store
                        | (is_rbound | is_tbound ? bus_rdata_binner : 32'd0)
                        | bus_rdata_dense
                        | bus_rdata_output;

  assign ram_done  = is_weight ? ram_done_gather : ram_done_hit_store;
  assign ram_rdata = is_weight ? ram_rdata_gather : ram_rdata_hit_store;

  logic ready_go;
  logic ram_access;

  assign ready_go   = !(needs_idle && !pipeline_idle) && !(access_write && is_cut && cut_link_busy);
  assign ram_access = is_weight | is_hit_store & ~access_write;

  // access sequence
  // nothing is taken or completed while core_quiesce is high, so the reset
  // that follows never cuts off an acknowledge or a strobe
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state   <= CORE_IDLE;
      wake_second  <= 1'b0;
      engaged      <= 1'b0;
      core_busy    <= 1'b0;
      core_done    <= 1'b0;
      bus_write    <= 1'b0;
      ram_request  <= 1'b0;
      access_write <= 1'b0;
      bus_address  <= '0;
      bus_wdata    <= '0;
    end else if (!core_quiesce) begin
      bus_write <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_synced) begin
            access_write <= held_write;
            bus_address  <= held_address;
            bus_wdata    <= held_wdata;
            engaged      <= 1'b1;
            core_busy    <= 1'b1;
            wake_second  <= 1'b0;
            core_state   <= CORE_WAKE;
          end
        end
        CORE_WAKE: begin
          wake_second <= 1'b1;
          if (wake_second) begin
            core_state <= CORE_READY;
          end
        end
        CORE_READY: begin
          if (ready_go) begin
            if (ram_access) begin
              ram_request <= 1'b1;
              core_state  <= CORE_RAM;
            end else if (access_write && is_cut) begin
              bus_write  <= 1'b1;
              core_state <= CORE_SETTLE;
            end else begin
              bus_write  <= access_write & ~is_hit_store;
              engaged    <= 1'b0;
              core_done  <= 1'b1;
              core_state <= CORE_DONE;
            end
          end
        end
        CORE_SETTLE: begin
          core_state <= CORE_CUT;
        end
        CORE_CUT: begin
          if (!cut_link_busy) begin
            engaged    <= 1'b0;
            core_done  <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        CORE_RAM: begin
          if (ram_done) begin
            ram_request <= 1'b0;
            engaged     <= 1'b0;
            core_done   <= 1'b1;
            core_state  <= CORE_DONE;
          end
        end
        default: begin
          if (!request_synced) begin
            core_busy  <= 1'b0;
            core_done  <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // read data
  // not reset, so that an acknowledge caught just before a clk_core reset
  // still carries its data across
  always_ff @(posedge core_clk) begin
    if (!core_quiesce && core_state == CORE_READY && ready_go && !ram_access) begin
      read_data <= access_write ? '0 : register_rdata;
    end
    if (!core_quiesce && core_state == CORE_RAM && ram_done) begin
      read_data <= access_write ? '0 : ram_rdata;
    end
  end

  assign ram_write = access_write;

endmodule
