// ============================================================================
// pps_top_regs.sv : core register decoder, counters and cfg bus
// ============================================================================

module pps_top_regs (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset,
  input  logic        reset_fast,
  input  logic        port_reset,

  input  logic        request,
  input  logic        hold_write,
  input  logic [11:0] hold_address,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge,
  output logic [31:0] result_data,
  output logic        result_error,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,

  output logic        enable,
  input  logic        beat_accepted,
  input  logic [3:0]  retired,
  input  logic        event_sent,
  input  logic [3:0]  lane_holds,
  input  logic [7:0]  inflight_total,
  input  logic        ingress_busy,
  input  logic        egress_busy,
  input  logic [3:0]  lane_idle,
  input  logic        ctx_idle,
  output logic        active
);

  import pps_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE_READ
  } state_t;

  logic hold;

  assign hold = reset | reset_fast;

  // ---------------------------------------------------------------- request crossing
  // The synchronizers run on the free clock, so that a request opens the
  // root gate. The request level is undefined until the port's own reset has
  // acted, so no access starts while that reset is seen, and the gate stays
  // open to clear acknowledge, which has no reset, from the low request.
  logic        request_sync;
  logic        settled;
  logic        port_reset_sync;
  logic        start;
  state_t      state;
  logic        aborted;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;

  pps_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  pps_sync u_sync_port_reset (
    .clk (clk),
    .d   (port_reset),
    .q   (port_reset_sync)
  );

  assign start = (state == IDLE) & request_sync & !acknowledge & !hold & !port_reset_sync & settled;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      access_write   <= hold_write;
      access_address <= hold_address;
      access_wdata   <= hold_wdata;
    end
  end

  // ---------------------------------------------------------------- status and counters
  logic [3:0]  lane_idle_q;
  logic        ctx_idle_q;
  logic        busy;
  logic        unexpected_en;
  logic [31:0] packets;
  logic [31:0] events;
  logic [31:0] beats;

  // The partitions' idle pins change on their own clocks' work, so they are
  // captured on the free clock and hold the gate open until busy follows.
  always_ff @(posedge clk) begin
    lane_idle_q <= lane_idle;
    ctx_idle_q  <= ctx_idle;
  end

  // The partitions' idle pins stay low for a few cycles after a core reset
  // releases, and busy would then refuse a table write that waited through
  // the reset. No access starts until every partition has been seen idle.
  always_ff @(posedge clk) begin
    if (hold) begin
      settled <= 1'b0;
    end else if ((&lane_idle_q) & ctx_idle_q) begin
      settled <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= ingress_busy | egress_busy | (|lane_holds) | !(&lane_idle_q) | !ctx_idle_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      packets <= 32'd0;
    end else if (|retired) begin
      packets <= packets + 32'(retired[0]) + 32'(retired[1]) + 32'(retired[2]) + 32'(retired[3]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      events <= 32'd0;
    end else if (event_sent) begin
      events <= events + 32'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      beats <= 32'd0;
    end else if (beat_accepted) begin
      beats <= beats + 32'd1;
    end
  end

  // ---------------------------------------------------------------- decode
  logic        is_token;
  logic        is_follow;
  logic        is_state;
  logic        is_table;
  logic        is_register;
  logic        is_control;
  logic [31:0] register_value;
  logic        refused;

  always_comb begin
    is_token  = (access_address[11:7] == REG_TOKEN_BASE[11:7])
              & (access_address[1:0] != 2'd3)
              & (32'(access_address[6:2]) < TOKENS_DEFAULT);
    is_follow = (access_address[11:6] == REG_FOLLOW_BASE[11:6]) & !access_address[0];
    is_state  = (access_address[11:5] == REG_STATE_BASE[11:5]);
    is_table  = is_token | is_follow | is_state;

    is_control     = access_address == REG_CONTROL;
    is_register    = 1'b1;
    register_value = 32'd0;
    case (access_address)
      REG_ID:      register_value = ID_BASE;
      REG_CONTROL: register_value = {30'd0, unexpected_en, enable};
      REG_STATUS:  register_value = {16'd0, inflight_total, lane_holds, 3'd0, busy};
      REG_PACKETS: register_value = packets;
      REG_EVENTS:  register_value = events;
      REG_BEATS:   register_value = beats;
      default:     is_register = 1'b0;
    endcase

    if (is_table) begin
      refused = access_write & (enable | busy);
    end else if (is_register) begin
      refused = access_write & !is_control;
    end else begin
      refused = 1'b1;
    end
  end

  // ---------------------------------------------------------------- access
  // The acknowledge level has no reset. It falls whenever the request is seen
  // low, so a core reset can never cut short an acknowledge the front end is
  // still synchronizing.
  logic [1:0]  read_wait;
  logic [31:0] table_data;
  logic        finish;
  logic        issue;
  logic [31:0] finish_data;

  always_comb begin
    finish      = 1'b0;
    issue       = 1'b0;
    finish_data = 32'd0;
    if (!hold) begin
      if (state == EXECUTE) begin
        issue       = !refused & (is_table | (is_control & access_write));
        finish      = refused | access_write | !is_table;
        finish_data = (refused | access_write) ? 32'd0 : register_value;
      end else if (state == TABLE_READ) begin
        finish      = read_wait == 2'd3;
        finish_data = table_data;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hold) begin
      state <= IDLE;
    end else if (start) begin
      state <= EXECUTE;
    end else if (finish) begin
      state <= IDLE;
    end else if (state == EXECUTE) begin
      state <= TABLE_READ;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      aborted <= 1'b0;
    end else if (!request_sync) begin
      aborted <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (finish & !aborted) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (finish) begin
      result_data  <= finish_data;
      result_error <= (state == EXECUTE) & refused;
    end
  end

  // ---------------------------------------------------------------- table read wait
  always_ff @(posedge gated_clk) begin
    if (state == EXECUTE) begin
      read_wait <= 2'd0;
    end else if (state == TABLE_READ) begin
      read_wait <= read_wait + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == TABLE_READ && read_wait == 2'd2) begin
      table_data <= cfg_rdata;
    end
  end

  // ---------------------------------------------------------------- control and cfg bus
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      enable        <= 1'b0;
      unexpected_en <= 1'b0;
    end else if (issue & is_control) begin
      enable        <= access_wdata[0];
      unexpected_en <= access_wdata[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hold) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      cfg_write <= access_write;
      cfg_addr  <= access_address;
      cfg_wdata <= access_wdata;
    end
  end

  // ---------------------------------------------------------------- clock gate enable
  assign active = request_sync | port_reset_sync | acknowledge | (state != IDLE) | cfg_valid | busy
                | !(&lane_idle_q) | !ctx_idle_q;

endmodule
