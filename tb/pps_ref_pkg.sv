// ============================================================================
// pps_ref_pkg.sv : reference model and scoreboard of the slice
// ============================================================================

package pps_ref_pkg;

  import pps_pkg::*;

  localparam int TOKEN_ENTRIES   = 32;
  localparam int TOKEN_MAX_BYTES = 8;
  localparam int HISTORY_BYTES   = CTX_HIST_BYTES;

  localparam logic [63:0] EVENT_LANE_MASK = 64'h3 << EV_LANE_LSB;

  typedef enum int {
    ACCESS_REFUSED,
    ACCESS_READ_ONLY,
    ACCESS_CONTROL,
    ACCESS_TABLE
  } access_kind_t;

  // ==========================================================================
  // Register map
  // ==========================================================================

  function automatic access_kind_t access_kind(logic [11:0] address, int tokens);
    int unsigned index;

    if (address == REG_ID || address == REG_STATUS || address == REG_PACKETS ||
        address == REG_EVENTS || address == REG_BEATS) begin
      return ACCESS_READ_ONLY;
    end

    if (address == REG_CONTROL) begin
      return ACCESS_CONTROL;
    end

    if (address >= REG_TOKEN_BASE && address < REG_TOKEN_BASE + 4 * TOKEN_ENTRIES) begin
      index = (address - REG_TOKEN_BASE) >> 2;
      if (index < tokens && address[1:0] != 2'd3) begin
        return ACCESS_TABLE;
      end
      return ACCESS_REFUSED;
    end

    if (address >= REG_FOLLOW_BASE && address < REG_FOLLOW_BASE + 2 * STATES) begin
      if (address[0] == 1'b0) begin
        return ACCESS_TABLE;
      end
      return ACCESS_REFUSED;
    end

    if (address >= REG_STATE_BASE && address < REG_STATE_BASE + STATES) begin
      return ACCESS_TABLE;
    end

    return ACCESS_REFUSED;
  endfunction

  // Bits of a register that the map defines; the rest are not compared
  function automatic logic [31:0] defined_bits(logic [11:0] address);
    if (address == REG_STATUS) begin
      return 32'h0000_fff1;
    end
    if (address >= REG_TOKEN_BASE && address < REG_FOLLOW_BASE && address[1:0] == 2'd2) begin
      return 32'h0000_000f;
    end
    if (address >= REG_STATE_BASE && address < REG_STATE_BASE + STATES) begin
      return 32'h0000_031f;
    end
    return 32'hffff_ffff;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a seed gives the same traffic in every simulator
  class pps_ref_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h9e37_79b9, seed} ^ 64'h2545_f491_4f6c_dd1d;
      if (state == 0) begin
        state = 64'h1;
      end
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Token and state tables
  // ==========================================================================

  class pps_ref_tables;
    int          tokens;
    logic [7:0]  token_byte   [TOKEN_ENTRIES][TOKEN_MAX_BYTES];
    logic [3:0]  token_length [TOKEN_ENTRIES];
    logic [31:0] follow       [STATES];
    logic [4:0]  state_token  [STATES];
    logic        state_start  [STATES];
    logic        state_report [STATES];

    function new(int tokens = TOKENS_DEFAULT);
      this.tokens = tokens;
      for (int t = 0; t < TOKEN_ENTRIES; t++) begin
        for (int k = 0; k < TOKEN_MAX_BYTES; k++) begin
          token_byte[t][k] = 8'h00;
        end
        token_length[t] = 4'd0;
      end
      for (int j = 0; j < STATES; j++) begin
        follow[j]       = 32'h0;
        state_token[j]  = 5'd0;
        state_start[j]  = 1'b0;
        state_report[j] = 1'b0;
      end
    endfunction

    function pps_ref_tables copy();
      pps_ref_tables other = new(tokens);
      other.token_byte   = token_byte;
      other.token_length = token_length;
      other.follow       = follow;
      other.state_token  = state_token;
      other.state_start  = state_start;
      other.state_report = state_report;
      return other;
    endfunction

    function bit token_enabled(int t);
      return t < tokens && token_length[t] >= 2 && token_length[t] <= TOKEN_MAX_BYTES;
    endfunction

    // Table addresses of this revision, in the order a host would write them
    function void addresses(ref logic [11:0] list [$]);
      list.delete();
      for (int t = 0; t < tokens; t++) begin
        list.push_back(REG_TOKEN_BASE + 12'(4 * t));
        list.push_back(REG_TOKEN_BASE + 12'(4 * t + 1));
        list.push_back(REG_TOKEN_BASE + 12'(4 * t + 2));
      end
      for (int i = 0; i < STATES; i++) begin
        list.push_back(REG_FOLLOW_BASE + 12'(2 * i));
      end
      for (int j = 0; j < STATES; j++) begin
        list.push_back(REG_STATE_BASE + 12'(j));
      end
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      int t;
      int i;

      if (access_kind(address, tokens) != ACCESS_TABLE) begin
        return;
      end
      if (address < REG_FOLLOW_BASE) begin
        t = (address - REG_TOKEN_BASE) >> 2;
        case (address[1:0])
          2'd0: for (int k = 0; k < 4; k++) token_byte[t][k] = data[8*k +: 8];
          2'd1: for (int k = 0; k < 4; k++) token_byte[t][k+4] = data[8*k +: 8];
          default: token_length[t] = data[3:0];
        endcase
      end else if (address < REG_STATE_BASE) begin
        i = (address - REG_FOLLOW_BASE) >> 1;
        follow[i] = data;
      end else begin
        i = address - REG_STATE_BASE;
        state_token[i]  = data[4:0];
        state_start[i]  = data[8];
        state_report[i] = data[9];
      end
    endfunction

    function logic [31:0] read(logic [11:0] address);
      logic [31:0] data = 32'h0;
      int t;
      int i;

      if (access_kind(address, tokens) != ACCESS_TABLE) begin
        return 32'h0;
      end
      if (address < REG_FOLLOW_BASE) begin
        t = (address - REG_TOKEN_BASE) >> 2;
        case (address[1:0])
          2'd0: for (int k = 0; k < 4; k++) data[8*k +: 8] = token_byte[t][k];
          2'd1: for (int k = 0; k < 4; k++) data[8*k +: 8] = token_byte[t][k+4];
          default: data[3:0] = token_length[t];
        endcase
      end else if (address < REG_STATE_BASE) begin
        i = (address - REG_FOLLOW_BASE) >> 1;
        data = follow[i];
      end else begin
        i = address - REG_STATE_BASE;
        data[4:0] = state_token[i];
        data[8]   = state_start[i];
        data[9]   = state_report[i];
      end
      return data;
    endfunction

    // --------------------------------------------------------------- generation

    // Tokens over a small alphabet match often and share prefixes; some entries
    // carry lengths outside 2..8 to test disabled tokens.
    function void randomize_tables(pps_ref_random random, byte unsigned alphabet [$],
                                   int disabled_percent, int start_percent,
                                   int follow_percent, int report_percent);
      for (int t = 0; t < TOKEN_ENTRIES; t++) begin
        for (int k = 0; k < TOKEN_MAX_BYTES; k++) begin
          token_byte[t][k] = alphabet[random.range(0, alphabet.size() - 1)];
        end
        if (random.chance(disabled_percent)) begin
          token_length[t] = random.chance(50) ? 4'(random.range(0, 1)) : 4'(random.range(9, 15));
        end else begin
          token_length[t] = 4'(random.range(2, TOKEN_MAX_BYTES));
        end
      end

      // Prefix, suffix and duplicate tokens exercise the longest-match,
      // overlap and lowest-index rules
      for (int t = 1; t < tokens; t++) begin
        int other = random.range(0, t - 1);
        int shift;
        if (random.chance(25)) begin
          for (int k = 0; k < TOKEN_MAX_BYTES; k++) begin
            token_byte[t][k] = token_byte[other][k];
          end
          if (random.chance(50)) begin
            token_length[t] = token_length[other];
          end
        end else if (random.chance(20) && token_length[other] >= 3 && token_length[other] <= TOKEN_MAX_BYTES) begin
          shift = random.range(1, token_length[other] - 2);
          for (int k = 0; k < TOKEN_MAX_BYTES - shift; k++) begin
            token_byte[t][k] = token_byte[other][k + shift];
          end
          token_length[t] = token_length[other] - 4'(shift);
        end
      end

      for (int j = 0; j < STATES; j++) begin
        follow[j] = 32'h0;
        for (int k = 0; k < STATES; k++) begin
          follow[j][k] = random.chance(follow_percent);
        end
        state_token[j]  = 5'(random.chance(85) ? random.range(0, tokens - 1) : random.range(0, TOKEN_ENTRIES - 1));
        state_start[j]  = random.chance(start_percent);
        state_report[j] = random.chance(report_percent);
      end
    endfunction
  endclass

  // ==========================================================================
  // Flow context
  // ==========================================================================

  class pps_ref_context;
    logic [31:0]  state;
    byte unsigned history [$];
    int           gap;

    function new();
      state = 32'h0;
      gap   = GAP_NONE;
    endfunction

    function pps_ref_context copy();
      pps_ref_context other = new();
      other.state   = state;
      other.history = history;
      other.gap     = gap;
      return other;
    endfunction

    function logic [CONTEXT_BITS-1:0] word();
      logic [CONTEXT_BITS-1:0] packed_word = '0;
      packed_word[CTX_STATE_LSB +: 32] = state;
      for (int k = 0; k < history.size(); k++) begin
        packed_word[CTX_HIST_LSB + 8 * k +: 8] = history[history.size() - 1 - k];
      end
      packed_word[CTX_COUNT_LSB +: 3] = 3'(history.size());
      packed_word[CTX_GAP_LSB +: 4]   = 4'(gap);
      return packed_word;
    endfunction
  endclass

  // ==========================================================================
  // Packet
  // ==========================================================================

  class pps_ref_packet;
    int           id;
    int           slot;
    bit           flow_new;
    bit           flow_end;
    byte unsigned payload [$];
    int           flow;
    int           events;

    function int beats();
      return (payload.size() + 15) / 16;
    endfunction
  endclass

  // ==========================================================================
  // Scanner
  // ==========================================================================

  function automatic logic [63:0] make_event(logic [1:0] kind, int slot, int token,
                                             logic [5:0] state, int offset);
    logic [63:0] data = 64'h0;
    data[EV_TYPE_LSB   +: 2]  = kind;
    data[EV_SLOT_LSB   +: 11] = 11'(slot);
    data[EV_TOKEN_LSB  +: 5]  = 5'(token);
    data[EV_STATE_LSB  +: 6]  = state;
    data[EV_OFFSET_LSB +: 14] = 14'(offset);
    return data;
  endfunction

  class pps_ref_model;
    pps_ref_tables  tables;
    bit             unexpected_en;
    pps_ref_context flows [int];

    function new(pps_ref_tables tables);
      this.tables   = tables;
      unexpected_en = 1'b0;
    endfunction

    // Core reset: contexts in flight are lost and CONTROL clears; tables stay
    function void reset();
      flows.delete();
      unexpected_en = 1'b0;
    endfunction

    function bit flow_open(int slot);
      return flows.exists(slot);
    endfunction

    // Longest enabled token that ends at the newest window byte and starts after
    // the last accepted end; ties go to the lowest index.
    function int select(const ref byte unsigned window [$], input int gap);
      int best        = -1;
      int best_length = 0;
      int length;
      bit match;

      for (int t = 0; t < tables.tokens; t++) begin
        if (!tables.token_enabled(t)) begin
          continue;
        end
        length = tables.token_length[t];
        if (length > gap || length > window.size() || length <= best_length) begin
          continue;
        end
        match = 1'b1;
        for (int k = 0; k < length; k++) begin
          if (window[window.size() - length + k] != tables.token_byte[t][k]) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          best        = t;
          best_length = length;
        end
      end
      return best;
    endfunction

    // Expected events of one packet in stream order. Returns 0 when the packet
    // continues a slot without an open flow, which the stream rules leave undefined.
    function bit packet(pps_ref_packet packet_in, ref logic [63:0] events [$]);
      pps_ref_context flow_context;
      byte unsigned   window [$];
      logic [31:0]    reach;
      logic [31:0]    next_state;
      int             token;
      int             slot = packet_in.slot;

      events.delete();
      if (packet_in.flow_new) begin
        flow_context = new();
      end else if (flows.exists(slot)) begin
        flow_context = flows[slot];
      end else begin
        return 1'b0;
      end

      window = flow_context.history;
      for (int offset = 0; offset < packet_in.payload.size(); offset++) begin
        window.push_back(packet_in.payload[offset]);
        if (window.size() > TOKEN_MAX_BYTES) begin
          void'(window.pop_front());
        end
        if (flow_context.gap < GAP_NONE) begin
          flow_context.gap++;
        end

        token = select(window, flow_context.gap);
        if (token < 0) begin
          continue;
        end
        flow_context.gap = 0;

        // Grammar step
        reach = 32'h0;
        for (int i = 0; i < STATES; i++) begin
          if (flow_context.state[i]) begin
            reach |= tables.follow[i];
          end
        end
        next_state = 32'h0;
        for (int j = 0; j < STATES; j++) begin
          next_state[j] = (tables.state_token[j] == 5'(token)) &&
                          (tables.state_start[j] || reach[j]);
        end

        if (next_state != 0) begin
          flow_context.state = next_state;
          for (int j = 0; j < STATES; j++) begin
            if (next_state[j] && tables.state_report[j]) begin
              events.push_back(make_event(EV_TOKEN, slot, token, 6'(j), offset));
              break;
            end
          end
        end else if (unexpected_en) begin
          events.push_back(make_event(EV_UNEXPECTED, slot, token, STATE_NONE, offset));
        end
      end

      while (window.size() > HISTORY_BYTES) begin
        void'(window.pop_front());
      end
      flow_context.history = window;

      if (packet_in.flow_end) begin
        flows.delete(slot);
      end else begin
        flows[slot] = flow_context;
      end
      return 1'b1;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Events are kept per flow. An event of a slot must equal the oldest pending
  // event of one of that slot's flows: order is exact within a flow and free
  // between flows, also between two flows that follow each other on one slot.
  class pps_ref_scoreboard;
    logic [63:0] expected_data   [int][$];
    int          expected_packet [int][$];
    int          slot_flows      [int][$];
    int          open_flow       [int];
    int          packet_lane     [int];
    int          flow_last_lane  [int];
    int          flow_prior_lane [int];
    int          flow_count;
    int          matched;
    int          last_packet;
    int          lane_moves;
    int          lane_returns;
    int          lane_events     [4];
    logic [63:0] seen            [int][$];

    function new();
      flow_count = 0;
      clear();
    endfunction

    function void clear();
      expected_data.delete();
      expected_packet.delete();
      slot_flows.delete();
      open_flow.delete();
      packet_lane.delete();
      flow_last_lane.delete();
      flow_prior_lane.delete();
      seen.delete();
      matched      = 0;
      lane_moves   = 0;
      lane_returns = 0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_events[lane] = 0;
      end
    endfunction

    // Flow that a packet belongs to; a new flow for flow_new
    function int flow_of(int slot, bit flow_new);
      if (flow_new || !open_flow.exists(slot)) begin
        open_flow[slot] = flow_count;
        expected_data[flow_count] = {};
        expected_packet[flow_count] = {};
        slot_flows[slot].push_back(flow_count);
        flow_count++;
      end
      return open_flow[slot];
    endfunction

    function void add(pps_ref_packet packet_in, const ref logic [63:0] events [$]);
      int flow = flow_of(packet_in.slot, packet_in.flow_new);

      packet_in.flow   = flow;
      packet_in.events = events.size();
      foreach (events[k]) begin
        expected_data[flow].push_back(events[k]);
        expected_packet[flow].push_back(packet_in.id);
      end
      if (packet_in.flow_end) begin
        open_flow.delete(packet_in.slot);
      end
    endfunction

    function int pending();
      int count = 0;
      foreach (expected_data[flow]) begin
        count += expected_data[flow].size();
      end
      return count;
    endfunction

    function string describe_pending(int limit);
      string text = "";
      int shown = 0;
      foreach (expected_data[flow]) begin
        if (expected_data[flow].size() > 0 && shown < limit) begin
          text = {text, $sformatf(" flow %0d slot %0d next %016h (%0d left);", flow,
                                  int'(expected_data[flow][0][EV_SLOT_LSB +: 11]),
                                  expected_data[flow][0], expected_data[flow].size())};
          shown++;
        end
      end
      return text;
    endfunction

    // Returns an empty string when the event is expected, else the reason
    function string check(logic [63:0] data);
      int    slot = data[EV_SLOT_LSB +: 11];
      int    lane = data[EV_LANE_LSB +: 2];
      int    flow;
      int    packet_id;
      string heads = "";

      seen[slot].push_back(data);
      if (data[EV_TYPE_LSB +: 2] == EV_MARKER || data[EV_TYPE_LSB +: 2] == 2'd3) begin
        return $sformatf("event type %0d on rs_data: %016h", data[EV_TYPE_LSB +: 2], data);
      end
      if (!slot_flows.exists(slot)) begin
        return $sformatf("event for slot %0d, which has no expected events: %016h", slot, data);
      end

      for (int k = 0; k < slot_flows[slot].size(); k++) begin
        flow = slot_flows[slot][k];
        if (expected_data[flow].size() == 0) begin
          continue;
        end
        heads = {heads, $sformatf(" %016h (flow %0d)", expected_data[flow][0], flow)};
        if ((expected_data[flow][0] & ~EVENT_LANE_MASK) != (data & ~EVENT_LANE_MASK)) begin
          continue;
        end

        packet_id   = expected_packet[flow][0];
        last_packet = packet_id;
        void'(expected_data[flow].pop_front());
        void'(expected_packet[flow].pop_front());
        matched++;
        lane_events[lane]++;
        if (packet_lane.exists(packet_id) && packet_lane[packet_id] != lane) begin
          return $sformatf("slot %0d packet %0d: event on lane %0d after events on lane %0d: %016h",
                           slot, packet_id, lane, packet_lane[packet_id], data);
        end
        if (!packet_lane.exists(packet_id)) begin
          if (flow_last_lane.exists(flow) && flow_last_lane[flow] != lane) begin
            lane_moves++;
            if (flow_prior_lane.exists(flow) && flow_prior_lane[flow] == lane) begin
              lane_returns++;
            end
            flow_prior_lane[flow] = flow_last_lane[flow];
          end
          packet_lane[packet_id] = lane;
          flow_last_lane[flow]   = lane;
        end
        return "";
      end

      if (heads == "") begin
        return $sformatf("slot %0d: event %016h seen, none expected", slot, data);
      end
      return $sformatf("slot %0d: event %016h seen, expected next:%s", slot, data, heads);
    endfunction
  endclass

endpackage
