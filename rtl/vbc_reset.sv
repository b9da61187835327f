// =============================================================================
// vbc_reset.sv : reset synchronizers, release counter and port-open
// =============================================================================

module vbc_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  output logic       core_rst_sync_n,
  output logic       reg_rst_sync_n,
  output logic       credit_start,
  output logic [7:0] port_open
);

  // Release timing in core cycles, counted from the first edge that samples
  // core_rst_sync_n high (cycle 0)
  localparam int OPEN_CYCLE   = 8;
  localparam int CREDIT_CYCLE = 16;

  logic [4:0] release_count;
  logic       open_request;
  logic [7:0] open_stage;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  vbc_reset_sync #(
    .STAGES (2)
  ) u_core_rst_sync (
    .clk     (core_clk),
    .clear_n (core_rst_n),
    .d       (1'b1),
    .q       (core_rst_sync_n)
  );

  vbc_reset_sync #(
    .STAGES (2)
  ) u_reg_rst_sync (
    .clk     (reg_clk),
    .clear_n (reg_rst_n),
    .d       (1'b1),
    .q       (reg_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Release counter
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      release_count <= '0;
    end else if (release_count != 5'd31) begin
      release_count <= release_count + 5'd1;
    end
  end

  // The credit registers load on this pulse and send their first credit one
  // cycle later, so the count is compared three cycles early.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      credit_start <= 1'b0;
    end else begin
      credit_start <= (release_count == 5'(CREDIT_CYCLE - 3));
    end
  end

  // ---------------------------------------------------------------------------
  // Port-open flops
  // ---------------------------------------------------------------------------

  // One port-open flop per tile drives only that tile's bank-port gates.
  // Each is cleared straight from the core_rst_n pin so that the ports close
  // at the assertion. The release needs no synchronizer because open_request
  // is held low until well after core_rst_n rises. open_request is registered
  // once more per tile, so that each copy is placed on the way to its tile,
  // and the count is compared one cycle earlier for it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      open_request <= 1'b0;
    end else begin
      open_request <= (release_count >= 5'(OPEN_CYCLE - 3));
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_port_open
    (* keep *) always_ff @(posedge core_clk) begin
      if (!core_rst_sync_n) begin
        open_stage[t] <= 1'b0;
      end else begin
        open_stage[t] <= open_request;
      end
    end

    vbc_reset_sync #(
      .STAGES (1)
    ) u_port_open (
      .clk     (core_clk),
      .clear_n (core_rst_n),
      .d       (open_stage[t]),
      .q       (port_open[t])
    );
  end

endmodule
