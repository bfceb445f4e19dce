// ============================================================================
// pps_top_ingress.sv : payload input, lane choice and in-flight tracking
// ============================================================================

module pps_top_ingress (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         reset,
  input  logic         reset_fast,
  input  logic         enable,

  input  logic         pl_valid,
  output logic         pl_ready,
  input  logic [127:0] pl_data,
  input  logic [10:0]  pl_slot,
  input  logic         pl_first,
  input  logic         pl_last,
  input  logic [3:0]   pl_bytes,
  input  logic         pl_flow_new,
  input  logic         pl_flow_end,

  output logic [3:0]   dispatch_valid,
  output logic [127:0] dispatch_data,
  output logic [10:0]  dispatch_slot,
  output logic         dispatch_first,
  output logic         dispatch_last,
  output logic [3:0]   dispatch_bytes,
  output logic         dispatch_flow_new,
  output logic         dispatch_flow_end,
  input  logic [3:0]   lane_ready,
  input  logic [3:0]   lane_done,
  input  logic [3:0][pps_pkg::MARKS_BITS-1:0] marks_passed,

  output logic         beat_accepted,
  output logic [3:0]   retired,
  output logic [3:0]   lane_holds,
  output logic [7:0]   inflight_total,
  output logic         busy,
  output logic         active
);

  localparam int BEAT_BITS  = 147;
  localparam int DEPTH      = 4;
  localparam int FLIGHT     = 48;
  localparam int FLOWS      = 8;

  // ---------------------------------------------------------------- pin capture
  // On the free clock, so that a beat opens the root gate.
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat;
  logic                 beat_first;
  logic                 beat_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pl_valid & pl_ready & !reset_fast;
    end
  end

  always_ff @(posedge clk) begin
    if (pl_valid & pl_ready) begin
      beat <= {pl_flow_end, pl_flow_new, pl_bytes, pl_last, pl_first, pl_slot, pl_data};
    end
  end

  assign beat_first = beat[139];
  assign beat_last  = beat[140];

  // ---------------------------------------------------------------- packet state
  logic packet_open;
  logic packet_open_next;

  always_comb begin
    packet_open_next = packet_open;
    if (beat_valid) begin
      packet_open_next = beat_first ? !beat_last : packet_open & !beat_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      packet_open <= 1'b0;
    end else if (beat_valid) begin
      packet_open <= packet_open_next;
    end
  end

  // ---------------------------------------------------------------- queue
  logic [BEAT_BITS-1:0] queue [DEPTH];
  logic [2:0]           queue_count;
  logic [2:0]           queue_after;
  logic [2:0]           write_index;
  logic                 pop;

  assign write_index = queue_count - {2'b00, pop};
  assign queue_after = write_index + {2'b00, beat_valid};

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (beat_valid && write_index == 3'(i)) begin
        queue[i] <= beat;
      end else if (pop && i < DEPTH - 1) begin
        queue[i] <= queue[(i + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      queue_count <= 3'd0;
    end else if (beat_valid | pop) begin
      queue_count <= queue_after;
    end
  end

  // ---------------------------------------------------------------- ready
  // pl_ready stays on the free clock beside the pin registers. A beat may
  // still land in the pin register at this edge while pl_ready is high, so
  // room is counted for that beat and the next one. With enable low
  // inside a packet, pl_ready is raised only every other cycle, because the
  // beat that could arrive at this edge might be the packet's last.
  logic room;

  assign room = ({1'b0, queue_after} + {3'b000, pl_ready} + 4'd1) <= 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (reset | reset_fast) begin
      pl_ready <= 1'b0;
    end else begin
      pl_ready <= room & (enable | (packet_open_next & !pl_ready));
    end
  end

  // ---------------------------------------------------------------- head
  logic [127:0] head_data;
  logic [10:0]  head_slot;
  logic         head_first;
  logic         head_last;
  logic [3:0]   head_bytes;
  logic         head_flow_new;
  logic         head_flow_end;
  logic         head_valid;

  assign {head_flow_end, head_flow_new, head_bytes, head_last, head_first, head_slot, head_data} = queue[0];
  assign head_valid = queue_count != 3'd0;

  // ---------------------------------------------------------------- flows in flight
  // Each lane keeps a table of the flows that have packets in flight, with
  // a packet count each, and a FIFO that names the flow of every packet in
  // flight in dispatch order. A retiring packet takes one from its flow's
  // count, and the flow leaves the table when its count reaches 0.
  logic [10:0]      flow_slot    [4][FLOWS];
  logic [FLOWS-1:0] flow_valid   [4];
  logic [FLOWS-1:0][5:0] flow_packets [4];
  logic [FLOWS-1:0] flow_match   [4];
  logic [2:0]       packet_flow  [4][FLIGHT];
  logic [5:0]       flight_write [4];
  logic [5:0]       flight_read  [4];
  logic [5:0]       flight_count [4];
  logic [5:0]       done_pending [4];
  logic [5:0]       marker_pending [4];
  logic [5:0]       flow_count   [4];
  logic [1:0]       recency      [4];
  logic [3:0]       found;
  logic [3:0]       retire;
  logic [3:0]       push;
  logic [2:0]       match_index  [4];
  logic [2:0]       free_index   [4];
  logic [2:0]       retire_flow  [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      match_index[n] = 3'd0;
      free_index[n]  = 3'd0;
      for (int f = FLOWS - 1; f >= 0; f--) begin
        flow_match[n][f] = flow_valid[n][f] & (flow_slot[n][f] == head_slot);
        if (flow_match[n][f]) begin
          match_index[n] = 3'(f);
        end
        if (!flow_valid[n][f]) begin
          free_index[n] = 3'(f);
        end
      end
      found[n]       = |flow_match[n];
      retire[n]      = (done_pending[n] != 6'd0) & (marker_pending[n] != 6'd0);
      retire_flow[n] = packet_flow[n][flight_read[n]];
    end
  end

  // ---------------------------------------------------------------- lane done
  // The lanes' done pins are captured on the free clock, so that they open
  // the root gate from a register near it rather than across the die.
  logic [3:0] done_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_seen <= 4'd0;
    end else begin
      done_seen <= lane_done;
    end
  end

  // ---------------------------------------------------------------- counters
  // The late dispatch decision only selects among counts prepared from the
  // registers, which keeps the adders off the lookup path.
  function automatic logic [5:0] step(logic [5:0] count, logic up, logic down);
    logic [5:0] count_up;
    logic [5:0] count_down;
    count_up   = count + 6'd1;
    count_down = count - 6'd1;
    case ({up, down})
      2'b10:   return count_up;
      2'b01:   return count_down;
      default: return count;
    endcase
  endfunction

  // ---------------------------------------------------------------- lane descriptors
  // A lane holds the descriptors of 32 packets until each is done. The top
  // counts a packet from its dispatch to the done that it sees, which is
  // never fewer than the lane holds, and sends no new packet to a full lane.
  localparam int LANE_PACKETS = 32;

  logic [3:0] lane_full;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lane_full[n] = (flight_count[n] - done_pending[n]) >= 6'(LANE_PACKETS);
    end
  end

  // ---------------------------------------------------------------- lane choice
  logic [1:0] found_lane;
  logic [1:0] least_lane;
  logic [1:0] packet_lane;
  logic [1:0] chosen;
  logic       chosen_ok;

  always_comb begin
    found_lane = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (found[n]) begin
        found_lane = 2'(n);
      end
    end

    // A new flow goes to the lane with the fewest flows in flight, then the
    // one that started a packet longest ago. Counting packets instead let
    // 8 equal flows drift to three on one lane, which then kept them in
    // flight and held the input.
    least_lane = 2'd0;
    for (int n = 1; n < 4; n++) begin
      if ({flow_count[n], ~recency[n]} < {flow_count[least_lane], ~recency[least_lane]}) begin
        least_lane = 2'(n);
      end
    end

    if (!head_first) begin
      chosen = packet_lane;
    end else if (|found) begin
      chosen = found_lane;
    end else begin
      chosen = least_lane;
    end

    chosen_ok = lane_ready[chosen]
              & (!head_first | ((flight_count[chosen] != 6'(FLIGHT)) & !lane_full[chosen]
                                & ((|found) | (flow_count[chosen] != 6'(FLOWS)))));
  end

  assign pop = head_valid & chosen_ok & !reset;

  always_ff @(posedge gated_clk) begin
    if (pop & head_first) begin
      packet_lane <= chosen;
    end
  end

  // ---------------------------------------------------------------- flight bookkeeping
  logic [FLOWS-1:0] flow_add   [4];
  logic [FLOWS-1:0] flow_take  [4];
  logic [FLOWS-1:0] flow_leave [4];
  logic [3:0]       flow_joins;
  logic [3:0]       flow_leaves;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      push[n]       = pop & head_first & (chosen == 2'(n));
      flow_joins[n] = push[n] & !found[n];
      for (int f = 0; f < FLOWS; f++) begin
        flow_add[n][f]   = push[n] & (found[n] ? match_index[n] == 3'(f) : free_index[n] == 3'(f));
        flow_take[n][f]  = retire[n] & (retire_flow[n] == 3'(f));
        flow_leave[n][f] = flow_take[n][f] & !flow_add[n][f] & (flow_packets[n][f] == 6'd1);
      end
      flow_leaves[n] = |flow_leave[n];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (push[n]) begin
        packet_flow[n][flight_write[n]] <= found[n] ? match_index[n] : free_index[n];
      end
      for (int f = 0; f < FLOWS; f++) begin
        if (flow_joins[n] && free_index[n] == 3'(f)) begin
          flow_slot[n][f] <= head_slot;
        end
      end
    end
  end

  // ---------------------------------------------------------------- flows and recency
  // Recency ranks the lanes by their last packet start, 0 the latest, and
  // always holds the four ranks once each.
  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (reset) begin
        flow_valid[n] <= '0;
        flow_count[n] <= 6'd0;
        recency[n]    <= 2'(n);
      end else begin
        for (int f = 0; f < FLOWS; f++) begin
          if (flow_joins[n] && free_index[n] == 3'(f)) begin
            flow_valid[n][f]   <= 1'b1;
            flow_packets[n][f] <= 6'd1;
          end else begin
            if (flow_leave[n][f]) begin
              flow_valid[n][f] <= 1'b0;
            end
            if (flow_add[n][f] | flow_take[n][f]) begin
              flow_packets[n][f] <= step(flow_packets[n][f], flow_add[n][f], flow_take[n][f]);
            end
          end
        end
        if (flow_joins[n] | flow_leaves[n]) begin
          flow_count[n] <= step(flow_count[n], flow_joins[n], flow_leaves[n]);
        end
        if (pop && head_first && chosen == 2'(n)) begin
          recency[n] <= 2'd0;
        end else if (pop && head_first && recency[n] < recency[chosen]) begin
          recency[n] <= recency[n] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (reset) begin
        flight_write[n]   <= 6'd0;
        flight_read[n]    <= 6'd0;
        flight_count[n]   <= 6'd0;
        done_pending[n]   <= 6'd0;
        marker_pending[n] <= 6'd0;
      end else begin
        if (push[n]) begin
          flight_write[n] <= (flight_write[n] == 6'(FLIGHT - 1)) ? 6'd0 : flight_write[n] + 6'd1;
        end
        if (retire[n]) begin
          flight_read[n] <= (flight_read[n] == 6'(FLIGHT - 1)) ? 6'd0 : flight_read[n] + 6'd1;
        end
        if (push[n] | retire[n]) begin
          flight_count[n] <= step(flight_count[n], push[n], retire[n]);
        end
        if (done_seen[n] | retire[n]) begin
          done_pending[n] <= step(done_pending[n], done_seen[n], retire[n]);
        end
        if ((marks_passed[n] != '0) | retire[n]) begin
          marker_pending[n] <= marker_pending[n] + 6'(marks_passed[n]) - 6'(retire[n]);
        end
      end
    end
  end

  // ---------------------------------------------------------------- dispatch register
  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (reset) begin
        dispatch_valid[n] <= 1'b0;
      end else begin
        dispatch_valid[n] <= pop & (chosen == 2'(n));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      dispatch_data     <= head_data;
      dispatch_slot     <= head_slot;
      dispatch_first    <= head_first;
      dispatch_last     <= head_last;
      dispatch_bytes    <= head_bytes;
      dispatch_flow_new <= head_flow_new;
      dispatch_flow_end <= head_flow_end;
    end
  end

  // ---------------------------------------------------------------- status
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      retired        <= 4'd0;
      lane_holds     <= 4'd0;
      inflight_total <= 8'd0;
      busy           <= 1'b0;
    end else begin
      retired        <= retire;
      for (int n = 0; n < 4; n++) begin
        lane_holds[n] <= flight_count[n] != 6'd0;
      end
      inflight_total <= 8'(flight_count[0]) + 8'(flight_count[1]) + 8'(flight_count[2]) + 8'(flight_count[3]);
      busy           <= beat_valid | head_valid | packet_open | (|dispatch_valid);
    end
  end

  assign beat_accepted = beat_valid;

  // ---------------------------------------------------------------- clock gate enable
  // The status registers count as work until they have followed the state
  // that they report, so the gate closes only once they have settled.
  logic in_flight;

  always_comb begin
    in_flight = 1'b0;
    for (int n = 0; n < 4; n++) begin
      in_flight = in_flight | (flight_count[n] != 6'd0);
    end
  end

  assign active = beat_valid | head_valid | packet_open | (|dispatch_valid) | in_flight
                | (|done_seen) | (|retired) | busy;

endmodule
