// =============================================================================
// vbc_dec_fifo.sv : decoder skid FIFO, beat store and credit return
// =============================================================================

module vbc_dec_fifo
  import vbc_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,

  input  logic                             dec_valid,
  input  logic [BEAT_W-1:0]                dec_data,
  input  logic                             dec_last,
  output logic                             dec_credit,

  output logic [DEC_FIFO_DEPTH*BEAT_W-1:0] store_data,
  output logic [DEC_FIFO_DEPTH-1:0]        store_last,
  output logic [2:0]                       store_count,
  input  logic [1:0]                       store_drop
);

  localparam int PTR_W        = $clog2(DEC_FIFO_DEPTH);
  localparam int SKID_PTR_W   = $clog2(DEC_SKID_DEPTH);
  localparam int SKID_COUNT_W = $clog2(DEC_SKID_DEPTH + 1);
  localparam int OWED_W       = $clog2(DEC_CREDITS + 1);
  localparam int TIMER_W      = $clog2(CREDIT_DELAY + 1);

  function automatic logic [SKID_PTR_W-1:0] skid_step(input logic [SKID_PTR_W-1:0] pointer);
    if (pointer == SKID_PTR_W'(DEC_SKID_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Skid FIFO
  // ---------------------------------------------------------------------------

  // Every link beat lands here first, so the port drives only these flops.
  // The entry at the write pointer is loaded in every cycle with room, valid
  // or not, so dec_valid stays off the 256-bit enable and only moves the
  // pointer. A full skid FIFO has room only while its head moves on.
  logic [BEAT_W-1:0]       skid_data [DEC_SKID_DEPTH];
  logic                    skid_last [DEC_SKID_DEPTH];
  logic [SKID_PTR_W-1:0]   skid_write_ptr;
  logic [SKID_PTR_W-1:0]   skid_read_ptr;
  logic [SKID_COUNT_W-1:0] skid_count;
  logic                    skid_room;
  logic                    skid_move;
  logic                    store_room;

  assign store_room = (store_count != 3'(DEC_FIFO_DEPTH));
  assign skid_move  = (skid_count != '0) && store_room;
  assign skid_room  = (skid_count != SKID_COUNT_W'(DEC_SKID_DEPTH)) || store_room;

  for (genvar entry = 0; entry < DEC_SKID_DEPTH; entry++) begin : g_skid
    always_ff @(posedge core_clk) begin
      if (skid_room && (skid_write_ptr == SKID_PTR_W'(entry))) begin
        skid_data[entry] <= dec_data;
        skid_last[entry] <= dec_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_write_ptr <= '0;
      skid_read_ptr  <= '0;
      skid_count     <= '0;
    end else begin
      if (dec_valid) begin
        skid_write_ptr <= skid_step(skid_write_ptr);
      end
      if (skid_move) begin
        skid_read_ptr <= skid_step(skid_read_ptr);
      end
      skid_count <= skid_count + SKID_COUNT_W'(dec_valid) - SKID_COUNT_W'(skid_move);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat store
  // ---------------------------------------------------------------------------

  // The store is both the FIFO head and the walker window. Entries are read
  // in place and leave only when the walker drops them. The skid head is
  // copied into the entry at the write pointer in every cycle with room.
  logic [PTR_W-1:0] write_ptr;

  for (genvar entry = 0; entry < DEC_FIFO_DEPTH; entry++) begin : g_entry
    always_ff @(posedge core_clk) begin
      if (store_room && (write_ptr == PTR_W'(entry))) begin
        store_data[BEAT_W*entry +: BEAT_W] <= skid_data[skid_read_ptr];
        store_last[entry]                  <= skid_last[skid_read_ptr];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      store_count <= '0;
    end else begin
      write_ptr   <= write_ptr + PTR_W'(skid_move);
      store_count <= store_count + 3'(skid_move) - 3'(store_drop);
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  // rst_n is the tile's registered reset, so the first cycle seen high here
  // is cycle 1 of the tile's release. The initial grant is loaded at cycle
  // 15 and its first pulse leaves the flop in cycle 16. A dropped entry is
  // credited in the cycle after the drop, ahead of any credits still owed.
  logic [TIMER_W-1:0] release_timer;
  logic               grant_initial;
  logic [OWED_W-1:0]  owed;
  logic               credit_next;

  assign grant_initial = (release_timer == TIMER_W'(CREDIT_DELAY - 2));
  assign credit_next   = (owed != '0) || (store_drop != 2'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_timer <= '0;
      owed          <= '0;
      dec_credit    <= 1'b0;
    end else begin
      if (release_timer != TIMER_W'(CREDIT_DELAY)) begin
        release_timer <= release_timer + 1'b1;
      end
      owed       <= owed
                  + (grant_initial ? OWED_W'(DEC_CREDITS) : '0)
                  + OWED_W'(store_drop)
                  - OWED_W'(credit_next);
      dec_credit <= credit_next;
    end
  end

endmodule
