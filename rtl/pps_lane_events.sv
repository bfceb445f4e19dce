// ============================================================================
// pps_lane_events.sv : event queue, event register file and output stage
// ============================================================================

module pps_lane_events (
  input  logic                 clk,
  input  logic                 reset_n,

  // scan core outputs
  input  logic [1:0]           scan_event_valid,
  input  logic [63:0]          scan_event_data [2],
  input  logic                 end_valid,

  // issue limit
  output logic                 event_room,
  output logic                 busy,

  // event port
  output logic                 event_valid,
  output logic [63:0]          event_data,
  input  logic                 event_ready
);

  import pps_pkg::*;

  // One queue word holds the events that the scan core gives in one cycle,
  // after the packet-end markers that came before them:
  //   63:60  packet-end markers ahead of the events, 0 to 15
  //   59:58  event valid, index 1 and 0
  //   57:47  slot
  //   46:22  event 0 bits 48:24 (token, state, offset)
  //   21:11  event 1 bits 48:38 (token, state)
  //   10:9   event 1 offset bits 1:0, since both events lie in one scan beat
  //          and share offset bits 13:2
  //   8:0    0
  // The event type is not stored: a state of 63 marks an unexpected token.
  //
  // A packet-end marker is not written as a word of its own. It waits here
  // and goes with the next word of events, whose first item carries it to
  // the top. A word of markers alone is written only when 15 wait and a 16th
  // comes, or when nothing else is on its way to the event port. A marker
  // therefore takes an event port cycle of its own only in such a word, and
  // events written after the word wait for that cycle.
  localparam int WORDS       = 128;
  localparam int FIELD_LSB   = EV_OFFSET_LSB;
  localparam int FIELD_BITS  = EV_SLOT_LSB - EV_OFFSET_LSB;

  // A beat gives at most one queue word, SCAN_LATENCY cycles after it is
  // issued. Issue stops while the words of every beat that may still be in
  // flight would not fit. That is SCAN_LATENCY + 3 beats (pipeline, pack
  // register and the room flag's own delay) and two more in reserve, in case
  // the scan core counts its latency from another edge. A word of markers
  // alone is either one beat's word or written to an empty queue.
  localparam int RESERVE = SCAN_LATENCY + 6;

  // ---------------------------------------------------------------- pack
  logic                  pack_valid;
  logic [63:0]           pack_word;
  logic [10:0]           pack_slot;
  logic                  pack_events;
  logic                  pack_marks;
  logic [MARKS_BITS-1:0] marks_waiting;
  logic                  path_busy;

  assign pack_slot   = scan_event_valid[0] ? scan_event_data[0][EV_SLOT_LSB +: SLOT_BITS]
                                           : scan_event_data[1][EV_SLOT_LSB +: SLOT_BITS];
  assign pack_events = scan_event_valid != 2'b00;
  assign pack_marks  = !pack_events
                    && (((marks_waiting != '0) && !path_busy) || (end_valid && (&marks_waiting)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pack_valid    <= 1'b0;
      marks_waiting <= '0;
    end
    else begin
      pack_valid <= pack_events || pack_marks;
      if (pack_events || pack_marks) begin
        marks_waiting <= MARKS_BITS'(end_valid);
      end
      else if (end_valid) begin
        marks_waiting <= marks_waiting + 1'b1;
      end
    end
  end

  // A packet's own marker follows its last events, so it waits for the next word.
  always_ff @(posedge clk) begin
    if (pack_events || pack_marks) begin
      pack_word <= {marks_waiting, scan_event_valid, pack_slot,
                    scan_event_data[0][FIELD_LSB +: FIELD_BITS],
                    scan_event_data[1][EV_STATE_LSB +: 11],
                    scan_event_data[1][FIELD_LSB +: 2],
                    9'd0};
    end
  end

  // ---------------------------------------------------------------- event register file
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read_enable;
  logic [63:0] read_data;
  logic        word_read;
  logic [7:0]  words_held;
  logic [8:0]  words_used;

  pps_sram_2p u_event_ram (
    .clk          (clk),
    .write_enable (pack_valid),
    .write_address(write_pointer[6:0]),
    .write_data   (pack_word),
    .read_enable  (read_enable),
    .read_address (read_pointer[6:0]),
    .read_data    (read_data)
  );

  // A word read frees its place one cycle late, which keeps the read
  // decision out of this count.
  assign words_used = {1'b0, words_held} + {8'd0, pack_valid};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      word_read     <= 1'b0;
      words_held    <= '0;
      event_room    <= 1'b0;
    end
    else begin
      if (pack_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      word_read  <= read_enable;
      words_held <= words_held + 8'(pack_valid) - 8'(word_read);
      event_room <= words_used + 9'(RESERVE) <= 9'(WORDS);
    end
  end

  // ---------------------------------------------------------------- unpack
  // The read word waits at the macro output until the unpack register is
  // free. Its items leave in order: event 0, event 1, or a marker item for a
  // word of markers alone. The first item carries the word's markers.
  logic                  held_valid;
  logic [57:9]           unpack_word;
  logic [MARKS_BITS-1:0] unpack_marks;
  logic [2:0]            unpack_left;
  logic [2:0]            unpack_pick;
  logic [2:0]            unpack_after;
  logic                  unpack_load;
  logic                  take;
  logic [8:0]            unused_read;

  assign unused_read = read_data[8:0];

  always_comb begin
    unpack_pick = 3'b000;
    if (unpack_left[0]) begin
      unpack_pick = 3'b001;
    end
    else if (unpack_left[1]) begin
      unpack_pick = 3'b010;
    end
    else if (unpack_left[2]) begin
      unpack_pick = 3'b100;
    end
  end

  assign unpack_after = unpack_left & ~(take ? unpack_pick : 3'b000);
  assign unpack_load  = held_valid && (unpack_after == 3'b000);
  assign read_enable  = (write_pointer != read_pointer) && (!held_valid || unpack_load);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      held_valid   <= 1'b0;
      unpack_left  <= '0;
    end
    else begin
      if (read_enable) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (read_enable) begin
        held_valid <= 1'b1;
      end
      else if (unpack_load) begin
        held_valid <= 1'b0;
      end
      if (unpack_load) begin
        unpack_left <= {read_data[59:58] == 2'b00, read_data[59:58]};
      end
      else begin
        unpack_left <= unpack_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unpack_load) begin
      unpack_word <= read_data[57:9];
    end
    if (unpack_load) begin
      unpack_marks <= read_data[63:60];
    end
    else if (take) begin
      unpack_marks <= '0;
    end
  end

  // ---------------------------------------------------------------- event words
  logic [FIELD_BITS-1:0] pick_field;
  logic [1:0]            pick_type;

  // Event 1 takes offset bits 13:2 from event 0
  assign pick_field = unpack_pick[1] ? {unpack_word[21:11], unpack_word[35:24], unpack_word[10:9]}
                                     : unpack_word[46:22];

  always_comb begin
    if (unpack_pick[2]) begin
      pick_type = EV_MARKER;
    end
    else if (pick_field[EV_STATE_LSB - FIELD_LSB +: 6] == STATE_NONE) begin
      pick_type = EV_UNEXPECTED;
    end
    else begin
      pick_type = EV_TOKEN;
    end
  end

  // ---------------------------------------------------------------- output stage
  // event_ready is seen one cycle late, so each presented event is followed
  // by one idle cycle in which the pin register tells whether it was taken.
  // It is presented again if not, so no event is lost or sent twice.
  logic verdict;
  logic slot_free;
  logic retry;

  assign slot_free = (!event_valid && !verdict) || (verdict && event_ready);
  assign retry     = verdict && !event_ready;
  assign take      = slot_free && (unpack_left != 3'b000);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
      verdict     <= 1'b0;
    end
    else begin
      event_valid <= take || retry;
      verdict     <= event_valid;
    end
  end

  // Only the type, slot, token and marker fields are registered. The lane
  // field and the other low bits are always zero.
  logic [1:0]            event_type;
  logic [10:0]           event_slot;
  logic [FIELD_BITS-1:0] event_field;
  logic [MARKS_BITS-1:0] event_marks;

  always_ff @(posedge clk) begin
    if (take) begin
      event_type  <= pick_type;
      event_slot  <= unpack_word[57:47];
      event_field <= unpack_pick[2] ? '0 : pick_field;
      event_marks <= unpack_marks;
    end
  end

  always_comb begin
    event_data = '0;
    event_data[EV_TYPE_LSB +: 2]          = event_type;
    event_data[EV_SLOT_LSB +: SLOT_BITS]  = event_slot;
    event_data[FIELD_LSB +: FIELD_BITS]   = event_field;
    event_data[EV_MARKS_LSB +: MARKS_BITS] = event_marks;
  end

  assign path_busy = pack_valid || (write_pointer != read_pointer) || held_valid
                  || (unpack_left != 3'b000) || event_valid || verdict;
  assign busy      = path_busy || (marks_waiting != '0);

endmodule
