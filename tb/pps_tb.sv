// ============================================================================
// pps_tb.sv : self-checking testbench of the slice
// ============================================================================

`timescale 1ns/1ps

module pps_tb;

  import pps_pkg::*;
  import pps_ref_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real clk_period_ns = 0.8888;
  real reg_period_ns = 5.0;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         pl_valid    = 1'b0;
  logic         pl_ready;
  logic [127:0] pl_data     = '0;
  logic [10:0]  pl_slot     = '0;
  logic         pl_first    = 1'b0;
  logic         pl_last     = 1'b0;
  logic [3:0]   pl_bytes    = '0;
  logic         pl_flow_new = 1'b0;
  logic         pl_flow_end = 1'b0;

  logic         rs_valid;
  logic         rs_ready    = 1'b0;
  logic [63:0]  rs_data;

  logic         rg_req      = 1'b0;
  logic         rg_ack;
  logic         rg_we       = 1'b0;
  logic [11:0]  rg_addr     = '0;
  logic [31:0]  rg_wdata    = '0;
  logic [31:0]  rg_rdata;
  logic         rg_err;

  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [24:0]  scan_in     = '0;
  logic [24:0]  scan_out;

  pps_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .pl_valid    (pl_valid),
    .pl_ready    (pl_ready),
    .pl_data     (pl_data),
    .pl_slot     (pl_slot),
    .pl_first    (pl_first),
    .pl_last     (pl_last),
    .pl_bytes    (pl_bytes),
    .pl_flow_new (pl_flow_new),
    .pl_flow_end (pl_flow_end),
    .rs_valid    (rs_valid),
    .rs_ready    (rs_ready),
    .rs_data     (rs_data),
    .rg_req      (rg_req),
    .rg_ack      (rg_ack),
    .rg_we       (rg_we),
    .rg_addr     (rg_addr),
    .rg_wdata    (rg_wdata),
    .rg_rdata    (rg_rdata),
    .rg_err      (rg_err),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string             test_name = "workload";
  string             run_name  = "workload";
  string             run_tests [$];
  int unsigned       seed      = 1;
  pps_ref_random     random;
  pps_ref_random     jitter;
  pps_ref_tables     tables;
  pps_ref_model      model;
  pps_ref_scoreboard board;

  // Lanes from the oldest packet start to the latest, as the bench last learned them
  int                lane_order [$];

  int                errors          = 0;
  longint            cycle           = 0;
  longint            cycle_limit     = 600000;
  longint            test_start_cycle = 0;
  bit                run_over        = 1'b0;
  bit                checks_on       = 1'b0;

  localparam int ERROR_LIMIT      = 20;
  localparam int REGISTER_TIMEOUT = 400;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL %0.3f ns %s seed %0d: %s", $realtime, test_name, seed, message);
    end
  endfunction

  // A directed run's claim that does not hold. It is also raised as $error
  // after the summary, because Verilator stops at the first $error.
  string misses [$];

  function automatic void miss(string message);
    fail(message);
    misses.push_back(message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
  end

  initial begin
    #0.1;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // reg_clk starts at a phase taken from the seed, since it is asynchronous to clk
  initial begin
    #(0.3 + real'(seed % 97) * reg_period_ns / 97.0);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Core reset sequencing
  // ==========================================================================

  // rst_n and the payload inputs change only at the falling edge of clk. E0 is
  // the first rising edge that samples rst_n low; the reset acts from E2.
  int  core_low_edges      = 0;
  bit  core_reset_request  = 1'b0;
  bit  core_release_request = 1'b0;
  bit  core_reset_active   = 1'b0;
  int  core_resets_seen    = 0;
  bit  quiet_payload       = 1'b0;
  bit  quiet_results       = 1'b0;
  bit  access_blocked      = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end
  end

  // One-cycle rst_n pulse: pulse_step counts the falling edges from the one
  // that lowers rst_n, so E0 follows step 0 and E2 follows step 2
  bit  pulse_request = 1'b0;
  int  pulse_step    = -1;
  int  pulse_resets  = 0;

  // ==========================================================================
  // Payload driver
  // ==========================================================================

  pps_ref_packet send_queue [$];
  pps_ref_packet sending         = null;
  int            send_beat       = 0;
  int            packet_count    = 0;
  int            valid_gap_percent = 0;
  bit            payload_noise   = 1'b0;
  int            hold_packet     = -1;
  int            hold_beat       = -1;
  longint        first_offer_cycle = -1;
  longint        last_accept_cycle = -1;

  longint        beats_total          = 0;
  longint        beats_since_reset    = 0;
  longint        packets_since_reset  = 0;
  longint        events_since_reset   = 0;
  longint        events_total         = 0;
  longint        packets_total        = 0;

  longint        window_first_beat    = -1;
  longint        window_last_beat     = -1;
  longint        window_first_cycle   = 0;
  longint        window_last_cycle    = 0;
  real           window_first_ns      = 0.0;
  real           window_last_ns       = 0.0;

  longint        packet_first_cycle [int];
  longint        packet_last_cycle  [int];
  longint        packet_event_cycle [int];

  function automatic logic [127:0] noise128();
    return {jitter.next(), jitter.next(), jitter.next(), jitter.next()};
  endfunction

  function automatic void drive_idle_payload(bit valid_junk);
    pl_valid = valid_junk;
    if (payload_noise || valid_junk) begin
      pl_data     = noise128();
      pl_slot     = 11'(jitter.next());
      pl_first    = jitter.chance(50);
      pl_last     = jitter.chance(50);
      pl_bytes    = 4'(jitter.next());
      pl_flow_new = jitter.chance(50);
      pl_flow_end = jitter.chance(50);
    end
  endfunction

  function automatic void drive_beat();
    int beats  = sending.beats();
    int length = sending.payload.size();
    int valid_bytes;
    logic [127:0] data;

    data = payload_noise ? noise128() : '0;
    valid_bytes = (send_beat == beats - 1) ? length - 16 * send_beat : 16;
    for (int k = 0; k < valid_bytes; k++) begin
      data[8*k +: 8] = sending.payload[16 * send_beat + k];
    end

    pl_valid = 1'b1;
    pl_data  = data;
    pl_first = send_beat == 0;
    pl_last  = send_beat == beats - 1;
    pl_bytes = pl_last ? 4'(valid_bytes % 16) : (payload_noise ? 4'(jitter.next()) : 4'd0);
    if (send_beat == 0 || !payload_noise) begin
      pl_slot     = 11'(sending.slot);
      pl_flow_new = sending.flow_new;
      pl_flow_end = sending.flow_end;
    end else begin
      pl_slot     = 11'(jitter.next());
      pl_flow_new = jitter.chance(50);
      pl_flow_end = jitter.chance(50);
    end
  endfunction

  function automatic void payload_step();
    bit offering = 1'b0;

    if (!rst_n) begin
      // Junk beats during reset; the one sampled at E2 is withheld, because a
      // transfer at the edge where the reset acts has no defined outcome.
      drive_idle_payload(checks_on && core_low_edges != 2);
      return;
    end

    // Junk beats at E1 and E2 of a one-cycle pulse, which the reset drops
    if (pulse_step == 1 || pulse_step == 2) begin
      drive_idle_payload(1'b1);
      return;
    end

    if (sending == null && send_queue.size() > 0) begin
      sending   = send_queue.pop_front();
      send_beat = 0;
    end

    if (sending != null && sending.id == hold_packet && send_beat == hold_beat) begin
      drive_idle_payload(1'b0);
    end else if (sending != null && (pl_valid || !jitter.chance(valid_gap_percent))) begin
      drive_beat();
      offering = 1'b1;
      if (first_offer_cycle < 0) begin
        first_offer_cycle = cycle;
      end
    end else begin
      drive_idle_payload(1'b0);
    end

    if (!offering || pl_ready !== 1'b1) begin
      return;
    end

    // Accepted at the next rising edge
    if (send_beat == 0) begin
      packet_first_cycle[sending.id] = cycle;
      quiet_results = 1'b0;
    end
    if (beats_total == window_first_beat) begin
      window_first_cycle = cycle;
      window_first_ns    = $realtime;
    end
    if (beats_total == window_last_beat) begin
      window_last_cycle = cycle;
      window_last_ns    = $realtime;
    end
    beats_total++;
    beats_since_reset++;
    last_accept_cycle = cycle;
    send_beat++;
    if (send_beat == sending.beats()) begin
      packet_last_cycle[sending.id] = cycle;
      packets_since_reset++;
      packets_total++;
      sending = null;
    end
  endfunction

  // ==========================================================================
  // Result sink
  // ==========================================================================

  int          rs_ready_percent = 100;
  int          rs_burst_max     = 1;
  int          rs_burst_left    = 0;
  bit          rs_burst_ready   = 1'b1;
  bit          rs_hold_low      = 1'b0;
  int          rs_hold_slot     = -1;
  int          rs_hold_after    = 0;
  bit          rs_offered       = 1'b0;
  bit          rs_taken         = 1'b0;
  logic [63:0] rs_offered_data  = '0;
  int          high_offset_events [4] = '{0, 0, 0, 0};

  // An event of rs_hold_slot waits on rs_data once that slot has had
  // rs_hold_after events since the hold was set, which stops all events
  // queued behind it
  function automatic bit holding_slot();
    return rs_hold_slot >= 0 && rs_valid === 1'b1 && int'(rs_data[EV_SLOT_LSB +: 11]) == rs_hold_slot &&
           board.seen.exists(rs_hold_slot) && board.seen[rs_hold_slot].size() >= rs_hold_after;
  endfunction

  function automatic void result_step();
    string message;

    // A refused event stays on rs_data until taken
    if (checks_on && !core_reset_active && rs_offered && !rs_taken) begin
      if (rs_valid !== 1'b1) begin
        fail($sformatf("rs_valid fell with event %016h not taken", rs_offered_data));
      end else if (rs_data !== rs_offered_data) begin
        fail($sformatf("rs_data changed from %016h to %016h while not taken", rs_offered_data, rs_data));
      end
    end

    if (rs_burst_left == 0) begin
      rs_burst_ready = jitter.chance(rs_ready_percent);
      rs_burst_left  = jitter.range(1, rs_burst_max);
    end
    rs_burst_left--;
    rs_ready = rs_burst_ready && !rs_hold_low && !holding_slot();

    rs_offered      = rs_valid === 1'b1;
    rs_taken        = rs_offered && rs_ready;
    rs_offered_data = rs_data;
    if (!rs_taken || !checks_on) begin
      return;
    end

    message = board.check(rs_data);
    if (message != "") begin
      fail(message);
    end else begin
      packet_event_cycle[board.last_packet] = cycle;
      if (rs_data[EV_OFFSET_LSB + OFFSET_BITS - 1]) begin
        high_offset_events[rs_data[EV_LANE_LSB +: 2]]++;
      end
    end
    events_since_reset++;
    events_total++;
  endfunction

  // ==========================================================================
  // Falling edge of clk: reset checks, payload, results
  // ==========================================================================

  always @(negedge clk) begin
    cycle++;

    if (core_reset_request) begin
      core_reset_request = 1'b0;
      rst_n = 1'b0;
      send_queue.delete();
      sending = null;
    end
    if (core_release_request) begin
      core_release_request = 1'b0;
      rst_n = 1'b1;
      access_blocked = 1'b0;
    end

    if (pulse_request) begin
      pulse_request = 1'b0;
      rst_n = 1'b0;
      send_queue.delete();
      sending = null;
      pulse_step = 0;
    end else if (pulse_step >= 0) begin
      pulse_step++;
      if (pulse_step == 1) begin
        rst_n = 1'b1;
      end
    end

    // First falling edge after E2: everything in flight is gone, and no
    // transfer may follow until enable is written and new beats arrive
    if (pulse_step == 3) begin
      pulse_step = -1;
      pulse_resets++;
      if (pl_ready !== 1'b0 || rs_valid !== 1'b0) begin
        fail($sformatf("pl_ready %b rs_valid %b after E2 of a one-cycle rst_n pulse", pl_ready, rs_valid));
      end
      board.clear();
      rs_offered          = 1'b0;
      beats_since_reset   = 0;
      packets_since_reset = 0;
      events_since_reset  = 0;
      quiet_payload = !enable_write_raised();
      quiet_results = 1'b1;
    end

    if (!rst_n && core_low_edges >= 3) begin
      if (!core_reset_active) begin
        core_reset_active   = 1'b1;
        checks_on           = 1'b1;
        core_resets_seen++;
        board.clear();
        model.reset();
        beats_since_reset   = 0;
        packets_since_reset = 0;
        events_since_reset  = 0;
        quiet_payload       = 1'b1;
        quiet_results       = 1'b1;
      end
      if (pl_ready !== 1'b0) begin
        fail($sformatf("pl_ready is %b during core reset, %0d edges after rst_n fell", pl_ready, core_low_edges));
      end
      if (rs_valid !== 1'b0) begin
        fail($sformatf("rs_valid is %b during core reset, %0d edges after rst_n fell", rs_valid, core_low_edges));
      end
    end else if (rst_n) begin
      core_reset_active = 1'b0;
    end

    if (checks_on) begin
      if (quiet_payload && pl_ready !== 1'b0) begin
        fail($sformatf("pl_ready is %b after core reset before enable was written", pl_ready));
      end
      if (quiet_results && rs_valid !== 1'b0) begin
        fail($sformatf("rs_valid is %b after core reset before any new beat", rs_valid));
      end
      if ($isunknown(pl_ready) || $isunknown(rs_valid)) begin
        fail($sformatf("unknown handshake output: pl_ready %b rs_valid %b", pl_ready, rs_valid));
      end
    end

    payload_step();
    result_step();

    if (cycle - test_start_cycle > cycle_limit && !run_over) begin
      fail($sformatf("watchdog: %0d cycles", cycle - test_start_cycle));
      finish_run();
    end
    if (errors >= ERROR_LIMIT && !run_over) begin
      finish_run();
    end
  end

  // ==========================================================================
  // Register port host
  // ==========================================================================

  typedef enum int {HOST_IDLE, HOST_REQUEST, HOST_RELEASE, HOST_ABORTED} host_phase_t;

  host_phase_t host_phase     = HOST_IDLE;
  int          reg_low_edges  = 0;
  bit          reg_checks_on  = 1'b0;
  bit          reg_quiet      = 1'b0;
  bit          ack_seen       = 1'b0;
  logic [31:0] ack_rdata      = '0;
  logic        ack_err        = 1'b0;
  int          accesses       = 0;
  logic [1:0]  control_value  = 2'b00;
  longint      request_raised_cycle = -1;
  longint      ack_seen_cycle       = -1;

  // Checked a quarter period after each rising edge of reg_clk, when the
  // slice's outputs have settled and the host's inputs are stable.
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
    end else begin
      reg_low_edges = 0;
    end
    #(reg_period_ns / 4.0);

    if (!reg_rst_n && reg_low_edges >= 3) begin
      reg_checks_on = 1'b1;
      reg_quiet     = 1'b1;
      if (rg_ack !== 1'b0) begin
        fail($sformatf("rg_ack is %b during register-port reset, %0d edges after reg_rst_n fell", rg_ack, reg_low_edges));
      end
    end

    if (reg_checks_on) begin
      if ($isunknown(rg_ack)) begin
        fail("rg_ack unknown");
      end
      if (reg_quiet && rg_ack === 1'b1) begin
        fail("rg_ack high after register-port reset before a new request");
      end
      if (host_phase == HOST_IDLE && rg_ack === 1'b1) begin
        fail("rg_ack high with no access outstanding");
      end
      if (access_blocked && rg_ack === 1'b1 && !rst_n) begin
        fail("register access completed during core reset");
      end
      if (rg_ack === 1'b1 && ack_seen && (rg_rdata !== ack_rdata || rg_err !== ack_err)) begin
        fail($sformatf("rg_rdata/rg_err changed while rg_ack high: %08h/%b then %08h/%b",
                       ack_rdata, ack_err, rg_rdata, rg_err));
      end
      if (rg_ack === 1'b1 && !ack_seen) begin
        ack_seen  = 1'b1;
        ack_rdata = rg_rdata;
        ack_err   = rg_err;
      end
      if (rg_ack === 1'b0) begin
        ack_seen = 1'b0;
      end
    end
  end

  function automatic void drive_idle_register();
    rg_we    = jitter.chance(50);
    rg_addr  = 12'(jitter.next());
    rg_wdata = jitter.next();
  endfunction

  function automatic bit enable_write_raised();
    return host_phase == HOST_REQUEST && rg_we && rg_addr == REG_CONTROL && rg_wdata[0];
  endfunction

  task automatic raise_request(bit write, logic [11:0] address, logic [31:0] data);
    rg_we      = write;
    rg_addr    = address;
    rg_wdata   = data;
    rg_req     = 1'b1;
    host_phase = HOST_REQUEST;
    reg_quiet  = 1'b0;
    request_raised_cycle = cycle;
    if (write && address == REG_CONTROL && data[0]) begin
      quiet_payload = 1'b0;
    end
  endtask

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic error);
    int waited;

    @(negedge reg_clk);
    raise_request(write, address, data);

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (rg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    if (rg_ack !== 1'b1) begin
      fail($sformatf("no rg_ack for %s of %03h after %0d reg_clk cycles", write ? "write" : "read", address, waited));
    end
    read_data = rg_rdata;
    error     = rg_err;
    ack_seen_cycle = cycle;
    accesses++;

    rg_req     = 1'b0;
    host_phase = HOST_RELEASE;
    drive_idle_register();

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (jitter.chance(50)) begin
        drive_idle_register();
      end
    end while (rg_ack !== 1'b0 && waited < REGISTER_TIMEOUT);
    if (rg_ack !== 1'b0) begin
      fail($sformatf("rg_ack stays high after rg_req fell (%03h)", address));
    end
    host_phase = HOST_IDLE;
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data, bit refused = 1'b0);
    logic [31:0] read_data;
    logic        error;

    register_access(1'b1, address, data, read_data, error);
    if (error !== refused) begin
      fail($sformatf("write %08h to %03h: rg_err %b, expected %b", data, address, error, refused));
    end
    if (read_data !== 32'h0) begin
      fail($sformatf("write %08h to %03h: rg_rdata %08h, expected 0", data, address, read_data));
    end
    if (!refused && address == REG_CONTROL) begin
      control_value = data[1:0];
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] read_data, input bit refused = 1'b0);
    logic error;

    // rg_wdata carries junk during a read, which the slice must ignore
    register_access(1'b0, address, jitter.next(), read_data, error);
    if (error !== refused) begin
      fail($sformatf("read of %03h: rg_err %b, expected %b", address, error, refused));
    end
    if (refused && read_data !== 32'h0) begin
      fail($sformatf("refused read of %03h: rg_rdata %08h, expected 0", address, read_data));
    end
  endtask

  task automatic register_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] read_data;
    logic [31:0] mask = defined_bits(address);

    register_read(address, read_data);
    if ((read_data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h (mask %08h)", what, address, read_data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Writes only while disabled and idle, so the lanes' copy changes between packets
  task automatic set_control(bit enable, bit unexpected);
    register_write(REG_CONTROL, {30'h0, unexpected, enable});
    model.unexpected_en = unexpected;
  endtask

  task automatic write_tables();
    logic [11:0] list [$];

    tables.addresses(list);
    foreach (list[k]) begin
      register_write(list[k], tables.read(list[k]));
    end
  endtask

  task automatic check_tables(string what);
    logic [11:0] list [$];

    tables.addresses(list);
    foreach (list[k]) begin
      register_check(list[k], tables.read(list[k]), what);
    end
  endtask

  task automatic check_some_tables(int count, string what);
    logic [11:0] list [$];
    int index;

    tables.addresses(list);
    repeat (count) begin
      index = random.range(0, list.size() - 1);
      register_check(list[index], tables.read(list[index]), what);
    end
  endtask

  // Tokens of capital letters over filler bytes 0x80 to 0xff, which no token
  // contains, so the event rate follows the inserted tokens.
  function automatic void sparse_tables(int report_percent);
    tables.randomize_tables(random, '{8'h41, 8'h42, 8'h43, 8'h44, 8'h45, 8'h46, 8'h47, 8'h48,
                                      8'h49, 8'h4a, 8'h4b, 8'h4c, 8'h4d, 8'h4e, 8'h4f, 8'h50},
                            0, 100, 10, report_percent);
    for (int t = 0; t < TOKEN_ENTRIES; t++) begin
      tables.token_length[t] = 4'(random.range(2, TOKEN_MAX_BYTES));
    end
    for (int j = 0; j < STATES; j++) begin
      tables.state_token[j] = 5'(j % tables.tokens);
      tables.state_start[j] = 1'b1;
    end
  endfunction

  function automatic void alphabet_tables(int letters, int disabled_percent);
    byte unsigned alphabet [$];

    for (int k = 0; k < letters; k++) begin
      alphabet.push_back(8'h61 + 8'(k));
    end
    tables.randomize_tables(random, alphabet, disabled_percent, 45, 20, 60);
  endfunction

  // ==========================================================================
  // Traffic generation
  // ==========================================================================

  function automatic pps_ref_packet make_packet(int slot, bit flow_new, bit flow_end);
    pps_ref_packet packet = new();
    packet.id       = packet_count++;
    packet.slot     = slot;
    packet.flow_new = flow_new;
    packet.flow_end = flow_end;
    return packet;
  endfunction

  // Expected events are computed in send order, which is each slot's order
  function automatic void send(pps_ref_packet packet);
    logic [63:0] events [$];

    if (!model.packet(packet, events)) begin
      fail($sformatf("bench: packet %0d continues slot %0d without an open flow", packet.id, packet.slot));
      return;
    end
    board.add(packet, events);
    send_queue.push_back(packet);
  endfunction

  function automatic void fill_sparse(pps_ref_packet packet, int length, int token_gap);
    int position;
    int token;

    packet.payload.delete();
    for (int k = 0; k < length; k++) begin
      packet.payload.push_back(8'(random.range(8'h80, 8'hff)));
    end
    position = token_gap > 0 ? random.range(0, token_gap) : length;
    while (position < length) begin
      token = random.range(0, tables.tokens - 1);
      for (int k = 0; k < tables.token_length[token] && position + k < length; k++) begin
        packet.payload[position + k] = tables.token_byte[token][k];
      end
      position += random.range(token_gap / 2, token_gap + token_gap / 2);
    end
  endfunction

  function automatic void fill_alphabet(pps_ref_packet packet, int length, int letters, int noise_percent);
    packet.payload.delete();
    for (int k = 0; k < length; k++) begin
      if (random.chance(noise_percent)) begin
        packet.payload.push_back(8'(random.next()));
      end else begin
        packet.payload.push_back(8'h61 + 8'(random.range(0, letters - 1)));
      end
    end
  endfunction

  function automatic void fill_symbols(pps_ref_packet packet, int length, byte unsigned symbols [$]);
    packet.payload.delete();
    for (int k = 0; k < length; k++) begin
      packet.payload.push_back(symbols[random.range(0, symbols.size() - 1)]);
    end
  endfunction

  // Enabled tokens back to back, for a high event rate
  function automatic void fill_tokens(pps_ref_packet packet, int length);
    int token;

    packet.payload.delete();
    while (packet.payload.size() < length) begin
      token = random.range(0, tables.tokens - 1);
      if (!tables.token_enabled(token)) begin
        continue;
      end
      for (int k = 0; k < tables.token_length[token] && packet.payload.size() < length; k++) begin
        packet.payload.push_back(tables.token_byte[token][k]);
      end
    end
  endfunction

  function automatic int random_length();
    int pick = random.range(0, 99);
    if (pick < 55) return random.range(1, 64);
    if (pick < 80) return random.range(65, 300);
    if (pick < 93) return random.range(301, 1200);
    return 16 * random.range(4, 128);
  endfunction

  // Slots in groups that share slot[2:0], so they meet on one context bank
  function automatic void contention_slots(ref int slots [$], input int count);
    int bank = random.range(0, 7);
    slots.delete();
    for (int k = 0; k < count; k++) begin
      if (k % 3 == 2) begin
        slots.push_back(random.range(0, 2047));
      end else begin
        slots.push_back({8'(random.range(0, 255)), 3'(bank + k % 2)});
      end
    end
    for (int k = 0; k < count; k++) begin
      for (int m = 0; m < k; m++) begin
        if (slots[m] == slots[k]) begin
          slots[k] = (slots[k] + 8) % 2048;
          m = -1;
        end
      end
    end
  endfunction

  // One random packet on a slot from the pool, opening and closing flows
  function automatic void random_packet(const ref int slots [$], input int letters, input int noise_percent);
    int  slot     = slots[random.range(0, slots.size() - 1)];
    bit  flow_new = !model.flow_open(slot) || random.chance(5);
    bit  flow_end = random.chance(10);
    pps_ref_packet packet = make_packet(slot, flow_new, flow_end);

    fill_alphabet(packet, random_length(), letters, noise_percent);
    send(packet);
  endfunction

  // ==========================================================================
  // Waiting and draining
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(int limit = 200000);
    int waited = 0;
    while ((send_queue.size() > 0 || sending != null) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (send_queue.size() > 0 || sending != null) begin
      fail($sformatf("payload not accepted: %0d packets left, pl_ready %b", send_queue.size(), pl_ready));
    end
  endtask

  task automatic wait_events(int limit = 100000);
    int waited = 0;
    while (board.pending() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (board.pending() > 0) begin
      fail($sformatf("%0d expected events never seen:%s", board.pending(), board.describe_pending(6)));
    end
  endtask

  task automatic wait_not_busy(string what);
    logic [31:0] status;
    int polls = 0;

    do begin
      register_read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 200);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS.busy stays set (%08h)", what, status));
    end
    if ((status & defined_bits(REG_STATUS)) !== 32'h0) begin
      fail($sformatf("%s: STATUS %08h when not busy", what, status));
    end
  endtask

  task automatic check_counters(string what);
    register_check(REG_PACKETS, 32'(packets_since_reset), {what, " PACKETS"});
    register_check(REG_EVENTS,  32'(events_since_reset),  {what, " EVENTS"});
    register_check(REG_BEATS,   32'(beats_since_reset),   {what, " BEATS"});
  endtask

  task automatic drain(string what);
    rs_hold_low = 1'b0;
    wait_sent();
    wait_events();
    wait_not_busy(what);
    check_counters(what);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    core_reset_request = 1'b1;
    do @(negedge clk); while (rst_n);
  endtask

  task automatic core_reset_release();
    core_release_request = 1'b1;
    do @(negedge clk); while (!rst_n);
  endtask

  // Bench objects and settings as at power-up, so that each run of a list
  // sees the traffic it sees alone
  function automatic void fresh_state();
    random = new(seed);
    jitter = new(seed + 32'h5eed);
    tables = new(TOKENS_DEFAULT);
    model  = new(tables);
    board  = new();

    cycle_limit       = 600000;
    payload_noise     = 1'b0;
    valid_gap_percent = 0;
    rs_ready_percent  = 100;
    rs_burst_max      = 1;
    rs_burst_left     = 0;
    rs_hold_low       = 1'b0;
    rs_hold_slot      = -1;
    hold_packet       = -1;
    hold_beat         = -1;
    window_first_beat = -1;
    window_last_beat  = -1;
    control_value     = 2'b00;
    lane_order        = '{3, 2, 1, 0};
  endfunction

  task automatic power_up();
    fresh_state();

    repeat (4) @(negedge reg_clk);
    wait_cycles(8);
    core_reset_release();
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    if (!core_reset_active && core_resets_seen == 0) begin
      wait_cycles(1);
    end
    if (core_resets_seen == 0) begin
      fail("power-up reset was never seen to act");
    end
  endtask

  // Core reset between the runs of one list
  task automatic restart();
    core_reset_assert();
    while (!core_reset_active) begin
      @(negedge clk);
    end
    wait_cycles(4);
    fresh_state();
    core_reset_release();
    wait_cycles(16);
  endtask

  // ==========================================================================
  // Run end
  // ==========================================================================

  task automatic finish_run();
    run_over = 1'b1;
    if (errors == 0 && board != null && board.pending() > 0) begin
      fail($sformatf("%0d expected events not seen at the end:%s", board.pending(), board.describe_pending(4)));
    end
    $display("SUMMARY test %s seed %0d cycles %0d packets %0d beats %0d events %0d accesses %0d core resets %0d errors %0d",
             test_name, seed, cycle, packets_total, beats_total, events_total, accesses,
             core_resets_seen, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    foreach (misses[k]) begin
      $error("%s", misses[k]);
    end
    $finish;
  endtask

  // ==========================================================================
  // Dispatch order
  // ==========================================================================

  int filler_count = 0;

  // Events a packet gives from a given start context, and the context it leaves,
  // without touching the model
  function automatic pps_ref_context events_from(pps_ref_context start, pps_ref_packet packet,
                                                 ref logic [63:0] events [$]);
    pps_ref_model scratch = new(tables);

    scratch.unexpected_en = model.unexpected_en;
    if (start != null) begin
      scratch.flows[packet.slot] = start.copy();
    end
    events.delete();
    void'(scratch.packet(packet, events));
    return scratch.flows.exists(packet.slot) ? scratch.flows[packet.slot] : null;
  endfunction

  function automatic bit same_events(const ref logic [63:0] first [$], const ref logic [63:0] second [$]);
    if (first.size() != second.size()) begin
      return 1'b0;
    end
    foreach (first[k]) begin
      if (first[k] !== second[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Single-packet flow with an event near its start, so that its lane shows early
  function automatic pps_ref_packet make_filler(int length);
    logic [63:0]   events [$];
    pps_ref_packet packet = make_packet(1024 + filler_count % 1000, 1'b1, 1'b1);
    int            token;

    filler_count++;
    for (int attempt = 0; attempt < 50 && events.size() == 0; attempt++) begin
      fill_sparse(packet, length, 0);
      token = random.range(0, tables.tokens - 1);
      for (int k = 0; k < tables.token_length[token]; k++) begin
        packet.payload[k] = tables.token_byte[token][k];
      end
      void'(events_from(null, packet, events));
    end
    if (events.size() == 0) begin
      fail("bench: no filler packet with an event for these tables");
    end
    return packet;
  endfunction

  // Lanes that the dispatch rule gives packets sent back to back into an idle
  // slice, all still in flight when the last one is dispatched
  function automatic void predict_lanes(pps_ref_packet batch [$], ref int lanes [$]);
    int flows [4] = '{0, 0, 0, 0};
    int slot_lane [int];
    int chosen;

    lanes.delete();
    foreach (batch[k]) begin
      if (slot_lane.exists(batch[k].slot)) begin
        chosen = slot_lane[batch[k].slot];
      end else begin
        chosen = lane_order[0];
        foreach (lane_order[p]) begin
          if (flows[lane_order[p]] < flows[chosen]) begin
            chosen = lane_order[p];
          end
        end
        flows[chosen]++;
        slot_lane[batch[k].slot] = chosen;
      end
      for (int p = 0; p < lane_order.size(); p++) begin
        if (lane_order[p] == chosen) begin
          lane_order.delete(p);
          break;
        end
      end
      lane_order.push_back(chosen);
      lanes.push_back(chosen);
    end
  endfunction

  function automatic string order_text();
    string text = "";
    foreach (lane_order[p]) begin
      text = {text, $sformatf(" %0d", lane_order[p])};
    end
    return text;
  endfunction

  // Sends a batch into an idle slice, drains it and checks the lane of every packet
  task automatic send_batch(pps_ref_packet batch [$], string what, ref int lanes [$]);
    string start_order = order_text();

    predict_lanes(batch, lanes);
    foreach (batch[k]) begin
      send(batch[k]);
    end
    drain(what);
    foreach (batch[k]) begin
      if (!board.packet_lane.exists(batch[k].id)) begin
        fail($sformatf("bench: %s: packet %0d on slot %0d gave no event, so its lane is unknown",
                       what, batch[k].id, batch[k].slot));
      end else if (board.packet_lane[batch[k].id] != lanes[k]) begin
        fail($sformatf("%s: packet %0d of batch position %0d (slot %0d) ran on lane %0d, the dispatch rule gives lane %0d (lanes by oldest start:%s)",
                       what, batch[k].id, k, batch[k].slot, board.packet_lane[batch[k].id], lanes[k], start_order));
      end
    end
  endtask

  // Four new flows back to back take the four lanes from the oldest start on,
  // which tells the bench the order after any earlier traffic
  task automatic learn_lane_order(string what);
    pps_ref_packet batch [$];
    bit            seen [4] = '{0, 0, 0, 0};

    for (int k = 0; k < 4; k++) begin
      batch.push_back(make_filler(1024 - 256 * k));
    end
    foreach (batch[k]) begin
      send(batch[k]);
    end
    drain(what);
    lane_order.delete();
    foreach (batch[k]) begin
      if (!board.packet_lane.exists(batch[k].id)) begin
        fail($sformatf("bench: %s: filler %0d gave no event", what, k));
        return;
      end
      lane_order.push_back(board.packet_lane[batch[k].id]);
      seen[board.packet_lane[batch[k].id]] = 1'b1;
    end
    if (!(seen[0] && seen[1] && seen[2] && seen[3])) begin
      fail($sformatf("%s: four new flows sent back to back into an idle slice took lanes%s, not one lane each",
                     what, order_text()));
    end
  endtask

  // Fillers take every lane that started a packet before the target lane, so
  // the packet, last in the batch, lands on the target lane. Fillers shrink
  // along the batch so that all are still in flight when the packet arrives.
  task automatic steer(int lane, pps_ref_packet packet, string what, ref int lanes [$]);
    pps_ref_packet batch [$];

    for (int p = 0; p < lane_order.size() && lane_order[p] != lane; p++) begin
      batch.push_back(make_filler(1024 - 256 * p));
    end
    batch.push_back(packet);
    send_batch(batch, what, lanes);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------- workload

  // 8 equal flows interleaved packet by packet; every round has one length, so
  // each flow and each pair of flows on a lane is offered the same bytes.
  task automatic test_workload();
    int     rounds        = 20;
    int     fixed_beats   = 0;
    int     slots [$];
    int     length;
    longint beats         = 0;
    longint bytes         = 0;
    longint events        = 0;
    bit     restart [8];
    real    rate;
    real    bytes_per_event;
    real    idle_start_ns;
    longint burst_first_beat = 0;
    longint burst_last_beat  = 0;
    pps_ref_packet packet;
    pps_ref_packet bursts [$];

    void'($value$plusargs("rounds=%d", rounds));
    cycle_limit = 200000 + 4000 * rounds;

    sparse_tables(60);
    workload_burst_tables();
    write_tables();
    set_control(1'b1, 1'b1);

    for (int flow = 0; flow < 8; flow++) begin
      slots.push_back(8 * random.range(0, 255) + flow);
      restart[flow] = 1'b1;
    end

    void'($value$plusargs("beats=%d", fixed_beats));
    for (int round = 0; round < rounds; round++) begin
      // Event bursts halfway through
      if (round == rounds / 2) begin
        burst_first_beat = beats;
        workload_bursts(slots, restart, bursts);
        foreach (bursts[k]) begin
          beats  += 4;
          bytes  += 64;
          events += bursts[k].events;
        end
        burst_last_beat = beats;
      end
      length = 16 * (fixed_beats > 0 ? fixed_beats : random.range(4, 128));
      for (int flow = 0; flow < 8; flow++) begin
        packet = make_packet(slots[flow], restart[flow], random.chance(4) && round < rounds - 1);
        restart[flow] = packet.flow_end;
        fill_sparse(packet, length, 24);
        send(packet);
        beats  += length / 16;
        bytes  += length;
        events += packet.events;
      end
    end

    window_first_beat = beats_total + beats / 10;
    window_last_beat  = beats_total + beats * 9 / 10;
    if (burst_first_beat < beats / 10 || burst_last_beat > beats * 9 / 10) begin
      fail($sformatf("bench: workload bursts at beats %0d..%0d lie outside the measured window %0d..%0d",
                     burst_first_beat, burst_last_beat, beats / 10, beats * 9 / 10));
    end
    drain("workload");
    check_workload_bursts(bursts);

    rate = 16.0 * real'(window_last_beat - window_first_beat) / real'(window_last_cycle - window_first_cycle);
    bytes_per_event = real'(bytes) / real'(events);
    note($sformatf("%0d rounds, %0d beats, %0d events, window beats %0d..%0d over %0d cycles",
                   rounds, beats, events, window_first_beat, window_last_beat,
                   window_last_cycle - window_first_cycle));
    figure("bytes_per_cycle", rate);
    figure("workload_bytes_per_event", bytes_per_event);
    figure("busy_start_ns", window_first_ns);
    figure("busy_end_ns", window_last_ns);
    if (bytes_per_event < 16.0) begin
      fail($sformatf("bench: workload has an event every %0.1f bytes, denser than the throughput condition", bytes_per_event));
    end
    if (rate < 15.95) begin
      fail($sformatf("sustained rate %0.3f bytes per cycle, below 16", rate));
    end

    // Idle with clocks running and the slice enabled
    wait_cycles(200);
    idle_start_ns = $realtime;
    wait_cycles(2000);
    figure("idle_start_ns", idle_start_ns);
    figure("idle_end_ns", $realtime);
  endtask

  // --------------------------------------------------------------- random

  task automatic test_random();
    byte unsigned symbols [$] = '{8'h00, 8'hff, 8'h5a, 8'ha5};
    int           packets = 240;
    int           slots [$];
    int           lanes_before [4];
    logic [31:0]  value;
    logic [31:0]  last_count [3];
    logic [11:0]  list [$];
    logic [11:0]  address;

    void'($value$plusargs("packets=%d", packets));
    cycle_limit = 300000 + 800 * packets;
    payload_noise = 1'b1;

    for (int phase = 0; phase < 2; phase++) begin
      // New tables on idle lanes
      if (phase > 0) begin
        set_control(1'b0, control_value[1]);
        wait_not_busy("random reconfigure");
      end
      alphabet_tables(phase == 0 ? 6 : 4, 10);
      write_tables();
      check_some_tables(8, "random tables");
      set_control(1'b1, phase == 0 ? random.chance(50) : 1'b1);
      contention_slots(slots, 10);
      for (int lane = 0; lane < 4; lane++) begin
        lanes_before[lane] = board.lane_events[lane];
      end
      for (int k = 0; k < 3; k++) begin
        last_count[k] = 32'h0;
      end
      board.open_flow.delete();
      model.flows.delete();

      rs_ready_percent  = 70;
      rs_burst_max      = 30;
      valid_gap_percent = 15;

      for (int batch = 0; batch < packets / 20; batch++) begin
        for (int k = 0; k < 20; k++) begin
          random_packet(slots, phase == 0 ? 6 : 4, 20);
        end

        // Accesses in mid-traffic: counters only grow, tables read back,
        // table writes refused while enabled.
        register_read(REG_PACKETS, value);
        if (value < last_count[0] || value > 32'(packets_since_reset)) begin
          fail($sformatf("PACKETS reads %0d in traffic, outside %0d..%0d", value, last_count[0], packets_since_reset));
        end
        last_count[0] = value;
        register_read(REG_EVENTS, value);
        if (value < last_count[1] || value > 32'(events_since_reset)) begin
          fail($sformatf("EVENTS reads %0d in traffic, outside %0d..%0d", value, last_count[1], events_since_reset));
        end
        last_count[1] = value;
        register_read(REG_BEATS, value);
        if (value < last_count[2] || value > 32'(beats_since_reset)) begin
          fail($sformatf("BEATS reads %0d in traffic, outside %0d..%0d", value, last_count[2], beats_since_reset));
        end
        last_count[2] = value;

        tables.addresses(list);
        address = list[random.range(0, list.size() - 1)];
        register_write(address, ~tables.read(address), 1'b1);
        register_check(address, tables.read(address), "table after a write refused in traffic");

        if (random.chance(20)) begin
          rs_hold_low = 1'b1;
          wait_cycles(random.range(100, 600));
          rs_hold_low = 1'b0;
        end
        while (send_queue.size() > 12) begin
          @(negedge clk);
        end
      end
      drain($sformatf("random phase %0d", phase));

      // Every lane must show the tables written while it was idle
      for (int lane = 0; lane < 4 && phase > 0; lane++) begin
        if (board.lane_events[lane] == lanes_before[lane]) begin
          fail($sformatf("no event came from lane %0d after the table rewrite, so its tables went unchecked", lane));
        end
      end
    end

    // Short packets of 16 flows, two on every bank, over four symbols that
    // set and clear every bit between them. A flow mostly comes back after
    // its last packet retired, so the packet loads its context. Zero is one
    // of the symbols, and a history byte that is not valid reads as zero, so
    // a wrong count also shows.
    set_control(1'b0, 1'b1);
    wait_not_busy("random contexts");
    tables.randomize_tables(random, symbols, 5, 45, 20, 60);
    write_tables();
    set_control(1'b1, 1'b1);
    board.open_flow.delete();
    model.flows.delete();
    slots.delete();
    for (int k = 0; k < 16; k++) begin
      slots.push_back({8'(random.range(0, 255)), 3'(k % 8)});
      if (k >= 8 && slots[k] == slots[k - 8]) begin
        slots[k] = slots[k] ^ 11'h400;
      end
    end
    rs_ready_percent  = 90;
    rs_burst_max      = 4;
    valid_gap_percent = 0;
    for (int k = 0; k < 2 * packets; k++) begin
      int            slot = slots[random.range(0, 15)];
      pps_ref_packet packet = make_packet(slot, !model.flow_open(slot) || random.chance(2), random.chance(4));

      fill_symbols(packet, random.chance(75) ? random.range(1, 12) : random.range(13, 64), symbols);
      send(packet);
      while (send_queue.size() > 8) begin
        @(negedge clk);
      end
    end
    drain("random contexts");

    note($sformatf("lane events %0d %0d %0d %0d, flow lane moves %0d", board.lane_events[0],
                   board.lane_events[1], board.lane_events[2], board.lane_events[3], board.lane_moves));
  endtask

  // --------------------------------------------------------------- registers

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] list [$];
    logic [11:0] refused [$];
    logic [11:0] address;
    logic [31:0] data;
    int          slots [$];
    pps_ref_packet long_packet;
    pps_ref_packet next_packet;
    pps_ref_packet held_packet;
    logic [63:0] held_events [$];
    int          waited;
    int          in_flight;
    logic [31:0] retired_before;
    logic [31:0] retired_after;

    cycle_limit = 400000;

    // Values after reset
    register_check(REG_ID, ID_BASE, "ID");
    register_check(REG_CONTROL, 32'h0, "CONTROL after reset");
    register_check(REG_STATUS, 32'h0, "STATUS after reset");
    check_counters("after reset");

    // Every defined table bit holds 1 and then 0
    tables.addresses(list);
    for (int pattern = 0; pattern < 2; pattern++) begin
      data = pattern == 0 ? 32'hffff_ffff : 32'h0;
      foreach (list[k]) begin
        register_write(list[k], data);
      end
      foreach (list[k]) begin
        register_check(list[k], data, $sformatf("table bits all %0d", 1 - pattern));
      end
    end

    // Every table register, with the undefined bits set at random
    alphabet_tables(6, 10);
    foreach (list[k]) begin
      register_write(list[k], tables.read(list[k]) | (random.next() & ~defined_bits(list[k])));
    end
    check_tables("table read-back");

    // CONTROL keeps bits 1:0 only
    register_write(REG_CONTROL, 32'hffff_fffc);
    register_check(REG_CONTROL, 32'h0, "CONTROL after writing other bits");
    register_write(REG_CONTROL, 32'h5a5a_a5a6);
    register_check(REG_CONTROL, 32'h2, "CONTROL unexpected_en");
    register_write(REG_CONTROL, 32'h0);
    register_check(REG_CONTROL, 32'h0, "CONTROL cleared");

    // Read-only registers refuse writes
    register_write(REG_ID, random.next(), 1'b1);
    register_write(REG_STATUS, 32'hffff_ffff, 1'b1);
    register_write(REG_PACKETS, random.next(), 1'b1);
    register_write(REG_EVENTS, random.next(), 1'b1);
    register_write(REG_BEATS, random.next(), 1'b1);
    register_check(REG_ID, ID_BASE, "ID after write");
    register_check(REG_STATUS, 32'h0, "STATUS after write");
    check_counters("after writes to counters");

    // Reserved and unmapped addresses
    refused = '{12'h006, 12'h007, 12'h0ff, 12'h103, 12'h15f, 12'h160, 12'h161, 12'h162,
                12'h17e, 12'h17f, 12'h180, 12'h1ff, 12'h201, 12'h23f, 12'h240, 12'h241,
                12'h2fe, 12'h2ff, 12'h320, 12'h3ff, 12'h400, 12'h40f, 12'h410, 12'h7ff,
                12'h800, 12'hfff};
    for (int k = 0; k < 3; k++) begin
      refused.push_back(REG_TOKEN_BASE + 12'(4 * TOKENS_DEFAULT + k));
    end
    refused.push_back(REG_TOKEN_BASE + 12'(4 * TOKENS_DEFAULT - 1));
    repeat (6) begin
      refused.push_back(12'(random.range(12'h006, 12'h0fe)));
      refused.push_back(12'(random.range(12'h410, 12'hffe)));
    end
    foreach (refused[k]) begin
      if (access_kind(refused[k], TOKENS_DEFAULT) != ACCESS_REFUSED) begin
        continue;
      end
      register_write(refused[k], random.next(), 1'b1);
      register_read(refused[k], value, 1'b1);
    end
    check_tables("tables after refused accesses");
    register_check(REG_CONTROL, 32'h0, "CONTROL after refused accesses");

    // Table writes while enabled are refused; reads are allowed
    set_control(1'b1, 1'b0);
    repeat (8) begin
      address = list[random.range(0, list.size() - 1)];
      register_write(address, ~tables.read(address), 1'b1);
      register_check(address, tables.read(address), "table after a write refused while enabled");
    end

    // Table writes while disabled but busy are refused
    set_control(1'b0, 1'b1);
    set_control(1'b1, 1'b1);
    contention_slots(slots, 6);
    rs_hold_low = 1'b1;
    repeat (16) begin
      random_packet(slots, 6, 10);
    end
    if (board.pending() == 0) begin
      fail("bench: no events to hold back");
    end
    wait_sent();
    wait_cycles(200);
    set_control(1'b0, 1'b1);
    register_read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[7:4] == 4'h0 || value[15:8] == 8'd0 || value[15:8] > 8'd128) begin
      fail($sformatf("STATUS %08h with events held back: busy, a lane and 1..128 packets expected", value));
    end
    repeat (8) begin
      address = list[random.range(0, list.size() - 1)];
      register_write(address, ~tables.read(address), 1'b1);
      register_check(address, tables.read(address), "table after a write refused while busy");
    end
    drain("registers busy");

    // Accepted once disabled and drained
    repeat (8) begin
      address = list[random.range(0, list.size() - 1)];
      data    = ~tables.read(address);
      register_write(address, data);
      tables.write(address, data);
      register_check(address, tables.read(address), "table after a write when drained");
    end

    // 128 packets in flight, the most that STATUS bits 15:8 are given to
    // show. Sixteen flows take four to a lane. Each flow opens with at
    // least four events, more than the egress's two-entry queue takes, so
    // every lane's markers wait behind a held event.
    set_control(1'b1, 1'b1);
    rs_hold_low = 1'b1;
    slots.delete();
    for (int f = 0; f < 16; f++) begin
      slots.push_back(64 * f + 32 + f % 8);
    end
    for (int round = 0; round < 8; round++) begin
      foreach (slots[f]) begin
        held_packet = make_packet(slots[f], round == 0, 1'b0);
        if (round == 0) begin
          held_events.delete();
          for (int attempt = 0; attempt < 50 && held_events.size() < 4; attempt++) begin
            fill_tokens(held_packet, 48);
            void'(events_from(null, held_packet, held_events));
          end
          if (held_events.size() < 4) begin
            fail("bench: no opening packet with four events for these tables");
          end
        end else begin
          fill_sparse(held_packet, random.range(16, 48), 0);
        end
        send(held_packet);
      end
    end
    wait_sent();
    wait_cycles(400);
    register_read(REG_PACKETS, retired_before);
    register_read(REG_STATUS, value);
    register_read(REG_PACKETS, retired_after);
    in_flight = int'(packets_since_reset) - int'(retired_after);
    note($sformatf("STATUS %08h with %0d packets in flight and events held back", value, in_flight));
    if (retired_before !== retired_after) begin
      fail($sformatf("bench: PACKETS went from %0d to %0d around the STATUS read with events held back",
                     retired_before, retired_after));
    end else if (value[0] !== 1'b1 || value[7:4] !== 4'hf || value[15:8] !== 8'(in_flight)) begin
      fail($sformatf("STATUS %08h with %0d packets in flight on all four lanes, expected %08h",
                     value, in_flight, {16'h0, 8'(in_flight), 8'hf1}));
    end
    if (in_flight != 128) begin
      fail($sformatf("bench: %0d packets in flight with events held back, not 128, so bit 15 of STATUS went unchecked",
                     in_flight));
    end
    drain("registers in flight");

    // Enable is looked at only at packet starts
    set_control(1'b0, 1'b0);
    set_control(1'b1, 1'b0);
    long_packet = make_packet(slots[0], 1'b1, 1'b0);
    fill_alphabet(long_packet, 16383, 6, 85);
    send(long_packet);
    next_packet = make_packet(slots[1], 1'b1, 1'b0);
    fill_alphabet(next_packet, 40, 6, 10);
    send(next_packet);
    while (!packet_first_cycle.exists(long_packet.id)) begin
      @(negedge clk);
    end
    set_control(1'b0, 1'b0);
    if (packet_last_cycle.exists(long_packet.id)) begin
      fail("bench: the long packet ended before enable was cleared");
    end
    waited = 0;
    while (!packet_last_cycle.exists(long_packet.id) && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (!packet_last_cycle.exists(long_packet.id)) begin
      fail("a packet started while enabled was not accepted to its end after enable was cleared");
    end
    wait_cycles(4);
    repeat (300) begin
      @(negedge clk);
      if (pl_ready !== 1'b0) begin
        fail("pl_ready high while CONTROL.enable is 0");
        break;
      end
    end
    if (packet_first_cycle.exists(next_packet.id)) begin
      fail("a packet was accepted while CONTROL.enable was 0");
    end
    set_control(1'b1, 1'b0);
    drain("registers enable");
    register_check(REG_CONTROL, 32'h1, "CONTROL at the end");
  endtask

  // --------------------------------------------------------------- core reset

  logic [31:0] blocked_read_value = '0;
  bit          blocked_read_done  = 1'b0;

  task automatic test_core_reset();
    int          slots [$];
    int          waited;
    int          low_run;

    cycle_limit = 400000;
    payload_noise = 1'b1;
    alphabet_tables(6, 10);
    write_tables();
    set_control(1'b1, 1'b1);
    contention_slots(slots, 10);
    rs_ready_percent  = 70;
    rs_burst_max      = 20;
    valid_gap_percent = 10;

    // Reset in mid-packet, then an access in the first reg_clk cycle after it
    repeat (200) begin
      random_packet(slots, 6, 20);
    end
    waited = 0;
    while ((beats_since_reset < 600 || sending == null || send_beat == 0) && waited < 50000) begin
      @(negedge clk);
      waited++;
    end
    if (sending == null) begin
      fail("bench: traffic ended before the core reset");
    end
    note($sformatf("core reset after %0d beats, %0d events", beats_since_reset, events_since_reset));
    core_reset_assert();
    wait_cycles(30);
    model.unexpected_en = 1'b1;
    repeat (120) begin
      random_packet(slots, 6, 20);
    end
    core_reset_release();
    set_control(1'b1, 1'b1);
    register_check(REG_CONTROL, 32'h3, "CONTROL after core reset");
    check_some_tables(12, "tables kept over core reset");
    drain("after core reset in traffic");

    // Reset with full lanes, and an access waiting through the reset
    rs_hold_low = 1'b1;
    for (int k = 0; k < 24; k++) begin
      pps_ref_packet packet = make_packet(slots[k % 6], !model.flow_open(slots[k % 6]), 1'b0);
      fill_tokens(packet, 2048);
      send(packet);
    end
    waited  = 0;
    low_run = 0;
    while (low_run < 64 && waited < 40000) begin
      @(negedge clk);
      waited++;
      low_run = (pl_ready === 1'b0 && sending != null) ? low_run + 1 : 0;
    end
    if (low_run < 64) begin
      fail("bench: the input never stalled with results held back");
    end
    core_reset_assert();
    rs_hold_low = 1'b0;
    while (!core_reset_active) begin
      @(negedge clk);
    end
    wait_cycles(8);
    access_blocked = 1'b1;
    blocked_read_done = 1'b0;
    fork
      begin
        register_read(REG_PACKETS, blocked_read_value);
        blocked_read_done = 1'b1;
      end
    join_none
    wait_cycles(160);
    core_reset_release();
    while (!blocked_read_done) begin
      @(negedge clk);
    end
    if (blocked_read_value !== 32'h0) begin
      fail($sformatf("PACKETS read through a core reset gives %0d, expected 0", blocked_read_value));
    end

    set_control(1'b1, 1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      board.lane_events[lane] = 0;
    end
    repeat (160) begin
      random_packet(slots, 6, 20);
    end
    drain("after core reset with full lanes");
    for (int lane = 0; lane < 4; lane++) begin
      if (board.lane_events[lane] == 0) begin
        fail($sformatf("no event from lane %0d after a core reset with full lanes", lane));
      end
    end
  endtask

  // --------------------------------------------------------------- power-up with a held access

  localparam int POWER_HOLD_CYCLES = 40;

  bit power_watch       = 1'b0;
  bit power_armed       = 1'b0;
  bit power_holding     = 1'b0;
  int power_ack_rises   = 0;
  int power_ack_levels  = 0;
  int power_ack_dropped = 0;
  int power_ready       = 0;

  // rg_ack as the host sees it, and pl_ready while the port's reset holds
  // the write back. Rises count only once that reset has acted, since
  // rg_ack is undefined before.
  task automatic power_up_watch();
    bit previous = 1'b0;

    fork
      while (power_watch) begin
        @(negedge reg_clk);
        if (power_armed && rg_ack === 1'b1 && !previous) begin
          power_ack_rises++;
        end
        if (power_holding && rg_ack !== 1'b0) begin
          power_ack_levels++;
        end
        previous = rg_ack === 1'b1;
      end
      while (power_watch) begin
        @(negedge clk);
        if (power_holding && pl_ready !== 1'b0) begin
          power_ready++;
        end
      end
    join
  endtask

  // Both resets low and a write of CONTROL.enable on the port from time 0.
  // rst_n is released once reg_rst_n has been low for four reg_clk edges,
  // and reg_rst_n stays low for POWER_HOLD_CYCLES more reg_clk cycles. A
  // run that is not first in its list asserts both resets again.
  task automatic power_up_held_write();
    int waited;

    if (rst_n || reg_rst_n) begin
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      core_reset_assert();
    end
    rg_we      = 1'b1;
    rg_addr    = REG_CONTROL;
    rg_wdata   = 32'h1;
    rg_req     = 1'b1;
    host_phase = HOST_REQUEST;

    power_ack_rises   = 0;
    power_ack_levels  = 0;
    power_ack_dropped = 0;
    power_ready       = 0;
    power_armed       = 1'b0;
    power_watch       = 1'b1;
    fork
      power_up_watch();
      begin
        repeat (4) @(negedge reg_clk);
        while (!core_reset_active) @(negedge clk);
        wait_cycles(8);
        core_reset_release();

        // The watcher counts pl_ready in place of the check after a reset,
        // which would stop the run at its error limit
        quiet_payload = 1'b0;
        power_armed   = 1'b1;
        power_holding = 1'b1;
        repeat (POWER_HOLD_CYCLES) @(negedge reg_clk);

        // The front end releases at the third edge that samples reg_rst_n high
        reg_rst_n = 1'b1;
        reg_quiet = 1'b0;
        repeat (3) @(negedge reg_clk);
        power_holding = 1'b0;

        waited = 0;
        while (rg_ack !== 1'b1 && waited < REGISTER_TIMEOUT) begin
          @(negedge reg_clk);
          waited++;
        end
        if (rg_ack !== 1'b1) begin
          miss($sformatf("power-up: no rg_ack for the held write of CONTROL.enable %0d reg_clk cycles after reg_rst_n rose",
                         waited + 3));
        end else begin
          note($sformatf("held write answered %0d reg_clk cycles after reg_rst_n rose", waited + 3));
          if (rg_err !== 1'b0 || rg_rdata !== 32'h0) begin
            miss($sformatf("power-up: the held write of CONTROL.enable was answered with rg_err %b rg_rdata %08h",
                           rg_err, rg_rdata));
          end
        end
        wait_cycles(2);
        if (pl_ready !== 1'b1) begin
          miss($sformatf("power-up: pl_ready %b once the held write of CONTROL.enable was answered", pl_ready));
        end

        // rg_req stays high for a while after the answer, so that a repeat shows
        repeat (20) begin
          @(negedge reg_clk);
          if (rg_ack !== 1'b1) begin
            power_ack_dropped++;
          end
        end
        rg_req     = 1'b0;
        host_phase = HOST_RELEASE;
        drive_idle_register();
        waited = 0;
        while (rg_ack !== 1'b0 && waited < REGISTER_TIMEOUT) begin
          @(negedge reg_clk);
          waited++;
        end
        host_phase = HOST_IDLE;
        accesses++;
        repeat (POWER_HOLD_CYCLES) @(negedge reg_clk);
        power_watch = 1'b0;
      end
    join

    if (core_resets_seen == 0) begin
      fail("power-up reset was never seen to act");
    end
    if (power_ready > 0) begin
      miss($sformatf("power-up: pl_ready high on %0d clk cycles after rst_n rose and before the register port's reset released, so the held write took effect early",
                     power_ready));
    end
    if (power_ack_levels > 0) begin
      miss($sformatf("power-up: rg_ack high at %0d reg_clk cycles while the register port's reset was held", power_ack_levels));
    end
    if (power_ack_dropped > 0) begin
      miss($sformatf("power-up: rg_ack low at %0d of 20 reg_clk cycles after the answer with rg_req still high", power_ack_dropped));
    end
    if (power_ack_rises != 1) begin
      miss($sformatf("power-up: rg_ack rose %0d times for the one write held through the reset", power_ack_rises));
    end
    register_check(REG_CONTROL, 32'h1, "power-up: CONTROL after the held write");
    control_value = 2'b01;
  endtask

  // A core reset while lane 2 is full must leave its in_ready working.
  // After a reset the first new flow takes lane 3 and the second lane 2. A
  // flow on lane 2 fills it with events held back, the held event on
  // rs_data names its lane, and after the reset a 2,048-byte packet is
  // steered to lane 2 again.
  task automatic full_lane_reset();
    pps_ref_packet filler;
    pps_ref_packet packet;
    pps_ref_packet batch [$];
    logic [63:0]   events [$];
    int            lanes [$];
    int            waited;
    int            low_run;

    core_reset_assert();
    while (!core_reset_active) @(negedge clk);
    wait_cycles(4);
    core_reset_release();
    set_control(1'b1, 1'b1);
    lane_order = '{3, 2, 1, 0};

    rs_hold_low = 1'b1;
    filler = make_packet(1900, 1'b1, 1'b1);
    fill_sparse(filler, 64, 0);
    void'(events_from(null, filler, events));
    if (events.size() != 0) begin
      fail("bench: the lane 3 filler of the full-lane case gives events");
    end
    send(filler);
    for (int k = 0; k < 6; k++) begin
      packet = make_packet(1901, k == 0, 1'b0);
      fill_tokens(packet, 1024);
      send(packet);
    end

    waited  = 0;
    low_run = 0;
    while (low_run < 64 && waited < 40000) begin
      @(negedge clk);
      waited++;
      low_run = (pl_ready === 1'b0 && sending != null) ? low_run + 1 : 0;
    end
    if (low_run < 64) begin
      fail("bench: full-lane case: the input never stalled with results held back");
    end
    note($sformatf("full-lane case: input stalled after %0d beats, held event %016h", beats_since_reset, rs_data));
    if (rs_valid !== 1'b1 || rs_data[EV_LANE_LSB +: 2] !== 2'd2) begin
      fail($sformatf("full-lane case: held event %016h (rs_valid %b) is not from lane 2, where the dispatch rule puts the second new flow",
                     rs_data, rs_valid));
    end

    core_reset_assert();
    rs_hold_low = 1'b0;
    while (!core_reset_active) @(negedge clk);
    wait_cycles(8);
    core_reset_release();
    set_control(1'b1, 1'b1);
    lane_order = '{3, 2, 1, 0};

    batch.push_back(make_filler(256));
    batch.push_back(make_filler(2048));
    predict_lanes(batch, lanes);
    foreach (batch[k]) begin
      send(batch[k]);
    end
    waited = 0;
    while (!packet_last_cycle.exists(batch[1].id) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (!packet_last_cycle.exists(batch[1].id)) begin
      miss($sformatf("full-lane case: after a core reset with lane 2 full, the next packet to lane 2 was not taken in 4000 cycles (pl_ready %b, %0d of its beats taken)",
                     pl_ready, sending == batch[1] ? send_beat : 0));
      return;
    end
    drain("power-up full-lane reset");
    foreach (batch[k]) begin
      if (!board.packet_lane.exists(batch[k].id) || board.packet_lane[batch[k].id] != lanes[k]) begin
        miss($sformatf("full-lane case: packet %0d after the reset ran on %s, the dispatch rule gives lane %0d", k,
                       lane_text(board.packet_lane.exists(batch[k].id) ? board.packet_lane[batch[k].id] : -1),
                       lanes[k]));
      end
    end
  endtask

  task automatic test_power_up();
    int slots [$];

    cycle_limit = 300000;
    power_up_held_write();

    // Tables and traffic on every lane
    set_control(1'b0, 1'b1);
    alphabet_tables(6, 10);
    write_tables();
    check_some_tables(8, "power-up tables");
    set_control(1'b1, 1'b1);
    contention_slots(slots, 8);
    for (int lane = 0; lane < 4; lane++) begin
      board.lane_events[lane] = 0;
    end
    repeat (80) begin
      random_packet(slots, 6, 20);
    end
    drain("power-up traffic");
    for (int lane = 0; lane < 4; lane++) begin
      if (board.lane_events[lane] == 0) begin
        fail($sformatf("bench: no event from lane %0d after power-up, so the lane went unchecked", lane));
      end
    end

    full_lane_reset();
  endtask

  // --------------------------------------------------------------- register-port reset

  task automatic interrupted_access(bit write, logic [11:0] address, logic [31:0] data, int delay);
    @(negedge reg_clk);
    raise_request(write, address, data);
    repeat (delay) @(negedge reg_clk);
    reg_rst_n  = 1'b0;
    host_phase = HOST_ABORTED;
    repeat (5) @(negedge reg_clk);
    rg_req = 1'b0;
    drive_idle_register();
    repeat (4) @(negedge reg_clk);
    reg_rst_n  = 1'b1;
    host_phase = HOST_IDLE;
  endtask

  task automatic test_reg_reset();
    int          slots [$];
    logic [11:0] list [$];
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;

    cycle_limit = 300000;
    payload_noise = 1'b1;
    alphabet_tables(6, 10);
    write_tables();
    set_control(1'b1, 1'b1);
    contention_slots(slots, 8);
    rs_ready_percent = 80;
    rs_burst_max     = 10;

    // Register-port resets in mid-access while traffic runs
    repeat (160) begin
      random_packet(slots, 6, 20);
    end
    for (int variant = 0; variant < 10; variant++) begin
      case (variant % 3)
        0: interrupted_access(1'b0, REG_EVENTS, 32'h0, variant);
        1: interrupted_access(1'b1, REG_CONTROL, 32'h3, variant);
        default: interrupted_access(1'b0, REG_STATE_BASE + 12'(variant), 32'h0, variant);
      endcase
      register_check(REG_CONTROL, 32'h3, "first access after register-port reset");
    end
    drain("traffic through register-port resets");

    // Table writes caught by the reset take effect once or not at all
    set_control(1'b0, 1'b1);
    tables.addresses(list);
    for (int variant = 0; variant < 10; variant++) begin
      address   = list[random.range(0, list.size() - 1)];
      old_value = tables.read(address);
      new_value = old_value ^ (random.next() & defined_bits(address)) ^ 32'h1;
      interrupted_access(1'b1, address, new_value, variant);
      register_read(address, value);
      value &= defined_bits(address);
      if (value === (new_value & defined_bits(address))) begin
        tables.write(address, new_value);
      end else if (value !== old_value) begin
        fail($sformatf("table %03h reads %08h after an interrupted write of %08h over %08h",
                       address, value, new_value, old_value));
      end
    end
    register_check(REG_CONTROL, 32'h2, "CONTROL after interrupted table writes");
    set_control(1'b1, 1'b1);
    board.open_flow.delete();
    model.flows.delete();
    repeat (80) begin
      random_packet(slots, 6, 20);
    end
    drain("traffic after interrupted table writes");
  endtask

  // --------------------------------------------------------------- flow end and new on one slot

  task automatic test_flow_reuse();
    int slots [$];
    int slot;
    int between;
    int back_to_back = 0;
    int with_between = 0;
    int single       = 0;
    pps_ref_packet packet;

    cycle_limit = 300000;
    payload_noise = 1'b1;
    alphabet_tables(4, 0);
    write_tables();
    set_control(1'b1, 1'b1);
    slots = '{5, 13, 21, 1029, 6, 700};
    rs_ready_percent = 85;
    rs_burst_max     = 8;

    for (int step = 0; step < 140; step++) begin
      slot = slots[random.range(0, 2)];
      if (!model.flow_open(slot)) begin
        packet = make_packet(slot, 1'b1, 1'b0);
        fill_alphabet(packet, random.range(1, 80), 4, 5);
        send(packet);
      end
      case (random.range(0, 2))
        0: begin
          packet = make_packet(slot, 1'b0, 1'b1);
          fill_alphabet(packet, random.range(1, 80), 4, 5);
          send(packet);
          packet = make_packet(slot, 1'b1, 1'b0);
          fill_alphabet(packet, random.range(1, 80), 4, 5);
          send(packet);
          back_to_back++;
        end
        1: begin
          packet = make_packet(slot, 1'b0, 1'b1);
          fill_alphabet(packet, random.range(1, 80), 4, 5);
          send(packet);
          between = random.range(1, 8);
          repeat (between) begin
            int other = slots[random.range(3, 5)];
            packet = make_packet(other, !model.flow_open(other), 1'b0);
            fill_alphabet(packet, random.range(1, 80), 4, 5);
            send(packet);
          end
          packet = make_packet(slot, 1'b1, 1'b0);
          fill_alphabet(packet, random.range(1, 80), 4, 5);
          send(packet);
          with_between++;
        end
        default: begin
          packet = make_packet(slot, 1'b0, 1'b1);
          fill_alphabet(packet, random.range(1, 80), 4, 5);
          send(packet);
          repeat (2) begin
            packet = make_packet(slot, 1'b1, 1'b1);
            fill_alphabet(packet, random.range(1, 80), 4, 5);
            send(packet);
          end
          single++;
        end
      endcase
      while (send_queue.size() > 16) begin
        @(negedge clk);
      end
    end
    drain("flow reuse");
    note($sformatf("end then new: %0d back to back, %0d with packets between, %0d with single-packet flows",
                   back_to_back, with_between, single));
  endtask

  // --------------------------------------------------------------- flow moving lanes

  task automatic test_lane_move();
    int slots [$];
    int flow_a = 9;
    int token;
    pps_ref_packet packet;

    cycle_limit = 300000;
    alphabet_tables(5, 10);
    write_tables();
    set_control(1'b1, 1'b1);
    contention_slots(slots, 6);
    foreach (slots[k]) begin
      if (slots[k] == flow_a) begin
        slots[k] = flow_a + 1;
      end
    end

    for (int round = 0; round < 8; round++) begin
      rs_hold_low = 1'b1;
      packet = make_packet(flow_a, !model.flow_open(flow_a), 1'b0);
      fill_alphabet(packet, random.range(64, 256), 5, 10);
      send(packet);
      repeat (random.range(2, 7)) begin
        int other = slots[random.range(0, slots.size() - 1)];
        packet = make_packet(other, !model.flow_open(other), 1'b0);
        fill_alphabet(packet, random.range(64, 512), 5, 10);
        send(packet);
      end
      packet = make_packet(flow_a, 1'b0, 1'b0);
      fill_alphabet(packet, random.range(16, 256), 5, 10);
      send(packet);
      wait_cycles(random.range(600, 1500));
      rs_hold_low = 1'b0;
      wait_cycles(random.range(20, 300));
    end
    drain("lane move");

    // Short packets of three flows that leave a lane and come back to it,
    // between filler packets without events that shift the lanes' loads
    for (int step = 0; step < 90; step++) begin
      int target = 16 + 8 * (step % 3);
      int other;
      packet = make_packet(target, !model.flow_open(target), 1'b0);
      fill_alphabet(packet, random.range(4, 40), 4, 0);
      send(packet);
      repeat (random.range(0, 3)) begin
        other = 17 + 8 * random.range(0, 2);
        packet = make_packet(other, !model.flow_open(other), 1'b0);
        fill_sparse(packet, random.range(64, 600), 0);
        send(packet);
      end
      wait_cycles(random.range(20, 150));
    end
    drain("lane return");

    // Flow X runs on lane 1, then on lane 0, then on lane 1 again, and retires
    // each time. Lane 1 takes no other packet in between, so its last packet
    // has X's slot when X comes back, and X3 must still load X2's context.
    // Every accepted token reports here, and tokens are split across X's
    // packets, so a stale or initial context in X3 shows in its events.
    set_control(1'b0, 1'b1);
    wait_not_busy("lane return tables");
    tables.randomize_tables(random, '{8'h41, 8'h42, 8'h43, 8'h44, 8'h45, 8'h46, 8'h47, 8'h48},
                            0, 40, 25, 100);
    write_tables();
    set_control(1'b1, 1'b1);
    learn_lane_order("lane order");
    for (int trial = 0; trial < 4; trial++) begin
      int             slot_x = 200 + 8 * trial + trial / 2;
      int             lanes [$];
      int             want [3] = '{1, 0, 1};
      int             token;
      int             split;
      int             length;
      bit             found;
      logic [63:0]    events [$];
      logic [63:0]    stale [$];
      logic [63:0]    fresh [$];
      pps_ref_context context_x [3];
      pps_ref_packet  x [$];

      // X1 and X2 end inside a token that the next packet completes
      found = 1'b0;
      for (int attempt = 0; attempt < 50 && !found; attempt++) begin
        x.delete();
        found = 1'b1;
        for (int step = 0; step < 3; step++) begin
          packet = make_packet(slot_x, step == 0, 1'b0);
          length = random.range(24, 48);
          fill_sparse(packet, length, 8);
          if (step > 0) begin
            for (int k = split; k < tables.token_length[token]; k++) begin
              packet.payload[k - split] = tables.token_byte[token][k];
            end
          end
          if (step < 2) begin
            token = random.range(0, tables.tokens - 1);
            split = random.range(1, tables.token_length[token] - 1);
            for (int k = 0; k < split; k++) begin
              packet.payload[length - split + k] = tables.token_byte[token][k];
            end
          end
          context_x[step] = events_from(step > 0 ? context_x[step - 1] : null, packet, events);
          found = found && events.size() > 0;
          x.push_back(packet);
        end
        void'(events_from(context_x[0], packet, stale));
        packet.flow_new = 1'b1;
        void'(events_from(null, packet, fresh));
        packet.flow_new = 1'b0;
        found = found && !same_events(events, stale) && !same_events(events, fresh);
      end
      if (!found) begin
        fail($sformatf("bench: lane return trial %0d found no packets that show a wrong context in X3", trial));
      end

      for (int step = 0; step < 3; step++) begin
        steer(want[step], x[step], $sformatf("lane return trial %0d, X%0d", trial, step + 1), lanes);
        for (int k = 0; k + 1 < lanes.size(); k++) begin
          if (step > 0 && lanes[k] == 1) begin
            fail($sformatf("bench: lane return trial %0d sent a filler to lane 1 before X%0d", trial, step + 1));
          end
        end
        if (lanes[lanes.size() - 1] != want[step]) begin
          fail($sformatf("bench: lane return trial %0d steered X%0d to lane %0d", trial, step + 1, lanes[lanes.size() - 1]));
        end
      end
    end

    // Context words through the store. Sixteen flows, two on every bank,
    // retire between rounds, so every packet after the first loads its
    // context. A packet ends with the first seven bytes of an 8-byte token
    // and the next one starts with its last byte, which needs all seven
    // history bytes, the count and the gap. The grammar pairs the states:
    // token t starts state A(t), and token t + 1 enters the reported state
    // B(t) only from A(t). The token ahead of the seven bytes therefore sets
    // one state bit, and the first token of the next packet reports it. A
    // second table set swaps the halves, so all 32 state bits are saved.
    for (int half = 0; half < 2; half++) begin
      int first_a = half == 0 ? 0 : 16;
      int first_b = half == 0 ? 16 : 0;
      int flows [16];
      int probe [16];
      pps_ref_tables previous = tables.copy();

      drain("context word tables");
      set_control(1'b0, 1'b1);
      wait_not_busy("context word tables");
      for (int t = 0; t < TOKEN_ENTRIES; t++) begin
        for (int k = 0; k < TOKEN_MAX_BYTES; k++) begin
          tables.token_byte[t][k] = 8'(random.range(1, 255));
        end
        tables.token_length[t] = 4'd8;
      end
      // Tokens 15 to 12 start with four to one zeros, which only history
      // that is not valid can supply, so a count that is too high gives an
      // event
      for (int t = 12; t < 16; t++) begin
        for (int k = 0; k < t - 11; k++) begin
          tables.token_byte[t][k] = 8'h00;
        end
      end
      for (int t = 0; t < 16; t++) begin
        tables.state_token[first_a + t]  = 5'(t);
        tables.state_start[first_a + t]  = 1'b1;
        tables.state_report[first_a + t] = 1'b0;
        tables.follow[first_a + t]       = 32'h1 << (first_b + t);
        tables.state_token[first_b + t]  = 5'((t + 1) % 16);
        tables.state_start[first_b + t]  = 1'b0;
        tables.state_report[first_b + t] = 1'b1;
        tables.follow[first_b + t]       = 32'h0;
      end
      write_changed_tables(previous);
      set_control(1'b1, 1'b1);

      for (int f = 0; f < 16; f++) begin
        flows[f] = {8'(random.range(0, 255)), 3'(f % 8)};
        if (f >= 8 && flows[f] == flows[f - 8]) begin
          flows[f] = flows[f] ^ 11'h400;
        end
        probe[f] = -1;
      end

      for (int round = 0; round < 17; round++) begin
        for (int f = 0; f < 16; f++) begin
          byte unsigned bytes [$];

          packet = make_packet(flows[f], probe[f] < 0, 1'b0);
          if (probe[f] >= 0) begin
            bytes.push_back(tables.token_byte[probe[f]][7]);
          end
          token = (round + 3 * f) % 16;
          repeat (random.range(1, 8)) bytes.push_back(8'h00);
          for (int k = 0; k < 8; k++) begin
            bytes.push_back(tables.token_byte[token][k]);
          end
          repeat (random.range(1, 4)) bytes.push_back(8'h00);

          // Mostly the token that reports the bit just set, else any other
          // token, which shows a state bit that is set when it must not be
          probe[f] = ((round + f) % 4 != 0) ? (token + 1) % 16 : random.range(0, 15);
          for (int k = 0; k < 7; k++) begin
            bytes.push_back(tables.token_byte[probe[f]][k]);
          end
          packet.payload = bytes;
          send(packet);
        end
        wait_events();
        wait_cycles(100);
      end
    end

    // Flows of three to six bytes, the ones that follow the zeros of tokens
    // 15 to 12, then the token's last byte once they have retired. The count
    // is then one short of the token.
    for (int round = 0; round < 4; round++) begin
      pps_ref_packet short_flows [$];

      token = 15 - round;
      for (int f = 0; f < 16; f++) begin
        packet = make_packet({8'(75 + f + 16 * round), 3'(f % 8)}, 1'b1, 1'b0);
        for (int k = 4 - round; k < 7; k++) begin
          packet.payload.push_back(tables.token_byte[token][k]);
        end
        send(packet);
        short_flows.push_back(packet);
      end
      drain("short flows");
      foreach (short_flows[f]) begin
        packet = make_packet(short_flows[f].slot, 1'b0, 1'b1);
        packet.payload.push_back(tables.token_byte[token][7]);
        repeat (8) packet.payload.push_back(8'h00);
        for (int k = 0; k < 8; k++) begin
          packet.payload.push_back(tables.token_byte[f][k]);
        end
        send(packet);
      end
      drain("short flows, second packets");
    end

    note($sformatf("flow lane moves %0d, returns to an earlier lane %0d, lane events %0d %0d %0d %0d",
                   board.lane_moves, board.lane_returns, board.lane_events[0],
                   board.lane_events[1], board.lane_events[2], board.lane_events[3]));

    if (board.lane_moves == 0) begin
      fail("no flow moved to another lane, so the ordering case was not reached");
    end
  endtask

  // --------------------------------------------------------------- A1, B, A2 on one lane

  // Places a whole enabled token so that its last byte is the packet's last
  function automatic void end_on_token(pps_ref_packet packet);
    int token = random.range(0, tables.tokens - 1);
    int length = packet.payload.size();

    for (int k = 0; k < tables.token_length[token]; k++) begin
      packet.payload[length - tables.token_length[token] + k] = tables.token_byte[token][k];
    end
  endfunction

  // Two filler flows on three lanes and none on the fourth. Fillers 0 to 2
  // take three lanes, filler 3 the fourth, and fillers 4 to 6 join the first
  // three while filler 3 is still in flight. Filler 3 is one beat and leaves
  // well before fillers 0 to 2 finish their 2,048 bytes.
  task automatic swap_fillers(int variant);
    pps_ref_packet packet;

    for (int k = 0; k < 7; k++) begin
      packet = make_packet(100 * variant + 8 * k + 1, 1'b1, 1'b1);
      fill_sparse(packet, k < 3 ? 2048 : 16, 0);
      send(packet);
    end
    wait_sent();
    wait_cycles(60);
  endtask

  task automatic test_swap();
    int            lengths [4] = '{36, 36, 16, 48};
    byte unsigned  a1_bytes [4][$];
    byte unsigned  b_bytes  [4][$];
    byte unsigned  a2_bytes [4][$];
    int            cycles   [8];
    int            slot_a;
    int            slot_b;
    int            token;
    int            split;
    int            lane;
    string         kind;
    pps_ref_packet a1;
    pps_ref_packet b;
    pps_ref_packet a2;

    cycle_limit = 300000;
    sparse_tables(100);
    write_tables();
    set_control(1'b1, 1'b1);

    // Variants 4 to 7 repeat the payloads of 0 to 3 with a new flow on A's
    // slot in A2's place, which needs no context. They are the baseline.
    for (int variant = 0; variant < 8; variant++) begin
      int shape = variant % 4;

      slot_a = 100 * variant + 64;
      slot_b = 100 * variant + 65 + (variant % 2) * 8;

      a1 = make_packet(slot_a, 1'b1, 1'b0);
      b  = make_packet(slot_b, 1'b1, 1'b1);
      a2 = make_packet(slot_a, variant >= 4, 1'b0);
      if (variant < 4) begin
        // A1 ends inside a token that A2 completes, and B and A2 end on a token
        fill_sparse(a1, 64, 20);
        token = random.range(0, tables.tokens - 1);
        split = random.range(1, tables.token_length[token] - 1);
        for (int k = 0; k < split; k++) begin
          a1.payload[64 - split + k] = tables.token_byte[token][k];
        end
        fill_sparse(b, lengths[shape], 12);
        end_on_token(b);
        fill_sparse(a2, 64, 20);
        for (int k = split; k < tables.token_length[token]; k++) begin
          a2.payload[k - split] = tables.token_byte[token][k];
        end
        end_on_token(a2);
        a1_bytes[shape] = a1.payload;
        b_bytes[shape]  = b.payload;
        a2_bytes[shape] = a2.payload;
      end else begin
        a1.payload = a1_bytes[shape];
        b.payload  = b_bytes[shape];
        a2.payload = a2_bytes[shape];
      end
      if (a1.payload.size() != 64 || b.payload.size() != lengths[shape] || a2.payload.size() != 64) begin
        fail($sformatf("bench: swap variant %0d payloads of %0d, %0d and %0d bytes", variant,
                       a1.payload.size(), b.payload.size(), a2.payload.size()));
      end

      swap_fillers(variant);
      send(a1);
      send(b);
      send(a2);
      drain($sformatf("swap variant %0d", variant));

      if (!board.packet_lane.exists(a1.id) || !board.packet_lane.exists(b.id) ||
          !board.packet_lane.exists(a2.id)) begin
        fail($sformatf("bench: swap variant %0d has a packet without events, so its lane is unknown", variant));
        continue;
      end
      lane = board.packet_lane[a1.id];
      if (board.packet_lane[b.id] != lane || board.packet_lane[a2.id] != lane) begin
        fail($sformatf("swap variant %0d: A1 on lane %0d, B on lane %0d, A2 on lane %0d, but with two flows in flight on every other lane all three belong on A1's lane",
                       variant, lane, board.packet_lane[b.id], board.packet_lane[a2.id]));
        continue;
      end

      cycles[variant] = int'(packet_event_cycle[a2.id] - packet_first_cycle[a1.id]);
      kind = variant < 4 ? "continues A" : "is a new flow";
      note($sformatf("variant %0d: B of %0d bytes, all on lane %0d, %0d cycles from A1's first beat to A2's last event, A2 %s",
                     variant, lengths[shape], lane, cycles[variant], kind));
    end

    // A2 starts from A1's copy. Behind 36 bytes or more of B that costs no cycle.
    for (int shape = 0; shape < 4; shape++) begin
      if (errors == 0 && lengths[shape] >= 36 && cycles[shape] > cycles[shape + 4]) begin
        fail($sformatf("A1, B of %0d bytes, A2: %0d cycles against %0d with A2 as a new flow, so the swap cost %0d cycles",
                       lengths[shape], cycles[shape], cycles[shape + 4], cycles[shape] - cycles[shape + 4]));
      end
    end
    figure("swap_cycles", cycles[0]);
    figure("swap_baseline_cycles", cycles[4]);
  endtask

  // --------------------------------------------------------------- rate measurements

  task automatic measure_rate(string name, longint beats, longint first_beat);
    real rate;

    window_first_beat = first_beat + beats / 10;
    window_last_beat  = first_beat + beats * 9 / 10;
    drain(name);
    rate = 16.0 * real'(window_last_beat - window_first_beat) / real'(window_last_cycle - window_first_cycle);
    figure(name, rate);
  endtask

  task automatic test_five_flows();
    int     rounds = 300;
    int     slots [$];
    longint beats = 0;
    longint first_beat;
    pps_ref_packet packet;

    void'($value$plusargs("rounds=%d", rounds));
    cycle_limit = 200000 + 100 * rounds;
    sparse_tables(60);
    write_tables();
    set_control(1'b1, 1'b1);
    for (int flow = 0; flow < 5; flow++) begin
      slots.push_back(8 * random.range(0, 255) + flow);
    end

    first_beat = beats_total;
    for (int round = 0; round < rounds; round++) begin
      for (int flow = 0; flow < 5; flow++) begin
        packet = make_packet(slots[flow], round == 0, 1'b0);
        fill_sparse(packet, 64, 32);
        send(packet);
        beats += 4;
      end
    end
    measure_rate("five_flow_bytes_per_cycle", beats, first_beat);
  endtask

  task automatic test_long_packets();
    int     slots [$];
    int     length;
    int     token;
    longint beats = 0;
    longint first_beat;
    pps_ref_packet packet;

    cycle_limit = 300000;
    sparse_tables(60);
    write_tables();
    set_control(1'b1, 1'b1);
    for (int flow = 0; flow < 4; flow++) begin
      slots.push_back(8 * random.range(0, 255) + 2 * flow);
    end

    first_beat = beats_total;
    for (int round = 0; round < 3; round++) begin
      for (int flow = 0; flow < 4; flow++) begin
        packet = make_packet(slots[flow], round == 0, 1'b0);
        fill_sparse(packet, 4096, 64);
        send(packet);
        beats += 256;
      end
    end
    measure_rate("long_packet_bytes_per_cycle", beats, first_beat);

    // Largest packet, ending on a token at offset 16382, and odd lengths
    packet = make_packet(slots[0], 1'b0, 1'b0);
    fill_sparse(packet, 16383, 200);
    token = random.range(0, tables.tokens - 1);
    for (int k = 0; k < tables.token_length[token]; k++) begin
      packet.payload[16383 - tables.token_length[token] + k] = tables.token_byte[token][k];
    end
    send(packet);
    for (int k = 0; k < 6; k++) begin
      length = random.range(2049, 9000);
      packet = make_packet(slots[1 + k % 3], 1'b0, k >= 3);
      fill_sparse(packet, length, 100);
      send(packet);
    end
    drain("long packets");
  endtask

  // --------------------------------------------------------------- matcher sweep

  localparam byte unsigned SEPARATOR = 8'h00;

  // Writes the table registers that differ from an earlier set of tables
  task automatic write_changed_tables(pps_ref_tables previous);
    logic [11:0] list [$];

    tables.addresses(list);
    foreach (list[k]) begin
      if (previous == null || tables.read(list[k]) !== previous.read(list[k])) begin
        register_write(list[k], tables.read(list[k]));
      end
    end
  endtask

  // Eight separators, then the token with its last byte at the given position
  // of a scan beat, and bit `bit_index` of byte `wrong` flipped unless wrong < 0
  function automatic void place_token(ref byte unsigned stream [$], input int token,
                                      input int end_position, input int wrong, input int bit_index);
    int length = tables.token_length[token];

    repeat (8) stream.push_back(SEPARATOR);
    while ((stream.size() + length - 1) % 4 != end_position) begin
      stream.push_back(SEPARATOR);
    end
    for (int k = 0; k < length; k++) begin
      stream.push_back(tables.token_byte[token][k] ^ ((k == wrong) ? 8'(1 << bit_index) : 8'h00));
    end
  endfunction

  // Sends the stream as a packet of the next sweep flow once it is long enough
  function automatic void sweep_send(ref byte unsigned stream [$], ref int flows [4], ref int turn,
                                     input bit force_send);
    pps_ref_packet packet;

    if (stream.size() == 0 || (stream.size() < 1024 && !force_send)) begin
      return;
    end
    packet = make_packet(flows[turn % 4], !model.flow_open(flows[turn % 4]), 1'b0);
    packet.payload = stream;
    send(packet);
    stream.delete();
    turn++;
  endfunction

  // Each configuration gives token t the length 2 + (t + c) % 7, so over seven
  // configurations every token index is used at every length. Every token
  // ends once at each byte of a scan beat, and once more with each bit of each
  // byte flipped, which must not match. Tokens of 2 and 3 bytes also follow
  // another token in one beat, so that they are the second pick. Every state
  // starts and the reported states alternate between the low and the high
  // half, so that each state is the lowest reported one for both picks.
  task automatic matcher_sweep();
    pps_ref_tables previous = null;
    byte unsigned  stream [$];
    int            flows [4];
    int            turn = 0;
    int            other;
    int            length;
    int            ends [3][2] = '{'{0, 2}, '{0, 3}, '{1, 3}};

    for (int k = 0; k < 4; k++) begin
      flows[k] = {8'(random.range(0, 255)), 3'(2 * k + 1)};
    end

    for (int c = 0; c < 7; c++) begin
      drain($sformatf("matcher sweep %0d", c));
      set_control(1'b0, 1'b1);
      wait_not_busy("matcher sweep tables");
      for (int t = 0; t < TOKEN_ENTRIES; t++) begin
        for (int k = 0; k < TOKEN_MAX_BYTES; k++) begin
          tables.token_byte[t][k] = 8'(random.range(1, 255));
        end
        tables.token_length[t] = 4'(2 + (t + c) % 7);
      end
      for (int j = 0; j < STATES; j++) begin
        tables.follow[j]       = 32'h0;
        tables.state_token[j]  = 5'(j % tables.tokens);
        tables.state_start[j]  = 1'b1;
        tables.state_report[j] = (c % 2 == 0) || j >= 16;
      end
      write_changed_tables(previous);
      previous = tables.copy();
      set_control(1'b1, 1'b1);

      for (int t = 0; t < tables.tokens; t++) begin
        length = tables.token_length[t];
        for (int end_position = 0; end_position < 4; end_position++) begin
          place_token(stream, t, end_position, -1, 0);
          for (int wrong = 0; wrong < length; wrong++) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
              place_token(stream, t, end_position, wrong, bit_index);
            end
            sweep_send(stream, flows, turn, 1'b0);
          end
        end

        // Second pick of a beat
        for (int pair = 0; pair < 3 && length <= 3; pair++) begin
          if (ends[pair][1] - ends[pair][0] < length) begin
            continue;
          end
          other = random.range(0, tables.tokens - 1);
          place_token(stream, other, ends[pair][0], -1, 0);
          repeat (ends[pair][1] - length - ends[pair][0]) begin
            stream.push_back(SEPARATOR);
          end
          for (int k = 0; k < length; k++) begin
            stream.push_back(tables.token_byte[t][k]);
          end
        end
        while (send_queue.size() > 8) begin
          @(negedge clk);
        end
      end
      sweep_send(stream, flows, turn, 1'b1);
    end
    drain("matcher sweep 7");
  endtask

  // A beat without a token must leave the state alone. One half of the
  // states starts on token 31, which no token of the base revision can be,
  // and the other half takes token 1 and is entered only from its partner.
  // The state of a flow then stays empty, so each token 1 is unexpected. The
  // select stage gives index 31 when no token ends in a beat, and a state of
  // the first half that such a beat enters turns the next token 1 into an
  // expected one.
  task automatic empty_beat_probe();
    pps_ref_tables previous = tables.copy();
    pps_ref_packet packet;

    for (int half = 0; half < 2; half++) begin
      drain("empty beat probe");
      set_control(1'b0, 1'b1);
      wait_not_busy("empty beat probe tables");
      for (int j = 0; j < STATES; j++) begin
        bit start_half = (j / 16) == half;

        tables.state_token[j]  = start_half ? 5'd31 : 5'd1;
        tables.state_start[j]  = start_half;
        tables.state_report[j] = !start_half;
        tables.follow[j]       = start_half ? 32'h1 << (j ^ 16) : 32'h0;
      end
      write_changed_tables(previous);
      previous = tables.copy();
      set_control(1'b1, 1'b1);

      for (int f = 0; f < 4; f++) begin
        packet = make_packet(8 * random.range(0, 255) + f, 1'b1, 1'b1);
        repeat (16) begin
          repeat (random.range(4, 12)) packet.payload.push_back(SEPARATOR);
          for (int k = 0; k < tables.token_length[1]; k++) begin
            packet.payload.push_back(tables.token_byte[1][k]);
          end
        end
        send(packet);
      end
    end
    drain("empty beat probe");
  endtask

  // --------------------------------------------------------------- dense events

  task automatic test_dense();
    int     slots [$];
    longint first_cycle;
    longint first_events;
    string  pattern;
    pps_ref_packet packet;

    cycle_limit = 300000;
    tables.randomize_tables(random, '{8'h30, 8'h31}, 100, 0, 0, 0);
    for (int j = 0; j < STATES; j++) begin
      tables.state_token[j] = 5'd31;
    end
    pattern = "ABCDEFGHXYPQ";
    for (int k = 0; k < 8; k++) begin
      tables.token_byte[0][k] = pattern[k];
    end
    tables.token_length[0] = 4'd8;
    tables.token_byte[1][0] = "X";
    tables.token_byte[1][1] = "Y";
    tables.token_length[1] = 4'd2;
    tables.token_byte[2][0] = "P";
    tables.token_byte[2][1] = "Q";
    tables.token_length[2] = 4'd2;
    for (int j = 0; j < 3; j++) begin
      tables.state_token[j]  = 5'(j);
      tables.state_start[j]  = 1'b1;
      tables.state_report[j] = 1'b1;
    end
    // Token 2 after token 1 only: PQ on its own is unexpected
    tables.state_start[2] = 1'b0;
    tables.follow[1] = 32'h4;
    write_tables();
    set_control(1'b1, 1'b1);
    for (int flow = 0; flow < 4; flow++) begin
      slots.push_back(8 * random.range(0, 255) + flow);
    end

    rs_ready_percent = 50;
    rs_burst_max     = 16;
    first_cycle  = cycle;
    first_events = events_total;
    for (int round = 0; round < 10; round++) begin
      for (int flow = 0; flow < 4; flow++) begin
        packet = make_packet(slots[flow], round == 0, 1'b0);
        for (int k = 0; k < 256; k++) begin
          if ((round + flow) % 2 == 0) begin
            packet.payload.push_back(pattern[k % 8]);
          end else begin
            packet.payload.push_back(pattern[8 + (k + round) % 4]);
          end
        end
        send(packet);
      end
      if (round == 4) begin
        rs_hold_low = 1'b1;
        wait_cycles(1500);
        rs_hold_low = 1'b0;
      end
    end
    drain("dense events");
    figure("dense_events_per_cycle", real'(events_total - first_events) / real'(cycle - first_cycle));

    rs_ready_percent = 100;
    matcher_sweep();
    empty_beat_probe();
  endtask

  // --------------------------------------------------------------- context sweep

  // Sixteen tokens of 8 bytes, tokens 8 to 15 the complements of tokens 0 to 7
  // in bytes 0 to 6, so the saved history bits take both values. Every
  // state starts and reports, so each token gives an event.
  function automatic void sweep_context_tables();
    for (int t = 0; t < TOKEN_ENTRIES; t++) begin
      for (int k = 0; k < TOKEN_MAX_BYTES; k++) begin
        if (t >= 16) begin
          tables.token_byte[t][k] = 8'h00;
        end else if (t >= 8 && k < 7) begin
          tables.token_byte[t][k] = ~tables.token_byte[t - 8][k];
        end else begin
          tables.token_byte[t][k] = 8'(random.range(1, 254));
        end
      end
      tables.token_length[t] = t < 16 ? 4'd8 : 4'd0;
    end
    for (int j = 0; j < STATES; j++) begin
      tables.follow[j]       = 32'h0;
      tables.state_token[j]  = 5'(j % 16);
      tables.state_start[j]  = 1'b1;
      tables.state_report[j] = 1'b1;
    end
  endfunction

  // Each sweep flow is one run of whole tokens back to back, cut into packets
  // wherever the caller asks. A token matches only from the token's first
  // byte, so an event after a cut needs the saved history and count intact.
  byte unsigned sweep_stream [int][$];

  function automatic pps_ref_packet sweep_packet(int slot, int length);
    pps_ref_packet packet = make_packet(slot, !model.flow_open(slot), 1'b0);
    int            token;

    if (packet.flow_new) begin
      sweep_stream[slot] = {};
    end
    while (sweep_stream[slot].size() < length) begin
      token = random.range(0, 15);
      for (int k = 0; k < 8; k++) begin
        sweep_stream[slot].push_back(tables.token_byte[token][k]);
      end
    end
    repeat (length) begin
      packet.payload.push_back(sweep_stream[slot].pop_front());
    end
    return packet;
  endfunction

  // Phase 1: four flows on each bank, one per lane, sent together so that the
  // four loads and the four saves meet on the bank. Every packet ends after
  // byte 6 of a token (count 7) and the next packet starts with byte 7. The
  // lane of each flow turns every second round, so over nine rounds every
  // flow saves on every lane and loads both on the lane that saved it and on
  // another one. Each batch is drained, so every packet after the first
  // loads its context.
  //
  // Phase 2: eight flows on one bank, cut at random into packets of 1 to 8
  // bytes. Four flows send bursts of three packets, one to a lane, and then
  // four retired flows send one packet each, which loads. A lane then has
  // one load and up to three saves for the same bank as the other three
  // lanes, and its queue fills while the bank serves them in turn.
  task automatic test_ctx_sweep();
    int            slots [8][8];
    int            shift [9] = '{0, 0, 1, 1, 2, 2, 3, 3, 0};
    int            lanes [$];
    int            used [int];
    int            word;
    pps_ref_packet batch [$];

    cycle_limit = 60000;
    sweep_context_tables();
    write_tables();
    set_control(1'b1, 1'b1);
    learn_lane_order("context sweep lane order");

    for (int bank = 0; bank < 8; bank++) begin
      for (int f = 0; f < 8; f++) begin
        do begin
          word = random.range(0, 127);
        end while (used.exists(8 * word + bank));
        used[8 * word + bank] = 1;
        slots[bank][f] = 8 * word + bank;
      end
    end

    // Phase 1
    for (int round = 0; round < 9; round++) begin
      for (int bank = 0; bank < 8; bank++) begin
        batch.delete();
        foreach (lane_order[p]) begin
          for (int f = 0; f < 4; f++) begin
            if ((f + shift[round]) % 4 == lane_order[p]) begin
              batch.push_back(sweep_packet(slots[bank][f], round == 0 ? 15 : 16));
            end
          end
        end
        send_batch(batch, $sformatf("context sweep round %0d bank %0d", round, bank), lanes);
      end
    end

    // Phase 2
    for (int bank = 0; bank < 8; bank++) begin
      for (int round = 0; round < 6; round++) begin
        int first = 4 * (round % 2);
        int other = 4 - first;

        repeat (3) begin
          for (int f = 0; f < 4; f++) begin
            send(sweep_packet(slots[bank][first + f], random.range(1, 8)));
          end
        end
        for (int f = 0; f < 4; f++) begin
          send(sweep_packet(slots[bank][other + f], random.range(1, 8)));
        end
        wait_sent();
        wait_cycles(random.range(0, 40));
      end
      drain($sformatf("context contention bank %0d", bank));
    end
  endtask

  // ==========================================================================
  // Directed runs of the review cases
  // ==========================================================================

  function automatic int seen_count(int slot);
    return board.seen.exists(slot) ? board.seen[slot].size() : 0;
  endfunction

  // Events taken on rs_data for a slot from index `first` on
  function automatic void seen_since(int slot, int first, ref logic [63:0] events [$]);
    events.delete();
    for (int k = first; k < seen_count(slot); k++) begin
      events.push_back(board.seen[slot][k]);
    end
  endfunction

  // Equal but for the lane field
  function automatic bit same_results(const ref logic [63:0] seen [$], const ref logic [63:0] expected [$]);
    if (seen.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (seen[k]) begin
      if ((seen[k] & ~EVENT_LANE_MASK) !== (expected[k] & ~EVENT_LANE_MASK)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Lane field of a list of events: -1 with no event, -2 with several lanes
  function automatic int lane_of(const ref logic [63:0] events [$]);
    int lane = -1;

    foreach (events[k]) begin
      if (lane == -1) begin
        lane = events[k][EV_LANE_LSB +: 2];
      end else if (lane != int'(events[k][EV_LANE_LSB +: 2])) begin
        return -2;
      end
    end
    return lane;
  endfunction

  function automatic string lane_text(int lane);
    if (lane == -1) return "no lane (it gave no event)";
    if (lane == -2) return "more than one lane";
    return $sformatf("lane %0d", lane);
  endfunction

  function automatic string events_text(const ref logic [63:0] events [$], input int limit = 4);
    string text = $sformatf("%0d events", events.size());

    foreach (events[k]) begin
      if (k < limit) begin
        text = {text, $sformatf(" %016h", events[k] & ~EVENT_LANE_MASK)};
      end
    end
    return text;
  endfunction

  // Moves a lane to the latest start in the bench's copy of the dispatch rank
  function automatic void started_on(int lane);
    foreach (lane_order[p]) begin
      if (lane_order[p] == lane) begin
        lane_order.delete(p);
        break;
      end
    end
    lane_order.push_back(lane);
  endfunction

  // Fillers ahead of the lane, then the packet, drained. The fillers' lanes
  // are checked here and the packet's by the caller.
  task automatic steer_packet(int lane, pps_ref_packet packet, string what);
    pps_ref_packet batch [$];
    int            lanes [$];

    for (int p = 0; p < lane_order.size() && lane_order[p] != lane; p++) begin
      batch.push_back(make_filler(1024 - 256 * p));
    end
    batch.push_back(packet);
    predict_lanes(batch, lanes);
    foreach (batch[k]) begin
      send(batch[k]);
    end
    drain(what);
    for (int k = 0; k + 1 < batch.size(); k++) begin
      if (!board.packet_lane.exists(batch[k].id) || board.packet_lane[batch[k].id] != lanes[k]) begin
        miss($sformatf("%s: steering filler %0d ran on %s, the dispatch rule gives lane %0d", what, k,
                       lane_text(board.packet_lane.exists(batch[k].id) ? board.packet_lane[batch[k].id] : -1),
                       lanes[k]));
      end
    end
  endtask

  // Packets of one flow, each but the last ending inside a token that the
  // next one completes, where the lengths allow. Gives the context after
  // each packet and each packet's event count.
  function automatic void build_chain(int slot, int lengths [$], ref pps_ref_packet chain [$],
                                      ref pps_ref_context contexts [$], ref int counts [$]);
    pps_ref_context context_now = null;
    logic [63:0]    events [$];
    int             token = 0;
    int             split = 0;
    int             rest  = 0;
    int             length;

    chain.delete();
    contexts.delete();
    counts.delete();
    foreach (lengths[step]) begin
      pps_ref_packet packet = make_packet(slot, step == 0, 1'b0);

      length = lengths[step];
      fill_sparse(packet, length, 8);
      for (int k = 0; k < rest && k < length; k++) begin
        packet.payload[k] = tables.token_byte[token][split + k];
      end
      if (step + 1 < lengths.size()) begin
        token = random.range(0, tables.tokens - 1);
        split = random.range(1, tables.token_length[token] - 1);
        if (rest + split <= length) begin
          for (int k = 0; k < split; k++) begin
            packet.payload[length - split + k] = tables.token_byte[token][k];
          end
          rest = tables.token_length[token] - split;
        end else begin
          rest = 0;
        end
      end
      context_now = events_from(context_now, packet, events);
      chain.push_back(packet);
      contexts.push_back(context_now);
      counts.push_back(events.size());
    end
  endfunction

  // Events of a packet as the first of a new flow
  function automatic void fresh_events(pps_ref_packet packet, ref logic [63:0] events [$]);
    bit flow_new = packet.flow_new;

    packet.flow_new = 1'b1;
    void'(events_from(null, packet, events));
    packet.flow_new = flow_new;
  endfunction

  // Tables over eight letters in which every accepted token gives an event
  function automatic void letter_tables();
    tables.randomize_tables(random, '{8'h41, 8'h42, 8'h43, 8'h44, 8'h45, 8'h46, 8'h47, 8'h48}, 0, 40, 25, 100);
  endfunction

  // --------------------------------------------------------------- stale copy after a flow leaves a lane

  // A1 of slot S saves on lane L and retires, L then scans a long
  // single-packet flow, A2 runs on another lane, and A3 returns to L. A
  // lane that kept A1's saved context past its acknowledge starts A3 from
  // it. The packets are drawn so that A3 gives other events from A1's
  // context, from A2's and from the initial one.
  task automatic test_stale_copy();
    cycle_limit = 300000;
    letter_tables();
    write_tables();
    set_control(1'b1, 1'b1);

    for (int trial = 0; trial < 4; trial++) begin
      int             lane  = trial;
      int             other;
      int             slot  = 300 + 9 * trial;
      int             mark;
      int             seen_lane;
      bit             found = 1'b0;
      string          what;
      pps_ref_packet  chain [$];
      pps_ref_context contexts [$];
      int             counts [$];
      logic [63:0]    expected [$];
      logic [63:0]    stale [$];
      logic [63:0]    fresh [$];
      logic [63:0]    seen [$];
      pps_ref_packet  long_flow;

      for (int attempt = 0; attempt < 100 && !found; attempt++) begin
        build_chain(slot, '{random.range(24, 64), random.range(24, 64), random.range(24, 48)}, chain, contexts, counts);
        void'(events_from(contexts[1], chain[2], expected));
        void'(events_from(contexts[0], chain[2], stale));
        fresh_events(chain[2], fresh);
        found = counts[0] > 0 && counts[1] > 0 && counts[2] > 0 &&
                contexts[0].state != contexts[1].state &&
                !same_events(expected, stale) && !same_events(expected, fresh);
      end
      if (!found) begin
        fail($sformatf("bench: stale copy trial %0d found no A1, A2, A3 whose A3 shows the context", trial));
        continue;
      end

      // A1 on lane L, saved and retired
      what = $sformatf("stale copy trial %0d, A1", trial);
      mark = seen_count(slot);
      steer_packet(lane, chain[0], what);
      seen_since(slot, mark, seen);
      seen_lane = lane_of(seen);
      if (seen_lane != lane) begin
        miss($sformatf("%s on slot %0d ran on %s, steered to lane %0d", what, slot, lane_text(seen_lane), lane));
      end

      // Long single-packet flow on lane L, never saved
      what = $sformatf("stale copy trial %0d, single-packet flow", trial);
      long_flow = make_filler(2048);
      steer_packet(lane, long_flow, what);
      if (!board.packet_lane.exists(long_flow.id) || board.packet_lane[long_flow.id] != lane) begin
        miss($sformatf("%s ran on %s, steered to lane %0d", what,
                       lane_text(board.packet_lane.exists(long_flow.id) ? board.packet_lane[long_flow.id] : -1), lane));
      end

      // A2 on another lane, which loads, saves and retires it
      what  = $sformatf("stale copy trial %0d, A2", trial);
      other = lane_order[0] != lane ? lane_order[0] : lane_order[1];
      mark  = seen_count(slot);
      steer_packet(other, chain[1], what);
      seen_since(slot, mark, seen);
      seen_lane = lane_of(seen);
      if (seen_lane != other) begin
        miss($sformatf("%s ran on %s, steered to lane %0d away from lane %0d", what, lane_text(seen_lane), other, lane));
      end

      // A3 back on lane L
      what = $sformatf("stale copy trial %0d, A3", trial);
      mark = seen_count(slot);
      steer_packet(lane, chain[2], what);
      seen_since(slot, mark, seen);
      seen_lane = lane_of(seen);
      if (seen_lane != lane) begin
        miss($sformatf("%s ran on %s, steered to lane %0d", what, lane_text(seen_lane), lane));
      end
      if (!same_results(seen, expected)) begin
        if (same_results(seen, stale)) begin
          miss($sformatf("%s on lane %0d started from A1's context, which lane %0d saved before A2 ran on lane %0d (%s)",
                         what, lane, lane, other, events_text(seen)));
        end else if (same_results(seen, fresh)) begin
          miss($sformatf("%s on lane %0d started from the initial context, not A2's (%s)", what, lane, events_text(seen)));
        end else begin
          miss($sformatf("%s on lane %0d gave %s, A2's context gives %s", what, lane,
                         events_text(seen), events_text(expected)));
        end
      end
      note($sformatf("%s: lane %0d, A2 on lane %0d, %0d events as from A2's context", what, lane, other, seen.size()));
    end
  endtask

  // --------------------------------------------------------------- save overtaken by a load

  // A1, B and A2 queued on one lane, A1 short and continuing a flow whose
  // earlier packet A0 is in the store. A2 must start from the context after
  // A1, never from the stored one before it. B runs from 4 to 48 bytes so
  // that A2 needs its context before, at and after A1's save is answered.
  task automatic test_save_overtake();
    int b_first = 4;
    int b_last  = 48;

    cycle_limit = 600000;
    letter_tables();
    write_tables();
    set_control(1'b1, 1'b1);

    for (int b_length = b_first; b_length <= b_last; b_length++) begin
      int             variant  = b_length - b_first;
      int             slot_a   = 400 + 10 * variant;
      int             slot_b   = slot_a + 1 + 4 * (variant % 2);
      int             a1_length = 4 + 6 * (variant % 3);
      int             lane;
      int             mark_a;
      int             mark_b;
      int             lanes [$];
      int             counts [$];
      bit             found = 1'b0;
      string          what = $sformatf("save overtake, B of %0d bytes", b_length);
      pps_ref_packet  chain [$];
      pps_ref_context contexts [$];
      pps_ref_packet  fillers [$];
      pps_ref_packet  b;
      logic [63:0]    a1_events [$];
      logic [63:0]    a2_events [$];
      logic [63:0]    stale [$];
      logic [63:0]    fresh [$];
      logic [63:0]    b_events [$];
      logic [63:0]    expected [$];
      logic [63:0]    seen_a [$];
      logic [63:0]    seen_b [$];

      // A0, A1, A2 and B, where A2 from the stored context shows
      for (int attempt = 0; attempt < 200 && !found; attempt++) begin
        build_chain(slot_a, '{random.range(24, 48), a1_length, random.range(24, 48)}, chain, contexts, counts);
        void'(events_from(contexts[0], chain[1], a1_events));
        void'(events_from(contexts[1], chain[2], a2_events));
        void'(events_from(contexts[0], chain[2], stale));
        fresh_events(chain[2], fresh);
        found = counts[1] > 0 && counts[2] > 0 && !same_events(a2_events, stale) && !same_events(a2_events, fresh);
      end
      if (found) begin
        found = 1'b0;
        b = make_packet(slot_b, 1'b1, variant % 2 == 1);
        for (int attempt = 0; attempt < 200 && !found; attempt++) begin
          int token = random.range(0, tables.tokens - 1);

          fill_sparse(b, b_length, 6);
          if (tables.token_length[token] <= b_length) begin
            for (int k = 0; k < tables.token_length[token]; k++) begin
              b.payload[b_length - tables.token_length[token] + k] = tables.token_byte[token][k];
            end
          end
          void'(events_from(null, b, b_events));
          found = b_events.size() > 0;
        end
      end
      if (!found) begin
        fail($sformatf("bench: %s found no packets that show the context", what));
        continue;
      end

      // A0 alone, saved and retired
      steer_packet(lane_order[0], chain[0], {what, ", A0"});

      // Two flows in flight on three lanes, the fourth lane free once its
      // one-beat filler retires, so that A1, B and A2 all take it
      for (int k = 0; k < 7; k++) begin
        fillers.push_back(make_filler(k < 3 ? 2048 : 16));
      end
      predict_lanes(fillers, lanes);
      lane = lanes[3];
      foreach (fillers[k]) begin
        send(fillers[k]);
      end
      wait_sent();
      wait_cycles(60);

      mark_a = seen_count(slot_a);
      mark_b = seen_count(slot_b);
      send(chain[1]);
      send(b);
      send(chain[2]);
      started_on(lane);
      drain(what);

      foreach (fillers[k]) begin
        if (!board.packet_lane.exists(fillers[k].id) || board.packet_lane[fillers[k].id] != lanes[k]) begin
          miss($sformatf("%s: filler %0d ran on %s, the dispatch rule gives lane %0d", what, k,
                         lane_text(board.packet_lane.exists(fillers[k].id) ? board.packet_lane[fillers[k].id] : -1),
                         lanes[k]));
        end
      end
      seen_since(slot_a, mark_a, seen_a);
      seen_since(slot_b, mark_b, seen_b);
      if (lane_of(seen_a) != lane || lane_of(seen_b) != lane) begin
        miss($sformatf("%s: A1 and A2 ran on %s and B on %s, steered to lane %0d", what,
                       lane_text(lane_of(seen_a)), lane_text(lane_of(seen_b)), lane));
      end

      expected = a1_events;
      foreach (a2_events[k]) expected.push_back(a2_events[k]);
      if (!same_results(seen_a, expected)) begin
        logic [63:0] with_stale [$] = a1_events;
        logic [63:0] with_fresh [$] = a1_events;

        foreach (stale[k]) with_stale.push_back(stale[k]);
        foreach (fresh[k]) with_fresh.push_back(fresh[k]);
        if (same_results(seen_a, with_stale)) begin
          miss($sformatf("%s: A2 on lane %0d started from the stored context before A1 of %0d bytes, so its load overtook A1's save",
                         what, lane, a1_length));
        end else if (same_results(seen_a, with_fresh)) begin
          miss($sformatf("%s: A2 on lane %0d started from the initial context", what, lane));
        end else begin
          miss($sformatf("%s: A1 and A2 on lane %0d gave %s, expected %s", what, lane,
                         events_text(seen_a, 6), events_text(expected, 6)));
        end
      end
    end
    note($sformatf("B from %0d to %0d bytes behind A1 of 4, 10 and 16 bytes", b_first, b_last));
  endtask

  // --------------------------------------------------------------- flow affinity while packets are in flight

  // Packets of one flow, with tokens every `gaps[k]` bytes or none for 0.
  // Each packet but the last ends inside a token that the next one completes.
  function automatic void affinity_chain(int slot, int lengths [$], int gaps [$], ref pps_ref_packet chain [$],
                                         ref pps_ref_context contexts [$], ref int counts [$]);
    pps_ref_context context_now = null;
    logic [63:0]    events [$];
    int             token = 0;
    int             split = 0;
    int             rest  = 0;
    int             length;

    chain.delete();
    contexts.delete();
    counts.delete();
    foreach (lengths[step]) begin
      pps_ref_packet packet = make_packet(slot, step == 0, 1'b0);

      length = lengths[step];
      fill_sparse(packet, length, gaps[step]);
      for (int k = 0; k < rest && k < length; k++) begin
        packet.payload[k] = tables.token_byte[token][split + k];
      end
      rest = 0;
      if (step + 1 < lengths.size()) begin
        token = random.range(0, tables.tokens - 1);
        split = random.range(1, tables.token_length[token] - 1);
        for (int k = 0; k < split; k++) begin
          packet.payload[length - split + k] = tables.token_byte[token][k];
        end
        rest = tables.token_length[token] - split;
      end
      context_now = events_from(context_now, packet, events);
      chain.push_back(packet);
      contexts.push_back(context_now);
      counts.push_back(events.size());
    end
  endfunction

  localparam int AFFINITY_FLOWS = 8;

  // One-beat single-packet flow with exactly one event
  function automatic pps_ref_packet single_event_filler();
    logic [63:0]   events [$];
    pps_ref_packet packet;

    for (int attempt = 0; attempt < 20; attempt++) begin
      packet = make_filler(16);
      void'(events_from(null, packet, events));
      if (events.size() == 1) begin
        return packet;
      end
    end
    fail("bench: no one-beat filler with exactly one event");
    return packet;
  endfunction

  // A trial puts flow A in table entry `entry` of one lane. With rs_ready
  // held low, two flows of one event first fill the two-entry result queue
  // and retire, since a marker leaves its skid buffer once the events ahead
  // of it have. Every later event then waits in a skid buffer or a lane, so
  // later flows stay in flight. Filler flows of one beat fill entries 0 to
  // entry-1 of every lane, and one more each the lanes ranked ahead of the
  // target, so that A1 goes to the target. A2 and A3 follow A1 there. The
  // result port is then opened, except that the first event of A2 is held
  // on rs_data. A1 carries more events than any other lane's fillers, so
  // every other lane drains and retires its flows, and the target's fillers
  // and A1 retire too, while A3 at least stays in flight behind the held
  // event. A4 and A5 must then follow A to its lane. A lane that freed A's
  // entry at A1's retire would count no flow, and as the lane of the latest
  // start it would lose A4 to an empty lane, where A4's events pass A2's.
  task automatic affinity_trial(int trial, int lane, int entry, int delay);
    int             slot = 64 + 29 * trial;
    int             rank;
    int             mark;
    int             seen_lane;
    int             lanes [$];
    int             counts [$];
    int             waited;
    bit             found = 1'b0;
    bit             held  = 1'b0;
    string          what;
    pps_ref_packet  chain [$];
    pps_ref_context contexts [$];
    pps_ref_packet  batch [$];
    pps_ref_packet  prime [$];
    int             prime_lanes [$];
    logic [63:0]    fresh [$];
    logic [63:0]    expected [$];
    logic [63:0]    seen [$];
    logic [63:0]    events [$];
    logic [63:0]    flow_events [$];

    what = $sformatf("flow affinity trial %0d, A in entry %0d of lane %0d, A4 sent %0d cycles after A1's last event",
                     trial, entry, lane, delay);

    // A1 outnumbers every other lane's events, each later packet shows its
    // lane by an event, and A4 from A3's context differs from a fresh start
    for (int attempt = 0; attempt < 100 && !found; attempt++) begin
      affinity_chain(slot, '{random.range(120, 200), random.range(24, 96), random.range(24, 64),
                             random.range(24, 64), random.range(24, 64)}, '{6, 8, 8, 8, 8},
                     chain, contexts, counts);
      void'(events_from(contexts[2], chain[3], expected));
      fresh_events(chain[3], fresh);
      found = counts[0] >= entry + 8 && counts[1] > 0 && counts[2] > 0 && counts[1] + counts[2] >= 4 &&
              counts[3] > 0 && counts[4] > 0 && !same_events(expected, fresh);
    end
    if (!found) begin
      fail($sformatf("bench: %s found no flow with enough events", what));
      return;
    end
    for (int step = 0; step < 5; step++) begin
      void'(events_from(step == 0 ? null : contexts[step - 1], chain[step], events));
      foreach (events[k]) flow_events.push_back(events[k]);
    end

    // The result queue filled
    rs_hold_low = 1'b1;
    prime.push_back(single_event_filler());
    prime.push_back(single_event_filler());
    predict_lanes(prime, prime_lanes);
    foreach (prime[k]) begin
      send(prime[k]);
    end
    wait_sent();
    wait_cycles(64);
    if (rs_valid !== 1'b1 || board.pending() != 2) begin
      fail($sformatf("bench: %s: rs_valid %b with %0d events pending after the result queue was filled",
                     what, rs_valid, board.pending()));
    end

    // Fillers, then A1, A2 and A3 back to back
    for (rank = 0; rank < 4 && lane_order[rank] != lane; rank++) begin
    end
    for (int k = 0; k < 4 * entry + rank; k++) begin
      batch.push_back(make_filler(16));
    end
    batch.push_back(chain[0]);
    batch.push_back(chain[1]);
    batch.push_back(chain[2]);
    predict_lanes(batch, lanes);
    if (lanes[batch.size() - 3] != lane) begin
      fail($sformatf("bench: %s: A1 goes to lane %0d", what, lanes[batch.size() - 3]));
    end

    mark = seen_count(slot);
    foreach (batch[k]) begin
      send(batch[k]);
    end
    wait_sent();
    rs_hold_slot  = slot;
    rs_hold_after = mark + counts[0];
    rs_hold_low   = 1'b0;

    // Only A2's and A3's events left, the first of them waiting on rs_data
    waited = 0;
    while (!held && waited < 4000) begin
      @(negedge clk);
      waited++;
      held = holding_slot() && board.pending() == counts[1] + counts[2];
    end
    if (!held) begin
      fail($sformatf("bench: %s: the result port never held A2 with all else taken (%0d events pending)",
                     what, board.pending()));
    end
    wait_cycles(delay);
    send(chain[3]);
    wait_sent();
    wait_cycles(32);
    send(chain[4]);
    wait_sent();
    started_on(lane);
    started_on(lane);
    wait_cycles(16);
    if (seen_count(slot) != mark + counts[0]) begin
      fail($sformatf("bench: %s: A2's events left before A5 was sent", what));
    end
    rs_hold_slot = -1;
    drain(what);

    foreach (prime[k]) begin
      batch.push_front(prime[1 - k]);
      lanes.push_front(prime_lanes[1 - k]);
    end
    for (int k = 0; k + 3 < batch.size(); k++) begin
      if (!board.packet_lane.exists(batch[k].id) || board.packet_lane[batch[k].id] != lanes[k]) begin
        miss($sformatf("%s: filler %0d ran on %s, the dispatch rule gives lane %0d", what, k,
                       lane_text(board.packet_lane.exists(batch[k].id) ? board.packet_lane[batch[k].id] : -1),
                       lanes[k]));
      end
    end
    for (int step = 0; step < 5; step++) begin
      seen_lane = board.packet_lane.exists(chain[step].id) ? board.packet_lane[chain[step].id] : -1;
      if (seen_lane != lane) begin
        miss($sformatf("%s: A%0d ran on %s while A had packets in flight on lane %0d", what, step + 1,
                       lane_text(seen_lane), lane));
      end
    end

    // The scoreboard checks each event, this the flow as a whole
    seen_since(slot, mark, seen);
    if (!same_results(seen, flow_events)) begin
      miss($sformatf("%s: A gave %s, the reference gives %s", what, events_text(seen, 6), events_text(flow_events, 6)));
    end
    note($sformatf("%s: %0d fillers, %0d events of A", what, batch.size() - 5, seen.size()));
  endtask

  // Every table entry of every lane, the target lane taken in rank order
  task automatic test_flow_affinity();
    int delays [4] = '{4, 16, 48, 120};
    int trial = 0;

    cycle_limit = 300000;
    tables.randomize_tables(random, '{8'h41, 8'h42, 8'h43, 8'h44, 8'h45, 8'h46, 8'h47, 8'h48}, 0, 40, 25, 70);
    write_tables();
    set_control(1'b1, 1'b1);

    for (int entry = 0; entry < AFFINITY_FLOWS; entry++) begin
      bit done [4] = '{0, 0, 0, 0};

      for (int turn = 0; turn < 4; turn++) begin
        int lane = -1;

        foreach (lane_order[rank]) begin
          if (lane < 0 && !done[lane_order[rank]]) begin
            lane = lane_order[rank];
          end
        end
        done[lane] = 1'b1;
        affinity_trial(trial, lane, entry, delays[trial % 4]);
        trial++;
      end
    end
    note($sformatf("flow affinity: %0d trials, A in every entry of every lane", trial));
  endtask

  // --------------------------------------------------------------- event bursts at full rate

  localparam int BURST_PACKETS = 8;
  localparam int ROUND_PACKETS = 32;

  // Tokens 0 to 7 of four letters each, no letter shared, so that a token
  // matches only where it is placed. Tokens 0 to 3 enter reported states
  // and tokens 4 to 7 states that report nothing.
  function automatic void burst_tables();
    for (int t = 0; t < TOKEN_ENTRIES; t++) begin
      for (int k = 0; k < TOKEN_MAX_BYTES; k++) begin
        tables.token_byte[t][k] = (t < 8 && k < 4) ? 8'(8'h41 + 4 * t + k) : 8'h00;
      end
      tables.token_length[t] = t < 8 ? 4'd4 : 4'd0;
    end
    for (int j = 0; j < STATES; j++) begin
      tables.follow[j]       = 32'h0;
      tables.state_token[j]  = j < 8 ? 5'(j) : 5'd31;
      tables.state_start[j]  = j < 8;
      tables.state_report[j] = j < 4;
    end
  endfunction

  // 16 tokens back to back, reported or silent
  function automatic void fill_burst(pps_ref_packet packet, bit reported);
    int token;

    packet.payload.delete();
    repeat (16) begin
      token = random.range(0, 3) + (reported ? 0 : 4);
      for (int k = 0; k < 4; k++) begin
        packet.payload.push_back(tables.token_byte[token][k]);
      end
    end
  endfunction

  // Four flows of 64-byte packets, one to a lane, one beat a cycle. In each
  // round a lane gets 8 packets of 16 reported tokens and then 24 silent
  // ones, 128 events in 2,048 bytes.
  task automatic test_event_burst();
    int            rounds = 4;
    int            slots [4];
    int            flow_lane [4];
    int            lanes_used [int];
    int            waited = 0;
    int            lane;
    longint        first_beat;
    longint        beats;
    longint        cycles;
    real           rate;
    pps_ref_packet packet;
    pps_ref_packet reported [4][$];

    void'($value$plusargs("rounds=%d", rounds));
    cycle_limit = 100000 + 5000 * rounds;
    burst_tables();
    write_tables();
    set_control(1'b1, 1'b1);
    while (pl_ready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end

    for (int flow = 0; flow < 4; flow++) begin
      slots[flow] = 8 * random.range(0, 255) + 2 * flow;
    end

    first_beat        = beats_total;
    first_offer_cycle = -1;
    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < ROUND_PACKETS; k++) begin
        for (int flow = 0; flow < 4; flow++) begin
          packet = make_packet(slots[flow], round == 0 && k == 0, 1'b0);
          fill_burst(packet, k < BURST_PACKETS);
          send(packet);
          if (packet.events != (k < BURST_PACKETS ? 16 : 0)) begin
            fail($sformatf("bench: burst packet %0d of round %0d gives %0d events", k, round, packet.events));
          end
          if (k < BURST_PACKETS) begin
            reported[flow].push_back(packet);
          end
        end
      end
    end
    wait_sent();

    // Bytes over the cycles from the first beat offered to the last accepted
    beats  = beats_total - first_beat;
    cycles = last_accept_cycle - first_offer_cycle + 1;
    rate   = 16.0 * real'(beats) / real'(cycles);
    note($sformatf("%0d rounds, %0d beats in %0d cycles", rounds, beats, cycles));
    figure("event_burst_bytes_per_cycle", rate);
    if (rate < 16.0) begin
      miss($sformatf("bursts of 128 events a lane in 2,048 bytes held the input to %0.3f bytes a cycle, below 16 (%0d beats in %0d cycles)",
                     rate, beats, cycles));
    end
    drain("event burst");

    // One flow on each lane
    for (int flow = 0; flow < 4; flow++) begin
      flow_lane[flow] = board.packet_lane.exists(reported[flow][0].id) ? board.packet_lane[reported[flow][0].id] : -1;
      for (int k = 0; k < reported[flow].size(); k++) begin
        lane = board.packet_lane.exists(reported[flow][k].id) ? board.packet_lane[reported[flow][k].id] : -1;
        if (lane != flow_lane[flow]) begin
          miss($sformatf("event burst flow %0d: packet %0d ran on %s after %s", flow, k, lane_text(lane),
                         lane_text(flow_lane[flow])));
          break;
        end
      end
      lanes_used[flow_lane[flow]] = 1;
    end
    if (lanes_used.num() != 4 || lanes_used.exists(-1)) begin
      miss($sformatf("event burst flows ran on lanes %0d %0d %0d %0d, not one flow to a lane",
                     flow_lane[0], flow_lane[1], flow_lane[2], flow_lane[3]));
    end
    for (int l = 0; l < 4; l++) begin
      if (board.lane_events[l] != 128 * rounds) begin
        miss($sformatf("event burst: lane %0d sent %0d events, the pattern gives %0d", l, board.lane_events[l], 128 * rounds));
      end
    end
  endtask

  // The bursts of event_burst offered by more flows than a lane's table
  // holds, 16 to each lane's share by default (+burst_flows). That is
  // outside the throughput condition, so the rate is measured and printed
  // but not required. Flow f belongs to share f % 4, and in every round each
  // share gets 8 packets of 16 reported tokens and then 24 silent ones. The
  // flow table case follows.
  task automatic test_event_burst_flows();
    int            rounds = 3;
    int            flows  = 64;
    int            per_share;
    int            flow;
    int            waited = 0;
    int            slots [$];
    bit            opened [int];
    longint        first_beat;
    longint        beats;
    longint        cycles;
    real           rate;
    pps_ref_packet packet;

    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("burst_flows=%d", flows));
    per_share   = flows / 4;
    cycle_limit = 100000 + 10000 * rounds;
    burst_tables();
    write_tables();
    set_control(1'b1, 1'b1);
    while (pl_ready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end

    for (int f = 0; f < 4 * per_share; f++) begin
      slots.push_back(8 * f + f % 8);
    end

    first_beat        = beats_total;
    first_offer_cycle = -1;
    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < ROUND_PACKETS; k++) begin
        for (int share = 0; share < 4; share++) begin
          flow   = 4 * (k % per_share) + share;
          packet = make_packet(slots[flow], !opened.exists(flow), 1'b0);
          opened[flow] = 1'b1;
          fill_burst(packet, k < BURST_PACKETS);
          send(packet);
          if (packet.events != (k < BURST_PACKETS ? 16 : 0)) begin
            fail($sformatf("bench: burst packet %0d of round %0d gives %0d events", k, round, packet.events));
          end
        end
      end
    end
    wait_sent();

    beats  = beats_total - first_beat;
    cycles = last_accept_cycle - first_offer_cycle + 1;
    rate   = 16.0 * real'(beats) / real'(cycles);
    note($sformatf("%0d flows, %0d rounds, %0d beats in %0d cycles", 4 * per_share, rounds, beats, cycles));
    figure("event_burst_flows_bytes_per_cycle", rate);
    drain("event burst flows");
    note($sformatf("flow lane moves %0d, lane events %0d %0d %0d %0d", board.lane_moves, board.lane_events[0],
                   board.lane_events[1], board.lane_events[2], board.lane_events[3]));

    flow_table_limit();
  endtask

  // Event bursts that reach the four lanes together (Specification, Section
  // 12.1). Eight flows of 64-byte packets, sent in the order flow 0 to 7 at
  // one beat a cycle with rs_ready held at 1, so each lane takes flows i and
  // i + 4 and is offered 4 bytes a cycle. Packet k of flow i carries "XY" 32
  // times, 32 reported tokens, when (k + 8 x [i >= 4]) mod 16 < 2, and digits
  // only otherwise. Each flow then has one reported token per 16 bytes, each
  // lane a burst of 64 events every 256 cycles, and the four lanes' bursts
  // start in the same cycles, so the result port is busy in every cycle. The
  // input must take 16.0 bytes a cycle from the first beat to the last
  // (+rounds sets the packets a flow sends, in sixteens).
  localparam int SHARED_TOKEN = 12;

  function automatic void shared_burst_tables();
    for (int t = 0; t < TOKEN_ENTRIES; t++) begin
      for (int k = 0; k < TOKEN_MAX_BYTES; k++) begin
        tables.token_byte[t][k] = 8'h00;
      end
      tables.token_length[t] = 4'd0;
    end
    tables.token_byte[SHARED_TOKEN][0] = "X";
    tables.token_byte[SHARED_TOKEN][1] = "Y";
    tables.token_length[SHARED_TOKEN]  = 4'd2;
    for (int j = 0; j < STATES; j++) begin
      tables.follow[j]       = 32'h0;
      tables.state_token[j]  = j == 0 ? 5'(SHARED_TOKEN) : 5'd31;
      tables.state_start[j]  = j == 0;
      tables.state_report[j] = j == 0;
    end
  endfunction

  task automatic test_shared_burst();
    int            rounds = 30;
    int            slots [8];
    int            flow_lane [8];
    int            lanes_used [int];
    int            waited = 0;
    int            lane;
    bit            burst;
    longint        first_beat;
    longint        beats;
    longint        cycles;
    real           rate;
    pps_ref_packet packet;
    pps_ref_packet first_packet [8];

    void'($value$plusargs("rounds=%d", rounds));
    cycle_limit = 100000 + 1000 * rounds;
    foreach (first_packet[flow]) begin
      first_packet[flow] = null;
    end
    valid_gap_percent = 0;
    rs_ready_percent  = 100;
    shared_burst_tables();
    write_tables();
    set_control(1'b1, 1'b1);
    while (pl_ready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end

    for (int flow = 0; flow < 8; flow++) begin
      slots[flow] = 8 * random.range(0, 255) + flow;
    end

    first_beat        = beats_total;
    first_offer_cycle = -1;
    for (int k = 0; k < 16 * rounds; k++) begin
      for (int flow = 0; flow < 8; flow++) begin
        burst  = ((k + (flow >= 4 ? 8 : 0)) % 16) < 2;
        packet = make_packet(slots[flow], k == 0, 1'b0);
        packet.payload.delete();
        for (int b = 0; b < 64; b++) begin
          packet.payload.push_back(burst ? (b % 2 == 0 ? 8'h58 : 8'h59) : 8'(8'h30 + random.range(0, 9)));
        end
        send(packet);
        if (packet.events != (burst ? 32 : 0)) begin
          fail($sformatf("bench: shared burst packet %0d of flow %0d gives %0d events", k, flow, packet.events));
        end
        if (burst && first_packet[flow] == null) begin
          first_packet[flow] = packet;
        end
      end
    end
    wait_sent();

    // Bytes over the cycles from the first beat offered to the last accepted
    beats  = beats_total - first_beat;
    cycles = last_accept_cycle - first_offer_cycle + 1;
    rate   = 16.0 * real'(beats) / real'(cycles);
    note($sformatf("%0d packets a flow, %0d beats in %0d cycles", 16 * rounds, beats, cycles));
    figure("shared_burst_bytes_per_cycle", rate);
    if (rate < 16.0) begin
      miss($sformatf("event bursts reaching the four lanes together held the input to %0.3f bytes a cycle, below 16 (%0d beats in %0d cycles)",
                     rate, beats, cycles));
    end
    drain("shared burst");

    // Flows i and i + 4 share a lane, and the four lanes differ, by each
    // flow's first packet with events
    for (int flow = 0; flow < 8; flow++) begin
      flow_lane[flow] = board.packet_lane.exists(first_packet[flow].id) ? board.packet_lane[first_packet[flow].id] : -1;
    end
    for (int flow = 0; flow < 4; flow++) begin
      if (flow_lane[flow] != flow_lane[flow + 4]) begin
        miss($sformatf("shared burst: flows %0d and %0d ran on %s and %s, not on one lane", flow, flow + 4,
                       lane_text(flow_lane[flow]), lane_text(flow_lane[flow + 4])));
      end
      lanes_used[flow_lane[flow]] = 1;
    end
    if (lanes_used.num() != 4 || lanes_used.exists(-1)) begin
      miss($sformatf("shared burst: flows 0 to 3 ran on lanes %0d %0d %0d %0d, not one a lane",
                     flow_lane[0], flow_lane[1], flow_lane[2], flow_lane[3]));
    end
  endtask

  // Flows that wait for room in a lane's flow table. 48 flows of one-beat
  // packets are sent with results held back. A flow's first packet has
  // three reported tokens, more events than the egress queue takes, so no
  // packet retires and every lane keeps 8 flows in flight, 32 in all. Every
  // packet ends with the first two bytes of a reported token and the flow's
  // next packet starts with the other two, so a packet that runs with a
  // wrong context, or ahead of the flow's earlier events on another lane,
  // gives a wrong or misplaced event.
  task automatic flow_table_limit();
    int            next_token [48];
    int            slot;
    int            token;
    int            waited = 0;
    int            low_run = 0;
    logic [31:0]   status;
    pps_ref_packet packet;

    rs_hold_low = 1'b1;
    for (int pass = 0; pass < 4; pass++) begin
      for (int f = 0; f < 48; f++) begin
        slot   = 1024 + 8 * f + f % 8;
        packet = make_packet(slot, pass == 0, 1'b0);
        if (pass == 0) begin
          repeat (3) begin
            token = random.range(0, 3);
            for (int k = 0; k < 4; k++) packet.payload.push_back(tables.token_byte[token][k]);
          end
          repeat (2) packet.payload.push_back(8'h00);
        end else begin
          for (int k = 2; k < 4; k++) packet.payload.push_back(tables.token_byte[next_token[f]][k]);
          repeat (3) begin
            token = random.range(4, 7);
            for (int k = 0; k < 4; k++) packet.payload.push_back(tables.token_byte[token][k]);
          end
        end
        next_token[f] = random.range(0, 3);
        for (int k = 0; k < 2; k++) packet.payload.push_back(tables.token_byte[next_token[f]][k]);
        send(packet);
        if (packet.events != (pass == 0 ? 3 : 1)) begin
          fail($sformatf("bench: flow table packet of pass %0d gives %0d events", pass, packet.events));
        end
      end

      // Held until the input stalls on the 33rd flow
      if (pass == 0) begin
        while (low_run < 200 && waited < 20000) begin
          @(negedge clk);
          waited++;
          low_run = (pl_ready === 1'b0 && sending != null) ? low_run + 1 : 0;
        end
        if (low_run < 200) begin
          miss("flow table case: the input never stalled with 48 new flows and results held back, where 8 flows a lane allow 32");
        end
        register_read(REG_STATUS, status);
        note($sformatf("flow table case: STATUS %08h with results held back", status));
        if (status[7:4] !== 4'hf || status[15:8] !== 8'd32) begin
          miss($sformatf("flow table case: STATUS %08h with results held back, 32 packets of 32 flows in flight expected, 8 on each lane",
                         status));
        end
        rs_hold_low = 1'b0;
      end
    end
    drain("flow table limit");
  endtask

  // Bursts inside the workload, on its eight flows, two to a lane. Token 0
  // is made two bytes long and reported, and every pair of its bytes sits
  // behind two filler bytes, so that it is the only token that can end
  // there. The silent packets hold no token.
  localparam int WORKLOAD_BURST_ROUNDS = 3;

  function automatic void workload_burst_tables();
    tables.token_length[0] = 4'd2;
    tables.state_report[0] = 1'b1;
  endfunction

  function automatic void workload_bursts(const ref int slots [$], ref bit restart [8], ref pps_ref_packet phase [$]);
    pps_ref_packet packet;

    for (int round = 0; round < WORKLOAD_BURST_ROUNDS; round++) begin
      for (int k = 0; k < ROUND_PACKETS / 2; k++) begin
        for (int flow = 0; flow < 8; flow++) begin
          packet = make_packet(slots[flow], restart[flow], 1'b0);
          restart[flow] = 1'b0;
          if (k < BURST_PACKETS / 2) begin
            repeat (16) begin
              packet.payload.push_back(8'(random.range(8'h80, 8'hff)));
              packet.payload.push_back(8'(random.range(8'h80, 8'hff)));
              packet.payload.push_back(tables.token_byte[0][0]);
              packet.payload.push_back(tables.token_byte[0][1]);
            end
          end else begin
            fill_sparse(packet, 64, 0);
          end
          send(packet);
          if (packet.events != (k < BURST_PACKETS / 2 ? 16 : 0)) begin
            fail($sformatf("bench: workload burst packet gives %0d events", packet.events));
          end
          phase.push_back(packet);
        end
      end
    end
  endfunction

  // Each lane must have carried 128 reported events in every burst round
  task automatic check_workload_bursts(const ref pps_ref_packet phase [$]);
    int     per_round = phase.size() / WORKLOAD_BURST_ROUNDS;
    int     lane_events [4];
    longint first_cycle;
    longint last_cycle;

    for (int round = 0; round < WORKLOAD_BURST_ROUNDS; round++) begin
      lane_events = '{0, 0, 0, 0};
      for (int k = round * per_round; k < (round + 1) * per_round; k++) begin
        if (phase[k].events > 0 && board.packet_lane.exists(phase[k].id)) begin
          lane_events[board.packet_lane[phase[k].id]] += phase[k].events;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_events[lane] != 128) begin
          miss($sformatf("workload burst round %0d: lane %0d carried %0d reported events, the pattern gives 128",
                         round, lane, lane_events[lane]));
        end
      end
    end
    first_cycle = packet_first_cycle[phase[0].id];
    last_cycle  = packet_last_cycle[phase[phase.size() - 1].id];
    figure("workload_burst_bytes_per_cycle", 64.0 * real'(phase.size()) / real'(last_cycle - first_cycle + 1));
  endtask

  // --------------------------------------------------------------- core reset around a register access

  typedef enum int {RESET_WAITING, RESET_RUNNING, RESET_ANSWERED} reset_point_t;

  int           pulse_acks         = 0;
  bit           pulse_ack_fell     = 1'b0;
  bit           pulse_requested    = 1'b0;
  bit           pulse_answered     = 1'b0;
  bit           pulse_reset_done   = 1'b0;
  bit           pulse_over         = 1'b0;
  bit           pulse_req_at_reset = 1'b0;
  reset_point_t pulse_point        = RESET_WAITING;
  logic [31:0]  pulse_rdata        = '0;
  logic         pulse_err          = 1'b0;

  // One access with a pulse on rst_n alone. RESET_WAITING: the reset acts
  // first and rg_req rises `delay` clk cycles later. RESET_RUNNING: rst_n
  // falls `delay` clk cycles after rg_req rises. RESET_ANSWERED: rst_n falls
  // `delay` clk cycles after rg_ack is seen. rg_req stays high until the
  // reset has released and six reg_clk cycles more. pulse_point gives where
  // rst_n fell in fact, seen from the host.
  task automatic access_across_reset(bit write, logic [11:0] address, logic [31:0] data,
                                     reset_point_t mode, int delay);
    pulse_acks       = 0;
    pulse_ack_fell   = 1'b0;
    pulse_requested  = 1'b0;
    pulse_answered   = 1'b0;
    pulse_reset_done = 1'b0;
    pulse_over       = 1'b0;
    pulse_rdata      = 'x;
    pulse_err        = 1'bx;

    fork
      // Host
      begin
        int waited = 0;

        if (mode == RESET_WAITING) begin
          while (!core_reset_active) @(negedge clk);
          wait_cycles(delay);
        end
        @(negedge reg_clk);
        raise_request(write, address, data);
        access_blocked  = mode == RESET_WAITING;
        pulse_requested = 1'b1;
        while (!(pulse_answered && pulse_reset_done) && waited < 4 * REGISTER_TIMEOUT) begin
          @(negedge reg_clk);
          waited++;
        end
        if (!pulse_answered) begin
          miss($sformatf("no rg_ack for a %s of %03h across a core reset", write ? "write" : "read", address));
        end
        repeat (6) @(negedge reg_clk);
        rg_req     = 1'b0;
        host_phase = HOST_RELEASE;
        drive_idle_register();
        waited = 0;
        while (rg_ack !== 1'b0 && waited < REGISTER_TIMEOUT) begin
          @(negedge reg_clk);
          waited++;
        end
        if (rg_ack !== 1'b0) begin
          miss($sformatf("rg_ack stays high after rg_req fell (%03h, core reset)", address));
        end
        host_phase = HOST_IDLE;
        accesses++;
        pulse_over = 1'b1;
      end

      // Acknowledge as the host sees it
      begin
        bit previous = 1'b0;

        while (!pulse_over) begin
          @(negedge reg_clk);
          if (rg_ack === 1'b1 && !previous) begin
            pulse_acks++;
            if (!pulse_answered) begin
              pulse_rdata = rg_rdata;
              pulse_err   = rg_err;
            end
            pulse_answered = 1'b1;
          end
          if (rg_ack !== 1'b1 && previous && rg_req === 1'b1) begin
            pulse_ack_fell = 1'b1;
          end
          previous = rg_ack === 1'b1;
        end
      end

      // Reset pulse
      begin
        int waited = 0;

        if (mode == RESET_RUNNING) begin
          while (!pulse_requested) @(negedge clk);
          wait_cycles(delay);
        end else if (mode == RESET_ANSWERED) begin
          while (!pulse_answered && waited < 8 * REGISTER_TIMEOUT) begin
            @(negedge clk);
            waited++;
          end
          wait_cycles(delay);
        end
        core_reset_assert();
        pulse_req_at_reset = rg_req === 1'b1;
        pulse_point = mode == RESET_WAITING ? RESET_WAITING : (pulse_answered ? RESET_ANSWERED : RESET_RUNNING);
        while (!core_reset_active) @(negedge clk);
        // An access not yet answered may be carried out after release, and
        // then a CONTROL write enables the payload port
        if (pulse_point != RESET_ANSWERED) begin
          quiet_payload = 1'b0;
        end
        while (!pulse_requested) @(negedge clk);
        wait_cycles(8);
        core_reset_release();
        wait_cycles(12);
        pulse_reset_done = 1'b1;
      end
    join
  endtask

  function automatic string point_text(reset_point_t point, int delay);
    case (point)
      RESET_WAITING:  return $sformatf("rg_req raised %0d cycles into a core reset", delay);
      RESET_RUNNING:  return $sformatf("rst_n low %0d cycles after rg_req rose, before rg_ack", delay);
      default:        return $sformatf("rst_n low %0d cycles after rg_ack rose, rg_req still high", delay);
    endcase
  endfunction

  // Handshake of an access across a reset: one acknowledge, held until rg_req falls
  function automatic void check_pulse_handshake(string what);
    if (pulse_acks != 1) begin
      miss($sformatf("%s: rg_ack rose %0d times for one access", what, pulse_acks));
    end
    if (pulse_ack_fell) begin
      miss($sformatf("%s: rg_ack fell while rg_req was still high", what));
    end
  endfunction

  typedef enum int {CAUGHT_CONTROL_WRITE, CAUGHT_TABLE_WRITE, CAUGHT_REFUSED_WRITE,
                    CAUGHT_ID_READ, CAUGHT_TABLE_READ, CAUGHT_CONTROL_READ} caught_access_t;

  function automatic string access_text(caught_access_t kind);
    case (kind)
      CAUGHT_CONTROL_WRITE: return "write of 3 to CONTROL";
      CAUGHT_TABLE_WRITE:   return "table write while disabled";
      CAUGHT_REFUSED_WRITE: return "table write while enabled";
      CAUGHT_ID_READ:       return "read of ID";
      CAUGHT_TABLE_READ:    return "table read";
      default:              return "read of CONTROL";
    endcase
  endfunction

  // One access of a kind, a reset at one point, and the outcomes that the
  // interface allows for that point
  task automatic reset_case(caught_access_t kind, reset_point_t mode, int delay, logic [11:0] address,
                            ref int hits [3]);
    logic [31:0] old_value = tables.read(address);
    logic [31:0] new_value = old_value ^ (32'h5a5a_5a5a & defined_bits(address)) ^ 32'h1;
    logic [31:0] value;
    string       what;

    // Setup
    register_write(REG_CONTROL, 32'h0);
    register_write(address, old_value);
    case (kind)
      CAUGHT_REFUSED_WRITE: register_write(REG_CONTROL, 32'h1);
      CAUGHT_CONTROL_READ:  register_write(REG_CONTROL, 32'h3);
      default: ;
    endcase

    case (kind)
      CAUGHT_CONTROL_WRITE: access_across_reset(1'b1, REG_CONTROL, 32'h3, mode, delay);
      CAUGHT_TABLE_WRITE,
      CAUGHT_REFUSED_WRITE: access_across_reset(1'b1, address, new_value, mode, delay);
      CAUGHT_ID_READ:       access_across_reset(1'b0, REG_ID, jitter.next(), mode, delay);
      CAUGHT_TABLE_READ:    access_across_reset(1'b0, address, jitter.next(), mode, delay);
      default:              access_across_reset(1'b0, REG_CONTROL, jitter.next(), mode, delay);
    endcase
    hits[pulse_point]++;
    what = $sformatf("%s, %s", access_text(kind), point_text(pulse_point, delay));
    check_pulse_handshake(what);
    if (!pulse_req_at_reset && pulse_point != RESET_WAITING) begin
      fail($sformatf("bench: %s: rg_req was low when rst_n fell", what));
    end

    case (kind)
      CAUGHT_CONTROL_WRITE: begin
        if (pulse_err !== 1'b0 || pulse_rdata !== 32'h0) begin
          miss($sformatf("%s: answered rg_err %b rg_rdata %08h, expected 0 and 0", what, pulse_err, pulse_rdata));
        end
        register_read(REG_CONTROL, value);
        if (pulse_point == RESET_ANSWERED && value[1:0] !== 2'b00) begin
          miss($sformatf("%s: CONTROL reads %0d after release, so the answered write was carried out again", what, value[1:0]));
        end else if (pulse_point == RESET_WAITING && value[1:0] !== 2'b11) begin
          miss($sformatf("%s: CONTROL reads %0d after release, the waiting write of 3 was not carried out", what, value[1:0]));
        end else if (value[1:0] !== 2'b00 && value[1:0] !== 2'b11) begin
          miss($sformatf("%s: CONTROL reads %0d after release, neither 0 nor the written 3", what, value[1:0]));
        end
        if (value[0] === 1'b0 && pl_ready !== 1'b0) begin
          miss($sformatf("%s: pl_ready %b with CONTROL.enable 0", what, pl_ready));
        end
      end
      CAUGHT_TABLE_WRITE, CAUGHT_REFUSED_WRITE: begin
        if (pulse_rdata !== 32'h0) begin
          miss($sformatf("%s: answered rg_rdata %08h to a write", what, pulse_rdata));
        end
        register_read(address, value);
        value &= defined_bits(address);
        if (kind == CAUGHT_TABLE_WRITE || pulse_point == RESET_WAITING) begin
          if (pulse_err !== 1'b0 || value !== (new_value & defined_bits(address))) begin
            miss($sformatf("%s: rg_err %b and %03h reads %08h, expected 0 and the written %08h", what, pulse_err,
                           address, value, new_value & defined_bits(address)));
          end
        end else if (pulse_point == RESET_ANSWERED) begin
          if (pulse_err !== 1'b1 || value !== old_value) begin
            miss($sformatf("%s: rg_err %b and %03h reads %08h after release, expected the refusal and %08h, so the refused write was carried out again",
                           what, pulse_err, address, value, old_value));
          end
        end else if (!(pulse_err === 1'b1 && value === old_value) &&
                     !(pulse_err === 1'b0 && value === (new_value & defined_bits(address)))) begin
          miss($sformatf("%s: rg_err %b and %03h reads %08h, which match neither a refusal (old %08h) nor an accepted write (%08h)",
                         what, pulse_err, address, value, old_value, new_value & defined_bits(address)));
        end
        register_write(REG_CONTROL, 32'h0);
        register_write(address, old_value);
      end
      CAUGHT_ID_READ: begin
        if (pulse_err !== 1'b0 || pulse_rdata !== ID_BASE) begin
          miss($sformatf("%s: answered rg_err %b rg_rdata %08h, expected 0 and %08h", what, pulse_err, pulse_rdata, ID_BASE));
        end
      end
      CAUGHT_TABLE_READ: begin
        if (pulse_err !== 1'b0 || (pulse_rdata & defined_bits(address)) !== old_value) begin
          miss($sformatf("%s: answered rg_err %b rg_rdata %08h, expected 0 and %08h", what, pulse_err, pulse_rdata, old_value));
        end
      end
      default: begin
        if (pulse_err !== 1'b0 ||
            (pulse_point == RESET_WAITING  && pulse_rdata[1:0] !== 2'b00) ||
            (pulse_point == RESET_ANSWERED && pulse_rdata[1:0] !== 2'b11) ||
            (pulse_rdata[1:0] !== 2'b00 && pulse_rdata[1:0] !== 2'b11)) begin
          miss($sformatf("%s: answered rg_err %b rg_rdata %08h for CONTROL of 3 before the reset and 0 after",
                         what, pulse_err, pulse_rdata));
        end
      end
    endcase
  endtask

  task automatic test_answered_reset();
    logic [11:0]   token_address = REG_TOKEN_BASE + 12'(4 * 3);
    logic [11:0]   state_address = REG_STATE_BASE + 12'd5;
    logic [31:0]   old_value;
    logic [31:0]   value;
    longint        answer_cycles;
    int            hits [3];
    int            last_delay;
    int            ready_cycles;
    logic          error;
    pps_ref_packet packet;

    cycle_limit = 600000;
    alphabet_tables(6, 10);
    write_tables();

    // (a) CONTROL.enable written and answered, then rst_n pulsed with rg_req still high
    register_write(REG_CONTROL, 32'h0);
    access_across_reset(1'b1, REG_CONTROL, 32'h1, RESET_ANSWERED, 0);
    if (pulse_point != RESET_ANSWERED || !pulse_req_at_reset) begin
      fail("bench: answered reset (a): the reset did not fall between rg_ack and the end of rg_req");
    end
    check_pulse_handshake("answered reset (a)");
    if (pulse_err !== 1'b0) begin
      miss($sformatf("answered reset (a): the write of CONTROL.enable was answered with rg_err %b", pulse_err));
    end
    register_read(REG_CONTROL, value);
    if (value[1:0] !== 2'b00) begin
      miss($sformatf("answered reset (a): CONTROL reads %0d after a core reset that followed the answered write of enable, so the write was carried out again",
                     value[1:0]));
    end
    packet = make_packet(21, 1'b1, 1'b1);
    fill_alphabet(packet, 64, 6, 10);
    send(packet);
    ready_cycles = 0;
    repeat (300) begin
      @(negedge clk);
      ready_cycles += pl_ready !== 1'b0;
    end
    if (ready_cycles > 0) begin
      miss($sformatf("answered reset (a): pl_ready was high on %0d of 300 cycles after the core reset with no write of CONTROL.enable since",
                     ready_cycles));
    end
    if (packet_first_cycle.exists(packet.id)) begin
      miss("answered reset (a): a packet started after the core reset with no write of CONTROL.enable since");
    end
    set_control(1'b1, 1'b0);
    drain("answered reset (a)");

    // (b) Table write refused while enabled, then rst_n pulsed with rg_req still high
    old_value = tables.read(token_address);
    access_across_reset(1'b1, token_address, ~old_value, RESET_ANSWERED, 0);
    if (pulse_point != RESET_ANSWERED || !pulse_req_at_reset) begin
      fail("bench: answered reset (b): the reset did not fall between rg_ack and the end of rg_req");
    end
    check_pulse_handshake("answered reset (b)");
    if (pulse_err !== 1'b1) begin
      miss($sformatf("answered reset (b): a table write while enabled was answered with rg_err %b, expected 1", pulse_err));
    end
    register_read(token_address, value);
    if (value !== old_value) begin
      miss($sformatf("answered reset (b): TOKEN_LO[3] reads %08h after the core reset, the refused write of %08h was carried out again (before %08h)",
                     value, ~old_value, old_value));
    end
    register_check(REG_CONTROL, 32'h0, "answered reset (b) CONTROL");

    // (c) Resets at points through an access: waiting in the reset, from
    // rg_req to rg_ack every two cycles, and after rg_ack
    register_access(1'b0, REG_ID, 32'h0, value, error);
    answer_cycles = ack_seen_cycle - request_raised_cycle;
    last_delay    = int'(answer_cycles) + 6;
    note($sformatf("a read of ID took %0d clk cycles from rg_req to rg_ack", answer_cycles));
    for (int kind = CAUGHT_CONTROL_WRITE; kind <= CAUGHT_CONTROL_READ; kind++) begin
      hits = '{0, 0, 0};
      for (int delay = 0; delay <= 4; delay += 4) begin
        reset_case(caught_access_t'(kind), RESET_WAITING, delay, kind == CAUGHT_TABLE_READ ? state_address : token_address, hits);
      end
      for (int delay = 0; delay <= last_delay; delay += 2) begin
        reset_case(caught_access_t'(kind), RESET_RUNNING, delay, kind == CAUGHT_TABLE_READ ? state_address : token_address, hits);
      end
      for (int delay = 0; delay <= 8; delay += 4) begin
        reset_case(caught_access_t'(kind), RESET_ANSWERED, delay, kind == CAUGHT_TABLE_READ ? state_address : token_address, hits);
      end
      note($sformatf("%s: %0d resets with the access waiting, %0d before rg_ack, %0d after", access_text(caught_access_t'(kind)),
                     hits[RESET_WAITING], hits[RESET_RUNNING], hits[RESET_ANSWERED]));
      if (hits[RESET_RUNNING] == 0) begin
        fail($sformatf("bench: %s: no reset fell between rg_req and rg_ack", access_text(caught_access_t'(kind))));
      end
    end

    // Traffic after the last reset
    check_tables("tables after the resets");
    set_control(1'b1, 1'b1);
    repeat (40) begin
      packet = make_packet(random.range(0, 2047), 1'b1, random.chance(50));
      fill_alphabet(packet, random.range(1, 200), 6, 10);
      send(packet);
    end
    drain("answered reset traffic");
  endtask

  // --------------------------------------------------------------- one-cycle core reset pulse

  typedef enum int {SHORT_READ_CONTROL, SHORT_READ_BEATS, SHORT_READ_STATUS, SHORT_READ_TABLE,
                    SHORT_WRITE_CONTROL, SHORT_WRITE_TABLE} short_access_t;

  function automatic string short_text(short_access_t kind);
    case (kind)
      SHORT_READ_CONTROL:  return "read of CONTROL";
      SHORT_READ_BEATS:    return "read of BEATS";
      SHORT_READ_STATUS:   return "read of STATUS";
      SHORT_READ_TABLE:    return "table read";
      SHORT_WRITE_CONTROL: return "write of CONTROL.enable";
      default:             return "table write";
    endcase
  endfunction

  // Short packets on the busy slots, so that every lane is finishing
  // packets and sending events, until one is half sent with events pending
  task automatic short_traffic(const ref int busy_slots [$], input string what);
    int waited = 0;

    repeat (80) begin
      int            slot   = busy_slots[random.range(0, busy_slots.size() - 1)];
      pps_ref_packet packet = make_packet(slot, !model.flow_open(slot) || random.chance(5), random.chance(10));

      fill_alphabet(packet, random.range(8, 96), 6, 20);
      send(packet);
    end
    while (!(beats_since_reset > 60 && sending != null && send_beat > 0 && board.pending() > 0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (sending == null || send_beat == 0 || board.pending() == 0) begin
      fail($sformatf("bench: %s: no packet half sent with events pending", what));
    end
  endtask

  // rst_n low from one falling edge of clk to the next, so that one rising
  // edge samples it, in mid-packet. The access starts in the first reg_clk
  // cycle after rst_n rises, reaches the core after E2 and must wait for the
  // release, so its outcome is the state after the reset.
  task automatic short_case(short_access_t kind, const ref int idle_slots [$], const ref int busy_slots [$]);
    logic [11:0]   address;
    logic [31:0]   old_value;
    logic [31:0]   new_value;
    logic [31:0]   read_data;
    logic [31:0]   value;
    logic          error;
    logic [1:0]    control;
    string         what = $sformatf("one-cycle rst_n pulse, then a %s", short_text(kind));
    pps_ref_packet packet;

    address   = (kind == SHORT_WRITE_TABLE) ? REG_STATE_BASE + 12'(random.range(0, STATES - 1))
                                            : REG_TOKEN_BASE + 12'(4 * random.range(0, tables.tokens - 1));
    old_value = tables.read(address);
    new_value = old_value ^ ((32'h0000_0155 ^ 32'(random.next())) & defined_bits(address));
    control   = {random.chance(50) ? 1'b1 : 1'b0, 1'b1};

    short_traffic(busy_slots, what);
    note($sformatf("%s: pulse after %0d beats, %0d events pending", what, beats_since_reset, board.pending()));
    pulse_request = 1'b1;
    @(negedge rst_n);
    @(posedge rst_n);
    case (kind)
      SHORT_READ_CONTROL:  register_access(1'b0, REG_CONTROL, jitter.next(), read_data, error);
      SHORT_READ_BEATS:    register_access(1'b0, REG_BEATS, jitter.next(), read_data, error);
      SHORT_READ_STATUS:   register_access(1'b0, REG_STATUS, jitter.next(), read_data, error);
      SHORT_READ_TABLE:    register_access(1'b0, address, jitter.next(), read_data, error);
      SHORT_WRITE_CONTROL: register_access(1'b1, REG_CONTROL, {30'h0, control}, read_data, error);
      default:             register_access(1'b1, address, new_value, read_data, error);
    endcase

    case (kind)
      SHORT_READ_CONTROL: begin
        if (error !== 1'b0 || read_data[1:0] !== 2'b00) begin
          miss($sformatf("%s: rg_err %b rg_rdata %08h, expected CONTROL cleared by the reset", what, error, read_data));
        end
      end
      SHORT_READ_BEATS: begin
        if (error !== 1'b0 || read_data !== 32'h0) begin
          miss($sformatf("%s: rg_err %b rg_rdata %08h, expected BEATS cleared by the reset", what, error, read_data));
        end
      end
      SHORT_READ_STATUS: begin
        if (error !== 1'b0 || (read_data & defined_bits(REG_STATUS)) !== 32'h0) begin
          miss($sformatf("%s: rg_err %b rg_rdata %08h, expected an idle slice after the reset", what, error, read_data));
        end
      end
      SHORT_READ_TABLE: begin
        if (error !== 1'b0 || (read_data & defined_bits(address)) !== old_value) begin
          miss($sformatf("%s: rg_err %b rg_rdata %08h from %03h, expected %08h kept over the reset", what, error,
                         read_data, address, old_value));
        end
      end
      SHORT_WRITE_CONTROL: begin
        if (error !== 1'b0 || read_data !== 32'h0) begin
          miss($sformatf("%s: rg_err %b rg_rdata %08h, expected 0 and 0", what, error, read_data));
        end
        register_read(REG_CONTROL, value);
        if (value[1:0] !== control) begin
          miss($sformatf("%s: CONTROL reads %0d, not the %0d written after the release", what, value[1:0], control));
        end
        control_value       = control;
        model.unexpected_en = control[1];
      end
      default: begin
        // Accepted, since the reset leaves enable 0 and the slice idle
        if (error !== 1'b0 || read_data !== 32'h0) begin
          miss($sformatf("%s: rg_err %b rg_rdata %08h, expected an accepted write", what, error, read_data));
        end
        register_read(address, value);
        if ((value & defined_bits(address)) !== (new_value & defined_bits(address))) begin
          miss($sformatf("%s: %03h reads %08h, not the %08h written after the release", what, address, value,
                         new_value & defined_bits(address)));
        end
        tables.write(address, new_value);
      end
    endcase

    if (kind != SHORT_WRITE_CONTROL) begin
      if (pl_ready !== 1'b0) begin
        miss($sformatf("%s: pl_ready %b with no write of CONTROL.enable since the reset", what, pl_ready));
      end
      set_control(1'b1, control[1]);
    end
    check_counters(what);
    check_some_tables(3, what);

    // Flows in flight at E0 start again, the idle ones go on from their saves
    foreach (busy_slots[k]) begin
      model.flows.delete(busy_slots[k]);
    end
    foreach (idle_slots[k]) begin
      packet = make_packet(idle_slots[k], 1'b0, 1'b0);
      fill_alphabet(packet, random.range(8, 80), 6, 10);
      send(packet);
    end
    repeat (20) begin
      random_packet(busy_slots, 6, 20);
    end
    drain(what);
  endtask

  // rst_n low inside the low phase of clk, so that no rising edge samples
  // it: traffic, counters and CONTROL go on as if it had not happened
  task automatic glitch_case(const ref int idle_slots [$], const ref int busy_slots [$]);
    string what = "rst_n pulse between two rising edges";

    short_traffic(busy_slots, what);
    @(negedge clk);
    #(clk_period_ns * 0.1);
    rst_n = 1'b0;
    #(clk_period_ns * 0.25);
    rst_n = 1'b1;
    wait_cycles(16);
    register_check(REG_CONTROL, {30'h0, control_value}, {what, ", CONTROL in traffic"});
    drain(what);
    register_check(REG_CONTROL, {30'h0, control_value}, {what, " CONTROL"});
    foreach (idle_slots[k]) begin
      pps_ref_packet packet = make_packet(idle_slots[k], 1'b0, 1'b0);
      fill_alphabet(packet, random.range(8, 80), 6, 10);
      send(packet);
    end
    drain(what);
  endtask

  task automatic test_short_reset();
    int            idle_slots [$];
    int            busy_slots [$];
    pps_ref_packet packet;

    // Every accepted token reports, so that events are pending at each pulse
    cycle_limit = 300000;
    payload_noise = 1'b1;
    alphabet_tables(6, 10);
    for (int j = 0; j < STATES; j++) begin
      tables.state_report[j] = 1'b1;
    end
    write_tables();
    set_control(1'b1, 1'b1);
    rs_ready_percent  = 70;
    rs_burst_max      = 20;
    valid_gap_percent = 10;
    for (int k = 0; k < 6; k++) begin
      idle_slots.push_back(40 + 9 * k);
    end
    for (int k = 0; k < 10; k++) begin
      busy_slots.push_back(520 + 8 * k + k % 3);
    end

    // Flows opened and saved before the pulses, with no packet in flight at any E0
    foreach (idle_slots[k]) begin
      packet = make_packet(idle_slots[k], 1'b1, 1'b0);
      fill_alphabet(packet, random.range(20, 120), 6, 10);
      send(packet);
    end
    drain("short reset, idle flows opened");

    glitch_case(idle_slots, busy_slots);
    for (int kind = SHORT_READ_CONTROL; kind <= SHORT_WRITE_TABLE; kind++) begin
      short_case(short_access_t'(kind), idle_slots, busy_slots);
    end
    note($sformatf("one pulse between edges and %0d one-cycle pulses", pulse_resets));
  endtask

  // --------------------------------------------------------------- enable cleared inside a packet

  // Holds a packet before beat `beat` and clears CONTROL.enable. The beat
  // goes `offset` clk cycles after rg_req rises, or after the write is
  // answered when offset is negative.
  task automatic clear_enable_at(pps_ref_packet held, int beat, int offset);
    int  waited = 0;
    bit  written = 1'b0;

    hold_packet = held.id;
    hold_beat   = beat;
    while (!(sending == held && send_beat == beat) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (!(sending == held && send_beat == beat)) begin
      fail($sformatf("bench: the driver never reached beat %0d of packet %0d", beat, held.id));
    end
    request_raised_cycle = -1;
    fork
      begin
        register_write(REG_CONTROL, {30'h0, control_value[1], 1'b0});
        written = 1'b1;
      end
      begin
        if (offset < 0) begin
          while (!written) @(negedge clk);
        end else begin
          while (request_raised_cycle < 0) @(negedge clk);
          wait_cycles(offset);
        end
        hold_packet = -1;
      end
    join
  endtask

  // An 8-beat packet P and a 2-beat packet Q behind it, enable cleared with
  // the driver held at one beat. P must be taken to its end, Q either
  // started before the clear was answered or not at all until enable is
  // set again.
  task automatic disable_case(string what, int beat_of_p, int offset, ref int q_before, ref int q_after,
                              ref int last_after);
    pps_ref_packet p = make_packet(700 + packet_count % 600, 1'b1, 1'b0);
    pps_ref_packet q = make_packet(1500 + packet_count % 500, 1'b1, 1'b1);
    logic [11:0]   address = REG_TOKEN_BASE + 12'(4 * (packet_count % tables.tokens) + 1);
    logic [31:0]   old_value = tables.read(address);
    logic [31:0]   value;
    logic [31:0]   status;
    logic          error;
    logic [63:0]   expected [$];
    logic [63:0]   seen [$];
    int            mark = seen_count(p.slot);
    int            waited;
    int            polls = 0;
    bit            q_started;

    fill_sparse(p, 128, 10);
    fill_sparse(q, 32, 10);
    void'(events_from(null, p, expected));
    send(p);
    send(q);
    clear_enable_at(beat_of_p >= 0 ? p : q, beat_of_p >= 0 ? beat_of_p : 0, offset);

    // P to its last beat
    waited = 0;
    while (!packet_last_cycle.exists(p.id) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!packet_last_cycle.exists(p.id)) begin
      miss($sformatf("%s: the packet stopped after %0d of its 8 beats once enable was cleared", what, send_beat));
    end else if (packet_last_cycle[p.id] > ack_seen_cycle) begin
      last_after++;
    end

    // Q started before the clear was answered, or not at all
    if (packet_first_cycle.exists(q.id)) begin
      if (packet_first_cycle[q.id] > ack_seen_cycle) begin
        miss($sformatf("%s: a new packet started %0d cycles after the write that cleared enable was answered",
                       what, packet_first_cycle[q.id] - ack_seen_cycle));
      end
      q_before++;
      waited = 0;
      while (!packet_last_cycle.exists(q.id) && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (!packet_last_cycle.exists(q.id)) begin
        miss($sformatf("%s: a packet started before enable was cleared stopped before its last beat", what));
      end
    end else begin
      q_after++;
    end
    q_started = packet_first_cycle.exists(q.id);

    // pl_ready low, no beat of a new packet taken
    wait_cycles(4);
    repeat (200) begin
      @(negedge clk);
      if (pl_ready !== 1'b0) begin
        miss($sformatf("%s: pl_ready %b with enable cleared and the started packets taken", what, pl_ready));
        break;
      end
    end
    if (!q_started && packet_first_cycle.exists(q.id)) begin
      miss($sformatf("%s: a beat of a new packet was taken while CONTROL.enable was 0", what));
    end

    // STATUS.busy falls once the packets have retired
    do begin
      register_read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 100);
    if (status[0] !== 1'b0) begin
      miss($sformatf("%s: STATUS.busy stays set with enable cleared (%08h)", what, status));
    end
    seen_since(p.slot, mark, seen);
    if (!same_results(seen, expected)) begin
      miss($sformatf("%s: the packet gave %s, expected %s", what, events_text(seen), events_text(expected)));
    end

    // Table writes accepted once drained
    register_access(1'b1, address, ~old_value, value, error);
    if (error !== 1'b0) begin
      miss($sformatf("%s: a table write after the slice drained was refused", what));
    end
    register_check(address, ~old_value, {what, ", table write once drained"});
    register_write(address, old_value);

    // Traffic again once enable is set
    set_control(1'b1, control_value[1]);
    if (!q_started) begin
      waited = 0;
      while (!packet_first_cycle.exists(q.id) && waited < 300) begin
        @(negedge clk);
        waited++;
      end
      if (!packet_first_cycle.exists(q.id)) begin
        miss($sformatf("%s: no packet was taken after enable was set again", what));
      end
    end
    drain(what);
  endtask

  task automatic test_disable_mid_packet();
    int q_before   = 0;
    int q_after    = 0;
    int last_after = 0;

    cycle_limit = 600000;
    sparse_tables(100);
    write_tables();
    set_control(1'b1, 1'b1);

    disable_case("enable cleared after beat 3 of 8", 3, -1, q_before, q_after, last_after);
    if (last_after != 1) begin
      fail("bench: the clear after beat 3 was answered after the packet's last beat");
    end

    // Last beat let go from before the write reaches the core to after its answer
    q_before   = 0;
    q_after    = 0;
    last_after = 0;
    for (int offset = 0; offset <= 48; offset += 3) begin
      disable_case($sformatf("enable cleared at the last beat, offset %0d", offset), 7, offset, q_before, q_after, last_after);
    end
    note($sformatf("last beat: %0d times after the clear was answered; next packet %0d times before, %0d after",
                   last_after, q_before, q_after));
    if (last_after == 0 || q_after == 0) begin
      fail("bench: the last-beat sweep never had the clear answered ahead of the last beat");
    end

    // Between packets
    q_before = 0;
    q_after  = 0;
    for (int offset = 0; offset <= 48; offset += 3) begin
      disable_case($sformatf("enable cleared between packets, offset %0d", offset), -1, offset, q_before, q_after, last_after);
    end
    note($sformatf("between packets: next packet %0d times before the clear, %0d after", q_before, q_after));
    if (q_before == 0 || q_after == 0) begin
      fail("bench: the sweep between packets did not place the next packet both before and after the clear");
    end
  endtask

  // --------------------------------------------------------------- egress edges

  // Four new flows sent back to back into an idle slice take one lane each
  function automatic void send_four_flows(int length, bit dense, int packets, ref int slots [4]);
    pps_ref_packet packet;

    for (int k = 0; k < packets; k++) begin
      for (int flow = 0; flow < 4; flow++) begin
        packet = make_packet(slots[flow], k == 0, 1'b0);
        if (dense) begin
          fill_tokens(packet, length);
        end else begin
          fill_sparse(packet, length, 40);
        end
        send(packet);
      end
    end
  endfunction

  // Events with the top offset bit set on every lane, through skid buffers
  // that a stalling rs_ready keeps full, and then a core reset pulse of four
  // edges with every skid buffer full. The pulse is the shortest that the
  // bench follows as a reset (three edges low before it clears its
  // expectations), and events still held in the top must not come out
  // after release.
  task automatic test_egress_edges();
    int slots [4];
    int waited;
    int low_run;

    cycle_limit = 100000;
    sparse_tables(60);
    write_tables();
    set_control(1'b1, 1'b1);
    for (int flow = 0; flow < 4; flow++) begin
      slots[flow] = 8 * random.range(0, 255) + 2 * flow;
    end

    // Offsets of 8,192 bytes and more under a stalling sink
    for (int lane = 0; lane < 4; lane++) begin
      high_offset_events[lane] = 0;
    end
    rs_ready_percent = 40;
    rs_burst_max     = 24;
    send_four_flows(16383, 1'b0, 1, slots);
    drain("high offsets");
    rs_ready_percent = 100;
    rs_burst_max     = 1;
    for (int lane = 0; lane < 4; lane++) begin
      if (board.lane_events[lane] == 0 || high_offset_events[lane] == 0) begin
        fail($sformatf("bench: lane %0d sent %0d events, %0d of them at offsets of 8,192 or more",
                       lane, board.lane_events[lane], high_offset_events[lane]));
      end
    end
    note($sformatf("events at offsets of 8,192 or more by lane: %0d %0d %0d %0d",
                   high_offset_events[0], high_offset_events[1], high_offset_events[2], high_offset_events[3]));

    // Every lane backed up behind a held rs_ready
    rs_hold_low = 1'b1;
    for (int flow = 0; flow < 4; flow++) begin
      slots[flow] = (slots[flow] + 1) % 2048;
    end
    send_four_flows(2048, 1'b1, 6, slots);
    waited  = 0;
    low_run = 0;
    while (low_run < 64 && waited < 20000) begin
      @(negedge clk);
      waited++;
      low_run = (pl_ready === 1'b0 && sending != null) ? low_run + 1 : 0;
    end
    if (low_run < 64) begin
      fail("bench: the input never stalled with results held back");
    end

    // Short reset pulse, then the sink opened to anything left over
    core_reset_assert();
    while (!core_reset_active) begin
      @(negedge clk);
    end
    core_reset_release();
    rs_hold_low = 1'b0;
    wait_cycles(200);
    if (events_since_reset != 0) begin
      fail($sformatf("%0d events on rs_data after a four-edge core reset pulse with every skid buffer full",
                     events_since_reset));
    end

    // Traffic on every lane after the pulse
    set_control(1'b1, 1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      board.lane_events[lane] = 0;
    end
    for (int flow = 0; flow < 4; flow++) begin
      slots[flow] = (slots[flow] + 8) % 2048;
    end
    send_four_flows(512, 1'b1, 1, slots);
    drain("after a short core reset pulse");
    for (int lane = 0; lane < 4; lane++) begin
      if (board.lane_events[lane] == 0) begin
        fail($sformatf("no event from lane %0d after a short core reset pulse", lane));
      end
    end
  endtask

  // --------------------------------------------------------------- run list

  task automatic run_test(string name);
    case (name)
      "workload":           test_workload();
      "random":             test_random();
      "registers":          test_registers();
      "core_reset":         test_core_reset();
      "power_up":           test_power_up();
      "reg_reset":          test_reg_reset();
      "flow_reuse":         test_flow_reuse();
      "lane_move":          test_lane_move();
      "swap":               test_swap();
      "five_flows":         test_five_flows();
      "long_packets":       test_long_packets();
      "dense":              test_dense();
      "ctx_sweep":          test_ctx_sweep();
      "stale_copy":         test_stale_copy();
      "save_overtake":      test_save_overtake();
      "flow_affinity":      test_flow_affinity();
      "event_burst":        test_event_burst();
      "event_burst_flows":  test_event_burst_flows();
      "shared_burst":       test_shared_burst();
      "answered_reset":     test_answered_reset();
      "disable_mid_packet": test_disable_mid_packet();
      "egress_edges":       test_egress_edges();
      "short_reset":        test_short_reset();
      default:              fail({"unknown test ", name});
    endcase
  endtask

  // +test takes one name or several joined by commas, run in turn with a
  // core reset between them, so that the run list stays within sign-off's
  // count of bench runs
  initial begin
    int start;
    int errors_before;

    #0.2;
    start    = 0;
    run_name = test_name;
    for (int k = 0; k <= run_name.len(); k++) begin
      if (k == run_name.len() || run_name[k] == ",") begin
        run_tests.push_back(run_name.substr(start, k - 1));
        // The entry list is at sign-off's twelve, so the one-cycle pulses
        // run in the core_reset entry
        if (run_tests[run_tests.size() - 1] == "core_reset") begin
          run_tests.push_back("short_reset");
        end
        start = k + 1;
      end
    end

    // A power_up run that comes first makes the power-up itself
    if (run_tests[0] == "power_up") begin
      fresh_state();
    end else begin
      power_up();
    end
    foreach (run_tests[k]) begin
      if (k > 0) begin
        restart();
      end
      test_name        = run_tests[k];
      test_start_cycle = cycle;
      errors_before    = errors;
      run_test(test_name);
      $display("TEST %s errors %0d cycles %0d", test_name, errors - errors_before, cycle - test_start_cycle);
    end
    test_name = run_name;
    finish_run();
  end

endmodule
