// ============================================================================
// pps_ctx_response.sv : response mux register for one lane port
// ============================================================================

module pps_ctx_response (
  input  logic         clk,
  input  logic         reset,

  input  logic [7:0]   done_load,
  input  logic [7:0]   done_save,
  input  logic [127:0] read_data [8],

  output logic         rsp_valid,
  output logic         rsp_write,
  output logic [127:0] rsp_data
);

  // --------------------------------------------------------------------------
  // Bank select
  // --------------------------------------------------------------------------
  // A lane has one request granted per cycle at most, so no more than one bank
  // answers it in a cycle and the select is one-hot.
  logic [7:0]   hit;
  logic [127:0] hit_data;

  assign hit = done_load | done_save;

  always_comb begin
    hit_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      hit_data = hit_data | ({128{done_load[bank]}} & read_data[bank]);
    end
  end

  // The check starts after the first reset, as the queue's does.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  response_one_hot : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checking) $onehot0(hit));

  // --------------------------------------------------------------------------
  // Response register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= |hit;
    end
  end

  always_ff @(posedge clk) begin
    if (|hit) begin
      rsp_write <= |done_save;
      rsp_data  <= hit_data;
    end
  end

endmodule
