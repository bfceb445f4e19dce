// ============================================================================
// pps_lane.sv : lane partition, shell around the scan core
// ============================================================================

module pps_lane #(
  parameter int TOKENS = pps_pkg::TOKENS_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         idle,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [10:0]  in_slot,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [3:0]   in_bytes,
  input  logic         in_flow_new,
  input  logic         in_flow_end,

  output logic         done_valid,

  output logic         event_valid,
  input  logic         event_ready,
  output logic [63:0]  event_data,

  output logic         ctx_req_valid,
  output logic         ctx_req_write,
  output logic [10:0]  ctx_req_slot,
  output logic [127:0] ctx_req_data,
  input  logic         ctx_rsp_valid,
  input  logic         ctx_rsp_write,
  input  logic [127:0] ctx_rsp_data,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  import pps_pkg::*;

  // ==========================================================================
  // Pin registers, ungated
  // ==========================================================================
  logic         reset_n;
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic [10:0]  in_slot_q;
  logic         in_first_q;
  logic         in_last_q;
  logic [3:0]   in_bytes_q;
  logic         in_flow_new_q;
  logic         in_flow_end_q;
  logic         cfg_valid_q;
  logic         cfg_write_q;
  logic [11:0]  cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic         ctx_rsp_valid_q;
  logic         ctx_rsp_write_q;
  logic [127:0] ctx_rsp_data_q;
  logic         event_ready_q;
  logic         buffer_room;
  logic         lane_active;

  pps_lane_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (reset_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_slot        (in_slot),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_bytes       (in_bytes),
    .in_flow_new    (in_flow_new),
    .in_flow_end    (in_flow_end),
    .in_valid_q     (in_valid_q),
    .in_data_q      (in_data_q),
    .in_slot_q      (in_slot_q),
    .in_first_q     (in_first_q),
    .in_last_q      (in_last_q),
    .in_bytes_q     (in_bytes_q),
    .in_flow_new_q  (in_flow_new_q),
    .in_flow_end_q  (in_flow_end_q),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_valid_q    (cfg_valid_q),
    .cfg_write_q    (cfg_write_q),
    .cfg_addr_q     (cfg_addr_q),
    .cfg_wdata_q    (cfg_wdata_q),
    .ctx_rsp_valid  (ctx_rsp_valid),
    .ctx_rsp_write  (ctx_rsp_write),
    .ctx_rsp_data   (ctx_rsp_data),
    .ctx_rsp_valid_q(ctx_rsp_valid_q),
    .ctx_rsp_write_q(ctx_rsp_write_q),
    .ctx_rsp_data_q (ctx_rsp_data_q),
    .event_ready    (event_ready),
    .event_ready_q  (event_ready_q),
    .buffer_room    (buffer_room),
    .lane_active    (lane_active),
    .in_ready       (in_ready),
    .idle           (idle)
  );

  // ==========================================================================
  // Root clock gate
  // ==========================================================================
  // The pin strobes and the reset copy open the gate, because their
  // registers sit on the ungated clock.
  logic gated_clk;
  logic read_busy;
  logic context_busy;
  logic events_busy;
  logic scan_busy;

  assign lane_active = read_busy || context_busy || events_busy
                    || in_valid_q || cfg_valid_q || ctx_rsp_valid_q;

  pps_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (lane_active || scan_busy || !reset_n),
    .test_enable(scan_en | test_mode),
    .gated_clk  (gated_clk)
  );

  assign scan_out = '0;

  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;

  // ==========================================================================
  // Payload buffer
  // ==========================================================================
  logic         read_enable;
  logic [6:0]   read_address;
  logic [127:0] read_data;
  logic [7:0]   write_pointer;
  logic [5:0]   desc_write;
  logic [31:0][10:0] desc_slot;
  logic [31:0]  desc_flow_new;
  logic [31:0]  desc_flow_end;
  logic [31:0]  desc_complete;
  logic [31:0][6:0] desc_end_address;
  logic [31:0][3:0] desc_end_bytes;

  pps_lane_buffer u_buffer (
    .clk             (gated_clk),
    .reset_n         (reset_n),
    .in_valid        (in_valid_q),
    .in_data         (in_data_q),
    .in_slot         (in_slot_q),
    .in_first        (in_first_q),
    .in_last         (in_last_q),
    .in_bytes        (in_bytes_q),
    .in_flow_new     (in_flow_new_q),
    .in_flow_end     (in_flow_end_q),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .write_pointer   (write_pointer),
    .buffer_room     (buffer_room),
    .desc_write      (desc_write),
    .desc_slot       (desc_slot),
    .desc_flow_new   (desc_flow_new),
    .desc_flow_end   (desc_flow_end),
    .desc_complete   (desc_complete),
    .desc_end_address(desc_end_address),
    .desc_end_bytes  (desc_end_bytes)
  );

  // ==========================================================================
  // Beat issue
  // ==========================================================================
  logic         start_allowed;
  logic [10:0]  start_slot;
  logic         start_flow_end;
  logic         start_issue;
  logic         beat_issue;
  logic         event_room;
  logic         beat_valid;
  logic [31:0]  beat_data;
  logic [3:0]   beat_mask;
  logic         beat_first;
  logic         beat_last;
  logic [10:0]  beat_slot;
  logic [13:0]  beat_offset;
  logic         beat_flow_end;
  logic         beat_carry;
  logic [127:0] beat_context;

  pps_lane_read u_read (
    .clk             (gated_clk),
    .reset_n         (reset_n),
    .write_pointer   (write_pointer),
    .read_address    (read_address),
    .read_enable     (read_enable),
    .read_data       (read_data),
    .desc_complete   (desc_complete),
    .desc_end_address(desc_end_address),
    .desc_end_bytes  (desc_end_bytes),
    .start_allowed   (start_allowed),
    .start_slot      (start_slot),
    .start_flow_end  (start_flow_end),
    .event_room      (event_room),
    .start_issue     (start_issue),
    .beat_issue      (beat_issue),
    .busy            (read_busy),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_mask       (beat_mask),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_slot       (beat_slot),
    .beat_offset     (beat_offset),
    .beat_flow_end   (beat_flow_end)
  );

  // The scan core keeps its clock for a few cycles after the last beat or
  // table access, so that its own pipeline registers settle. This does not
  // hold idle low.
  localparam int DRAIN_CYCLES = SCAN_LATENCY + 2;

  logic [3:0] drain_count;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      drain_count <= '0;
    end
    else if (beat_issue || cfg_valid_q) begin
      drain_count <= 4'(DRAIN_CYCLES);
    end
    else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  assign scan_busy = drain_count != 4'd0;

  // ==========================================================================
  // Scan core
  // ==========================================================================
  logic         table_write;
  logic [11:0]  table_addr;
  logic [31:0]  table_wdata;
  logic [31:0]  table_read_data;
  logic         table_owned;
  logic [1:0]   scan_event_valid;
  logic [63:0]  scan_event_data [2];
  logic         end_valid;
  logic [10:0]  end_slot;
  logic         end_flow_end;
  logic [127:0] end_context;

  pps_lane_scan #(
    .TOKENS       (TOKENS)
  ) u_scan (
    .clk          (gated_clk),
    .rst_n        (reset_n),
    .cfg_write    (table_write),
    .cfg_addr     (table_addr),
    .cfg_wdata    (table_wdata),
    .cfg_read_data(table_read_data),
    .cfg_owned    (table_owned),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_mask    (beat_mask),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_slot    (beat_slot),
    .beat_offset  (beat_offset),
    .beat_flow_end(beat_flow_end),
    .beat_carry   (beat_carry),
    .beat_context (beat_context),
    .event_valid  (scan_event_valid),
    .event_data   (scan_event_data),
    .end_valid    (end_valid),
    .end_slot     (end_slot),
    .end_flow_end (end_flow_end),
    .end_context  (end_context)
  );

  // ==========================================================================
  // Context unit
  // ==========================================================================
  pps_lane_context u_context (
    .clk           (gated_clk),
    .reset_n       (reset_n),
    .desc_write    (desc_write),
    .desc_slot     (desc_slot),
    .desc_flow_new (desc_flow_new),
    .desc_flow_end (desc_flow_end),
    .start_allowed (start_allowed),
    .start_slot    (start_slot),
    .start_flow_end(start_flow_end),
    .start_issue   (start_issue),
    .beat_carry    (beat_carry),
    .beat_context  (beat_context),
    .end_valid     (end_valid),
    .end_slot      (end_slot),
    .end_flow_end  (end_flow_end),
    .end_context   (end_context),
    .ctx_req_valid (ctx_req_valid),
    .ctx_req_write (ctx_req_write),
    .ctx_req_slot  (ctx_req_slot),
    .ctx_req_data  (ctx_req_data),
    .ctx_rsp_valid (ctx_rsp_valid_q),
    .ctx_rsp_write (ctx_rsp_write_q),
    .ctx_rsp_data  (ctx_rsp_data_q),
    .done_valid    (done_valid),
    .busy          (context_busy)
  );

  // ==========================================================================
  // Events
  // ==========================================================================
  pps_lane_events u_events (
    .clk             (gated_clk),
    .reset_n         (reset_n),
    .scan_event_valid(scan_event_valid),
    .scan_event_data (scan_event_data),
    .end_valid       (end_valid),
    .event_room      (event_room),
    .busy            (events_busy),
    .event_valid     (event_valid),
    .event_data      (event_data),
    .event_ready     (event_ready_q)
  );

  // ==========================================================================
  // Table port
  // ==========================================================================
  pps_lane_config u_config (
    .clk            (gated_clk),
    .cfg_valid      (cfg_valid_q),
    .cfg_write      (cfg_write_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_wdata      (cfg_wdata_q),
    .cfg_rdata      (cfg_rdata),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_read_data(table_read_data),
    .table_owned    (table_owned)
  );

endmodule
