// =============================================================================
// vbc_merge.sv : enc link FIFOs, arbiter and L2 write register
// =============================================================================

module vbc_merge (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          credit_start,

  // Enc links
  input  logic [7:0]    enc_valid,
  input  logic [2047:0] enc_data,
  input  logic [7:0]    enc_last,
  output logic [7:0]    enc_credit,

  // L2 write link
  output logic [1:0]    l2_wr_valid,
  output logic [511:0]  l2_wr_data,
  output logic [5:0]    l2_wr_tile,
  output logic [1:0]    l2_wr_last,
  input  logic          l2_wr_credit
);

  localparam int ENC_CREDITS = 4;

  logic [7:0]   head_valid;
  logic [256:0] head [8];
  logic         first_valid;
  logic         second_valid;
  logic [7:0]   grant_first;
  logic [7:0]   grant_second;
  logic [7:0]   drain;
  logic [256:0] first_beat;
  logic [256:0] second_beat;
  logic [2:0]   first_tile;
  logic [2:0]   second_tile;

  logic         l2_credit_in;
  logic [4:0]   l2_credits;
  logic [4:0]   l2_credits_next;
  logic         l2_credit_ok;

  // Packed, so that synthesis keeps a register per counter bit under the
  // counter's own name instead of a memory whose words it may merge.
  logic [7:0][2:0] credits_owed;
  logic [7:0]   credit_set;

  // ---------------------------------------------------------------------------
  // Enc link FIFOs
  // ---------------------------------------------------------------------------

  // The tiles' enc output flops drive the FIFOs across the spine with no
  // register stage, and a beat for an empty FIFO goes straight into its head
  // register. The arbiter then chooses among registered heads only. Credit
  // loop of one tile:
  //   cycle 0  enc_valid at the tile port, head register loaded at its end
  //   cycle 1  head valid, beat granted into the L2 register, credit set
  //   cycle 2  credit in the return register on the way east
  //   cycle 3  enc_credit at the tile port, where the tile's queue spends it
  //            in the same cycle and loads enc_valid at the cycle's end
  //   cycle 4  next beat at the tile port
  // Four credits and four entries therefore let one tile alone send a beat
  // every cycle.
  for (genvar t = 0; t < 8; t++) begin : g_fifo
    vbc_merge_fifo #(
      .WIDTH (257),
      .DEPTH (ENC_CREDITS)
    ) u_fifo (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .push       (enc_valid[t]),
      .push_data  ({enc_last[t], enc_data[256*t +: 256]}),
      .pop        (drain[t]),
      .head_valid (head_valid[t]),
      .head       (head[t])
    );
  end

  // ---------------------------------------------------------------------------
  // L2 write credits
  // ---------------------------------------------------------------------------

  // One credit per L2 beat, whether one or two halves are valid
  assign l2_credits_next = l2_credits + {4'd0, l2_credit_in} - {4'd0, first_valid};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l2_credit_in <= 1'b0;
      l2_credits   <= '0;
      l2_credit_ok <= 1'b0;
    end else begin
      l2_credit_in <= l2_wr_credit;
      l2_credits   <= l2_credits_next;
      l2_credit_ok <= (l2_credits_next != 5'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  vbc_arbiter u_arbiter (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .enable       (l2_credit_ok),
    .request      (head_valid),
    .first_valid  (first_valid),
    .second_valid (second_valid),
    .grant_first  (grant_first),
    .grant_second (grant_second)
  );

  assign drain = grant_first | grant_second;

  // ---------------------------------------------------------------------------
  // Beat select
  // ---------------------------------------------------------------------------

  always_comb begin
    first_beat  = '0;
    second_beat = '0;
    first_tile  = '0;
    second_tile = '0;
    for (int t = 0; t < 8; t++) begin
      first_beat  = first_beat  | (head[t] & {257{grant_first[t]}});
      second_beat = second_beat | (head[t] & {257{grant_second[t]}});
      first_tile  = first_tile  | (3'(t) & {3{grant_first[t]}});
      second_tile = second_tile | (3'(t) & {3{grant_second[t]}});
    end
  end

  // ---------------------------------------------------------------------------
  // L2 write register
  // ---------------------------------------------------------------------------

  // A lone beat always goes out in half 0
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l2_wr_valid <= '0;
      l2_wr_tile  <= '0;
      l2_wr_last  <= '0;
    end else begin
      l2_wr_valid <= {second_valid, first_valid};
      if (first_valid) begin
        l2_wr_tile[2:0] <= first_tile;
        l2_wr_last[0]   <= first_beat[256];
      end
      if (second_valid) begin
        l2_wr_tile[5:3] <= second_tile;
        l2_wr_last[1]   <= second_beat[256];
      end
    end
  end

  // The data halves load every cycle, since only l2_wr_valid qualifies them.
  // This keeps a grant-driven enable off the 512 data flops.
  always_ff @(posedge core_clk) begin
    l2_wr_data <= {second_beat[255:0], first_beat[255:0]};
  end

  // ---------------------------------------------------------------------------
  // Enc credit return
  // ---------------------------------------------------------------------------

  // The initial credits wait in credits_owed and yield to a drained entry in
  // the same cycle, so a drain that meets the start-up pulses loses nothing.
  // A plain register per tile then carries the credit east, so that no
  // counter logic sits behind the long wire.
  for (genvar t = 0; t < 8; t++) begin : g_credit
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        credits_owed[t] <= '0;
        credit_set[t]   <= 1'b0;
        enc_credit[t]   <= 1'b0;
      end else begin
        credit_set[t] <= drain[t] | (credits_owed[t] != 3'd0);
        enc_credit[t] <= credit_set[t];
        if (credit_start) begin
          credits_owed[t] <= 3'(ENC_CREDITS);
        end else if ((credits_owed[t] != 3'd0) && !drain[t]) begin
          credits_owed[t] <= credits_owed[t] - 3'd1;
        end
      end
    end
  end

endmodule
