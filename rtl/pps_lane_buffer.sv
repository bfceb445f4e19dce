// ============================================================================
// pps_lane_buffer.sv : payload buffer and packet descriptor FIFO
// ============================================================================

module pps_lane_buffer (
  input  logic                 clk,
  input  logic                 reset_n,

  // beats from the pin registers
  input  logic                 in_valid,
  input  logic [127:0]         in_data,
  input  logic [10:0]          in_slot,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [3:0]           in_bytes,
  input  logic                 in_flow_new,
  input  logic                 in_flow_end,

  // word reads
  input  logic                 read_enable,
  input  logic [6:0]           read_address,
  output logic [127:0]         read_data,
  output logic [7:0]           write_pointer,
  output logic                 buffer_room,

  // descriptors
  output logic [5:0]           desc_write,
  output logic [31:0][10:0]    desc_slot,
  output logic [31:0]          desc_flow_new,
  output logic [31:0]          desc_flow_end,
  output logic [31:0]          desc_complete,
  output logic [31:0][6:0]     desc_end_address,
  output logic [31:0][3:0]     desc_end_bytes
);

  // Words that the top may still send after in_ready falls, plus the beat
  // held in the pin register, must fit in what is left.
  localparam int WORDS      = 128;
  localparam int ROOM_WORDS = 12;

  // ---------------------------------------------------------------- storage
  pps_sram_2p u_buffer_lo (
    .clk          (clk),
    .write_enable (in_valid),
    .write_address(write_pointer[6:0]),
    .write_data   (in_data[63:0]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data[63:0])
  );

  pps_sram_2p u_buffer_hi (
    .clk          (clk),
    .write_enable (in_valid),
    .write_address(write_pointer[6:0]),
    .write_data   (in_data[127:64]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data[127:64])
  );

  // ---------------------------------------------------------------- write side
  logic [4:0] desc_current;

  assign desc_current = in_first ? desc_write[4:0] : desc_write[4:0] - 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      desc_write    <= '0;
    end
    else if (in_valid) begin
      write_pointer <= write_pointer + 8'd1;
      if (in_first) begin
        desc_write <= desc_write + 6'd1;
      end
    end
  end

  // A descriptor is opened by the first beat and closed by the last. Its
  // fields are looked at only once its first word is in the buffer.
  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      desc_slot[desc_write[4:0]]     <= in_slot;
      desc_flow_new[desc_write[4:0]] <= in_flow_new;
      desc_flow_end[desc_write[4:0]] <= in_flow_end;
    end
    if (in_valid && (in_first || in_last)) begin
      desc_complete[desc_current] <= in_last;
    end
    if (in_valid && in_last) begin
      desc_end_address[desc_current] <= write_pointer[6:0];
      desc_end_bytes[desc_current]   <= in_bytes;
    end
  end

  // ---------------------------------------------------------------- room
  // A word read frees its place one cycle late, which keeps the read
  // decision out of this count.
  logic       word_read;
  logic [7:0] words_held;
  logic [8:0] words_used;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_read  <= 1'b0;
      words_held <= '0;
    end
    else begin
      word_read  <= read_enable;
      words_held <= words_held + 8'(in_valid) - 8'(word_read);
    end
  end

  assign words_used  = {1'b0, words_held} + {8'd0, in_valid};
  assign buffer_room = words_used <= 9'(WORDS - ROOM_WORDS);

endmodule
