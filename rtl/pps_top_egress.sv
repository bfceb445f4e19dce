// ============================================================================
// pps_top_egress.sv : event skid buffers and round-robin result merge
// ============================================================================

module pps_top_egress (
  input  logic            clk,
  input  logic            gated_clk,
  input  logic            reset,
  input  logic            reset_fast,
  input  logic            test_enable,

  input  logic [3:0]      event_valid,
  output logic [3:0]      event_ready,
  input  logic [3:0][63:0] event_data,

  output logic            rs_valid,
  input  logic            rs_ready,
  output logic [63:0]     rs_data,

  output logic [3:0][pps_pkg::MARKS_BITS-1:0] marks_passed,
  output logic            event_sent,
  output logic            busy,
  output logic            active
);

  import pps_pkg::*;

  // ---------------------------------------------------------------- lane skid buffers
  logic [63:0] skid_data  [4][2];
  logic [1:0]  skid_count [4];
  logic [3:0]  skid_clk;
  logic [1:0]  skid_after [4];
  logic [1:0]  skid_index [4];
  logic [3:0]  skid_push;
  logic [3:0]  skid_pop;
  logic [3:0]  head_event;
  logic [3:0]  head_marker;
  logic [3:0][MARKS_BITS-1:0] head_marks;
  logic [3:0]  grant;

  // An item carries the packet-end markers that the lane sent ahead of it.
  // They are counted in the item's first cycle at the head of its skid
  // buffer, once every event ahead of them has left it, and the field is
  // then cleared. An item of markers alone leaves at once.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      head_marker[n] = (skid_count[n] != 2'd0) & (skid_data[n][0][EV_TYPE_LSB +: 2] == EV_MARKER);
      head_event[n]  = (skid_count[n] != 2'd0) & !head_marker[n];
      head_marks[n]  = (skid_count[n] != 2'd0) ? skid_data[n][0][EV_MARKS_LSB +: MARKS_BITS] : '0;
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      skid_push[n]   = event_valid[n] & event_ready[n];
      skid_pop[n]    = head_marker[n] | grant[n];
      skid_index[n]  = skid_count[n] - {1'b0, skid_pop[n]};
      skid_after[n]  = skid_index[n] + {1'b0, skid_push[n]};
    end
  end

  // Each lane's skid buffer has a gate of its own beside that lane's event
  // pins. A lane shows an event for one cycle only, so its event_valid must
  // open the gate at once. Taken through the root gate, that path crossed
  // the die and missed setup by 85 ps after the clock tree.
  for (genvar n = 0; n < 4; n++) begin : g_skid
    logic [63:0] data [2];
    logic [1:0]  count;

    pps_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (event_valid[n] | (count != 2'd0) | reset),
      .test_enable (test_enable),
      .gated_clk   (skid_clk[n])
    );

    always_ff @(posedge skid_clk[n]) begin
      for (int i = 0; i < 2; i++) begin
        if (skid_push[n] && skid_index[n] == 2'(i)) begin
          data[i] <= event_data[n];
        end else if (skid_pop[n] && i == 0) begin
          data[0] <= data[1];
        end else if (count != 2'd0 && i == 0) begin
          data[0][EV_MARKS_LSB +: MARKS_BITS] <= '0;
        end
      end
    end

    always_ff @(posedge skid_clk[n]) begin
      if (reset) begin
        count <= 2'd0;
      end else if (skid_push[n] | skid_pop[n]) begin
        count <= skid_after[n];
      end
    end

    assign skid_data[n][0] = data[0];
    assign skid_data[n][1] = data[1];
    assign skid_count[n]   = count;
  end

  // event_ready leaves reset at 0 and must rise with no event to open the
  // gate, so it runs on the free clock.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (reset) begin
        event_ready[n] <= 1'b0;
      end else begin
        event_ready[n] <= !reset_fast & (skid_after[n] <= 2'd1);
      end
    end
  end

  // ---------------------------------------------------------------- merge
  logic [1:0]  pointer;
  logic        out_room;
  logic [63:0] merged;
  logic        merge_valid;

  always_comb begin
    grant = 4'd0;
    merge_valid = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!merge_valid && out_room && head_event[2'(pointer + 2'(k))]) begin
        grant[2'(pointer + 2'(k))] = 1'b1;
        merge_valid = 1'b1;
      end
    end

    merged = 64'd0;
    for (int n = 0; n < 4; n++) begin
      if (grant[n]) begin
        merged = merged | skid_data[n][0];
        merged[EV_LANE_LSB +: 2] = 2'(n);
        merged[EV_MARKS_LSB +: MARKS_BITS] = '0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pointer <= 2'd0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (grant[n]) begin
          pointer <= 2'(n + 1);
        end
      end
    end
  end

  // ---------------------------------------------------------------- result output
  // rs_data is the head of a two-entry queue. A merge only needs the second
  // entry free, so rs_ready reaches the queue's own registers and no further.
  logic [63:0] out_data [2];
  logic [1:0]  out_count;
  logic [1:0]  out_index;
  logic [1:0]  out_after;
  logic        out_pop;

  assign out_room  = out_count != 2'd2;
  assign out_pop   = rs_valid & rs_ready;
  assign out_index = out_count - {1'b0, out_pop};
  assign out_after = out_index + {1'b0, merge_valid};

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (merge_valid && out_index == 2'(i)) begin
        out_data[i] <= merged;
      end else if (out_pop && i == 0) begin
        out_data[0] <= out_data[1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset | reset_fast) begin
      out_count <= 2'd0;
      rs_valid  <= 1'b0;
    end else if (merge_valid | out_pop) begin
      out_count <= out_after;
      rs_valid  <= out_after != 2'd0;
    end
  end

  assign rs_data = out_data[0];

  // ---------------------------------------------------------------- status
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      marks_passed  <= '0;
      event_sent    <= 1'b0;
      busy          <= 1'b0;
    end else begin
      marks_passed  <= head_marks;
      event_sent    <= out_pop;
      busy          <= (out_count != 2'd0) | (skid_count[0] != 2'd0) | (skid_count[1] != 2'd0)
                     | (skid_count[2] != 2'd0) | (skid_count[3] != 2'd0);
    end
  end

  // ---------------------------------------------------------------- clock gate enable
  // An event opens the root gate one cycle after its skid buffer took it.
  assign active = (skid_count[0] != 2'd0) | (skid_count[1] != 2'd0)
                | (skid_count[2] != 2'd0) | (skid_count[3] != 2'd0) | (out_count != 2'd0)
                | (|marks_passed) | event_sent | busy;

endmodule
