// =============================================================================
// vbc_tb.sv : self-checking top-level testbench of the compression unit
// =============================================================================

`timescale 1ns/1ps

module vbc_tb;
  import vbc_model::*;
  import vbc_stim::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int        TILES              = 8;
  localparam int        READ_CREDITS       = 12;
  localparam int        RESET_CYCLES       = 16;
  localparam int        REG_RESET_CYCLES   = 4;
  localparam int        PORT_CLOSED_CYCLES = 8;
  localparam int        CREDIT_START       = 16;
  localparam int        CTRL_SETTLE        = 24;
  localparam int        COUNT_SLACK        = 16;
  localparam int        MAX_ERRORS         = 10;
  localparam int        LATENCY_LIMIT      = 18;

  localparam bit [31:0] ID_VALUE           = 32'h5642_4301;
  localparam bit [31:0] CTRL_RESET         = 32'h0000_01FF;

  localparam bit [7:0]  ADDR_CTRL          = 8'h00;
  localparam bit [7:0]  ADDR_LINK_ERRORS   = 8'h01;
  localparam bit [7:0]  ADDR_ID            = 8'h02;
  localparam bit [7:0]  ADDR_ENC_BLOCKS    = 8'h10;
  localparam bit [7:0]  ADDR_DEC_BLOCKS    = 8'h18;
  localparam bit [7:0]  ADDR_DEC_ERRORS    = 8'h20;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic          core_clk;
  logic          core_rst_n;
  logic          reg_clk;
  logic          reg_rst_n;
  logic          scan_en;
  logic [7:0]    scan_in;
  wire  [7:0]    scan_out;
  logic [7:0]    bank_rd_valid;
  wire  [7:0]    bank_rd_ready;
  logic [2047:0] bank_rd_data;
  wire  [31:0]   bank_wr_en;
  wire  [2047:0] bank_wr_data;
  wire  [1:0]    l2_wr_valid;
  wire  [511:0]  l2_wr_data;
  wire  [5:0]    l2_wr_tile;
  wire  [1:0]    l2_wr_last;
  logic          l2_wr_credit;
  logic [1:0]    l2_rd_valid;
  logic [511:0]  l2_rd_data;
  logic [5:0]    l2_rd_tile;
  logic [1:0]    l2_rd_last;
  wire  [7:0]    l2_rd_credit;
  logic          reg_req;
  logic          reg_we;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;

  vbc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_ready (bank_rd_ready),
    .bank_rd_data  (bank_rd_data),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_data  (bank_wr_data),
    .l2_wr_valid   (l2_wr_valid),
    .l2_wr_data    (l2_wr_data),
    .l2_wr_tile    (l2_wr_tile),
    .l2_wr_last    (l2_wr_last),
    .l2_wr_credit  (l2_wr_credit),
    .l2_rd_valid   (l2_rd_valid),
    .l2_rd_data    (l2_rd_data),
    .l2_rd_tile    (l2_rd_tile),
    .l2_rd_last    (l2_rd_last),
    .l2_rd_credit  (l2_rd_credit),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Run control and reporting
  // ---------------------------------------------------------------------------

  string  test_name     = "workload";
  int     seed          = 1;
  real    core_period   = 1.0;
  int     window_cycles = 2000;
  int     error_count   = 0;
  longint cycle         = 0;
  event   bench_step;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= MAX_ERRORS)
      fail_now($sformatf("%0d errors, stopped", error_count));
  endfunction

  // The calling process keeps running after $finish in this simulator, so a
  // flag suppresses any later verdict.
  bit bench_over = 0;

  function automatic void fail_now(string message);
    if (!bench_over)
      $display("BENCH FAIL %s", message);
    bench_over = 1;
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The register clock starts at a seed-dependent phase so that runs with
  // different seeds meet the crossings at different points.
  int reg_phase_seed = 1;

  initial begin
    reg_clk = 1'b0;
    void'($value$plusargs("seed=%d", reg_phase_seed));
    #(0.31 + 0.173 * (reg_phase_seed % 23));
    forever #2.5 reg_clk = ~reg_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  typedef struct {
    code_t  code_off;
    code_t  code_on;
    int     length_off;
    int     length_on;
    bit     allow_off;
    bit     allow_on;
    int     window;
    bit     new_plane;
    longint row0_cycle;
    longint row3_cycle;
    int     serial;
  } expected_t;

  // reset tracking
  bit        checks_armed          = 0;
  bit        ports_closed          = 1;
  bit        partner_in_reset      = 1;
  longint    core_release_cycle    = 64'h7FFF_FFFF_FFFF;
  longint    partner_release_cycle = 64'h7FFF_FFFF_FFFF;
  int        core_resets           = 0;

  // register settings as the tiles see them
  bit [8:0]  ctrl_now              = 9'h1FF;
  bit [8:0]  ctrl_old              = 9'h1FF;
  bit [8:0]  ctrl_new              = 9'h1FF;
  bit        ctrl_changing         = 0;
  longint    ctrl_settle_cycle     = 0;
  int        ctrl_window           = 0;

  // bank read side (encoder input)
  block_t    enc_source [TILES][$];
  int        enc_row [TILES];
  int        enc_valid_pct [TILES];
  bit        enc_hold [TILES];
  bit [1:0]  enc_plane_mask [TILES];
  int        enc_window [TILES];
  bit        enc_new_plane [TILES];
  longint    enc_row0_cycle [TILES];
  longint    rows_accepted [TILES];
  longint    rows_accepted_total   = 0;
  longint    first_fire_cycle [TILES];
  longint    ready_low_cycles [TILES];
  int        enc_serial            = 0;

  // encode scoreboard
  expected_t enc_expect [TILES][$];
  expected_t check_entry [TILES];
  bit        check_active [TILES];
  bit        check_broken [TILES];
  int        check_pos [TILES];
  bit        match_off [TILES];
  bit        match_on [TILES];
  int        plane_window_new [TILES];
  longint    enc_blocks_seen [TILES];
  longint    enc_done_row3 [TILES][$];
  longint    enc_done_l2 [TILES][$];
  longint    l2_beats_tile [TILES];
  longint    l2_lasts_tile [TILES];
  longint    enc_bits_total        = 0;
  longint    enc_blocks_total      = 0;
  bit        latency_on            = 0;
  int        latency_max           = 0;
  int        latency_case_max      = 0;

  // L2 write partner
  int        l2w_capacity          = 8;
  int        l2w_initial_left      = 0;
  int        l2w_return_pending    = 0;
  int        l2w_return_pct        = 100;
  bit        l2w_hold              = 0;
  int        l2w_held              = 0;
  longint    l2w_credits_given     = 0;
  longint    l2w_beats_received    = 0;
  longint    l2w_halves_received   = 0;

  // L2 write beats kept for a later read back
  bit        l2w_record            = 0;
  row_t      l2w_kept [TILES][$];
  bit        l2w_kept_last [TILES][$];

  // L2 read partner (decoder input)
  row_t      rd_beats [TILES][$];
  bit        rd_lasts [TILES][$];
  int        rd_credits [TILES];
  longint    rd_credits_total [TILES];
  longint    rd_first_credit [TILES];
  int        rd_grants [TILES];
  int        rd_double [TILES];
  int        rd_send_pct           = 100;
  int        rd_pointer            = 0;
  int        rd_forced_half        = -1;
  longint    rd_send_from [TILES];
  string     rd_policy             = "rr";
  longint    rd_beats_sent         = 0;
  int        link_errors_expected  = 0;

  // bank write side (decoder output)
  row_t      dec_expect [TILES][$];
  bit        dec_expect_end [TILES][$];
  longint    dec_rows_written [TILES];
  longint    dec_rows_total        = 0;
  longint    dec_blocks_seen [TILES];
  longint    dec_errors_expected [TILES];
  longint    dec_done [TILES][$];

  // send cycles of timed streams
  bit        stamping              = 0;
  longint    rd_sent_cycles [TILES][$];

  // register port
  longint    reg_req_cycle         = 0;
  longint    reg_ack_cycle         = 0;

  initial begin
    for (int t = 0; t < TILES; t++) begin
      enc_row[t]          = 0;
      enc_valid_pct[t]    = 100;
      enc_hold[t]         = 0;
      enc_plane_mask[t]   = 2'b10;
      enc_window[t]       = 0;
      enc_new_plane[t]    = 1;
      enc_row0_cycle[t]   = 0;
      rows_accepted[t]    = 0;
      first_fire_cycle[t] = -1;
      ready_low_cycles[t] = 0;
      check_active[t]     = 0;
      check_broken[t]     = 0;
      check_pos[t]        = 0;
      plane_window_new[t] = -1;
      enc_blocks_seen[t]  = 0;
      l2_beats_tile[t]    = 0;
      l2_lasts_tile[t]    = 0;
      rd_credits[t]       = 0;
      rd_credits_total[t] = 0;
      rd_first_credit[t]  = -1;
      rd_grants[t]        = 0;
      rd_double[t]        = 0;
      rd_send_from[t]     = 0;
      dec_rows_written[t] = 0;
      dec_blocks_seen[t]  = 0;
      dec_errors_expected[t] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Register settings seen by the tiles
  // ---------------------------------------------------------------------------

  function automatic bit [1:0] plane_mask_now();
    if (ctrl_changing)
      return (2'b01 << ctrl_old[8]) | (2'b01 << ctrl_new[8]);
    return 2'b01 << ctrl_now[8];
  endfunction

  // 0 disabled, 1 enabled, 2 either
  function automatic int tile_enable_now(int t);
    if (ctrl_changing && ctrl_old[t] != ctrl_new[t])
      return 2;
    return ctrl_changing ? ctrl_new[t] : ctrl_now[t];
  endfunction

  function automatic void ctrl_write_begin(bit [31:0] value);
    ctrl_old          = ctrl_now;
    ctrl_new          = value[8:0];
    ctrl_changing     = 1;
    ctrl_settle_cycle = 64'h7FFF_FFFF_FFFF;
    ctrl_window++;
  endfunction

  function automatic void ctrl_write_end();
    ctrl_settle_cycle = cycle + CTRL_SETTLE;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset bookkeeping
  // ---------------------------------------------------------------------------

  // Called at the assertion of core_rst_n. The bank models restart at row 0
  // and every stream in flight is abandoned, because the codec loses it.
  function automatic void on_core_reset(int partner_offset, int low_cycles);
    core_resets++;
    ports_closed          = 1;
    partner_in_reset      = 1;
    core_release_cycle    = cycle + low_cycles + 1;
    partner_release_cycle = core_release_cycle + partner_offset;
    ctrl_now              = 9'h1FF;
    ctrl_old              = 9'h1FF;
    ctrl_new              = 9'h1FF;
    ctrl_changing         = 0;
    l2w_initial_left      = l2w_capacity;
    l2w_return_pending    = 0;
    l2w_held              = 0;
    l2w_credits_given     = 0;
    l2w_beats_received    = 0;
    link_errors_expected  = 0;
    for (int t = 0; t < TILES; t++) begin
      enc_row[t]          = 0;
      first_fire_cycle[t] = -1;
      enc_expect[t].delete();
      check_active[t]     = 0;
      check_broken[t]     = 0;
      plane_window_new[t] = -1;
      enc_blocks_seen[t]  = 0;
      enc_done_row3[t].delete();
      enc_done_l2[t].delete();
      rd_beats[t].delete();
      rd_lasts[t].delete();
      rd_credits[t]       = 0;
      rd_first_credit[t]  = -1;
      rd_grants[t]        = 0;
      rd_double[t]        = 0;
      dec_expect[t].delete();
      dec_expect_end[t].delete();
      dec_blocks_seen[t]  = 0;
      dec_errors_expected[t] = 0;
      dec_done[t].delete();
    end
  endfunction

  function automatic void update_reset_state();
    if (ports_closed && core_rst_n && cycle >= core_release_cycle + PORT_CLOSED_CYCLES)
      ports_closed = 0;
    if (partner_in_reset && cycle >= partner_release_cycle)
      partner_in_reset = 0;
    if (ctrl_changing && cycle >= ctrl_settle_cycle) begin
      ctrl_now      = ctrl_new;
      ctrl_changing = 0;
    end
    if (checks_armed && ports_closed) begin
      if (bank_rd_ready !== 8'h00)
        report_error($sformatf("bank_rd_ready %02h while the codec is in reset", bank_rd_ready));
      if (bank_wr_en !== 32'h0)
        report_error($sformatf("bank_wr_en %08h while the codec is in reset", bank_wr_en));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Bank read model
  // ---------------------------------------------------------------------------

  function automatic void accept_row(int t);
    int enable;
    rows_accepted[t]++;
    rows_accepted_total++;
    if (first_fire_cycle[t] < 0)
      first_fire_cycle[t] = cycle + 1;

    if (enc_row[t] == 0) begin
      enable = tile_enable_now(t);
      if (enable == 0)
        report_error($sformatf("tile %0d: row 0 accepted while the tile is disabled", t));
      enc_plane_mask[t] = plane_mask_now();
      enc_window[t]     = ctrl_window;
      enc_new_plane[t]  = ctrl_new[8];
      enc_row0_cycle[t] = cycle + 1;
    end

    if (enc_row[t] == 3) begin
      expected_t entry;
      int        fmt;
      entry.allow_off  = enc_plane_mask[t][0];
      entry.allow_on   = enc_plane_mask[t][1];
      entry.length_off = 0;
      entry.length_on  = 0;
      entry.code_off   = '0;
      entry.code_on    = '0;
      if (entry.allow_off)
        vbc_codec::encode(enc_source[t][0], 1'b0, entry.code_off, entry.length_off, fmt);
      if (entry.allow_on)
        vbc_codec::encode(enc_source[t][0], 1'b1, entry.code_on, entry.length_on, fmt);
      entry.window     = enc_window[t];
      entry.new_plane  = enc_new_plane[t];
      entry.row0_cycle = enc_row0_cycle[t];
      entry.row3_cycle = cycle + 1;
      entry.serial     = enc_serial++;
      enc_expect[t].push_back(entry);
      void'(enc_source[t].pop_front());
      enc_row[t] = 0;
    end else begin
      enc_row[t]++;
    end
  endfunction

  function automatic void drive_bank_read();
    for (int t = 0; t < TILES; t++) begin
      bit valid;
      valid = enc_source[t].size() > 0 && !enc_hold[t] && rng_percent(enc_valid_pct[t]);
      bank_rd_valid[t] = valid;
      if (valid)
        bank_rd_data[256*t +: 256] = block_row(enc_source[t][0], enc_row[t]);
      if (valid && !bank_rd_ready[t])
        ready_low_cycles[t]++;
      if (valid && bank_rd_ready[t] && core_rst_n)
        accept_row(t);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Encode scoreboard
  // ---------------------------------------------------------------------------

  function automatic void finish_block(int t);
    int used;
    int latency;
    used = -1;
    if (match_on[t] && !match_off[t])
      used = 1;
    if (match_off[t] && !match_on[t])
      used = 0;
    if (check_entry[t].allow_off && check_entry[t].allow_on && used >= 0) begin
      if (used == check_entry[t].new_plane)
        plane_window_new[t] = check_entry[t].window;
      else if (plane_window_new[t] == check_entry[t].window)
        report_error($sformatf("tile %0d block %0d: plane setting went back to the old value",
                               t, check_entry[t].serial));
    end

    latency = int'(cycle - check_entry[t].row3_cycle);
    if (latency_on) begin
      if (latency > latency_max)
        latency_max = latency;
      if (latency > latency_case_max)
        latency_case_max = latency;
    end

    enc_blocks_seen[t]++;
    enc_blocks_total++;
    enc_bits_total += match_on[t] ? check_entry[t].length_on : check_entry[t].length_off;
    enc_done_row3[t].push_back(check_entry[t].row3_cycle);
    enc_done_l2[t].push_back(cycle);
    check_active[t] = 0;
  endfunction

  function automatic void check_beat(int t, row_t data, bit last);
    if (check_broken[t])
      return;
    for (int q = 0; q < 256; q++) begin
      if (!check_active[t]) begin
        if (last && (data >> q) == 0)
          return;
        if (enc_expect[t].size() == 0) begin
          report_error($sformatf("tile %0d: stream bits with no block behind them at beat offset %0d (last %0d)",
                                 t, q, last));
          check_broken[t] = 1;
          return;
        end
        check_entry[t]  = enc_expect[t].pop_front();
        check_active[t] = 1;
        check_pos[t]    = 0;
        match_off[t]    = check_entry[t].allow_off;
        match_on[t]     = check_entry[t].allow_on;
      end

      if (match_off[t] && check_entry[t].code_off[check_pos[t]] != data[q])
        match_off[t] = 0;
      if (match_on[t] && check_entry[t].code_on[check_pos[t]] != data[q])
        match_on[t] = 0;
      if (!match_off[t] && !match_on[t]) begin
        report_error($sformatf("tile %0d block %0d: stream differs at block bit %0d (beat offset %0d, length %0d/%0d, plane %0d%0d)",
                               t, check_entry[t].serial, check_pos[t], q, check_entry[t].length_off,
                               check_entry[t].length_on, check_entry[t].allow_off, check_entry[t].allow_on));
        check_broken[t] = 1;
        return;
      end

      check_pos[t]++;
      if ((match_off[t] && check_pos[t] == check_entry[t].length_off) ||
          (match_on[t] && check_pos[t] == check_entry[t].length_on))
        finish_block(t);
    end
    if (check_active[t] && last) begin
      report_error($sformatf("tile %0d block %0d: beat marked last ends inside the block", t, check_entry[t].serial));
      check_broken[t] = 1;
    end
  endfunction

  function automatic void monitor_l2_write();
    int tile [2];
    if (!checks_armed || !core_rst_n || l2_wr_valid == 2'b00)
      return;
    tile[0] = int'(l2_wr_tile[2:0]);
    tile[1] = int'(l2_wr_tile[5:3]);
    if (l2_wr_valid == 2'b11 && tile[0] == tile[1])
      report_error($sformatf("both L2 write halves carry tile %0d", tile[0]));

    l2w_beats_received++;
    if (l2w_beats_received > l2w_credits_given)
      report_error($sformatf("L2 write beat %0d sent with only %0d credits granted", l2w_beats_received,
                             l2w_credits_given));
    if (l2w_hold)
      l2w_held++;
    else
      l2w_return_pending++;

    for (int h = 0; h < 2; h++)
      if (l2_wr_valid[h]) begin
        l2w_halves_received++;
        l2_beats_tile[tile[h]]++;
        if (l2_wr_last[h])
          l2_lasts_tile[tile[h]]++;
        if (l2w_record) begin
          l2w_kept[tile[h]].push_back(l2_wr_data[256*h +: 256]);
          l2w_kept_last[tile[h]].push_back(l2_wr_last[h]);
        end
        check_beat(tile[h], l2_wr_data[256*h +: 256], l2_wr_last[h]);
      end
  endfunction

  function automatic void drive_l2_write_credit();
    l2_wr_credit = 1'b0;
    if (!l2w_hold && l2w_held > 0) begin
      l2w_return_pending += l2w_held;
      l2w_held = 0;
    end
    if (partner_in_reset || cycle < partner_release_cycle + CREDIT_START)
      return;
    if (l2w_initial_left > 0) begin
      l2_wr_credit = 1'b1;
      l2w_initial_left--;
    end else if (l2w_return_pending > 0 && rng_percent(l2w_return_pct)) begin
      l2_wr_credit = 1'b1;
      l2w_return_pending--;
    end
    if (l2_wr_credit)
      l2w_credits_given++;
  endfunction

  // ---------------------------------------------------------------------------
  // L2 read partner
  // ---------------------------------------------------------------------------

  function automatic void monitor_read_credits();
    if (!checks_armed || !core_rst_n || l2_rd_credit == 8'h00)
      return;
    for (int t = 0; t < TILES; t++)
      if (l2_rd_credit[t]) begin
        if (partner_in_reset) begin
          report_error($sformatf("tile %0d: read credit returned while the partner is in reset", t));
          continue;
        end
        if (rd_first_credit[t] < 0) begin
          rd_first_credit[t] = cycle;
          if (cycle < core_release_cycle + CREDIT_START)
            report_error($sformatf("tile %0d: first read credit %0d cycles after reset release", t,
                                   cycle - core_release_cycle));
        end
        rd_grants[t]++;
        if (rd_grants[t] <= READ_CREDITS && cycle != rd_first_credit[t] + rd_grants[t] - 1)
          report_error($sformatf("tile %0d: initial read credit %0d came %0d cycles after the first", t,
                                 rd_grants[t], cycle - rd_first_credit[t]));
        rd_credits[t]++;
        rd_credits_total[t]++;
        if (rd_credits[t] > READ_CREDITS)
          report_error($sformatf("tile %0d: %0d read credits held, more than %0d", t, rd_credits[t],
                                 READ_CREDITS));
      end
  endfunction

  // Tiles that may send this cycle, in round-robin order from the pointer
  function automatic void read_candidates(ref int candidates [$]);
    for (int k = 0; k < TILES; k++) begin
      int t;
      t = (rd_pointer + k) % TILES;
      if (rd_beats[t].size() > 0 && rd_credits[t] > 0 && cycle >= rd_send_from[t] && rng_percent(rd_send_pct))
        candidates.push_back(t);
    end
  endfunction

  // The sort is stable, so tiles with equal credits keep round-robin order.
  function automatic void order_read_candidates(ref int candidates [$]);
    if (rd_policy == "random") begin
      for (int i = candidates.size() - 1; i > 0; i--) begin
        int j, held;
        j             = int'(rng_below(i + 1));
        held          = candidates[i];
        candidates[i] = candidates[j];
        candidates[j] = held;
      end
    end else if (rd_policy == "most") begin
      for (int i = 1; i < candidates.size(); i++) begin
        int t, j;
        t = candidates[i];
        for (j = i; j > 0 && rd_credits[candidates[j-1]] < rd_credits[t]; j--)
          candidates[j] = candidates[j-1];
        candidates[j] = t;
      end
    end
  endfunction

  // A tile owed a same-tile pair takes both halves. Returns 1 once the beat
  // is full.
  function automatic bit pick_read_tile(int t, ref int picked [2], ref int count, ref bit same_tile);
    if (count == 0 && rd_double[t] > 0 && rd_credits[t] >= 2) begin
      picked[0] = t;
      count     = 1;
      same_tile = 1;
      return 1;
    end
    picked[count] = t;
    count++;
    return count == 2;
  endfunction

  function automatic void drive_l2_read();
    int picked [2];
    int count;
    bit same_tile;
    bit swap;
    l2_rd_valid = 2'b00;
    l2_rd_last  = 2'b00;
    if (!core_rst_n || partner_in_reset)
      return;

    count     = 0;
    same_tile = 0;
    // The round-robin loop stops drawing once two tiles are picked, as it
    // always has, so that the default keeps the random sequence of every run.
    if (rd_policy == "rr") begin
      for (int k = 0; k < TILES && count < 2; k++) begin
        int t;
        t = (rd_pointer + k) % TILES;
        if (rd_beats[t].size() > 0 && rd_credits[t] > 0 && cycle >= rd_send_from[t] && rng_percent(rd_send_pct))
          if (pick_read_tile(t, picked, count, same_tile))
            break;
      end
    end else begin
      int candidates [$];
      read_candidates(candidates);
      order_read_candidates(candidates);
      foreach (candidates[i])
        if (pick_read_tile(candidates[i], picked, count, same_tile))
          break;
    end
    if (count == 0)
      return;
    if (rd_policy != "random")
      rd_pointer = (picked[count-1] + 1) % TILES;

    // Half 1 of a same-tile pair carries filler that the top must drop.
    if (same_tile) begin
      int t;
      t = picked[0];
      rd_double[t]--;
      l2_rd_valid           = 2'b11;
      l2_rd_tile            = {3'(t), 3'(t)};
      l2_rd_data[255:0]     = rd_beats[t].pop_front();
      l2_rd_last[0]         = rd_lasts[t].pop_front();
      l2_rd_data[511:256]   = rng_row();
      l2_rd_last[1]         = rng_percent(50);
      rd_credits[t]        -= 2;
      rd_beats_sent        += 2;
      link_errors_expected++;
      if (stamping)
        rd_sent_cycles[t].push_back(cycle);
      return;
    end

    if (rd_forced_half >= 0)
      swap = rd_forced_half[0];
    else
      swap = rng_percent(50);
    for (int i = 0; i < count; i++) begin
      int h, t;
      h = (i == 0) ? swap : !swap;
      t = picked[i];
      l2_rd_valid[h]            = 1'b1;
      l2_rd_tile[3*h +: 3]      = 3'(t);
      l2_rd_data[256*h +: 256]  = rd_beats[t].pop_front();
      l2_rd_last[h]             = rd_lasts[t].pop_front();
      rd_credits[t]--;
      rd_beats_sent++;
      if (stamping)
        rd_sent_cycles[t].push_back(cycle);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Bank write monitor
  // ---------------------------------------------------------------------------

  function automatic void monitor_bank_writes();
    if (!checks_armed || ports_closed)
      return;
    for (int t = 0; t < TILES; t++) begin
      bit [3:0] enable;
      row_t     seen, wanted;
      bit       block_end;
      enable = bank_wr_en[4*t +: 4];
      if (enable == 4'h0)
        continue;
      if (enable != 4'hF)
        report_error($sformatf("tile %0d: bank_wr_en %01h, expected all four sub-banks", t, enable));
      seen = bank_wr_data[256*t +: 256];
      if (dec_expect[t].size() == 0) begin
        report_error($sformatf("tile %0d: bank write with no row expected", t));
        continue;
      end
      wanted    = dec_expect[t].pop_front();
      block_end = dec_expect_end[t].pop_front();
      if (seen != wanted)
        for (int x = 0; x < 4; x++)
          if (seen[64*x +: 64] != wanted[64*x +: 64]) begin
            report_error($sformatf("tile %0d: bank row %0d sample %0d is %016h, expected %016h", t,
                                   dec_rows_written[t], x, seen[64*x +: 64], wanted[64*x +: 64]));
            break;
          end
      dec_rows_written[t]++;
      dec_rows_total++;
      if (block_end) begin
        dec_blocks_seen[t]++;
        dec_done[t].push_back(cycle);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle process
  // ---------------------------------------------------------------------------

  // Outputs are sampled and inputs driven on the falling edge, so a handshake
  // seen here completes at the next rising edge.
  always @(negedge core_clk) begin
    update_reset_state();
    monitor_bank_writes();
    sample_ramp();
    monitor_l2_write();
    monitor_read_credits();
    drive_l2_write_credit();
    drive_l2_read();
    drive_bank_read();
    -> bench_step;
  end

  // ---------------------------------------------------------------------------
  // Reset drivers
  // ---------------------------------------------------------------------------

  function automatic real cycle_fraction();
    return core_period * (0.05 + 0.004 * real'(rng_below(100)));
  endfunction

  task automatic core_reset_pulse(int partner_offset, int low_cycles = RESET_CYCLES);
    @(posedge core_clk);
    #(cycle_fraction());
    core_rst_n = 1'b0;
    on_core_reset(partner_offset, low_cycles);
    #0.001;
    if (checks_armed && (bank_rd_ready !== 8'h00 || bank_wr_en !== 32'h0))
      report_error("bank ports not closed at the assertion of core_rst_n");
    repeat (low_cycles)
      @(posedge core_clk);
    #(cycle_fraction());
    core_rst_n = 1'b1;
  endtask

  // The requester sits in the reg_clk domain, so it drops its request with
  // the reset.
  task automatic reg_reset_pulse();
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (REG_RESET_CYCLES)
      @(posedge reg_clk);
    @(negedge reg_clk);
    if (checks_armed && reg_ack !== 1'b0)
      report_error("reg_ack still high at the end of the register reset");
    reg_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Register driver
  // ---------------------------------------------------------------------------

  task automatic reg_access(input bit we, input bit [7:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit completed);
    int waited;
    completed = 0;
    rdata     = 0;

    waited = 0;
    while (!(reg_rst_n === 1'b1 && reg_ack === 1'b0)) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400)
        fail_now("register port never returned to idle");
    end

    reg_we        = we;
    reg_addr      = addr;
    reg_wdata     = wdata;
    reg_req       = 1'b1;
    reg_req_cycle = cycle;
    if (we && addr == ADDR_CTRL)
      ctrl_write_begin(wdata);

    waited = 0;
    do begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        if (we && addr == ADDR_CTRL)
          ctrl_write_end();
        return;
      end
      waited++;
      if (waited > 400)
        fail_now($sformatf("no reg_ack for address %02h", addr));
    end while (reg_ack !== 1'b1);
    reg_ack_cycle = cycle;
    rdata         = reg_rdata;
    if (we && addr == ADDR_CTRL)
      ctrl_write_end();
    if (we && rdata != 0)
      report_error($sformatf("write to %02h returned rdata %08h", addr, rdata));

    // rdata must hold while ack is high
    @(negedge reg_clk);
    if (reg_rst_n === 1'b1 && reg_ack === 1'b1 && reg_rdata !== rdata)
      report_error($sformatf("reg_rdata changed while reg_ack was high (address %02h)", addr));
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1)
        return;
      if (reg_ack === 1'b1 && reg_rdata !== rdata)
        report_error($sformatf("reg_rdata changed while reg_ack was high (address %02h)", addr));
      waited++;
      if (waited > 400)
        fail_now($sformatf("reg_ack never fell for address %02h", addr));
    end
    completed = 1;
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
    bit completed;
    reg_access(1'b0, addr, 32'h0, data, completed);
    if (!completed)
      report_error($sformatf("read of %02h did not complete", addr));
  endtask

  task automatic reg_write(input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit        completed;
    reg_access(1'b1, addr, data, rdata, completed);
    if (!completed)
      report_error($sformatf("write of %02h did not complete", addr));
  endtask

  task automatic reg_check(input bit [7:0] addr, input bit [31:0] expected, input string name);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != expected)
      report_error($sformatf("%s (address %02h) reads %08h, expected %08h", name, addr, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Test procedures
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count)
      @(bench_step);
  endtask

  function automatic bit is_quiet();
    if (ports_closed || partner_in_reset)
      return 0;
    for (int t = 0; t < TILES; t++) begin
      if (enc_source[t].size() != 0 || enc_row[t] != 0 || enc_expect[t].size() != 0 || check_active[t])
        return 0;
      if (rd_beats[t].size() != 0 || dec_expect[t].size() != 0 || rd_credits[t] != READ_CREDITS)
        return 0;
    end
    if (l2w_initial_left != 0 || l2w_held != 0)
      return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit, string where);
    int waited;
    waited = 0;
    while (!is_quiet()) begin
      @(bench_step);
      waited++;
      if (waited > limit) begin
        for (int t = 0; t < TILES; t++)
          $display("  tile %0d: source %0d row %0d expected %0d active %0d | read beats %0d rows %0d credits %0d",
                   t, enc_source[t].size(), enc_row[t], enc_expect[t].size(), check_active[t],
                   rd_beats[t].size(), dec_expect[t].size(), rd_credits[t]);
        fail_now($sformatf("traffic did not drain (%s)", where));
      end
    end
    wait_cycles(12);
  endtask

  task automatic wait_ctrl_settled();
    while (ctrl_changing)
      @(bench_step);
  endtask

  function automatic void load_enc(int t, block_kind_t kind, int count);
    repeat (count)
      enc_source[t].push_back(vbc_blocks::make_block(kind, ctrl_now[8], t));
  endfunction

  function automatic void fill_bits(vbc_stream stream, int count, bit random);
    while (count > 0) begin
      int width;
      width = count > 32 ? 32 : count;
      stream.append_bits(random ? rng() : 0, width);
      count -= width;
    end
  endfunction

  function automatic vbc_decode_result load_dec_stream(int t, vbc_stream stream);
    vbc_decode_result result;
    result = new();
    vbc_decoder::decode(stream, result);
    foreach (result.rows[i]) begin
      dec_expect[t].push_back(result.rows[i]);
      dec_expect_end[t].push_back(result.block_end[i]);
    end
    dec_errors_expected[t] += result.errors;
    foreach (stream.beats[i]) begin
      rd_beats[t].push_back(stream.beats[i]);
      rd_lasts[t].push_back(stream.lasts[i]);
    end
    return result;
  endfunction

  // Segments of back-to-back blocks, each closed by a flush.
  function automatic void load_dec(int t, block_kind_t kind, int count, int min_run, int max_run,
                                   int plane_pct);
    while (count > 0) begin
      vbc_stream        stream;
      vbc_decode_result result;
      block_t           blocks [$];
      int               run;
      stream = new();
      run    = rng_range(min_run, max_run);
      if (run > count)
        run = count;
      repeat (run) begin
        blocks.push_back(vbc_blocks::make_block(kind, 1'b1, TILES + t));
        stream.append_block(blocks[$], rng_percent(plane_pct));
      end
      stream.flush();
      result = load_dec_stream(t, stream);

      // model round trip
      if (result.errors != 0 || result.rows.size() != 4 * run)
        report_error($sformatf("model round trip: %0d rows and %0d errors for %0d blocks", result.rows.size(),
                               result.errors, run));
      else
        foreach (blocks[i])
          for (int y = 0; y < 4; y++)
            if (result.rows[4*i+y] != block_row(blocks[i], y))
              report_error($sformatf("model round trip: block %0d row %0d differs", i, y));
      count -= run;
    end
  endfunction

  task automatic check_counters(string where);
    for (int t = 0; t < TILES; t++) begin
      reg_check(ADDR_ENC_BLOCKS + 8'(t), 32'(enc_blocks_seen[t]), $sformatf("ENC_BLOCKS[%0d] %s", t, where));
      reg_check(ADDR_DEC_BLOCKS + 8'(t), 32'(dec_blocks_seen[t]), $sformatf("DEC_BLOCKS[%0d] %s", t, where));
      reg_check(ADDR_DEC_ERRORS + 8'(t), 32'(dec_errors_expected[t]), $sformatf("DEC_ERRORS[%0d] %s", t, where));
    end
    reg_check(ADDR_LINK_ERRORS, 32'(link_errors_expected), $sformatf("LINK_ERRORS %s", where));
  endtask

  task automatic clear_counters();
    for (int t = 0; t < TILES; t++) begin
      reg_write(ADDR_ENC_BLOCKS + 8'(t), rng());
      reg_write(ADDR_DEC_BLOCKS + 8'(t), rng());
      reg_write(ADDR_DEC_ERRORS + 8'(t), rng());
      enc_blocks_seen[t]     = 0;
      dec_blocks_seen[t]     = 0;
      dec_errors_expected[t] = 0;
      enc_done_row3[t].delete();
      enc_done_l2[t].delete();
      dec_done[t].delete();
    end
    reg_write(ADDR_LINK_ERRORS, 32'hFFFF_FFFF);
    link_errors_expected = 0;
  endtask

  task automatic set_ctrl(bit [31:0] value);
    reg_write(ADDR_CTRL, value);
    wait_ctrl_settled();
  endtask

  // With returns withheld the top may use exactly the initial credits.
  task automatic check_initial_l2_credits(string where);
    int waited;
    for (int t = 0; t < TILES; t++)
      if (enc_source[t].size() < 6)
        load_enc(t, KIND_SCENE, 6);
    waited = 0;
    while (l2w_beats_received < l2w_capacity && waited < 400) begin
      @(bench_step);
      waited++;
    end
    wait_cycles(30);
    if (l2w_beats_received != l2w_capacity)
      report_error($sformatf("%s: %0d L2 write beats on %0d initial credits", where, l2w_beats_received,
                             l2w_capacity));
    l2w_hold = 0;

    // No read beat has been sent since the reset, so every grant is initial.
    for (int t = 0; t < TILES; t++)
      if (rd_credits[t] == rd_grants[t] && rd_grants[t] != READ_CREDITS)
        report_error($sformatf("%s: tile %0d granted %0d initial read credits, expected %0d", where, t,
                               rd_grants[t], READ_CREDITS));
  endtask

  function automatic void full_rate();
    for (int t = 0; t < TILES; t++)
      enc_valid_pct[t] = 100;
    rd_send_pct    = 100;
    l2w_return_pct = 100;
  endfunction

  function automatic void random_rates();
    for (int t = 0; t < TILES; t++)
      enc_valid_pct[t] = rng_range(40, 100);
    rd_send_pct    = rng_range(50, 100);
    l2w_return_pct = rng_range(30, 100);
  endfunction

  function automatic void random_traffic(int blocks);
    for (int t = 0; t < TILES; t++) begin
      load_enc(t, rng_percent(50) ? KIND_SCENE : KIND_RANDOM, rng_range(blocks / 2, blocks));
      load_dec(t, rng_percent(50) ? KIND_SCENE : KIND_RANDOM, rng_range(blocks / 2, blocks), 1, 8, 50);
    end
  endfunction

  function automatic int count_after(longint stamps[$], longint from);
    int count;
    count = 0;
    foreach (stamps[i])
      if (stamps[i] > from)
        count++;
    return count;
  endfunction

  // Samples per cycle each way over one window after a warm-up
  task automatic measure_rates(int warmup, output real enc_rate, output real dec_rate);
    longint enc_rows_start, dec_rows_start;
    wait_cycles(warmup);
    enc_rows_start = rows_accepted_total;
    dec_rows_start = dec_rows_total;
    wait_cycles(window_cycles);
    enc_rate = 4.0 * real'(rows_accepted_total - enc_rows_start) / real'(window_cycles);
    dec_rate = 4.0 * real'(dec_rows_total - dec_rows_start) / real'(window_cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Test: sustained workload
  // ---------------------------------------------------------------------------

  task automatic run_streaming(block_kind_t kind, bit figures);
    int     warmup, blocks;
    real    enc_rate, dec_rate;

    full_rate();
    warmup = 400;
    blocks = (warmup + window_cycles) / 4 + 60;
    for (int t = 0; t < TILES; t++) begin
      load_enc(t, kind, blocks);
      load_dec(t, kind, blocks, 4, 12, 100);
    end

    measure_rates(warmup, enc_rate, dec_rate);
    if (figures)
      $display("FIGURE enc_samples_per_cycle %0.2f", enc_rate);
    else
      $display("INFO enc_samples_per_cycle %0.2f", enc_rate);
    $display("INFO dec_samples_per_cycle %0.2f", dec_rate);
    if (enc_blocks_total > 0)
      $display("INFO mean encoded block %0.1f bits over %0d blocks", real'(enc_bits_total) / real'(enc_blocks_total),
               enc_blocks_total);

    wait_quiet(20000, "streaming");
    check_counters("after streaming");
  endtask

  // ---------------------------------------------------------------------------
  // Test: large blocks, encoded and read back
  // ---------------------------------------------------------------------------

  localparam int  LARGE_BLOCKS  = 900;
  localparam int  LARGE_WARMUP  = 600;
  localparam real RATE_REQUIRED = 31.995;
  localparam int  RAMP_STEP     = 100;
  localparam int  RAMP_WINDOWS  = 10;

  block_t large_sent [TILES][$];
  longint ramp_start = -1;
  longint ramp_rows [RAMP_WINDOWS + 1];

  // bank rows written at each step of a read-back's start
  function automatic void sample_ramp();
    longint step;
    if (ramp_start < 0)
      return;
    step = cycle - ramp_start;
    if (step % RAMP_STEP == 0 && step / RAMP_STEP <= RAMP_WINDOWS)
      ramp_rows[step / RAMP_STEP] = dec_rows_total;
  endfunction

  function automatic string ramp_rates();
    string text;
    text = "";
    for (int w = 0; w < RAMP_WINDOWS; w++)
      text = {text, $sformatf(" %0.2f", 4.0 * real'(ramp_rows[w + 1] - ramp_rows[w]) / real'(RAMP_STEP))};
    return text;
  endfunction

  // The first pass keeps each tile's beats from the L2 write link as they
  // come, padding and last flags included. The second pass returns them on the
  // L2 read link while the banks send new blocks, so both rates are taken in
  // one window.
  task automatic test_large(bit wide, output real dec_rate, output real enc_rate);
    block_kind_t kind;
    string       mix;
    longint      beats_start [TILES];
    longint      lasts_start [TILES];
    longint      beats, lasts, bits_start, blocks_start;

    // The generator restarts from the run's seed, so that each read-back in
    // the workload run sends the blocks of +test=large with the same seed.
    rng_seed(seed);
    kind = wide ? KIND_EDGE_WIDE : KIND_EDGE;
    mix  = wide ? "4.27:1" : "4.74:1";
    full_rate();
    l2w_capacity = 15;
    core_reset_pulse(0);
    wait_quiet(400, "reset before the large blocks");

    // first pass
    for (int t = 0; t < TILES; t++) begin
      l2w_kept[t].delete();
      l2w_kept_last[t].delete();
      large_sent[t].delete();
      beats_start[t] = l2_beats_tile[t];
      lasts_start[t] = l2_lasts_tile[t];
      repeat (LARGE_BLOCKS)
        large_sent[t].push_back(vbc_blocks::make_block(kind, ctrl_now[8], t));
      enc_source[t] = large_sent[t];
    end
    l2w_record     = 1;
    bits_start     = enc_bits_total;
    blocks_start   = enc_blocks_total;
    wait_quiet(8000, "first pass of large blocks");
    l2w_record = 0;
    beats = 0;
    lasts = 0;
    for (int t = 0; t < TILES; t++) begin
      beats += l2_beats_tile[t] - beats_start[t];
      lasts += l2_lasts_tile[t] - lasts_start[t];
    end
    $display("INFO first pass at %s: %0d blocks, mean %0.1f bits, %0d beats, %0.1f%% marked last", mix,
             enc_blocks_total - blocks_start,
             real'(enc_bits_total - bits_start) / real'(enc_blocks_total - blocks_start), beats,
             100.0 * real'(lasts) / real'(beats));

    // kept streams against the blocks sent
    for (int t = 0; t < TILES; t++) begin
      vbc_stream        stream;
      vbc_decode_result result;
      stream = new();
      foreach (l2w_kept[t][i])
        stream.push_beat(l2w_kept[t][i], l2w_kept_last[t][i]);
      result = load_dec_stream(t, stream);
      if (result.errors != 0 || result.rows.size() != 4 * LARGE_BLOCKS) begin
        report_error($sformatf("tile %0d: kept stream decodes to %0d rows with %0d errors, expected %0d rows", t,
                               result.rows.size(), result.errors, 4 * LARGE_BLOCKS));
        continue;
      end
      foreach (large_sent[t][i])
        for (int y = 0; y < 4; y++)
          if (result.rows[4*i+y] != block_row(large_sent[t][i], y)) begin
            report_error($sformatf("tile %0d: kept stream block %0d row %0d differs from the block sent", t, i, y));
            break;
          end
    end

    // second pass
    for (int t = 0; t < TILES; t++)
      load_enc(t, kind, LARGE_BLOCKS);
    ramp_start   = cycle;
    ramp_rows[0] = dec_rows_total;
    measure_rates(LARGE_WARMUP, enc_rate, dec_rate);
    ramp_start = -1;
    $display("INFO decoder ramp at %s in %0d-cycle windows:%s samples per cycle", mix, RAMP_STEP, ramp_rates());
    $display("INFO read-back at %s: decoder %0.3f, encoder %0.3f samples per cycle", mix, dec_rate, enc_rate);
    if (dec_rate < RATE_REQUIRED)
      report_error($sformatf("decoder %0.3f samples per cycle on the kept streams at %s, required %0.3f", dec_rate,
                             mix, RATE_REQUIRED));
    if (enc_rate < RATE_REQUIRED)
      report_error($sformatf("encoder %0.3f samples per cycle beside the kept streams at %s, required %0.3f",
                             enc_rate, mix, RATE_REQUIRED));

    wait_quiet(8000, "second pass of large blocks");
    check_counters("after the large blocks");
  endtask

  task automatic run_large(bit wide);
    real dec_rate, enc_rate;
    test_large(wide, dec_rate, enc_rate);
    $display("FIGURE dec_samples_per_cycle %0.3f", dec_rate);
  endtask

  // Both mixes, each after its own reset. The lower decoder rate is the figure.
  task automatic run_read_back();
    real dec_narrow, enc_narrow, dec_wide, enc_wide;
    test_large(0, dec_narrow, enc_narrow);
    test_large(1, dec_wide, enc_wide);
    $display("FIGURE dec_samples_per_cycle %0.3f", dec_wide < dec_narrow ? dec_wide : dec_narrow);
  endtask

  // ---------------------------------------------------------------------------
  // Test: encode latency
  // ---------------------------------------------------------------------------

  function automatic void check_latency_case(string name);
    if (latency_case_max > LATENCY_LIMIT)
      report_error($sformatf("%s: encode latency %0d cycles, limit %0d", name, latency_case_max, LATENCY_LIMIT));
  endfunction

  task automatic test_latency();
    full_rate();
    latency_on = 1;

    // isolated blocks on every tile
    for (int t = 0; t < TILES; t++) begin
      latency_case_max = 0;
      load_enc(t, KIND_SCENE, 1);
      wait_quiet(400, "isolated block");
      $display("INFO latency tile %0d compressed %0d", t, latency_case_max);
      check_latency_case($sformatf("tile %0d isolated block", t));
      latency_case_max = 0;
      load_enc(t, KIND_RAW, 1);
      wait_quiet(400, "isolated raw block");
      $display("INFO latency tile %0d raw %0d", t, latency_case_max);
      check_latency_case($sformatf("tile %0d isolated raw block", t));
    end

    // all tiles at once
    latency_case_max = 0;
    for (int t = 0; t < TILES; t++)
      load_enc(t, KIND_SCENE, 1);
    wait_quiet(400, "simultaneous blocks");
    $display("INFO latency all tiles %0d", latency_case_max);

    // Flat blocks back to back with plane fit off are 81 bits long, so only
    // flush rule (b) keeps their last bits within the limit.
    set_ctrl(32'h0000_00FF);
    for (int t = 0; t < TILES; t++) begin
      latency_case_max = 0;
      load_enc(t, KIND_FLAT, 40);
      wait_quiet(800, "flat stream");
      $display("INFO latency tile %0d flat stream %0d", t, latency_case_max);
      check_latency_case($sformatf("tile %0d flat stream", t));
    end
    set_ctrl(CTRL_RESET);

    latency_on = 0;
    $display("FIGURE enc_latency_cycles %0d", latency_max);
    check_counters("after latency");
  endtask

  // ---------------------------------------------------------------------------
  // Test: core reset
  // ---------------------------------------------------------------------------

  task automatic check_after_core_reset(string where);
    bit [31:0] data;
    reg_check(ADDR_CTRL, CTRL_RESET, $sformatf("CTRL %s", where));
    reg_check(ADDR_LINK_ERRORS, 0, $sformatf("LINK_ERRORS %s", where));
    for (int k = 0; k < 2; k++) begin
      int t;
      t = rng_below(TILES);
      reg_read(ADDR_ENC_BLOCKS + 8'(t), data);
      if (data > enc_blocks_seen[t] + enc_expect[t].size() + check_active[t])
        report_error($sformatf("ENC_BLOCKS[%0d] %s reads %0d, only %0d blocks since reset", t, where, data,
                               enc_blocks_seen[t] + enc_expect[t].size() + check_active[t]));
      reg_read(ADDR_DEC_ERRORS + 8'(t), data);
      if (data > dec_errors_expected[t])
        report_error($sformatf("DEC_ERRORS[%0d] %s reads %0d, only %0d errors since reset", t, where, data,
                               dec_errors_expected[t]));
    end
  endtask

  // Traffic running, reset, then the first transfers after the release.
  task automatic core_reset_in_traffic(int partner_offset, int warmup_cycles, string where);
    random_traffic(30);
    wait_cycles(warmup_cycles);
    l2w_capacity = rng_range(4, 15);
    l2w_hold     = 1;
    core_reset_pulse(partner_offset);
    full_rate();

    // register access in the first cycle after release
    check_after_core_reset(where);

    // bank reads resume as soon as the ports open
    for (int t = 0; t < TILES; t++)
      if (first_fire_cycle[t] < 0 && enc_source[t].size() > 0)
        report_error($sformatf("tile %0d: no bank read since the reset release (%s)", t, where));
      else if (first_fire_cycle[t] > core_release_cycle + 60)
        report_error($sformatf("tile %0d: first bank read %0d cycles after the reset release (%s)", t,
                               first_fire_cycle[t] - core_release_cycle, where));
    check_initial_l2_credits(where);
    wait_quiet(6000, where);
    check_counters(where);
  endtask

  task automatic test_reset_core();
    bit completed;

    // mid-traffic, every partner release offset
    for (int offset = -4; offset <= 4; offset++) begin
      random_rates();
      core_reset_in_traffic(offset, rng_range(20, 300), $sformatf("partner offset %0d", offset));
    end

    // reset after 0, 1, 2 and 3 rows of a block
    for (int rows = 0; rows < 4; rows++) begin
      int     t;
      longint seen;
      t = (3 * rows + 1) % TILES;
      full_rate();
      set_ctrl(rows % 2 ? 32'h0000_00FF : CTRL_RESET);
      for (int k = 0; k < TILES; k++)
        load_enc(k, KIND_SCENE, 12);
      load_dec(t, KIND_SCENE, 12, 2, 6, 100);
      wait_cycles(rng_range(12, 40));

      // The handshake seen here completes at the next rising edge, and the
      // reset lands before the following falling edge.
      seen = rows_accepted[t];
      while (1) begin
        @(bench_step);
        if (rows_accepted[t] != seen) begin
          seen = rows_accepted[t];
          if (enc_row[t] == rows && seen > 4)
            break;
        end
      end
      l2w_hold = 1;
      core_reset_pulse(0);
      check_after_core_reset($sformatf("reset after %0d rows", rows));
      check_initial_l2_credits($sformatf("reset after %0d rows", rows));
      wait_quiet(4000, $sformatf("reset after %0d rows", rows));
      check_counters($sformatf("reset after %0d rows", rows));
    end

    // reset swept over a register transfer
    random_traffic(10);
    for (int k = 0; k < 44; k++) begin
      int        op;
      bit [31:0] value;
      op = k % 4;
      sweep_reset(k, 1'b1, 1'b0);
      case (op)
        0: reg_access(1'b0, ADDR_ID, 0, value, completed);
        1: reg_access(1'b0, ADDR_CTRL, 0, value, completed);
        2: reg_access(1'b1, ADDR_CTRL, CTRL_RESET, value, completed);
        default: reg_access(1'b1, ADDR_LINK_ERRORS, 32'h1, value, completed);
      endcase
      wait (!sweep_busy);
      if (!completed)
        report_error($sformatf("register transfer %0d lost across a core reset", k));
      else if (op == 0 && value != ID_VALUE)
        report_error($sformatf("ID read across a core reset returned %08h", value));
      else if (op == 1 && value != CTRL_RESET)
        report_error($sformatf("CTRL read across a core reset returned %08h", value));
      reg_check(ADDR_ID, ID_VALUE, "ID after a core reset during a transfer");
      if (k % 8 == 7)
        random_traffic(6);
    end
    full_rate();
    wait_quiet(6000, "register sweep");
    check_after_core_reset("after the register sweep");
  endtask

  // ---------------------------------------------------------------------------
  // Test: register reset and both resets
  // ---------------------------------------------------------------------------

  task automatic test_reset_reg();
    bit [31:0] value;
    bit        completed;

    // register reset alone in traffic
    set_ctrl(32'h0000_00FF);
    random_rates();
    random_traffic(40);
    wait_cycles(rng_range(50, 200));
    reg_reset_pulse();
    reg_check(ADDR_CTRL, 32'h0000_00FF, "CTRL after a register reset");
    full_rate();
    wait_quiet(6000, "register reset in traffic");
    check_counters("after a register reset");

    // register reset swept over a transfer
    random_traffic(30);
    for (int k = 0; k < 40; k++) begin
      int op;
      op = k % 4;
      sweep_reset(k, 1'b0, 1'b1);
      case (op)
        0: reg_access(1'b0, ADDR_CTRL, 0, value, completed);
        1: reg_access(1'b1, ADDR_CTRL, 32'h0000_00FF, value, completed);
        2: reg_access(1'b0, 8'h55, 0, value, completed);
        default: reg_access(1'b0, ADDR_DEC_ERRORS + 8'(k % 8), 0, value, completed);
      endcase
      wait (!sweep_busy);
      if (completed && op == 0 && value != 32'h0000_00FF)
        report_error($sformatf("CTRL read before a register reset returned %08h", value));
      if (completed && op == 2 && value != 0)
        report_error($sformatf("unmapped read before a register reset returned %08h", value));
      reg_check(ADDR_ID, ID_VALUE, "ID in the first transfer after a register reset");
      reg_check(ADDR_CTRL, 32'h0000_00FF, "CTRL after a register reset");
    end
    full_rate();
    wait_quiet(6000, "register reset sweep");
    check_counters("after the register reset sweep");

    // both resets together, swept over a transfer
    random_traffic(20);
    for (int k = 0; k < 36; k += 3) begin
      sweep_reset(k, 1'b1, 1'b1);
      if (k % 2)
        reg_access(1'b0, ADDR_ENC_BLOCKS + 8'(k % 8), 0, value, completed);
      else
        reg_access(1'b1, ADDR_CTRL, CTRL_RESET, value, completed);
      wait (!sweep_busy);
      reg_check(ADDR_ID, ID_VALUE, "ID after both resets");
      reg_check(ADDR_CTRL, CTRL_RESET, "CTRL after both resets");
      if (k % 9 == 0)
        random_traffic(6);
    end
    full_rate();
    l2w_hold = 1;
    core_reset_pulse(0);
    check_initial_l2_credits("after both resets");
    random_traffic(10);
    wait_quiet(6000, "both resets");
    check_counters("after both resets");
  endtask

  // ---------------------------------------------------------------------------
  // Test: register map and counters
  // ---------------------------------------------------------------------------

  task automatic test_regs();
    bit [31:0] data;
    bit [7:0]  unmapped [12] = '{8'h03, 8'h04, 8'h0F, 8'h28, 8'h29, 8'h2F, 8'h30, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
    longint    clear_req [2][TILES];
    longint    clear_ack [2][TILES];

    // reset values
    reg_check(ADDR_ID, ID_VALUE, "ID");
    reg_check(ADDR_CTRL, CTRL_RESET, "CTRL reset value");
    check_counters("after reset");

    // CTRL fields
    set_ctrl(32'hFFFF_FFFF);
    reg_check(ADDR_CTRL, 32'h0000_01FF, "CTRL after writing ones");
    set_ctrl(32'hFFFF_FE55);
    reg_check(ADDR_CTRL, 32'h0000_0055, "CTRL after writing 0x055");
    set_ctrl(32'h0000_01AA);
    reg_check(ADDR_CTRL, 32'h0000_01AA, "CTRL after writing 0x1AA");
    set_ctrl(CTRL_RESET);

    // read-only and unmapped addresses
    reg_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID, ID_VALUE, "ID after a write");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i], 0, "unmapped address");
    end
    reg_check(ADDR_CTRL, CTRL_RESET, "CTRL after unmapped writes");

    // counters against traffic, with decoder errors and a same-tile pair
    for (int t = 0; t < TILES; t++) begin
      vbc_stream stream;
      load_enc(t, KIND_RANDOM, t + 3);
      load_dec(t, KIND_SCENE, 2 * t + 2, 1, 4, 50);
      stream = new();
      stream.append_block(vbc_blocks::scene_block(), 1'b1);
      fill_bits(stream, 256 - stream.offset, 0);
      repeat (t % 3)
        stream.append_block(vbc_blocks::scene_block(), 1'b1);
      stream.flush();
      void'(load_dec_stream(t, stream));
    end
    rd_double[2] = 1;
    wait_quiet(4000, "counter traffic");
    check_counters("after counter traffic");

    // write clears
    clear_counters();
    check_counters("after clearing");

    // clears racing increments
    full_rate();
    for (int t = 0; t < TILES; t++) begin
      load_enc(t, KIND_FLAT, 150);
      load_dec(t, KIND_FLAT, 150, 3, 9, 50);
    end
    wait_cycles(30);
    for (int t = 0; t < TILES; t++) begin
      reg_write(ADDR_ENC_BLOCKS + 8'(t), 32'h0);
      clear_req[0][t] = reg_req_cycle;
      clear_ack[0][t] = reg_ack_cycle;
      reg_write(ADDR_DEC_BLOCKS + 8'(t), 32'h0);
      clear_req[1][t] = reg_req_cycle;
      clear_ack[1][t] = reg_ack_cycle;
    end
    wait_quiet(4000, "clear race");
    for (int t = 0; t < TILES; t++) begin
      int low, high;
      reg_read(ADDR_ENC_BLOCKS + 8'(t), data);
      low  = count_after(enc_done_row3[t], clear_ack[0][t]);
      high = count_after(enc_done_l2[t], clear_req[0][t] - COUNT_SLACK);
      if (data < low || data > high)
        report_error($sformatf("ENC_BLOCKS[%0d] after a clear in traffic reads %0d, expected %0d..%0d", t, data,
                               low, high));
      reg_read(ADDR_DEC_BLOCKS + 8'(t), data);
      low  = count_after(dec_done[t], clear_ack[1][t]);
      high = count_after(dec_done[t], clear_req[1][t] - COUNT_SLACK);
      if (data < low || data > high)
        report_error($sformatf("DEC_BLOCKS[%0d] after a clear in traffic reads %0d, expected %0d..%0d", t, data,
                               low, high));
    end

    // link errors count and clear
    clear_counters();
    for (int t = 5; t < 8; t++) begin
      rd_double[t] = 1;
      load_dec(t, KIND_SCENE, 8, 2, 4, 100);
    end
    wait_quiet(4000, "link errors");
    if (link_errors_expected != 3)
      $display("INFO only %0d of 3 same-tile pairs were placed", link_errors_expected);
    reg_check(ADDR_LINK_ERRORS, 32'(link_errors_expected), "LINK_ERRORS after same-tile pairs");
    reg_write(ADDR_LINK_ERRORS, 32'h0);
    link_errors_expected = 0;
    check_counters("after clearing LINK_ERRORS");
  endtask

  // ---------------------------------------------------------------------------
  // Test: tile enable and plane fit changed in traffic
  // ---------------------------------------------------------------------------

  task automatic test_config();
    longint rows_before;
    for (int t = 0; t < TILES; t++) begin
      enc_valid_pct[t] = rng_range(70, 100);
      load_enc(t, rng_percent(50) ? KIND_SCENE : KIND_RANDOM, 120);
      load_dec(t, KIND_SCENE, 100, 2, 10, 60);
    end

    for (int k = 0; k < 14; k++) begin
      bit [31:0] value;
      wait_cycles(rng_range(20, 120));
      value = {23'h0, rng_percent(50), 8'(rng())};
      if (k == 6)
        value = 32'h0000_0100;
      // Decoder traffic is loaded ahead of every write that disables all
      // encoders, so that the check below always has beats to see written.
      if (value[7:0] == 8'h00)
        for (int t = 0; t < TILES; t++)
          load_dec(t, KIND_SCENE, 40, 2, 10, 60);
      reg_write(ADDR_CTRL, value);
      rows_before = dec_rows_total;
      wait_ctrl_settled();
      wait_cycles(30);
      for (int t = 0; t < TILES; t++)
        if (!ctrl_now[t] && enc_row[t] != 0)
          report_error($sformatf("tile %0d: block left at row %0d after the tile was disabled", t, enc_row[t]));
      if (value[7:0] == 8'h00) begin
        wait_cycles(100);
        if (dec_rows_total == rows_before)
          report_error("no bank writes while every encoder was disabled");
      end
    end

    // Every tile is held after row 0 while the settings change, so each held
    // block must keep the settings of its row 0 and still finish.
    set_ctrl(CTRL_RESET);
    full_rate();
    wait_quiet(6000, "configuration changes");
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < TILES; t++)
        load_enc(t, KIND_SCENE, 8);
      for (int held = 0; held < TILES; ) begin
        longint seen [TILES];
        foreach (seen[t])
          seen[t] = rows_accepted[t];
        @(bench_step);
        for (int t = 0; t < TILES; t++)
          if (!enc_hold[t] && rows_accepted[t] != seen[t] && enc_row[t] == 1) begin
            enc_hold[t] = 1;
            held++;
          end
      end
      set_ctrl(k == 0 ? 32'h0000_0055 : CTRL_RESET);
      wait_cycles(20);
      for (int t = 0; t < TILES; t++)
        enc_hold[t] = 0;
      wait_cycles(40);
      for (int t = 0; t < TILES; t++)
        if (enc_row[t] != 0)
          report_error($sformatf("tile %0d: held block left at row %0d after the settings changed", t, enc_row[t]));
      set_ctrl(CTRL_RESET);
      wait_quiet(3000, "settings held from row 0");
    end
    check_counters("after configuration changes");
  endtask

  // ---------------------------------------------------------------------------
  // Test: links, credits and back-pressure
  // ---------------------------------------------------------------------------

  task automatic test_link();
    longint lasts_start [TILES];
    full_rate();

    // capacity of the L2 write credit counter
    l2w_hold     = 1;
    l2w_capacity = 15;
    core_reset_pulse(rng_range(-4, 4));
    for (int t = 0; t < TILES; t++)
      load_enc(t, KIND_SCENE, 12);
    check_initial_l2_credits("fifteen initial credits");
    wait_quiet(3000, "credit capacity");

    // a lone tile streams one beat per cycle
    l2w_capacity = 15;
    core_reset_pulse(0);
    wait_quiet(400, "reset before the lone tiles");
    for (int t = 0; t < TILES; t++) begin
      longint beats_start;
      beats_start = l2_beats_tile[t];
      load_enc(t, KIND_RAW, 12);
      while (l2_beats_tile[t] < beats_start + 8)
        @(bench_step);
      beats_start = l2_beats_tile[t];
      wait_cycles(24);
      if (l2_beats_tile[t] - beats_start < 23)
        report_error($sformatf("tile %0d alone: %0d L2 beats in 24 cycles", t, l2_beats_tile[t] - beats_start));
      wait_quiet(1000, "lone tile");
    end
    l2w_capacity = 8;
    core_reset_pulse(0);
    wait_quiet(400, "reset after the lone tiles");

    // same-tile pairs on the read link
    for (int t = 0; t < TILES; t += 3) begin
      rd_double[t] = 2;
      load_dec(t, KIND_RANDOM, 10, 2, 5, 50);
    end
    wait_quiet(3000, "same-tile pairs");
    check_counters("after same-tile pairs");
    for (int t = 0; t < TILES; t++)
      load_dec(t, KIND_RAW, 6, 6, 6, 50);
    wait_quiet(3000, "read link after same-tile pairs");

    // long stretches without L2 write credits
    for (int t = 0; t < TILES; t++) begin
      load_enc(t, KIND_SCENE, 150);
      ready_low_cycles[t] = 0;
    end
    for (int k = 0; k < 2; k++) begin
      wait_cycles(60);
      l2w_hold = 1;
      wait_cycles(300);
      l2w_hold = 0;
    end
    for (int t = 0; t < TILES; t++)
      if (ready_low_cycles[t] < 200)
        report_error($sformatf("tile %0d: bank_rd_ready low for only %0d cycles without L2 credits", t,
                               ready_low_cycles[t]));
    l2w_return_pct = 20;
    wait_cycles(200);
    l2w_return_pct = 100;
    wait_quiet(6000, "L2 back-pressure");
    check_counters("after back-pressure");

    // Blocks longer than a beat never leave an earlier block's end in the
    // partial beat, so flush rule (b) cannot apply. With the bank never empty,
    // a block held for queue space must not flush the one before it, and each
    // tile flushes once, after its last block.
    for (int t = 0; t < TILES; t++) begin
      load_enc(t, KIND_HALF, 60);
      lasts_start[t] = l2_lasts_tile[t];
    end
    for (int k = 0; k < 3; k++) begin
      wait_cycles(30);
      l2w_hold = 1;
      wait_cycles(60);
      l2w_hold = 0;
      l2w_return_pct = 20;
      wait_cycles(40);
      l2w_return_pct = 100;
    end
    wait_quiet(6000, "long blocks under back-pressure");
    for (int t = 0; t < TILES; t++)
      if (l2_lasts_tile[t] - lasts_start[t] != 1)
        report_error($sformatf("tile %0d: %0d beats marked last for one continuous run of long blocks", t,
                               l2_lasts_tile[t] - lasts_start[t]));
  endtask

  // ---------------------------------------------------------------------------
  // Test: decoder format errors and padding
  // ---------------------------------------------------------------------------

  function automatic void expect_decode(int t, vbc_decode_result result, int rows, int blocks, int errors);
    if (result.rows.size() != rows || result.blocks != blocks || result.errors != errors)
      report_error($sformatf("model check tile %0d: %0d rows %0d blocks %0d errors, expected %0d %0d %0d", t,
                             result.rows.size(), result.blocks, result.errors, rows, blocks, errors));
  endfunction

  function automatic void append_flat(vbc_stream stream, int base_blocks, int plane_blocks);
    repeat (base_blocks)
      stream.append_block(vbc_blocks::block_with_widths(1'b0, 0, 0, 0), 1'b0);
    repeat (plane_blocks)
      stream.append_block(vbc_blocks::block_with_widths(1'b1, 0, 0, 0), 1'b1);
  endfunction

  // Appends the block up to the end of the beat extra_beats after the current
  // one and marks that beat last.
  function automatic void append_cut_block(vbc_stream stream, block_t blk, bit plane_en, int extra_beats,
                                           int fmt_wanted, int length_wanted, string name);
    code_t code;
    int    length, fmt;
    vbc_codec::encode(blk, plane_en, code, length, fmt);
    if (fmt != fmt_wanted || length != length_wanted)
      report_error($sformatf("%s: block coded as format %0d with %0d bits, expected %0d with %0d", name, fmt,
                             length, fmt_wanted, length_wanted));
    stream.append_code(code, 256 * (extra_beats + 1) - stream.offset);
    stream.lasts[stream.beats.size() - 1] = 1'b1;
  endfunction

  function automatic void append_closing_block(vbc_stream stream);
    stream.append_block(vbc_blocks::scene_block(), 1'b1);
    stream.flush();
  endfunction

  // Blocks cut short by a beat marked last, with the cut placed against row
  // and beat boundaries, and a width error met with the decoder starved.
  localparam int CUT_CASES = 8;

  function automatic void load_cut_case(int t, int kind);
    vbc_stream        stream;
    vbc_decode_result result;
    stream = new();
    case (kind)
      // row 0 from offset 162 runs one bit past the second beat
      0: begin
        append_flat(stream, 2, 0);
        append_cut_block(stream, vbc_blocks::block_with_widths(1'b1, 24, 16, 15), 1'b1, 1, FMT_PLANE, 1011,
                         "row 0 over two beats");
      end

      // row 0 longer than the beat that follows a flush
      1: begin
        append_closing_block(stream);
        append_cut_block(stream, vbc_blocks::block_with_widths(1'b1, 24, 16, 15), 1'b1, 0, FMT_PLANE, 1011,
                         "row 0 after a flush");
      end

      // row 2 ends exactly at the end of the beat marked last
      2: begin
        append_flat(stream, 0, 1);
        append_cut_block(stream, vbc_blocks::block_with_widths(1'b0, 10, 5, 10), 1'b0, 1, FMT_BASE, 481,
                         "cut after row 2");
      end

      // row 0 from offset 243 ends exactly at the end of the next beat
      3: begin
        append_flat(stream, 3, 0);
        append_cut_block(stream, vbc_blocks::block_with_widths(1'b0, 20, 12, 15), 1'b0, 1, FMT_BASE, 833,
                         "cut after row 0");
      end

      // raw row 0 after a flush, two bits longer than the beat
      4: begin
        append_closing_block(stream);
        append_cut_block(stream, vbc_blocks::raw_block(), 1'b1, 0, FMT_RAW, RAW_LENGTH, "raw after a flush");
      end

      // raw header at offset 255 of a beat not marked last, row 0 one bit
      // past the next beat
      5: begin
        append_flat(stream, 3, 4);
        append_cut_block(stream, vbc_blocks::raw_block(), 1'b0, 1, FMT_RAW, RAW_LENGTH, "raw from offset 255");
      end

      // width error in a beat not marked last
      6: begin
        append_flat(stream, 1, 0);
        stream.append_bits(1, 2);
        stream.append_bits(3, 5);
        stream.append_bits(17, 5);
        stream.append_bits(2, 5);
        fill_bits(stream, 256 - stream.offset, 1);
        stream.push_beat(rng_row(), 1'b0);
        stream.push_beat(rng_row(), 1'b0);
        stream.push_beat(rng_row(), 1'b1);
      end

      // plane header from offset 162 runs past the beat marked last
      default: begin
        append_flat(stream, 2, 0);
        append_cut_block(stream, vbc_blocks::block_with_widths(1'b1, 0, 0, 0), 1'b1, 0, FMT_PLANE, 131,
                         "cut header");
      end
    endcase
    append_closing_block(stream);
    result = load_dec_stream(t, stream);
    case (kind)
      0:       expect_decode(t, result, 12, 3, 1);
      1:       expect_decode(t, result, 8, 2, 1);
      2:       expect_decode(t, result, 11, 2, 1);
      3:       expect_decode(t, result, 17, 4, 1);
      4:       expect_decode(t, result, 8, 2, 1);
      5:       expect_decode(t, result, 32, 8, 1);
      6:       expect_decode(t, result, 8, 2, 1);
      default: expect_decode(t, result, 12, 3, 1);
    endcase
  endfunction

  // Every tile meets every case, because a fault may sit in one tile only.
  task automatic cut_short_cases();
    for (int k = 0; k < CUT_CASES; k++)
      for (int t = 0; t < TILES; t++)
        load_cut_case(t, (t + k) % CUT_CASES);
    rd_send_pct = 25;
    wait_quiet(8000, "blocks cut short");
    check_counters("after blocks cut short");
  endtask

  // Beats that open with format 0 right after the padding of a flushed beat.
  // A last beat of padding alone is skipped without an error, and format 0 at
  // the start of a beat not marked last counts one error.
  localparam int SKIP_ROUNDS = 4;

  function automatic void load_skip_case(int t);
    vbc_stream        stream;
    vbc_decode_result result;
    stream = new();
    for (int k = 0; k < SKIP_ROUNDS; k++) begin
      append_flat(stream, 1, 0);
      stream.append_block(vbc_blocks::scene_block(), 1'b1);
      stream.flush();
      stream.push_beat('0, 1'b1);

      // blocks ending at offset 254 of a last beat
      for (int i = 0; i < 14; i++)
        stream.append_block(vbc_blocks::block_with_widths(1'b0, i < 9, 0, 0), 1'b0);
      if (stream.offset != 254)
        report_error($sformatf("skip stream offset %0d, expected 254", stream.offset));
      stream.flush();
      stream.push_beat('0, 1'b1);

      append_flat(stream, 0, 1);
      stream.flush();
      fill_bits(stream, 17, 0);
      fill_bits(stream, 256 - 17, 1);
    end
    append_closing_block(stream);
    result = load_dec_stream(t, stream);
    expect_decode(t, result, 4 * (17 * SKIP_ROUNDS + 1), 17 * SKIP_ROUNDS + 1, SKIP_ROUNDS);
  endfunction

  task automatic skip_cases();
    rd_send_pct = 100;
    for (int t = 0; t < TILES; t++)
      load_skip_case(t);
    wait_quiet(4000, "format 0 after a flush");
    check_counters("after format 0 after a flush");
  endtask

  // Streams of six blocks that end two bits before the end of their last
  // beat, with those two bits set. The decoder must skip them without a
  // pause, one block every 4 cycles.
  localparam int FLUSH_STREAMS = 16;

  task automatic flush_rate_case();
    int blocks;
    rd_send_pct = 100;
    for (int t = 0; t < TILES; t++) begin
      vbc_stream stream;
      stream = new();
      for (int k = 0; k < FLUSH_STREAMS; k++) begin
        stream.append_block(vbc_blocks::block_with_widths(1'b0, 5, 0, 0), 1'b0);
        append_flat(stream, 1, 4);
        if (stream.offset != 254)
          report_error($sformatf("flush rate stream offset %0d, expected 254", stream.offset));
        stream.append_bits(3, 2);
        stream.lasts[stream.beats.size() - 1] = 1'b1;
      end
      void'(load_dec_stream(t, stream));
    end

    blocks = 6 * FLUSH_STREAMS;
    for (int t = 0; t < TILES; t++)
      dec_done[t].delete();
    wait_quiet(4000, "flush rate");
    for (int t = 0; t < TILES; t++) begin
      longint span;
      if (dec_done[t].size() != blocks) begin
        report_error($sformatf("tile %0d: %0d blocks in the flush rate case, expected %0d", t, dec_done[t].size(),
                               blocks));
        continue;
      end
      span = dec_done[t][blocks-1] - dec_done[t][0];
      $display("INFO tile %0d: %0d flushed blocks in %0d cycles", t, blocks - 1, span);
      if (span > 4 * (blocks - 1))
        report_error($sformatf("tile %0d: %0d flushed blocks took %0d cycles, expected %0d", t, blocks - 1, span,
                               4 * (blocks - 1)));
    end
  endtask

  task automatic test_dec_errors();
    vbc_stream        stream;
    vbc_decode_result result;
    code_t            code;
    int               length, fmt;

    // tile 0: width code out of range in a beat not marked last
    stream = new();
    stream.append_block(vbc_blocks::block_with_widths(1'b0, 2, 1, 3), 1'b0);
    stream.append_bits(1, 2);
    stream.append_bits(25, 5);
    stream.append_bits(3, 5);
    stream.append_bits(4, 5);
    fill_bits(stream, 256 - stream.offset, 1);
    stream.push_beat(rng_row(), 1'b0);
    stream.push_beat(rng_row(), 1'b1);
    stream.append_block(vbc_blocks::scene_block(), 1'b1);
    stream.append_block(vbc_blocks::scene_block(), 1'b0);
    stream.flush();
    result = load_dec_stream(0, stream);
    expect_decode(0, result, 12, 3, 1);

    // tile 1: width code out of range in a beat marked last
    stream = new();
    stream.append_block(vbc_blocks::block_with_widths(1'b1, 1, 0, 4), 1'b1);
    stream.append_bits(2, 2);
    stream.append_bits(0, 10);
    stream.append_bits(25, 5);
    fill_bits(stream, 20, 1);
    stream.flush();
    stream.append_block(vbc_blocks::scene_block(), 1'b1);
    stream.flush();
    result = load_dec_stream(1, stream);
    expect_decode(1, result, 8, 2, 1);

    // tile 2: end-of-data code in a beat not marked last
    stream = new();
    stream.append_block(vbc_blocks::block_with_widths(1'b0, 0, 0, 0), 1'b0);
    fill_bits(stream, 256 - stream.offset, 0);
    stream.append_block(vbc_blocks::scene_block(), 1'b1);
    stream.append_block(vbc_blocks::scene_block(), 1'b1);
    stream.flush();
    result = load_dec_stream(2, stream);
    expect_decode(2, result, 12, 3, 1);

    // tile 3: block cut short by a beat marked last, two rows inside
    stream = new();
    stream.append_block(vbc_blocks::block_with_widths(1'b0, 0, 0, 0), 1'b0);
    vbc_codec::encode(vbc_blocks::block_with_widths(1'b0, 4, 2, 4), 1'b0, code, length, fmt);
    stream.append_code(code, 256 - stream.offset);
    stream.lasts[0] = 1'b1;
    stream.append_block(vbc_blocks::scene_block(), 1'b1);
    stream.flush();
    result = load_dec_stream(3, stream);
    expect_decode(3, result, 10, 2, 1);

    // tile 4: two and three small blocks in one beat marked last
    stream = new();
    repeat (2) begin
      stream.append_block(vbc_blocks::block_with_widths(1'b0, 0, 0, 0), 1'b0);
      stream.append_block(vbc_blocks::block_with_widths(1'b0, 0, 0, 0), 1'b0);
      stream.flush();
    end
    stream.append_block(vbc_blocks::block_with_widths(1'b1, 0, 0, 0), 1'b1);
    stream.append_block(vbc_blocks::block_with_widths(1'b0, 0, 0, 0), 1'b0);
    stream.flush();
    result = load_dec_stream(4, stream);
    expect_decode(4, result, 24, 6, 0);

    // tile 5: one and two bits left in a beat marked last, set to ones
    stream = new();
    for (int i = 0; i < 15; i++)
      stream.append_block(vbc_blocks::block_with_widths(1'b0, i < 4, 0, 0), 1'b0);
    stream.flush();
    stream.beats[4][255] = 1'b1;
    for (int i = 0; i < 14; i++)
      stream.append_block(vbc_blocks::block_with_widths(1'b0, i < 9, 0, 0), 1'b0);
    stream.flush();
    stream.beats[9][255:254] = 2'b11;
    stream.append_block(vbc_blocks::block_with_widths(1'b1, 0, 0, 0), 1'b1);
    stream.flush();
    if (stream.lasts.size() != 11 || !stream.lasts[4] || !stream.lasts[9])
      report_error("tile 5 stream is not laid out as intended");
    result = load_dec_stream(5, stream);
    expect_decode(5, result, 120, 30, 0);

    // tile 6: raw block cut short across a beat boundary, then a width error
    // in a header that spans two beats
    stream = new();
    stream.append_block(vbc_blocks::block_with_widths(1'b0, 0, 0, 0), 1'b0);
    stream.append_block(vbc_blocks::block_with_widths(1'b1, 0, 0, 0), 1'b1);
    vbc_codec::encode(vbc_blocks::raw_block(), 1'b1, code, length, fmt);
    stream.append_code(code, 512 - stream.offset);
    stream.lasts[1] = 1'b1;
    stream.append_block(vbc_blocks::block_with_widths(1'b0, 0, 0, 0), 1'b0);
    stream.append_block(vbc_blocks::block_with_widths(1'b1, 1, 0, 0), 1'b1);
    stream.append_block(vbc_blocks::block_with_widths(1'b1, 1, 0, 0), 1'b1);
    stream.append_block(vbc_blocks::block_with_widths(1'b1, 0, 0, 0), 1'b1);
    if (stream.offset != 250)
      report_error($sformatf("tile 6 stream offset %0d, expected 250", stream.offset));
    stream.append_bits(1, 2);
    stream.append_bits(5, 5);
    stream.append_bits(20, 5);
    stream.append_bits(3, 5);
    fill_bits(stream, 256 - stream.offset, 1);
    stream.push_beat(rng_row(), 1'b1);
    stream.append_block(vbc_blocks::scene_block(), 1'b1);
    stream.flush();
    result = load_dec_stream(6, stream);
    expect_decode(6, result, 8 + 1 + 16 + 4, 7, 2);

    // tile 7: valid streams with extreme plane gradients and every format
    stream = new();
    for (int i = 0; i < 12; i++) begin
      block_t blk;
      blk = vbc_blocks::block_with_widths(1'b1, 0, 0, 0);
      if (i % 3 == 0) begin
        for (int s = 0; s < 16; s++)
          blk[64*s +: 24] = 24'(rng());
        blk[0 +: 24]    = (i % 2) ? 24'hFF_FFFF : 24'h0;
        blk[192 +: 24]  = (i % 2) ? 24'h0 : 24'hFF_FFFF;
        blk[768 +: 24]  = (i % 2) ? 24'h0 : 24'hFF_FFFF;
      end else begin
        blk = vbc_blocks::make_block(KIND_RANDOM, 1'b1);
      end
      stream.append_block(blk, i % 2 == 0);
      if (rng_percent(30))
        stream.flush();
    end
    stream.flush();
    result = load_dec_stream(7, stream);
    expect_decode(7, result, 48, 12, 0);

    rd_send_pct = 70;
    wait_quiet(4000, "decoder errors");
    check_counters("after decoder errors");

    cut_short_cases();
    flush_rate_case();
    skip_cases();

    // the same cases again at full rate, back to back
    rd_send_pct = 100;
    for (int t = 0; t < TILES; t++)
      load_dec(t, KIND_RANDOM, 20, 1, 6, 50);
    wait_quiet(4000, "decoder after errors");
    check_counters("after decoder recovery");
  endtask

  // ---------------------------------------------------------------------------
  // Test: mixed block sizes
  // ---------------------------------------------------------------------------

  task automatic test_mixed();
    int     half_tiles [3] = '{0, 3, 6};
    longint rows_start [3];
    longint written_start [3];

    // alternating compressed and raw blocks
    full_rate();
    for (int t = 0; t < TILES; t++) begin
      vbc_stream stream;
      stream = new();
      for (int i = 0; i < 12; i++) begin
        enc_source[t].push_back(i % 2 ? vbc_blocks::raw_block() : vbc_blocks::scene_block());
        stream.append_block(i % 2 ? vbc_blocks::raw_block() : vbc_blocks::scene_block(), 1'b1);
      end
      stream.flush();
      void'(load_dec_stream(t, stream));
    end
    wait_quiet(4000, "alternating blocks");

    // 2:1 blocks back to back, one block every 4 cycles per tile
    foreach (half_tiles[i]) begin
      load_enc(half_tiles[i], KIND_HALF, 30);
      load_dec(half_tiles[i] + 1, KIND_HALF, 30, 30, 30, 100);
    end
    wait_cycles(32);
    foreach (half_tiles[i]) begin
      rows_start[i]  = rows_accepted[half_tiles[i]];
      written_start[i] = dec_rows_written[half_tiles[i] + 1];
    end
    wait_cycles(48);
    foreach (half_tiles[i]) begin
      if (rows_accepted[half_tiles[i]] - rows_start[i] < 47)
        report_error($sformatf("tile %0d: %0d rows of 2:1 blocks in 48 cycles", half_tiles[i],
                               rows_accepted[half_tiles[i]] - rows_start[i]));
      $display("INFO tile %0d decoded %0d rows of 2:1 blocks in 48 cycles", half_tiles[i] + 1,
               dec_rows_written[half_tiles[i] + 1] - written_start[i]);
    end
    wait_quiet(4000, "2:1 blocks");

    // random sizes with random flow control
    random_rates();
    random_traffic(40);
    wait_cycles(300);
    full_rate();
    wait_quiet(6000, "random sizes");
    check_counters("after mixed traffic");
  endtask

  // ---------------------------------------------------------------------------
  // Test: streams on an idle decoder
  // ---------------------------------------------------------------------------

  localparam int CREDIT_LOOP     = 10;
  localparam int IDLE_CYCLES     = 30;
  localparam int LOOP_WAIT       = 200;
  localparam int LINK_COUNT_LAG  = 4;
  localparam int ERROR_COUNT_LAG = 12;
  localparam int LEAD_FIRST      = -16;
  localparam int LEAD_LAST       = 8;

  function automatic void clear_stamps(int t);
    rd_sent_cycles[t].delete();
  endfunction

  // A last beat of padding alone on an idle tile, sent in the given half.
  // The beat is at the port in the cycle of its falling edge, so its credit
  // is due CREDIT_LOOP falling edges later.
  task automatic padding_credit_case(int t, int half);
    vbc_stream stream;
    longint    sent;
    int        waited;

    wait_quiet(1000, "before a lone padding beat");
    wait_cycles(IDLE_CYCLES);
    stream = new();
    stream.push_beat('0, 1'b1);
    rd_forced_half = half;
    void'(load_dec_stream(t, stream));
    @(bench_step);
    rd_forced_half = -1;
    sent = cycle;
    if (l2_rd_valid != 2'(1 << half) || l2_rd_tile[3*half +: 3] != 3'(t)) begin
      report_error($sformatf("tile %0d: padding beat not sent alone in half %0d (valid %02b)", t, half, l2_rd_valid));
      return;
    end

    waited = 0;
    do begin
      @(bench_step);
      waited++;
    end while (!l2_rd_credit[t] && waited < LOOP_WAIT);
    if (!l2_rd_credit[t])
      report_error($sformatf("tile %0d half %0d: no read credit within %0d cycles of a padding beat", t, half,
                             LOOP_WAIT));
    else if (cycle - sent != CREDIT_LOOP)
      report_error($sformatf("tile %0d half %0d: read credit in cycle %0d of a padding beat on an idle tile, expected %0d",
                             t, half, cycle - sent, CREDIT_LOOP));
  endtask

  // Register reads below start on a reg_clk falling edge. The two clocks keep
  // a fixed phase, so the edges repeat every whole number of core cycles and
  // a read started on one of them takes the counters at a fixed offset.
  task automatic plan_reg_edge(int ahead, output longint edge_cycle);
    longint first, period;
    @(negedge reg_clk);
    first = cycle;
    @(negedge reg_clk);
    period     = cycle - first;
    edge_cycle = cycle;
    while (edge_cycle < cycle + ahead)
      edge_cycle += period;
  endtask

  // Read started on the planned edge. The first beat of tile t must have left
  // lead cycles before it.
  task automatic read_on_edge(int t, longint edge_cycle, int lead, bit [7:0] address, output bit [31:0] data);
    do
      @(negedge reg_clk);
    while (cycle < edge_cycle);
    reg_read(address, data);
    if (reg_req_cycle != edge_cycle || rd_sent_cycles[t].size() == 0 || rd_sent_cycles[t][0] != edge_cycle - lead)
      report_error($sformatf("timed read of %02h: request in cycle %0d and beat in cycle %0d, planned %0d and %0d",
                             address, reg_req_cycle, rd_sent_cycles[t].size() ? rd_sent_cycles[t][0] : -1,
                             edge_cycle, edge_cycle - lead));
  endtask

  // A same-tile pair sent lead cycles before a LINK_ERRORS read. Half 0 is a
  // padding beat, so the tile decodes nothing.
  task automatic timed_drop(int t, int lead, output bit seen);
    vbc_stream stream;
    bit [31:0] data;
    longint    edge_cycle;

    wait_quiet(1000, "before a timed same-tile pair");
    plan_reg_edge(IDLE_CYCLES + lead + 2, edge_cycle);
    stream = new();
    stream.push_beat('0, 1'b1);
    clear_stamps(t);
    stamping        = 1;
    rd_send_from[t] = edge_cycle - lead;
    rd_double[t]    = 1;
    void'(load_dec_stream(t, stream));
    read_on_edge(t, edge_cycle, lead, ADDR_LINK_ERRORS, data);
    stamping = 0;

    seen = (data == 32'(link_errors_expected));
    if (!seen && data != 32'(link_errors_expected - 1))
      report_error($sformatf("LINK_ERRORS reads %0d around a timed same-tile pair, expected %0d or %0d", data,
                             link_errors_expected - 1, link_errors_expected));
  endtask

  // LINK_ERRORS counts a drop LINK_COUNT_LAG cycles after its beat, so the
  // smallest lead that a read sees places the read's sample point. A first
  // beat whose error must be counted ERROR_COUNT_LAG cycles after it is then
  // sent the difference earlier than that.
  task automatic find_read_lead(output int lead);
    int first_seen;
    bit seen;

    first_seen = LEAD_LAST + 1;
    for (int l = LEAD_FIRST; l <= LEAD_LAST; l++) begin
      timed_drop((l - LEAD_FIRST) % TILES, l, seen);
      if (seen && first_seen > LEAD_LAST)
        first_seen = l;
      if (!seen && first_seen <= LEAD_LAST)
        report_error($sformatf("LINK_ERRORS read missed a pair sent %0d cycles before it, but saw one sent %0d before",
                               l, first_seen));
    end
    if (first_seen == LEAD_FIRST || first_seen > LEAD_LAST)
      report_error($sformatf("LINK_ERRORS reads saw no drop first within leads %0d to %0d", LEAD_FIRST, LEAD_LAST));
    lead = first_seen;
    $display("INFO a read started on a reg_clk falling edge takes the counters %0d cycles after it",
             LINK_COUNT_LAG - first_seen);
  endtask

  // Rule 2 opens the stream with a beat of zeros that is not last. Rule 3
  // opens it with a header whose width field is out of range, in a beat that
  // is last on even tiles and followed by a last beat on odd ones.
  function automatic vbc_stream first_beat_error_stream(int t, int rule);
    vbc_stream stream;
    int        widths [3];
    int        wrong;

    stream = new();
    if (rule == 2) begin
      stream.push_beat('0, 1'b0);
    end else begin
      wrong         = (t / 2) % 3;
      widths[0]     = rng_range(0, 24);
      widths[1]     = rng_range(0, 16);
      widths[2]     = rng_range(0, 24);
      widths[wrong] = rng_range(wrong == 1 ? 17 : 25, 31);
      stream.append_bits(rng_range(1, 2), 2);
      foreach (widths[i])
        stream.append_bits(widths[i], 5);
      fill_bits(stream, 256 - stream.offset, 1);
      stream.lasts[0] = (t % 2 == 0);
      if (t % 2)
        stream.push_beat(rng_row(), 1'b1);
    end
    append_flat(stream, 1, 0);
    stream.flush();
    return stream;
  endfunction

  task automatic first_beat_error_case(int t, int rule, int lead);
    vbc_decode_result result;
    bit [31:0]        data;
    longint           edge_cycle;

    wait_quiet(1000, "before an error in a first beat");
    plan_reg_edge(IDLE_CYCLES + lead + 2, edge_cycle);
    clear_stamps(t);
    stamping        = 1;
    rd_send_from[t] = edge_cycle - lead;
    result = load_dec_stream(t, first_beat_error_stream(t, rule));
    expect_decode(t, result, 4, 1, 1);
    read_on_edge(t, edge_cycle, lead, ADDR_DEC_ERRORS + 8'(t), data);
    stamping = 0;
    if (data != 32'(dec_errors_expected[t]))
      report_error($sformatf("tile %0d: DEC_ERRORS reads %0d %0d cycles after a first beat with a rule %0d error, expected %0d",
                             t, data, ERROR_COUNT_LAG, rule, dec_errors_expected[t]));
  endtask

  task automatic test_idle_decoder();
    int link_lead;

    full_rate();
    core_reset_pulse(0);
    wait_quiet(400, "reset before the idle decoder cases");

    // padding beats on tiles untouched since the reset
    for (int t = 0; t < TILES; t++)
      padding_credit_case(t, t % 2);

    // errors in the first beat, then padding in the other half
    find_read_lead(link_lead);
    for (int t = 0; t < TILES; t++) begin
      first_beat_error_case(t, 2, link_lead + ERROR_COUNT_LAG - LINK_COUNT_LAG);
      first_beat_error_case(t, 3, link_lead + ERROR_COUNT_LAG - LINK_COUNT_LAG);
      padding_credit_case(t, 1 - t % 2);
    end
    check_counters("after the idle decoder cases");
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin : watchdog
    longint limit_ns;
    limit_ns = 60_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail_now("watchdog expired");
  end

  // ---------------------------------------------------------------------------
  // Start-up reset
  // ---------------------------------------------------------------------------

  // Resets that overlap a transfer or each other run in processes of their
  // own, started by events, and the bench has no fork. Verilator splits a
  // long process into several functions and then loses the synchronisation
  // variable of a fork inside it.
  event core_reset_go;
  event reg_reset_go;
  event sweep_go;
  int   core_reset_offset;
  int   core_reset_low;
  int   sweep_delay;
  bit   sweep_core;
  bit   sweep_reg;
  bit   core_reset_busy = 1'b0;
  bit   reg_reset_busy  = 1'b0;
  bit   sweep_busy      = 1'b0;
  bit   start_up_done   = 1'b0;

  always @(core_reset_go) begin
    core_reset_pulse(core_reset_offset, core_reset_low);
    core_reset_busy = 1'b0;
  end

  always @(reg_reset_go) begin
    reg_reset_pulse();
    reg_reset_busy = 1'b0;
  end

  // Core reset, register reset or both, k core cycles into the next transfer
  always @(sweep_go) begin
    wait (reg_req === 1'b1);
    #(core_period * sweep_delay);
    if (sweep_core) begin
      core_reset_offset = rng_range(-4, 4);
      core_reset_low    = RESET_CYCLES;
      core_reset_busy   = 1'b1;
      -> core_reset_go;
    end
    if (sweep_reg) begin
      reg_reset_busy = 1'b1;
      -> reg_reset_go;
    end
    #0;
    wait (!core_reset_busy && !reg_reset_busy);
    sweep_busy = 1'b0;
  end

  task automatic sweep_reset(int delay, bit core, bit register);
    sweep_delay = delay;
    sweep_core  = core;
    sweep_reg   = register;
    sweep_busy  = 1'b1;
    -> sweep_go;
    #0;
  endtask

  initial begin
    #0.1;
    core_reset_offset = 0;
    core_reset_low    = 20;
    core_reset_busy   = 1'b1;
    reg_reset_busy    = 1'b1;
    -> core_reset_go;
    -> reg_reset_go;
    repeat (3)
      @(posedge core_clk);
    checks_armed = 1;
    wait (!core_reset_busy && !reg_reset_busy);
    start_up_done = 1'b1;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("rd_policy=%s", rd_policy));
    rng_seed(seed);

    // idle inputs
    core_rst_n    = 1'b1;
    reg_rst_n     = 1'b1;
    scan_en       = 1'b0;
    scan_in       = 8'h00;
    bank_rd_valid = 8'h00;
    bank_rd_data  = '0;
    l2_wr_credit  = 1'b0;
    l2_rd_valid   = 2'b00;
    l2_rd_data    = '0;
    l2_rd_tile    = 6'h0;
    l2_rd_last    = 2'b00;
    reg_req       = 1'b0;
    reg_we        = 1'b0;
    reg_addr      = 8'h00;
    reg_wdata     = 32'h0;

    if (rd_policy != "rr" && rd_policy != "random" && rd_policy != "most")
      fail_now($sformatf("unknown L2 read policy %s", rd_policy));
    $display("INFO L2 read policy %s", rd_policy);

    wait (start_up_done);
    wait_quiet(400, "start-up");

    case (test_name)
      "workload": begin
        run_streaming(KIND_STREAM, 1);
        if (!$test$plusargs("stream_only"))
          run_read_back();
      end
      "large":      run_large($test$plusargs("wide"));
      "virus":      run_streaming(KIND_VIRUS, 0);
      "latency":    test_latency();
      "reset_core": test_reset_core();
      "reset_reg":  test_reset_reg();
      "regs":       test_regs();
      "config":     test_config();
      "link": begin
        test_link();
        test_idle_decoder();
      end
      "idle":       test_idle_decoder();
      "dec_errors": test_dec_errors();
      "mixed":      test_mixed();
      default:      fail_now($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(4000, "end of test");
    $display("INFO %0d core resets, %0d L2 write beats, %0d L2 read beats, %0d bank rows read, %0d written",
             core_resets, l2w_halves_received, rd_beats_sent, rows_accepted_total, dec_rows_total);
    if (error_count != 0 || bench_over) begin
      fail_now($sformatf("%0d errors", error_count));
    end else begin
      bench_over = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
