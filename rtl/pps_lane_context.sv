// ============================================================================
// pps_lane_context.sv : per-packet context choice, saves, loads and done
// ============================================================================

module pps_lane_context (
  input  logic                 clk,
  input  logic                 reset_n,

  // descriptors
  input  logic [5:0]           desc_write,
  input  logic [31:0][10:0]    desc_slot,
  input  logic [31:0]          desc_flow_new,
  input  logic [31:0]          desc_flow_end,

  // packet starts
  output logic                 start_allowed,
  output logic [10:0]          start_slot,
  output logic                 start_flow_end,
  input  logic                 start_issue,
  output logic                 beat_carry,
  output logic [127:0]         beat_context,

  // packet ends
  input  logic                 end_valid,
  input  logic [10:0]          end_slot,
  input  logic                 end_flow_end,
  input  logic [127:0]         end_context,

  // context port
  output logic                 ctx_req_valid,
  output logic                 ctx_req_write,
  output logic [10:0]          ctx_req_slot,
  output logic [127:0]         ctx_req_data,
  input  logic                 ctx_rsp_valid,
  input  logic                 ctx_rsp_write,
  input  logic [127:0]         ctx_rsp_data,

  output logic                 done_valid,
  output logic                 busy
);

  import pps_pkg::*;

  localparam int COPIES     = 3;
  localparam int SAVES_OUT  = 3;

  localparam logic [127:0] INITIAL_CONTEXT = 128'(GAP_NONE) << CTX_GAP_LSB;

  // ---------------------------------------------------------------- packet pointers
  // Descriptors from desc_end to desc_start have started and not yet ended,
  // those from desc_done to desc_end have ended and wait for done.
  logic [5:0] desc_start;
  logic [5:0] desc_end;
  logic [5:0] desc_done;

  logic save_new;
  logic save_issue;
  logic save_ack;

  // ---------------------------------------------------------------- copy store
  // Every context saved and not yet acknowledged, kept in a ring in save
  // order. A copy is live while no later save of its slot exists. No copy is
  // used after its acknowledge, because the flow may then have run on another
  // lane, and a load returns the newer word.
  logic [COPIES-1:0][10:0]  copy_slot;
  logic [COPIES-1:0][127:0] copy_context;
  logic [COPIES-1:0]        copy_live;
  logic [COPIES-1:0]        copy_held;
  logic [COPIES-1:0]        copy_sent;
  logic [1:0]               copy_alloc;
  logic [1:0]               copy_issue;
  logic [1:0]               copy_ack;
  logic [2:0]               saves_out;

  always_comb begin
    saves_out = '0;
    for (int e = 0; e < COPIES; e++) begin
      saves_out = saves_out + 3'(copy_held[e] && copy_sent[e]);
    end
  end

  function automatic logic [1:0] ring_next(logic [1:0] index);
    return (index == 2'(COPIES - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // ---------------------------------------------------------------- candidate
  // The next packet to start and its slot comparisons are registered one
  // cycle ahead, so that the choice below is a few gates deep. A descriptor
  // is seen one cycle after it is written.
  logic [5:0]        start_next;
  logic [10:0]       next_slot;
  logic [10:0]       previous_after;
  logic [COPIES-1:0][10:0] copy_slot_after;

  logic              candidate_present;
  logic [10:0]       candidate_slot;
  logic              candidate_new;
  logic              candidate_flow_end;
  logic [31:0]       slot_equal;
  logic [COPIES-1:0] copy_equal;
  logic              previous_equal;

  logic              previous_valid;
  logic [10:0]       previous_slot;
  logic              previous_flow_end;

  assign start_next     = desc_start + 6'(start_issue);
  assign next_slot      = desc_slot[start_next[4:0]];
  assign previous_after = start_issue ? candidate_slot : previous_slot;

  always_comb begin
    for (int e = 0; e < COPIES; e++) begin
      copy_slot_after[e] = (save_new && copy_alloc == 2'(e)) ? end_slot : copy_slot[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_present <= 1'b0;
    end
    else begin
      candidate_present <= start_next != desc_write;
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot     <= next_slot;
    candidate_new      <= desc_flow_new[start_next[4:0]];
    candidate_flow_end <= desc_flow_end[start_next[4:0]];
    previous_equal     <= previous_after == next_slot;
    for (int i = 0; i < 32; i++) begin
      slot_equal[i] <= desc_slot[i] == next_slot;
    end
    for (int e = 0; e < COPIES; e++) begin
      copy_equal[e] <= copy_slot_after[e] == next_slot;
    end
  end

  assign start_slot     = candidate_slot;
  assign start_flow_end = candidate_flow_end;

  // ---------------------------------------------------------------- hazards
  logic [31:0] desc_started;
  logic [31:0] hazard;
  logic [31:0] hazard_left;
  logic [31:0] ending_onehot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_started <= '0;
    end
    else begin
      for (int i = 0; i < 32; i++) begin
        if (start_issue && desc_start[4:0] == 5'(i)) begin
          desc_started[i] <= 1'b1;
        end
        else if (end_valid && desc_end[4:0] == 5'(i)) begin
          desc_started[i] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      hazard[i]        = desc_started[i] && slot_equal[i];
      ending_onehot[i] = end_valid && (desc_end[4:0] == 5'(i));
    end
    hazard_left = hazard & ~ending_onehot;
  end

  logic [COPIES-1:0] copy_match;
  logic [127:0]      copy_found;

  always_comb begin
    copy_found = '0;
    for (int e = 0; e < COPIES; e++) begin
      copy_match[e] = copy_held[e] && copy_live[e] && copy_equal[e];
      copy_found    = copy_found | ({128{copy_match[e]}} & copy_context[e]);
    end
  end

  // ---------------------------------------------------------------- choice
  logic ctx_ready;
  logic load_busy;

  logic choose;
  logic choose_carry;
  logic choose_bypass;
  logic choose_copy;
  logic choose_load;
  logic choose_ready;
  logic load_request;

  // The newest earlier packet of the same slot that is still in the scan
  // core hands its end context over directly in the cycle it ends.
  assign choose        = candidate_present && !ctx_ready && !load_busy;
  // The lane's own state is carried over only while the previous packet is
  // still in the scan core or its save is unacknowledged. After the
  // acknowledge the flow may have run on another lane, so it is loaded.
  assign choose_carry  = !candidate_new && previous_valid && !previous_flow_end && previous_equal
                      && ((hazard != '0) || (copy_match != '0));
  assign choose_bypass = !candidate_new && !choose_carry && !end_flow_end
                      && (hazard_left == '0) && ((hazard & ending_onehot) != '0);
  assign choose_copy   = !candidate_new && !choose_carry && (hazard == '0) && (copy_match != '0);
  assign choose_load   = !candidate_new && !choose_carry && (hazard == '0) && (copy_match == '0);
  assign choose_ready  = candidate_new || choose_carry || choose_bypass || choose_copy;
  assign load_request  = choose && choose_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctx_ready         <= 1'b0;
      load_busy         <= 1'b0;
      previous_valid    <= 1'b0;
    end
    else begin
      if (start_issue) begin
        ctx_ready      <= 1'b0;
        previous_valid <= 1'b1;
      end
      else if (choose && choose_ready) begin
        ctx_ready <= 1'b1;
      end
      else if (load_busy && ctx_rsp_valid && !ctx_rsp_write) begin
        ctx_ready <= 1'b1;
      end

      if (load_request) begin
        load_busy <= 1'b1;
      end
      else if (ctx_rsp_valid && !ctx_rsp_write) begin
        load_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_issue) begin
      previous_slot     <= candidate_slot;
      previous_flow_end <= start_flow_end;
    end
  end

  // ---------------------------------------------------------------- context-load mux
  always_ff @(posedge clk) begin
    if (choose) begin
      beat_carry <= !candidate_new && choose_carry;
    end
    if (choose && candidate_new) begin
      beat_context <= INITIAL_CONTEXT;
    end
    else if (choose && choose_bypass) begin
      beat_context <= end_context;
    end
    else if (choose && choose_copy) begin
      beat_context <= copy_found;
    end
    else if (load_busy && ctx_rsp_valid && !ctx_rsp_write) begin
      beat_context <= ctx_rsp_data;
    end
  end

  // A packet starts only if every packet then in the scan core can still
  // place its save in the copy store. Copies held plus packets in the scan
  // core are counted in one register to keep this off the beat issue path.
  logic [2:0] copies_claimed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copies_claimed <= '0;
    end
    else begin
      copies_claimed <= copies_claimed + 3'(start_issue)
                      - 3'(end_valid && end_flow_end) - 3'(save_ack);
    end
  end

  assign start_allowed = ctx_ready && (copies_claimed < 3'(COPIES));

  // ---------------------------------------------------------------- packet ends
  logic         issue_waiting;
  logic [10:0]  issue_slot;
  logic [127:0] issue_context;

  always_comb begin
    issue_waiting = 1'b0;
    issue_slot    = '0;
    issue_context = '0;
    for (int e = 0; e < COPIES; e++) begin
      if (copy_issue == 2'(e)) begin
        issue_waiting = copy_held[e] && !copy_sent[e];
        issue_slot    = copy_slot[e];
        issue_context = copy_context[e];
      end
    end
  end

  assign save_new   = end_valid && !end_flow_end;
  assign save_issue = !load_request && issue_waiting && (saves_out < 3'(SAVES_OUT));
  // A response that no request is waiting for (one from before a reset of
  // this lane) is dropped, so the copy ring and the done count stay aligned.
  assign save_ack   = ctx_rsp_valid && ctx_rsp_write && (saves_out != 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_start <= '0;
      desc_end   <= '0;
      copy_alloc <= '0;
      copy_issue <= '0;
      copy_ack   <= '0;
      copy_held  <= '0;
      copy_sent  <= '0;
      copy_live  <= '0;
    end
    else begin
      if (start_issue) begin
        desc_start <= desc_start + 6'd1;
      end
      if (end_valid) begin
        desc_end <= desc_end + 6'd1;
      end
      if (save_ack) begin
        copy_ack            <= ring_next(copy_ack);
        copy_held[copy_ack] <= 1'b0;
      end
      if (save_issue) begin
        copy_issue            <= ring_next(copy_issue);
        copy_sent[copy_issue] <= 1'b1;
      end
      if (save_new) begin
        copy_alloc <= ring_next(copy_alloc);
        for (int e = 0; e < COPIES; e++) begin
          if (copy_slot[e] == end_slot) begin
            copy_live[e] <= 1'b0;
          end
        end
        copy_live[copy_alloc] <= 1'b1;
        copy_held[copy_alloc] <= 1'b1;
        copy_sent[copy_alloc] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (save_new) begin
      copy_slot[copy_alloc]    <= end_slot;
      copy_context[copy_alloc] <= end_context;
    end
  end

  // ---------------------------------------------------------------- requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctx_req_valid <= 1'b0;
    end
    else begin
      ctx_req_valid <= load_request || save_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      ctx_req_write <= 1'b0;
      ctx_req_slot  <= candidate_slot;
    end
    else if (save_issue) begin
      ctx_req_write <= 1'b1;
      ctx_req_slot  <= issue_slot;
      ctx_req_data  <= issue_context;
    end
  end

  // ---------------------------------------------------------------- done
  // Saves are acknowledged in packet order, so each packet that saved takes
  // the oldest acknowledge not yet used.
  logic [2:0] acks_unused;
  logic       done_now;

  assign done_now = (desc_done != desc_end)
                 && (desc_flow_end[desc_done[4:0]] || acks_unused != 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_done   <= '0;
      acks_unused <= '0;
      done_valid  <= 1'b0;
    end
    else begin
      done_valid <= done_now;
      if (done_now) begin
        desc_done <= desc_done + 6'd1;
      end
      acks_unused <= acks_unused + 3'(save_ack)
                   - 3'(done_now && !desc_flow_end[desc_done[4:0]]);
    end
  end

  assign busy = (desc_write != desc_done) || (copy_held != '0) || load_busy
             || ctx_req_valid || done_valid;

endmodule
