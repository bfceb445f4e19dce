// ============================================================================
// pps_ctx_queue.sv : context request port, pin register and queue
// ============================================================================

module pps_ctx_queue (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         reset,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [10:0]  req_slot,
  input  logic [127:0] req_data,

  output logic         head_valid,
  output logic         head_write,
  output logic [10:0]  head_slot,
  output logic [127:0] head_data,
  input  logic         head_granted,

  output logic         busy
);

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------
  // Kept on the free-running clock so that a request can open the root gate.
  logic         in_valid;
  logic         in_write;
  logic [10:0]  in_slot;
  logic [127:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      in_write <= req_write;
      in_slot  <= req_slot;
      in_data  <= req_data;
    end
  end

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------
  logic         entry_write [4];
  logic [10:0]  entry_slot  [4];
  logic [127:0] entry_data  [4];
  logic [1:0]   write_pointer;
  logic [3:0]   read_select;
  logic [2:0]   count;
  logic         empty;
  logic         push;
  logic         pop;

  // An empty queue passes the pin register straight to the arbiters, which
  // keeps the uncontended load at five cycles.
  assign push = in_valid && !(empty && head_granted);
  assign pop  = head_granted && !empty;

  // The read pointer is one-hot, and empty has a register of its own beside
  // the count, because both select every head bit.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_select   <= 4'b0001;
      count         <= 3'd0;
      empty         <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_select <= {read_select[2:0], read_select[3]};
      end
      if (push && !pop) begin
        count <= count + 3'd1;
        empty <= 1'b0;
      end else if (pop && !push) begin
        count <= count - 3'd1;
        empty <= (count == 3'd1);
      end
    end
  end

  // The free entry at the write pointer takes every arriving request, so its
  // enable does not wait for the grant. Only the pointer depends on push.
  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      entry_write[write_pointer] <= in_write;
      entry_slot[write_pointer]  <= in_slot;
      entry_data[write_pointer]  <= in_data;
    end
  end

  // The lane's four credits keep a request from arriving while all four
  // entries are full. The check starts after the first reset, so that a
  // power-up from an unknown or random state does not trip it on counts
  // that no reset has cleared yet.
  logic checking = 1'b0;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  queue_overflow : assert property (@(posedge gated_clk) disable iff (reset !== 1'b0 || !checking)
                                    !(in_valid && count == 3'd4));

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  always_comb begin
    head_write = empty & in_write;
    head_slot  = {11{empty}} & in_slot;
    head_data  = {128{empty}} & in_data;
    for (int entry = 0; entry < 4; entry++) begin
      head_write = head_write | (!empty & read_select[entry] & entry_write[entry]);
      head_slot  = head_slot  | ({11{!empty & read_select[entry]}} & entry_slot[entry]);
      head_data  = head_data  | ({128{!empty & read_select[entry]}} & entry_data[entry]);
    end
  end

  assign head_valid = in_valid || !empty;

  assign busy = head_valid;

endmodule
