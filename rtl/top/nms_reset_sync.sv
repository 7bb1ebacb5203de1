// Synchronizer and pipeline for an asynchronous reset pin.
module nms_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n,
  output logic reset_early_n,   // one pipeline stage ahead, for port registers
  output logic reset_active
);

  logic synced_n;

  // The pin is the synchronizer's data, so its flops take no reset
  nms_sync u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(reset_in_n),
    .q(synced_n)
  );

  // Reset active leaves out the first synchronizer stage, which may be
  // metastable and must feed nothing but the second.
  if (STAGES == 0) begin : g_direct
    assign reset_out_n = synced_n;
    assign reset_early_n = synced_n;
    assign reset_active = !synced_n;
  end else begin : g_pipeline
    logic [STAGES-1:0] pipeline_n;

    always_ff @(posedge clk) begin
      pipeline_n[0] <= synced_n;
      for (int stage = 1; stage < STAGES; stage++) begin
        pipeline_n[stage] <= pipeline_n[stage-1];
      end
    end

    assign reset_out_n = pipeline_n[STAGES-1];
    if (STAGES > 1) begin : g_early
      assign reset_early_n = pipeline_n[STAGES-2];
    end else begin : g_first
      assign reset_early_n = synced_n;
    end
    assign reset_active = !(synced_n && &pipeline_n);
  end

endmodule
