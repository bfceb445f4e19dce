// ============================================================================
// pps_top_reset.sv : reset synchronizers and registered reset tree
// ============================================================================

module pps_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic       test_mode,

  output logic       reset_fast,
  output logic [3:0] lane_rst_n,
  output logic       ctx_rst_n,
  output logic       ingress_reset,
  output logic       egress_reset,
  output logic       regs_reset,

  output logic       reg_reset_fast,
  output logic       reg_reset_seen
);

  // The copies are held for five cycles after the root releases. A lane output
  // registered before the lane's own reset landed is then flushed while the top
  // units that capture it are still in reset, even for a one-cycle rst_n pulse.
  localparam logic [2:0] RELEASE_DELAY = 3'd5;

  // ---------------------------------------------------------------- core root
  logic core_sync_n;
  logic core_reset_n_src;
  logic core_reset;

  pps_sync u_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  assign core_reset_n_src = test_mode ? rst_n : core_sync_n;

  always_ff @(posedge clk) begin
    core_reset <= !core_reset_n_src;
  end

  assign reset_fast = !core_reset_n_src | core_reset;

  // ---------------------------------------------------------------- tree
  logic [2:0] stretch;
  logic       tree_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stretch <= RELEASE_DELAY;
    end else if (stretch != 3'd0) begin
      stretch <= stretch - 3'd1;
    end
  end

  assign tree_reset = core_reset | (stretch != 3'd0);

  always_ff @(posedge clk) begin
    lane_rst_n    <= {4{!tree_reset}};
    ctx_rst_n     <= !tree_reset;
    ingress_reset <= tree_reset;
    egress_reset  <= tree_reset;
    regs_reset    <= tree_reset;
  end

  // ---------------------------------------------------------------- reg_clk root
  logic reg_sync_n;
  logic reg_reset_n_src;
  logic reg_reset;

  pps_sync u_sync_reg (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_sync_n)
  );

  assign reg_reset_n_src = test_mode ? reg_rst_n : reg_sync_n;

  always_ff @(posedge reg_clk) begin
    reg_reset <= !reg_reset_n_src;
  end

  assign reg_reset_fast = !reg_reset_n_src | reg_reset;

  // The core samples the synchronizer's own flop, so that its crossing has
  // exactly one source register.
  assign reg_reset_seen = !reg_sync_n;

endmodule
