// =============================================================================
// vbc_spine.sv : reset fan-out, configuration and status registers
// =============================================================================

module vbc_spine (
  input  logic       core_clk,
  input  logic       rst_n,

  // West end
  input  logic [7:0] tile_en,
  input  logic       plane_en,
  output logic [7:0] enc_block,
  output logic [7:0] dec_block,
  output logic [7:0] dec_error,

  // Tile side
  output logic [7:0] tile_rst_n,
  output logic [7:0] cfg_enc_en,
  output logic [7:0] cfg_plane_en,
  input  logic [7:0] stat_enc_block,
  input  logic [7:0] stat_dec_block,
  input  logic [7:0] stat_dec_error
);

  logic [7:0] rst_stage;
  logic [7:0] enc_en_stage;
  logic [7:0] plane_en_stage;

  // ---------------------------------------------------------------------------
  // Reset fan-out
  // ---------------------------------------------------------------------------

  // Two plain register stages toward the tiles. They carry no reset of their
  // own and follow the synchronized reset in both directions. Every tile has
  // its own copy of both stages, kept apart in synthesis, so that the copies
  // can be placed along the way to their tile and no flop drives the whole
  // spine.
  for (genvar t = 0; t < 8; t++) begin : g_reset_copy
    (* keep *) always_ff @(posedge core_clk) begin
      rst_stage[t]  <= rst_n;
      tile_rst_n[t] <= rst_stage[t];
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration east
  // ---------------------------------------------------------------------------

  // Two stages per tile as for the reset. The enables are sampled at a
  // block's first row, so the added cycle only delays a change.
  for (genvar t = 0; t < 8; t++) begin : g_config_copy
    (* keep *) always_ff @(posedge core_clk) begin
      enc_en_stage[t]   <= tile_en[t];
      plane_en_stage[t] <= plane_en;
      cfg_enc_en[t]     <= enc_en_stage[t];
      cfg_plane_en[t]   <= plane_en_stage[t];
    end
  end

  // ---------------------------------------------------------------------------
  // Status west
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enc_block <= '0;
      dec_block <= '0;
      dec_error <= '0;
    end else begin
      enc_block <= stat_enc_block;
      dec_block <= stat_dec_block;
      dec_error <= stat_dec_error;
    end
  end

endmodule
