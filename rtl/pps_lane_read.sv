// ============================================================================
// pps_lane_read.sv : buffer word reads issued as scan beats
// ============================================================================

module pps_lane_read (
  input  logic                 clk,
  input  logic                 reset_n,

  // buffer
  input  logic [7:0]           write_pointer,
  output logic [6:0]           read_address,
  output logic                 read_enable,
  input  logic [127:0]         read_data,

  // descriptors
  input  logic [31:0]          desc_complete,
  input  logic [31:0][6:0]     desc_end_address,
  input  logic [31:0][3:0]     desc_end_bytes,

  // issue permission
  input  logic                 start_allowed,
  input  logic [10:0]          start_slot,
  input  logic                 start_flow_end,
  input  logic                 event_room,
  output logic                 start_issue,
  output logic                 beat_issue,
  output logic                 busy,

  // scan beats
  output logic                 beat_valid,
  output logic [31:0]          beat_data,
  output logic [3:0]           beat_mask,
  output logic                 beat_first,
  output logic                 beat_last,
  output logic [10:0]          beat_slot,
  output logic [13:0]          beat_offset,
  output logic                 beat_flow_end
);

  // ---------------------------------------------------------------- fetch
  logic [7:0]  read_pointer;
  logic [4:0]  fetch_desc;
  logic [9:0]  fetch_word;
  logic        fetch_last;
  logic [3:0]  fetch_bytes;
  logic [3:0]  fetch_bytes_less;
  logic        fetch;

  assign fetch_bytes      = desc_end_bytes[fetch_desc];
  assign fetch_bytes_less = fetch_bytes - 4'd1;
  assign fetch_last       = desc_complete[fetch_desc]
                          && (read_pointer[6:0] == desc_end_address[fetch_desc]);

  // ---------------------------------------------------------------- register file output
  // The read word waits at the macro output until the word register takes it.
  logic        held_valid;
  logic        held_first;
  logic        held_last;
  logic [1:0]  held_beats;
  logic [3:0]  held_mask;
  logic [9:0]  held_word;

  // ---------------------------------------------------------------- word register
  logic [127:0] word_data;
  logic         word_valid;
  logic         word_first;
  logic         word_last;
  logic [1:0]   word_beats;
  logic [3:0]   word_mask;
  logic [9:0]   word_index;
  logic [1:0]   beat_index;

  logic         beat_opens;
  logic         beat_closes;
  logic         issue;
  logic         word_done;
  logic         word_load;

  assign beat_opens  = word_first && (beat_index == 2'd0);
  assign beat_closes = beat_index == word_beats;
  assign issue       = word_valid && event_room && (!beat_opens || start_allowed);
  assign word_done   = issue && beat_closes;
  assign word_load   = held_valid && (!word_valid || word_done);
  assign fetch       = (write_pointer != read_pointer) && (!held_valid || word_load);

  assign read_enable  = fetch;
  assign read_address = read_pointer[6:0];
  assign start_issue = issue && beat_opens;
  assign beat_issue  = issue;
  assign busy        = held_valid || word_valid || beat_valid;

  // ---------------------------------------------------------------- fetch state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      fetch_desc   <= '0;
      fetch_word   <= '0;
      held_valid   <= 1'b0;
    end
    else begin
      if (fetch) begin
        read_pointer <= read_pointer + 8'd1;
        if (fetch_last) begin
          fetch_desc <= fetch_desc + 5'd1;
          fetch_word <= '0;
        end
        else begin
          fetch_word <= fetch_word + 10'd1;
        end
      end
      if (fetch) begin
        held_valid <= 1'b1;
      end
      else if (word_load) begin
        held_valid <= 1'b0;
      end
    end
  end

  // Beats in the last word: one per started group of 4 bytes.
  always_ff @(posedge clk) begin
    if (fetch) begin
      held_first <= fetch_word == 10'd0;
      held_last  <= fetch_last;
      held_word  <= fetch_word;
      held_beats <= fetch_last ? fetch_bytes_less[3:2] : 2'd3;
      case (fetch_bytes_less[1:0])
        2'd0:    held_mask <= 4'b0001;
        2'd1:    held_mask <= 4'b0011;
        2'd2:    held_mask <= 4'b0111;
        default: held_mask <= 4'b1111;
      endcase
    end
  end

  // ---------------------------------------------------------------- word state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      beat_index <= '0;
    end
    else if (word_load) begin
      word_valid <= 1'b1;
      beat_index <= '0;
    end
    else if (word_done) begin
      word_valid <= 1'b0;
    end
    else if (issue) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word_data  <= read_data;
      word_first <= held_first;
      word_last  <= held_last;
      word_beats <= held_beats;
      word_mask  <= held_mask;
      word_index <= held_word;
    end
  end

  // ---------------------------------------------------------------- beats
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      beat_data   <= word_data[32*beat_index +: 32];
      beat_mask   <= (word_last && beat_closes) ? word_mask : 4'b1111;
      beat_first  <= beat_opens;
      beat_last   <= word_last && beat_closes;
      beat_offset <= {word_index, beat_index, 2'b00};
    end
    if (start_issue) begin
      beat_slot     <= start_slot;
      beat_flow_end <= start_flow_end;
    end
  end

endmodule
