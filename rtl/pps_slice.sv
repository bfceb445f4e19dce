// ============================================================================
// pps_slice.sv : four-lane payload parser slice top
// ============================================================================

module pps_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         pl_valid,
  output logic         pl_ready,
  input  logic [127:0] pl_data,
  input  logic [10:0]  pl_slot,
  input  logic         pl_first,
  input  logic         pl_last,
  input  logic [3:0]   pl_bytes,
  input  logic         pl_flow_new,
  input  logic         pl_flow_end,

  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [63:0]  rs_data,

  input  logic         rg_req,
  output logic         rg_ack,
  input  logic         rg_we,
  input  logic [11:0]  rg_addr,
  input  logic [31:0]  rg_wdata,
  output logic [31:0]  rg_rdata,
  output logic         rg_err,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  // ---------------------------------------------------------------- resets
  logic       reset_fast;
  logic [3:0] lane_rst_n;
  logic       ctx_rst_n;
  logic       ingress_reset;
  logic       egress_reset;
  logic       regs_reset;
  logic       reg_reset_fast;
  logic       reg_reset_seen;

  pps_top_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .reset_fast     (reset_fast),
    .lane_rst_n     (lane_rst_n),
    .ctx_rst_n      (ctx_rst_n),
    .ingress_reset  (ingress_reset),
    .egress_reset   (egress_reset),
    .regs_reset     (regs_reset),
    .reg_reset_fast (reg_reset_fast),
    .reg_reset_seen (reg_reset_seen)
  );

  // ---------------------------------------------------------------- root clock gate
  // Ingress, feeds, egress and register block run on the gated clock. The
  // pin registers of incoming valid, request and status signals, the reset
  // tree and the ready outputs stay on clk. The gate is held open while any
  // reset copy is asserted, so that every unit sees its own copy.
  logic       test_enable;
  logic       reset_active;
  logic       ingress_active;
  logic       egress_active;
  logic       regs_active;
  logic [3:0] lane_in_valid;
  logic       clock_enable;
  logic       gated_clk;

  assign test_enable  = scan_en | test_mode;
  assign reset_active = reset_fast | ingress_reset | egress_reset | regs_reset
                      | !(&lane_rst_n) | !ctx_rst_n;
  assign clock_enable = reset_active | ingress_active | egress_active | regs_active | (|lane_in_valid);

  pps_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------- ingress
  logic         enable;
  logic [3:0]   dispatch_valid;
  logic [127:0] dispatch_data;
  logic [10:0]  dispatch_slot;
  logic         dispatch_first;
  logic         dispatch_last;
  logic [3:0]   dispatch_bytes;
  logic         dispatch_flow_new;
  logic         dispatch_flow_end;
  logic [3:0]   lane_ready;
  logic [3:0]   lane_done;
  logic [3:0][pps_pkg::MARKS_BITS-1:0] marks_passed;
  logic         beat_accepted;
  logic [3:0]   retired;
  logic [3:0]   lane_holds;
  logic [7:0]   inflight_total;
  logic         ingress_busy;

  pps_top_ingress u_ingress (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .reset             (ingress_reset),
    .reset_fast        (reset_fast),
    .enable            (enable),
    .pl_valid          (pl_valid),
    .pl_ready          (pl_ready),
    .pl_data           (pl_data),
    .pl_slot           (pl_slot),
    .pl_first          (pl_first),
    .pl_last           (pl_last),
    .pl_bytes          (pl_bytes),
    .pl_flow_new       (pl_flow_new),
    .pl_flow_end       (pl_flow_end),
    .dispatch_valid    (dispatch_valid),
    .dispatch_data     (dispatch_data),
    .dispatch_slot     (dispatch_slot),
    .dispatch_first    (dispatch_first),
    .dispatch_last     (dispatch_last),
    .dispatch_bytes    (dispatch_bytes),
    .dispatch_flow_new (dispatch_flow_new),
    .dispatch_flow_end (dispatch_flow_end),
    .lane_ready        (lane_ready),
    .lane_done         (lane_done),
    .marks_passed      (marks_passed),
    .beat_accepted     (beat_accepted),
    .retired           (retired),
    .lane_holds        (lane_holds),
    .inflight_total    (inflight_total),
    .busy              (ingress_busy),
    .active            (ingress_active)
  );

  // ---------------------------------------------------------------- lane feeds
  logic [3:0]          lane_in_ready;
  logic [3:0][127:0]   lane_in_data;
  logic [3:0][10:0]    lane_in_slot;
  logic [3:0]          lane_in_first;
  logic [3:0]          lane_in_last;
  logic [3:0][3:0]     lane_in_bytes;
  logic [3:0]          lane_in_flow_new;
  logic [3:0]          lane_in_flow_end;
  logic [3:0]          lane_done_valid;

  pps_top_feed u_feed0 (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .rst_n             (lane_rst_n[0]),
    .dispatch_valid    (dispatch_valid[0]),
    .dispatch_data     (dispatch_data),
    .dispatch_slot     (dispatch_slot),
    .dispatch_first    (dispatch_first),
    .dispatch_last     (dispatch_last),
    .dispatch_bytes    (dispatch_bytes),
    .dispatch_flow_new (dispatch_flow_new),
    .dispatch_flow_end (dispatch_flow_end),
    .lane_ready        (lane_ready[0]),
    .lane_done         (lane_done[0]),
    .in_valid          (lane_in_valid[0]),
    .in_data           (lane_in_data[0]),
    .in_slot           (lane_in_slot[0]),
    .in_first          (lane_in_first[0]),
    .in_last           (lane_in_last[0]),
    .in_bytes          (lane_in_bytes[0]),
    .in_flow_new       (lane_in_flow_new[0]),
    .in_flow_end       (lane_in_flow_end[0]),
    .in_ready          (lane_in_ready[0]),
    .done_valid        (lane_done_valid[0])
  );

  pps_top_feed u_feed1 (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .rst_n             (lane_rst_n[1]),
    .dispatch_valid    (dispatch_valid[1]),
    .dispatch_data     (dispatch_data),
    .dispatch_slot     (dispatch_slot),
    .dispatch_first    (dispatch_first),
    .dispatch_last     (dispatch_last),
    .dispatch_bytes    (dispatch_bytes),
    .dispatch_flow_new (dispatch_flow_new),
    .dispatch_flow_end (dispatch_flow_end),
    .lane_ready        (lane_ready[1]),
    .lane_done         (lane_done[1]),
    .in_valid          (lane_in_valid[1]),
    .in_data           (lane_in_data[1]),
    .in_slot           (lane_in_slot[1]),
    .in_first          (lane_in_first[1]),
    .in_last           (lane_in_last[1]),
    .in_bytes          (lane_in_bytes[1]),
    .in_flow_new       (lane_in_flow_new[1]),
    .in_flow_end       (lane_in_flow_end[1]),
    .in_ready          (lane_in_ready[1]),
    .done_valid        (lane_done_valid[1])
  );

  pps_top_feed u_feed2 (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .rst_n             (lane_rst_n[2]),
    .dispatch_valid    (dispatch_valid[2]),
    .dispatch_data     (dispatch_data),
    .dispatch_slot     (dispatch_slot),
    .dispatch_first    (dispatch_first),
    .dispatch_last     (dispatch_last),
    .dispatch_bytes    (dispatch_bytes),
    .dispatch_flow_new (dispatch_flow_new),
    .dispatch_flow_end (dispatch_flow_end),
    .lane_ready        (lane_ready[2]),
    .lane_done         (lane_done[2]),
    .in_valid          (lane_in_valid[2]),
    .in_data           (lane_in_data[2]),
    .in_slot           (lane_in_slot[2]),
    .in_first          (lane_in_first[2]),
    .in_last           (lane_in_last[2]),
    .in_bytes          (lane_in_bytes[2]),
    .in_flow_new       (lane_in_flow_new[2]),
    .in_flow_end       (lane_in_flow_end[2]),
    .in_ready          (lane_in_ready[2]),
    .done_valid        (lane_done_valid[2])
  );

  pps_top_feed u_feed3 (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .rst_n             (lane_rst_n[3]),
    .dispatch_valid    (dispatch_valid[3]),
    .dispatch_data     (dispatch_data),
    .dispatch_slot     (dispatch_slot),
    .dispatch_first    (dispatch_first),
    .dispatch_last     (dispatch_last),
    .dispatch_bytes    (dispatch_bytes),
    .dispatch_flow_new (dispatch_flow_new),
    .dispatch_flow_end (dispatch_flow_end),
    .lane_ready        (lane_ready[3]),
    .lane_done         (lane_done[3]),
    .in_valid          (lane_in_valid[3]),
    .in_data           (lane_in_data[3]),
    .in_slot           (lane_in_slot[3]),
    .in_first          (lane_in_first[3]),
    .in_last           (lane_in_last[3]),
    .in_bytes          (lane_in_bytes[3]),
    .in_flow_new       (lane_in_flow_new[3]),
    .in_flow_end       (lane_in_flow_end[3]),
    .in_ready          (lane_in_ready[3]),
    .done_valid        (lane_done_valid[3])
  );

  // ---------------------------------------------------------------- lanes
  logic [3:0]          lane_idle;
  logic [3:0]          lane_event_valid;
  logic [3:0]          lane_event_ready;
  logic [3:0][63:0]    lane_event_data;
  logic [3:0]          ctx_req_valid;
  logic [3:0]          ctx_req_write;
  logic [3:0][10:0]    ctx_req_slot;
  logic [3:0][127:0]   ctx_req_data;
  logic [3:0]          ctx_rsp_valid;
  logic [3:0]          ctx_rsp_write;
  logic [3:0][127:0]   ctx_rsp_data;
  logic                cfg_valid;
  logic                cfg_write;
  logic [11:0]         cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [3:0][31:0]    lane_cfg_rdata;

  pps_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .idle          (lane_idle[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .in_valid      (lane_in_valid[0]),
    .in_ready      (lane_in_ready[0]),
    .in_data       (lane_in_data[0]),
    .in_slot       (lane_in_slot[0]),
    .in_first      (lane_in_first[0]),
    .in_last       (lane_in_last[0]),
    .in_bytes      (lane_in_bytes[0]),
    .in_flow_new   (lane_in_flow_new[0]),
    .in_flow_end   (lane_in_flow_end[0]),
    .done_valid    (lane_done_valid[0]),
    .event_valid   (lane_event_valid[0]),
    .event_ready   (lane_event_ready[0]),
    .event_data    (lane_event_data[0]),
    .ctx_req_valid (ctx_req_valid[0]),
    .ctx_req_write (ctx_req_write[0]),
    .ctx_req_slot  (ctx_req_slot[0]),
    .ctx_req_data  (ctx_req_data[0]),
    .ctx_rsp_valid (ctx_rsp_valid[0]),
    .ctx_rsp_write (ctx_rsp_write[0]),
    .ctx_rsp_data  (ctx_rsp_data[0]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (lane_cfg_rdata[0])
  );

  pps_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .idle          (lane_idle[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .in_valid      (lane_in_valid[1]),
    .in_ready      (lane_in_ready[1]),
    .in_data       (lane_in_data[1]),
    .in_slot       (lane_in_slot[1]),
    .in_first      (lane_in_first[1]),
    .in_last       (lane_in_last[1]),
    .in_bytes      (lane_in_bytes[1]),
    .in_flow_new   (lane_in_flow_new[1]),
    .in_flow_end   (lane_in_flow_end[1]),
    .done_valid    (lane_done_valid[1]),
    .event_valid   (lane_event_valid[1]),
    .event_ready   (lane_event_ready[1]),
    .event_data    (lane_event_data[1]),
    .ctx_req_valid (ctx_req_valid[1]),
    .ctx_req_write (ctx_req_write[1]),
    .ctx_req_slot  (ctx_req_slot[1]),
    .ctx_req_data  (ctx_req_data[1]),
    .ctx_rsp_valid (ctx_rsp_valid[1]),
    .ctx_rsp_write (ctx_rsp_write[1]),
    .ctx_rsp_data  (ctx_rsp_data[1]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (lane_cfg_rdata[1])
  );

  pps_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .idle          (lane_idle[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .in_valid      (lane_in_valid[2]),
    .in_ready      (lane_in_ready[2]),
    .in_data       (lane_in_data[2]),
    .in_slot       (lane_in_slot[2]),
    .in_first      (lane_in_first[2]),
    .in_last       (lane_in_last[2]),
    .in_bytes      (lane_in_bytes[2]),
    .in_flow_new   (lane_in_flow_new[2]),
    .in_flow_end   (lane_in_flow_end[2]),
    .done_valid    (lane_done_valid[2]),
    .event_valid   (lane_event_valid[2]),
    .event_ready   (lane_event_ready[2]),
    .event_data    (lane_event_data[2]),
    .ctx_req_valid (ctx_req_valid[2]),
    .ctx_req_write (ctx_req_write[2]),
    .ctx_req_slot  (ctx_req_slot[2]),
    .ctx_req_data  (ctx_req_data[2]),
    .ctx_rsp_valid (ctx_rsp_valid[2]),
    .ctx_rsp_write (ctx_rsp_write[2]),
    .ctx_rsp_data  (ctx_rsp_data[2]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (lane_cfg_rdata[2])
  );

  pps_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .idle          (lane_idle[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .in_valid      (lane_in_valid[3]),
    .in_ready      (lane_in_ready[3]),
    .in_data       (lane_in_data[3]),
    .in_slot       (lane_in_slot[3]),
    .in_first      (lane_in_first[3]),
    .in_last       (lane_in_last[3]),
    .in_bytes      (lane_in_bytes[3]),
    .in_flow_new   (lane_in_flow_new[3]),
    .in_flow_end   (lane_in_flow_end[3]),
    .done_valid    (lane_done_valid[3]),
    .event_valid   (lane_event_valid[3]),
    .event_ready   (lane_event_ready[3]),
    .event_data    (lane_event_data[3]),
    .ctx_req_valid (ctx_req_valid[3]),
    .ctx_req_write (ctx_req_write[3]),
    .ctx_req_slot  (ctx_req_slot[3]),
    .ctx_req_data  (ctx_req_data[3]),
    .ctx_rsp_valid (ctx_rsp_valid[3]),
    .ctx_rsp_write (ctx_rsp_write[3]),
    .ctx_rsp_data  (ctx_rsp_data[3]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (lane_cfg_rdata[3])
  );

  // ---------------------------------------------------------------- context partition
  logic ctx_idle;

  pps_ctx u_ctx (
    .clk              (clk),
    .rst_n            (ctx_rst_n),
    .idle             (ctx_idle),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .ctx0_req_valid (ctx_req_valid[0]),
    .ctx0_req_write (ctx_req_write[0]),
    .ctx0_req_slot  (ctx_req_slot[0]),
    .ctx0_req_data  (ctx_req_data[0]),
    .ctx0_rsp_valid (ctx_rsp_valid[0]),
    .ctx0_rsp_write (ctx_rsp_write[0]),
    .ctx0_rsp_data  (ctx_rsp_data[0]),
    .ctx1_req_valid (ctx_req_valid[1]),
    .ctx1_req_write (ctx_req_write[1]),
    .ctx1_req_slot  (ctx_req_slot[1]),
    .ctx1_req_data  (ctx_req_data[1]),
    .ctx1_rsp_valid (ctx_rsp_valid[1]),
    .ctx1_rsp_write (ctx_rsp_write[1]),
    .ctx1_rsp_data  (ctx_rsp_data[1]),
    .ctx2_req_valid (ctx_req_valid[2]),
    .ctx2_req_write (ctx_req_write[2]),
    .ctx2_req_slot  (ctx_req_slot[2]),
    .ctx2_req_data  (ctx_req_data[2]),
    .ctx2_rsp_valid (ctx_rsp_valid[2]),
    .ctx2_rsp_write (ctx_rsp_write[2]),
    .ctx2_rsp_data  (ctx_rsp_data[2]),
    .ctx3_req_valid (ctx_req_valid[3]),
    .ctx3_req_write (ctx_req_write[3]),
    .ctx3_req_slot  (ctx_req_slot[3]),
    .ctx3_req_data  (ctx_req_data[3]),
    .ctx3_rsp_valid (ctx_rsp_valid[3]),
    .ctx3_rsp_write (ctx_rsp_write[3]),
    .ctx3_rsp_data  (ctx_rsp_data[3])
  );

  // ---------------------------------------------------------------- egress
  logic event_sent;
  logic egress_busy;

  pps_top_egress u_egress (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .reset         (egress_reset),
    .reset_fast    (reset_fast),
    .test_enable   (test_enable),
    .event_valid   (lane_event_valid),
    .event_ready   (lane_event_ready),
    .event_data    (lane_event_data),
    .rs_valid      (rs_valid),
    .rs_ready      (rs_ready),
    .rs_data       (rs_data),
    .marks_passed  (marks_passed),
    .event_sent    (event_sent),
    .busy          (egress_busy),
    .active        (egress_active)
  );

  // ---------------------------------------------------------------- register port
  logic        request;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_wdata;
  logic        acknowledge;
  logic [31:0] result_data;
  logic        result_error;

  pps_top_regport u_regport (
    .reg_clk      (reg_clk),
    .reset        (reg_reset_fast),
    .rg_req       (rg_req),
    .rg_ack       (rg_ack),
    .rg_we        (rg_we),
    .rg_addr      (rg_addr),
    .rg_wdata     (rg_wdata),
    .rg_rdata     (rg_rdata),
    .rg_err       (rg_err),
    .request      (request),
    .hold_write   (hold_write),
    .hold_address (hold_address),
    .hold_wdata   (hold_wdata),
    .acknowledge  (acknowledge),
    .result_data  (result_data),
    .result_error (result_error)
  );

  pps_top_regs u_regs (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .reset          (regs_reset),
    .reset_fast     (reset_fast),
    .port_reset     (reg_reset_seen),
    .request        (request),
    .hold_write     (hold_write),
    .hold_address   (hold_address),
    .hold_wdata     (hold_wdata),
    .acknowledge    (acknowledge),
    .result_data    (result_data),
    .result_error   (result_error),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (lane_cfg_rdata[0]),
    .enable         (enable),
    .beat_accepted  (beat_accepted),
    .retired        (retired),
    .event_sent     (event_sent),
    .lane_holds     (lane_holds),
    .inflight_total (inflight_total),
    .ingress_busy   (ingress_busy),
    .egress_busy    (egress_busy),
    .lane_idle      (lane_idle),
    .ctx_idle       (ctx_idle),
    .active         (regs_active)
  );

  // ---------------------------------------------------------------- scan
  // The top's own chains are stitched after placement, so their outputs are
  // tied low here and their inputs stay unread. Only lane 0 answers table reads.
  logic scan_unused;
  logic cfg_rdata_unused;

  assign scan_unused      = ^scan_in[24:20];
  assign cfg_rdata_unused = ^lane_cfg_rdata[3:1];
  assign scan_out[24:20]  = 5'd0;

endmodule
