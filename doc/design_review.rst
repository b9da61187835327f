=================
VBC Design Review
=================

1. Findings
===========

The architecture was reviewed before any design work by working concrete
cases through it and recomputing its budgets. Each finding below gives the
failing case, its severity, the fix now in the design or the reason for
none, and the test or run that covers it. Tests named +test=NAME are runs of
the testbench, and the other tests are runs of the testbench or of the flow
that check the case named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every block starting on a beat boundary, a 257-bit block takes
       two beats. Data of 256 bits per block on average (half 200, half 312)
       then needs 1.5 beats per block and gives about 21 samples per cycle.
     - high
     - The blocks of a tile are packed back to back as one bit stream. A
       partial beat is flushed and marked last when no block follows, and
       the decoder skips its padding.
     - +test=workload, 32 samples per cycle each way
   * - R2
     - The partner holds 4 credits for tile 2 and sends two beats for it in
       one L2 beat. The dec link takes one beat per cycle, so a beat and its
       credit are lost, and after four such beats tile 2 deadlocks.
     - high
     - The two halves of a read beat must name different tiles. The top
       delivers half 0, drops half 1, returns its credit itself and counts
       LINK_ERRORS.
     - run sending both read halves to one tile
   * - R3
     - With 2-entry merge FIFOs and a credit loop of 5 to 6 cycles, an east
       tile alone sends a 4-beat block at 2 beats per 5 cycles. Its last beat
       reaches L2 after 19 to 20 cycles.
     - high
     - Spine links and credits cross in one cycle (about 500 um, about
       200 ps at SS). Each merge FIFO holds 4 entries, as deep as the loop of
       at most 4 cycles, and the top's size was re-estimated.
     - +test=latency, raw block from an east-column tile
   * - R4
     - A raw block decided at the width finder enters the output queue while
       the compressed block before it is still in the packer. It reaches L2
       first, and the beats of the two blocks interleave.
     - high
     - Raw blocks pass through the same packer with full-width fields, so
       the order holds by construction.
     - run of alternating raw and compressed blocks, order checked at L2 and
       at the bank
   * - R5
     - The top enters reset one edge after core_rst_n asserts and an east
       tile three edges after, and bank_rd_ready accepts rows in between. At
       release a partner that starts with 4 credits per tile sends a beat to
       a tile still in reset, and the credit never returns.
     - high
     - Every credit is granted by its receiver after its release. Port-open
       holds bank_rd_ready and bank_wr_en low from the asynchronous assertion
       until every tile is out of reset.
     - reset runs: each reset alone in mid-traffic, the partner releasing
       early and late, a transfer in the first cycle after release, on a west
       and an east tile
   * - R6
     - In shift both clocks come from one tester edge. The reg_clk tree is
       about 100 ps and the core_clk tree about 550 ps, so the last reg_clk
       flop changes before the next core_clk flop samples, and one bit is
       lost per shift. The crossing exceptions would hide it.
     - high
     - A lockup latch sits at each change of clock in a chain. The reg_clk
       tree is balanced to the core_clk insertion, both clocks are timed
       together in shift, and the crossing exceptions apply in func only.
     - scan shift simulation on the routed netlist with annotated clock
       arrivals, shift-mode hold at sign-off
   * - R7
     - The sign-off tool's closing notes for ASAP7 report 2.7% top drop with
       one feed point per bump at 1.6 W/mm2 and same-rail bumps 50 um apart.
       Here same-rail bumps are 71 to 100 um apart and the virus is about
       2 W/mm2 over the tiles, against a top share of 1.8%. The tile share
       of 0.6% was three times the reference tile drop.
     - high
     - The shares are 0.4% for the tile and 2.0% for the top at the virus
       power (3.0% at 1.25 times). Each bump is fed as its pad footprint,
       with an M9 strap under every bump column and a dense M8 and M9 mesh.
     - early IR estimate on the floorplan, then IR sign-off at both levels
   * - R8
     - The spine carries about 2,650 signals at its west end. In 70 um, M4
       and M6 hold about 2,000 at 80% use, so over 600 wires would run 300 to
       440 um on M2, the pin-access layer, at about 80 ps per 100 um.
     - medium
     - The spine is widened to about 90 um, which gives a die of about
       640 x 246 um with a 195 um head column.
     - top global route with no overflow, spine layer use read from the
       congestion map
   * - R9
     - In its fourth cycle a 290-bit block completes one beat and leaves
       34 bits for the next. At one beat per cycle out of the packer the next
       block slips a cycle.
     - low
     - The packer window holds three beats, and the output queue takes two
       beats per cycle.
     - run of back-to-back 2:1 blocks, one block per 4 cycles per tile
   * - R10
     - The cell settings are the planned sizes, and synthesis may reach 1.5
       times them, so 52,000 and 24,000 admit 78,000 and 36,000 cells, three
       times the estimates.
     - medium
     - No change. The settings are twice the estimates on purpose, because
       synthesis settings alone move the count by half. The floorplan and
       the planned sizes are re-derived from the first synthesis.
     - first synthesis
   * - R11
     - The top's estimate is below its own units. With 2-entry FIFOs, the
       merge, spine and L2 registers and the counters give about 7,000
       flops, about 15,000 cells with their multiplexers, and deeper FIFOs
       add more.
     - medium
     - The top is planned at about 19,000 cells plus about 5,300 port
       buffers.
     - first synthesis of the top

2. Second Review
================

A second review of the fixed architecture found the cases below. Their fixes
are in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two flat blocks of 81 bits end in one last beat, followed by 94 bits
       of padding. The decoder cannot tell the padding from the header of a
       further block.
     - high
     - Format code 0 is reserved for the end of data, and padding is zero.
       In a last beat the decoder discards the rest when it reads code 0 or
       when fewer than 2 bits remain.
     - decoder padding run, two small blocks in one last beat write exactly
       two blocks
   * - S2
     - A receiver that leaves reset before its sender sends its initial
       credit pulses while the sender's counter is still held in reset, and
       the credits are lost. The L2 links fail the same way in both
       directions.
     - high
     - Every receiver grants its initial credits starting 16 cycles after
       its own release. This exceeds the largest release difference (tiles
       3 cycles after the top, the partner within 4 cycles).
     - reset runs with the partner releasing early and late, then streaming
       at full rate
   * - S3
     - Small blocks in continuous traffic are never flushed while a further
       block follows. Back-to-back 81-bit blocks hold a block's end for 23
       cycles against the limit of 18.
     - high
     - Flush rule (b): at a block's end the packer flushes a partial beat
       that already holds the end of an earlier block when the output queue
       is empty. The worst case is 14 + 4 = 18 cycles.
     - +test=latency with continuous 81-bit blocks
   * - S4
     - A core reset in mid-block can leave the bank and the codec a few rows
       apart, because the bank port has no block-start marker. bank_rd_ready
       and bank_wr_en also fall asynchronously.
     - high
     - The banks share core_rst_n and restart at row 0 of a block after
       reset. Port-open is cleared asynchronously and set 8 cycles after the
       synchronized release, so a bank sees ready and write enables low for
       the whole reset. The bank tolerates the asynchronous fall because it
       is itself in reset at that time.
     - reset after each row of a block
   * - S5
     - With LANES at 16 a block would leave the packer in 3 cycles with no
       next block waiting, so the packer would flush after every block and
       overload the link.
     - medium
     - Each block occupies the packer for exactly four cycles at every lane
       count, and the flush is decided in the fourth. LANES is fixed at 12.
     - run of back-to-back 2:1 blocks, +test=workload

3. Findings in Simulation
=========================

The cases below were found in the testbench runs of the complete design.
Their fixes are in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - In +test=workload the decoders reach 31.92 samples per cycle, because
       about 40 rows in 2,000 cycles wait for beats. Four read credits per
       tile do not cover the read credit loop of 7 cycles when runs of raw
       or large blocks meet queueing on the shared read link.
     - medium
     - A 2-entry skid FIFO of registered beats is placed in front of the
       4-entry beat store, so the extraction shifter keeps its width. The
       tile and the top grant one read credit per entry of both. (T2
       deepens the skid FIFO.)
     - +test=workload at 32.00 samples per cycle, +test=reset_core for the
       initial credits
   * - T2
     - Typical traffic (mean ratio above 4:1) with one block in 40 of 483 to
       995 bits holds the decoders below 32 samples per cycle. A tile in a
       run of the large blocks needs one beat per cycle, and its 6 read
       credits cover only 6 of the 10 cycles of the read credit loop.
     - medium
     - The skid FIFO holds 8 entries, so each tile grants 12 read credits
       (4-entry beat store and 8-entry skid FIFO), and the top grants the L2
       partner 12 per tile. They cover the 10-cycle loop and two beats of
       look-ahead in the walker window, so a tile can take one beat per
       cycle (VBC Compression Unit Specification, section 5.2). The
       extraction shifter keeps its width.
     - the testbench's large-block run, +test=workload, +test=reset_core for
       the initial credits
   * - T3
     - With 12 read credits, the large-block read-back at a mean of 4.27:1
       stayed below 31.995 samples per cycle on 4 of 24 seeds (lowest
       31.924) over 2,000 cycles from cycle 300. That window holds part of
       the start of the read-back, while the eight tiles' empty buffers
       fill from the read link's spare 5%.
     - medium
     - The decoder rates are sustained rates, over 2,000 cycles from cycle
       600 of a read-back of 900 blocks per tile (VBC Compression Unit
       Specification, sections 5.2 and 7.2). The skid FIFO keeps 8
       entries, and every run of seeds 1 to 200 under round-robin, random
       and most-credits-first partners reads at least 31.995. With 10
       entries some runs at 4.27:1 missed, since a deeper buffer fills
       more slowly. The walker reads a beat in the cycle after it reaches
       the store, so the read credit loop stays at 10 cycles.
     - make throughput-sweep, +test=workload, +test=idle

4. Findings in Implementation
=============================

The cases below were found in the clock tree and routing runs of both
levels. The fixes of P1 to P3 keep the design's behaviour cycle for cycle.
Those of P4 to P6 add register stages at the top, with the cycles given in
each row. P7 changes the number of enc credits and merge FIFO entries, and
a lone tile still streams a beat per cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - After the tile's clock tree (tile-cts-2) the row depth minimum and
       maximum missed setup by up to 40 ps through 22 chained majority gates
       from in_data.
     - medium
     - The depths are compared in four 6-bit groups a cycle earlier from the
       bank input, and the next stage merges the group results.
     - Proof of equal registers by induction; all bench runs; tile-cts-3
   * - P2
     - enc_credit arrives 550 ps into the cycle and went through 11 gates of
       credit and space arithmetic in the output queue.
     - medium
     - Both outcomes are formed from registers and enc_credit selects one
       in front of each register.
     - Proof of equal registers by induction; all bench runs; tile-cts-3
   * - P3
     - The plane-fit residual summary is about 25 gates deep and misses by
       16 ps after the tree and 26 ps after routing (tile-final-1).
     - medium
     - Carry chains are mapped to prefix trees in synthesis. The path stays
       open.
     - Open in the tile's sign-off slack
   * - P4
     - After the top's clock tree (top-cts-1) the worst endpoints were a
       clock gate on the read beat registers, enabled by l2_rd_valid
       550 ps into the cycle, and the same-tile check decoded from the
       input ports.
     - high
     - The L2 read link is registered as it arrives and decoded a cycle
       later. The beat registers load in every cycle. A read beat reaches
       its tile one cycle later, and LINK_ERRORS counts one cycle after the
       drop.
     - All bench runs, +test=dec_errors and +test=workload at 32.00
   * - P5
     - Synthesis merged the eight equal reset, plane-enable and port-open
       stages of the spine into one flop each, which then drove every tile
       across the die and missed setup at the far tiles.
     - medium
     - Each tile keeps its own copy of every stage. The configuration gets
       a second stage per tile, and the port-open release is compared one
       cycle earlier for its added stage.
     - All bench runs, +test=reset_core, +test=config
   * - P6
     - enc_credit left the merge from its counter flop and missed setup at
       the far tiles' enc_credit pins (top-cts-1).
     - medium
     - A plain return register per tile carries the credit. The credit loop
       grows to 5 cycles, so the top grants 5 enc credits and each merge
       FIFO holds 5 entries. The tile's credit counter already holds 7.
       (P7 counts the loop again.)
     - All bench runs, +test=workload at 32.00
   * - P7
     - The top's synthesized count was 39,502 cells, buffers and ties aside,
       against the limit of 36,000 (sign-off size check, top-signoff-10),
       with 10,280 flops in the five-entry merge FIFOs.
     - medium
     - The count of P6 had the tile register a returned credit before
       spending it. The tile's queue spends it in the cycle it arrives, so
       the loop is 4 cycles (VBC Compression Unit Specification, section
       6). The top grants 4 enc credits and each merge FIFO holds 4
       entries (commit e531555): 34,518 cells, 13,090 registers.
     - All bench runs, +test=link (a lone tile sends at least 23 L2 beats
       in 24 cycles), top-synth-7
