# VBC: visibility-buffer compression unit

The VBC unit compresses 4 x 4 blocks of 64-bit visibility samples (triangle id,
instance id, depth) on their way from eight tile-memory banks to L2, and restores
them on the way back. It holds eight copies of the hardened codec tile `vbc_tile`
(base finder, depth plane fit, width finder, a 12-lane packer with an alignment
shifter, and the mirror-image decoder) and the top level `vbc` (registered spine,
8-way round-robin merge onto a 512-bit credit-based L2 write link, read-link
distribution, register port on `reg_clk`). It is written in SystemVerilog and
implemented in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's own
Tcl hooks.

The design is **not signed off** as a whole. Its RTL grants 12 read
credits per tile (an 8-entry skid FIFO in front of the decoder's beat
store), and the walker reads each beat in the cycle after it reaches the
store, so a read credit is out for 10 cycles at least (design review
T3). The decoders hold 32.000 samples per cycle as a sustained rate, over
2,000 cycles from cycle 600 of a read-back of large blocks mixed into
typical traffic, at 4.74:1 and at 4.27:1, where the read link is 95%
busy: every run of seeds 1 to 200 under a round-robin, a random and a
most-credits-first read partner reads at least 31.995, the lowest 31.996
(`runs/decoder_throughput.rst`, section 3). This is again the RTL of the
signed-off tile-eco-7 below.

The current flow repairs setup twice after the tile's tree and gives
register groups that still miss setup a later clock within the tile's
skew limit (`runs/tile_signoff.rst`, section 12). With it, the tile
synthesized to 75,364 cells, and its tree stage read -25.48 ps at SS
(tile-route-6, against -112.3 ps on the 14-credit RTL before the change,
tile-cts-6a). It routed with no marker, and the flow's final report reads
-30.10 ps on 135 endpoints with 48 pins over the slew limit and no hold
endpoint (picture `runs/vbc_tile_route6.png`). No run of the current
flow has completed the tile's ECO rounds, the top's ECO round against the
tile's final views, or a sign-off run of either level. `make -j2 signoff`
from a clean clone (top-clean-1, `runs/top_route.rst`, section 21) laid
the top out against the tile's views from its tree (`make
vbc_tile-cts-views`, so that both levels run side by side) and routed it
with no marker; its final stage stopped in the GDS merge on the tile GDS
that those views do not have, which commit d16cb10 mends.

The codec tile of this RTL was signed off with the flow of commit e1d0686. It was
built from its synthesis through both ECO rounds, the threshold-voltage
step and two sizing passes that route only the nets of the cells they
resize (tile-route-4, tile-eco-6, tile-eco-7): its whole run
(tile-signoff-9) reads SIGNOFF PASS with setup +1.3 ps at SS, hold +2.8
ps, clock slew 56.3 ps at TT and static IR 0.235% (`runs/tile_signoff.rst`,
section 10).

The top of the 12-credit RTL synthesized to 34,956 cells, buffers and ties
aside, under the limit of 36,000 (top-synth-8). It was placed, given
its tree and routed (top-route-8, against the views of tile-eco-6, whose
LEF tile-eco-7 shares), and it is not signed off. Without the flow's
repair after global routing, which this OpenROAD version ran at about 800
nets a minute, its final report reads setup -194.6 ps at SS (TNS -15.8
ns, 819 endpoints), 82 hold endpoints, 224 pins over the slew limit and
one M3 marker against a VSS pad (`runs/top_route.rst`, section 19). Its
ECO round (`make vbc-eco`), which would repair them on the extraction, was
started and stopped for lack of time, and no whole sign-off run of the
top exists on either RTL since. A sign-off run of its power, IR and levels checks alone (top-signoff-13p,
`--only levels,power,ir`) passes levels on tile-signoff-9, counts each
tile with its own 29.07 mW (283.21 mW in all at the virus) and reads a
static drop of 1.109% on VDD and 1.019% on VSS, which `make ir-total`
sums with the tile's to 1.651% for the unit at 1.25 times the virus
power (limit 3%); `make ir-maps` drew the four rail maps in `runs/`.
The top's views (`make
vbc-abstract VBC_VARIANT=base`) were written from top-route-8 with
tile-eco-7's views. Open items are in `signoff/pending`. Figures name the
run in `runs/index.rst` and the commit that made them. The top's figures
below that name top-eco-12 or an earlier top run were made with the
6-credit RTL and the views of tile-eco-5.

| Target                          | Limit                  | Measured                         | Run, commit              | State  |
|---------------------------------|------------------------|----------------------------------|--------------------------|--------|
| Tile sign-off                   | SIGNOFF PASS           | this RTL with the current flow: tile-route-6 in progress, no sign-off run. This RTL with the flow of commit e1d0686: SIGNOFF PASS on tile-eco-7: 26 checks pass, among them drc, lvs, routing, slack, electrical, clocks, ir and mutants; tile-eco-6 failed slack, electrical and clock slew (tile-signoff-8) | tile-signoff-9 on tile-eco-7, e1d0686 | open |
| core_clk, tile, routed at SS | 1.0 ns (WNS >= 0) | this RTL with the current flow, tile-route-6: -30.10 ps on 135 endpoints in the flow's final report before its ECO rounds (-25.48 ps after the tree). 14 credits with priming, tile-eco-8b (both ECO rounds, before the Vt step and sizing): -3.84 ps on 1 endpoint (flow's final report). This RTL, tile-eco-7: setup +1.34 ps, hold +2.77 ps (sign-off; the flow's final report reads the same setup). tile-eco-6 before the sizing passes: -9.6 ps on 9 endpoints | signoff slack, tile-signoff-9 (e1d0686); tile-signoff-8 | open |
| Tile routing                    | no DRC marker          | 14 credits with priming: 0 violations after the routing of tile-route-5, tile-eco-8a and tile-eco-8b, no sign-off run. This RTL, tile-eco-7: 0 violations after the second sizing pass's detailed routing; signoff drc and routing pass | tile-signoff-9, e1d0686 | open |
| core_clk, top, after its tree  | 1.0 ns (WNS >= 0)      | top-clean-1 (current RTL and flow, against the tile's tree views): WNS -118.00 ps, hold -24.95 ps after 7,411 hold buffers. top-cts-15 (current RTL, flow's form): WNS -124.6 ps, hold -24.1 ps after 7,378 hold buffers. top-cts-13 (6-credit RTL, sign-off form, SS): WNS -48.6 ps on the output l2_wr_last[0], TNS -0.17 ns, merge path +6.7 ps; 6,767 hold buffers. top-cts-9: WNS -68.6 ps, TNS -0.48 ns, merge path -28.2 ps | top-clean-1, 29b0693; top-cts-15, 9349da3; top-cts-13, 3796afd; top-cts-9, f7a3706 | open |
| core_clk, top, global route    | 1.0 ns (WNS >= 0)      | top-route-7: WNS -41.3 ps, TNS -0.77 ns, 69 endpoints, no hold endpoint, 15 pins over the slew limit, no overflow (flow's report); sign-off form -29.4 ps, TNS -0.34 ns (output l2_wr_last[1], merge path -28.3 ps). top-route-6: WNS -169.6 ps, TNS -27.4 ns, 910 endpoints | top-route-7, 3796afd; top-route-6, f7a3706 | open |
| core_clk, top, routed (flow's final report, flow's SDC) | 1.0 ns (WNS >= 0) | top-clean-1 (current RTL and flow, against the tile's tree views, no ECO round): WNS -175.32 ps, TNS -47.8 ns, 829 endpoints, 132 hold endpoints (worst -160.95 ps), 134 pins over the slew limit. top-route-8 (current RTL, no ECO round, no repair after global routing): WNS -194.6 ps, TNS -15.8 ns, 819 endpoints, 82 hold endpoints, 224 pins over the slew limit. top-eco-12 (6-credit RTL, first ECO round): WNS -23.7 ps, TNS -0.09 ns | flow final report, top-clean-1 (29b0693), top-route-8 (9349da3); top-eco-12 (b476806) | open |
| core_clk, top, routed at SS/FF | 1.0 ns (WNS >= 0)      | top-eco-12: setup -23.7 ps at SS (66 endpoints, TNS -0.32 ns; beat register to decoder data registers, bank inputs of tiles 0 and 4); hold -4.6 ps at FF on 2 endpoints in func and shift. top-eco-10 (five-entry FIFOs): setup -90.3 ps, hold passes | signoff slack, top-signoff-12 (b476806); top-signoff-10 (7cd1cd4) | open |
| Top routing                     | no DRC marker, no open | top-clean-1 (current flow, before its ECO round): 0 violations after detailed routing. top-route-8: 1 M3 spacing marker between net46597 and a VSS pad after 64 router passes; top-eco-12 (6-credit RTL): 0 violations, signoff drc, lvs, routing and structure pass | top-clean-1 (29b0693); top-route-8 (9349da3); top-signoff-12, b476806 | open |
| Top cells (synthesized)         | 36,000 (1.5 x 24,000)  | 34,956 on this RTL, buffers and ties aside; 34,394 with 14 read credits and priming (37,152 in all), 34,518 with 6, 39,502 with 5-entry merge FIFOs on top-route-6 (f7a3706) | top-synth-8, 187c644; signoff size, top-size-9, 8ac587d; top-synth-7, e531555 | met |
| Tile cells (synthesized)        | 78,000 (1.5 x 52,000)  | 75,364 in all on this RTL, before buffers and ties are set aside (tile-route-4, and again tile-route-6); 71,066 aside with 14 read credits and priming (77,383 in all), 70,615 in all with 6 | tile-route-6, e9c5361; signoff size, tile-size-2, 8ac587d; tile-route-4, b19285d | met    |
| Tile utilization                | 52%                    | 51.9% at the floorplan (core 172.80 x 124.20 um; 175.50 x 125.82 um with 14 credits) | tile-route-4, b19285d; tile-route-5, 43a5f51 | met    |
| Tile aspect                     | 1.4:1                  | 1.39                             | tile-cts-3, 62291d5      | met    |
| Scan chains (tile)              | 8                      | 8 of 1,432 to 1,433 flops; shift simulation passes (2,347 cycles, 0 problems) | scan_shift.py on tile-eco-5, f5560e9 | met |
| Scan chains (unit)              | 8, each a top segment and chain k of every tile | 8 chains of 13,090 to 13,099 flops; shift simulation passes (14,013 cycles, 0 problems) | scan_shift.py on top-eco-12 (top-signoff-12 netlist) and tile-eco-5, b476806 | met |
| Tile layout targets (final)     | utilization, pin sides, layers, chains | 19 of 19 met, 56.5% placed | check_floorplan.tcl on tile-final-1 | met |
| No unknown control output after reset | none unknown     | tile: 0 of 256 samples (8 control outputs); top: 0 of 307 samples (6 control outputs, 256 cycles) | reset_four_state.py on tile-eco-5 (f5560e9) and on top-eco-12 with tile-eco-5 (b476806) | met |
| Encoder throughput              | 32 samples per cycle   | 32.00 in the workload's streaming; 32.000 in every run of the large-block read-back (4.74:1 and 4.27:1, seeds 1 to 200, three partner policies) | bench +test=workload and make throughput-sweep (sweep-8, sweep-9), e9c5361 | met |
| Decoder throughput              | 32 samples per cycle (at least 31.995 over 2,000 cycles) | sustained rate of the large-block read-back, over 2,000 cycles from cycle 600 of 900 blocks per tile: at least 31.995 in 1,200 of 1,200 runs (4.74:1 and 4.27:1, seeds 1 to 200, round-robin, random and most-credits-first partners), 32.000 in all but three, lowest 31.996 (4.27:1, round-robin seed 56); 32.00 in every 100-cycle window from cycle 700 of a read-back | make throughput-sweep (sweep-8) and seeds 25 to 200 (sweep-9), bench +test=workload (top-bench-10), e9c5361 | met |
| Encode latency                  | 18 cycles              | 15                               | bench +test=latency, 45ec30d | met |
| Coverage (lines, branches)      | 90%                    | top: 100% of 1,135 lines, 100% of 383 branches; tile: 100%, 100% (45ec30d) | signoff --only coverage, top-bench-10 (e9c5361); 45ec30d (tile) | met |
| Mutants                         | 26 of 30, 14 of 20     | top draw 30 of 30, 18 of 20 (4-entry merge FIFOs); tile draw 27 of 30, 18 of 20 (45ec30d) | signoff mutants, top-bench-10 (e9c5361) | met |
| Clock insertion at SS           | 595 ps                 | 751.7 ps at the latest register (595.5 ps at TT, 519.3 ps at FF): tile registers 585.5 to 661.2 ps, top registers 558.1 to 751.7 ps; the top's registers are balanced to the tile pins plus 235 ps, while the tile views carry 147 to 209 ps | flat_timing.tcl on top-eco-12 and tile-eco-5, b476806 | open |
| Skew over the unit, in a tile   | 100 ps, 80 ps          | unit 193.5 ps at SS (139.0 at TT, 120.4 at FF), with the early tap about 100 ps before the rest by design; within a tile at most 45.7 ps | flat_timing.tcl on top-eco-12 and tile-eco-5, b476806 | open |
| SLVT share                      | at most 25% of cells   | tile 14.93%, top 3.18%, unit 13.72% of 685,247 | vt_share.py on top-eco-12 and tile-eco-5, b476806 | met |
| Static IR at the virus power    | tile 0.4%, top 2.0% (3% for the unit at 1.25 x) | tile-eco-7: VDD 0.211%, VSS 0.235%; top-route-8 with the tiles' power (283.21 mW): VDD 1.109%, VSS 1.019%; unit at 1.25 x: VDD 1.651%, VSS 1.567%. Maps: `runs/ir_vbc_VDD.png`, `ir_vbc_VSS.png`, `ir_vbc_tile_VDD.png`, `ir_vbc_tile_VSS.png` (written by `make ir-maps`, summary `runs/ir_maps.txt`) | signoff ir, tile-signoff-9 and top-signoff-13p (--only levels,power,ir); ir_total.py, 9349da3 | met |
| Virus to workload power         | at least 1.3           | 1.120 (virus 432.83 mW, workload 386.33 mW, 99.98% of registers annotated; 1.120 on top-route-6 too) | power_ratio.py on top-eco-10 and tile-eco-5, 5d0dbc7 | open |
| Tile slew at SS                 | 0.32 ns                | 14 credits with priming, tile-eco-8b: 20 pins over in the flow's final report, before the sizing passes. This RTL, tile-eco-7: no pin over (the 4 pins of tile-eco-6 at up to 0.337 ns are driven by a BUFx24) | signoff electrical, tile-signoff-9 (e1d0686); tile-signoff-8 | open |
| Top slew at SS                  | 0.32 ns                | top-eco-12: 1 pin over (_52639_/Y at 0.3206 ns), no capacitance miss; top-eco-10: 4 pins over; top-route-7: 17 | signoff electrical, top-signoff-12 (b476806), top-signoff-10, top-signoff-11 | open |
| Port-register skew, clock slew (top) | 50 ps, 60 ps at TT | top-eco-12: port skew passes, clock slew 66.0 ps at TT on 4 of 13,091 pins (u_read_dist.dec_valid[5]); top-eco-10: port skew 30.9 ps, clock slew 63.4 ps on 1 pin | signoff clocks, top-signoff-12 (b476806), top-signoff-10 | open |
| Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) | each level | tile: written by `make vbc_tile-abstract` from tile-eco-7 (variant eco3) beside the flow's netlist, SDC, SPEF and GDS; top: `make vbc-abstract VBC_VARIANT=base` wrote its LEF and three Liberty views from top-route-8, which is not the ECO variant that the Makefile hands off | Makefile, 9349da3 | open |

## Test

CI calls this command from a clean checkout:

    $ make ci

It builds in `build/ci` and runs two branches side by side. One runs
`signoff run --only lock,design,bench,mutants,coverage` on the top and lock,
design and coverage on the tile. The other takes the tile's flow through
global placement with its design checks (unconstrained endpoints,
constraints that match nothing, macros, supplies) and the floorplan and scan
target check (`scripts/check_floorplan.tcl`, with a wrong setting that must
fail), then through placement repair to write the tile's timing views, which
the top's synthesis reads, and ends with `signoff run --early` on the tile's
placed database and the top's netlist. Beside them, `make signoff-order`
and its `-bad` twin check that `make signoff` starts the top's sign-off
run only after the tile's has ended. `.ci/run` from a clean clone of
commit 2e09c54 with an empty HOME ran to its end in 31.8 minutes at the
lowest scheduling priority beside the tile's detailed routing, every
sign-off run in it passing its checks; from 1bcdeb1 it passed in 20.4
minutes with nothing else running. From commit 1858160 it passed in 39.8
minutes at a lowered priority beside the tile's ECO routing, and from
680c8af in 44.9 minutes at the lowest priority beside the detailed routing
of the tile and the global routing of the top. From d55741d, which adds
the order check, it passed in 59.8 minutes at the lowest priority with
nothing else running. The workload
run is now four times longer, and the top's mutants took 377 s of that run.

## Build

| Command                              | Result                                            |
|--------------------------------------|---------------------------------------------------|
| `make vbc_tile-synth` ... `-final`   | tile stages: synth, floorplan, gplace, place, repair, cts, route, final |
| `make vbc_tile-eco1`, `vbc_tile-eco2` | two rounds of slew, setup and hold repair on the routed tile, each against the extraction before it and routed again, in the flow variants eco1 and eco2 |
| `make vbc_tile-eco`                  | threshold-voltage swaps on eco2's routed tile against its extraction, then a sizing pass that routes only the nets of resized cells, in the flow variant eco |
| `make vbc_tile-eco3`                 | a second sizing pass against eco's extraction, with wider margins, in the flow variant eco3 (the tile's hand-off) |
| `make vbc_tile-abstract`             | tile LEF and one Liberty view a corner, from the tile after its ECO (`TILE_ABSTRACT_SOURCE` and `TILE_VIEW_VARIANT` pick another source) |
| `make vbc_tile-cts-views`            | tile LEF and timing views from the tile's built tree, without a GDS, in `build/vbc_tile/views/cts` |
| `make vbc-synth` ... `-final`        | top level stages, with the tile as a macro, laid out against the tile's views from its tree (`VBC_LAYOUT_TILE_VIEWS`), so that the top runs beside the tile's routing and ECO (`make -j2 signoff`) |
| `make vbc-eco`                       | one round on the routed top against its extraction and the tile's final views: clock trim, slew, setup and hold repair, every net routed again (and the cells at any marker the router leaves moved and their nets routed again), in the flow variant eco (the hand-off) |
| `make vbc-abstract`                  | top LEF and one Liberty view a corner, from the top after its ECO (the flow variant eco, or `VBC_VARIANT`), each corner with the tile's view of that corner |
| `make signoff`                       | checks the memory that the top's ECO round needs (below), then takes both levels to GDS and writes both levels' views, runs the sign-off command on the tile and, once that run has ended, on the top, each to its verdict, and then the project checks below, which read those runs' folders; fails if any of them failed |
| `make signoff-order`                 | the order check of `make signoff`: the call that runs both sign-off runs, with the layout targets marked done and a stand-in for the sign-off command, must start the top's run after the tile's has ended, whether the tile's passes or fails (`scripts/signoff_order.py`) |
| `make flat-timing`, `vt-share`, `ir-total`, `power-ratio` | the project's cross-level checks (`scripts/sta.mk`) |
| `make reset-four-state-tile`, `-top`, `scan-shift-tile`, `-top` | gate-level reset and scan shift simulations (`scripts/sim.mk`) |
| `make throughput-sweep`              | the bench's large-block read-back over seeds 1 to 24 at 4.74:1 and 4.27:1 with three read partners; fails on any run below 31.995 samples per cycle over 2,000 cycles from cycle 600 |
| `make count-tile`                    | cells per tile module                             |
| `make ci`                            | the CI run above                                  |

Every check target has a `-bad` twin that feeds it a wrong input and passes
only when the check fails. Stages rerun when the content of their inputs
changes. `build/` may be a link to a scratch folder.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off, and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout's Python
module (`$PYTHON_EXE`) for the layout picture, GNU make, Tcl and Python 3.
The top's ECO rounds need 60 GB of memory and swap together, since the
router's stubborn-tiles pass peaked at 53 GB (top-eco-10); each round
checks this first (`VBC_ECO_MEMORY_GB`), and `make signoff` checks it
before any layout. On a 48 GB machine a swap file makes up the rest, and
nothing else may run beside that routing but the tile's sign-off run,
which `make -j2 signoff` may start beside it.
`make -j2 signoff` runs the top's layout beside the tile's routing and ECO
passes; the top's settings, its synthesis and its bump file wait for the
tile's views from its tree, from which the top's outline is derived. The top's detailed routing (45.9 GB on top-route-8) can then meet
the tile's (about 28 GB), so such a run needs about 80 GB of memory and
swap, and `VBC_THREADS=7` keeps the two levels within 15 cores.

## Documents

The specification, the interface and the design-review table are in `doc/`.
Run records and the run table are in `runs/`.

## RTL status

The RTL is frozen at commit 88cea38, whose change only packs the credit
counter arrays so that synthesis keeps their registers under their own
names. The changes before it came from the top's placed timing and are
recorded in the design review (P4 to P6). A later change needs an entry in
the design review. Two changes have come since: commit e531555 gives each
merge FIFO 4 entries and the top 4 enc credits per tile (design review P7),
from the sign-off size check (39,502 cells against 36,000), and commit
b19285d gives the decoder's skid FIFO 8 entries, so that each tile grants
12 read credits (design review T2), from the large-block read-back that the
workload run now makes. Commit 8ac587d then gave it 10 entries (14 read
credits) and primed a stream that started on an idle decoder, which held a
read credit for up to 74 cycles and counted decoder errors late. Commit
4d82a40 takes the priming out, and commit e9c5361 returns the skid FIFO to
8 entries, since 12 credits hold the sustained rate on every seed where 14
did not (design review T3). The RTL is therefore that of commit b19285d
again.

## Known weaknesses

- The tile's useful skew keeps its register clocks within 70 ps of the
  earliest on the tree stage's wire estimate. The extraction of
  tile-route-6 read them 75.6 ps apart, delay chains included, against
  the 80 ps limit. Flat timing has not measured this layout.

- The bench ends with exit status 0 after BENCH FAIL as well as after
  BENCH PASS. `scripts/throughput_sweep.py` reads the log's lines, not the
  status, and a caller that trusts the status alone would miss a failure.
- At 4.27:1 the sustained decoder rate has little margin: three of 600
  runs (round-robin seeds 56, 63 and 154) lose one or two rows between
  cycles 600 and 700 of the read-back, and a third lost row would take a
  run below 31.995.
- The workload run's 4.27:1 read-back sends the blocks of `+test=large
  +wide` with the same seed, but not cycle for cycle, since the read
  partner's random choices follow the 4.74:1 pass.

- In the tile's own draw five mutants survive (27 of 30 and 18 of 20 are
  caught), and each is equivalent in specified behaviour: the decoder FIFO's
  credit release timer bit 2 inverted (the timer still reaches the grant
  and stop counts on the same steps), one alignment shifter bit that only a
  chunk bit of 336 or more reaches (no valid block sets it), bit 4 of the
  output queue's space reset value (space never exceeds 12), and two loads
  of `summary_valid` stuck at 1 (the summary registers hold the same value
  at every use).
- The check that each continuous run of long blocks flushes once assumes
  the packer's input never runs empty while the bank is never empty. Flush
  timing is checked through latency, padding and that count, not cycle by
  cycle.
- Two control mutants of the top's draw with the 4-entry merge FIFOs
  (top-bench-7) survive, and each is equivalent in specified behaviour: the
  register block's command capture enable stuck at 1 (a capture outside an
  access is never read) and the width finder's `summary_valid` stuck at 1
  as the condition of its load (the summary registers hold the same value).
  The draw before (commit 18fa262) had a third, the merge's `credit_start`
  guard stuck at 0 (the owed count is always 0 when it pulses).
- The tile closes setup by 1.3 ps and hold by 2.8 ps (tile-signoff-9),
  against the 4 to 6 ps that flat timing has read worse inside a block
  than alone. The ECO rounds repair against the parasitics of the route
  before them and then route every net again, which gave back about 35
  ps of each round's repair on tile-eco-6; the sizing passes that closed
  it keep every other wire. The first sizing pass of tile-eco-7 ran the
  script of the work tree before commit 43b9163, which differs from the
  committed one only in its count line. Hold at the top against these
  views has not been timed flat.
- The top (top-route-8) was placed, given its tree and routed against
  the views of tile-eco-6, and its views were written with tile-eco-7's.
  The two tiles' LEFs are the same file, every data arc of their Liberty
  views agrees within 1.8 ps and the scan_en setup arcs differ by up to
  66 ps; the top's merged GDS still holds tile-eco-6, so the top's GDS
  must be merged again (the flow's GDS step) before its drc and lvs.
- The placement of the top's L2 write data and last registers is left to
  the placer, which draws them toward the merge, and the merge FIFOs toward
  the tiles that write them; on top-route-7 the output l2_wr_last[1] missed
  its budget by 29.4 ps at global route. The tile number and valid
  registers are moved beside their ports with their hold multiplexers. A
  placement region that held the merge at the spine's west end made timing
  worse (top-place-5), and a stronger timing weight changed nothing
  (top-place-6).
- The tree is balanced on estimated wires, and on top-route-7's extraction
  the head column's tree came about 100 ps earlier than the early tap of
  the arbiter's state, against 100 ps later in the estimate, so the merge
  path read -114.0 ps after routing and the port-register skew 82.4 ps.
  The first ECO round's clock trim corrects this: on top-eco-12 the merge
  path is no longer among the worst and the port-register skew passes.
- On top-eco-12 the top's registers were balanced to the tile pins plus
  a fixed 235 ps, while the tile views carried 147 to 209 ps from the pin
  to the registers, and flat timing read the tile registers 125 to 175 ps
  after their pins. The top's registers stood 60 to 90 ps after the
  tiles' at SS, which the unit skew (193.5 ps), the insertion (751.7 ps)
  and the bank inputs of the earliest tiles carried. The tree stage now
  reads the mean insertion that the tile's abstract step measures on the
  same database as the views (commit 187c644); top-route-8 was made with
  it, and its flat timing has not been run.
- The top of the current RTL has had no ECO round: its round was
  stopped in its routing for lack of time, and its figures are those of
  the routed base (top-route-8) without the flow's repair after global
  routing, which the top skips since that repair ran at about 800 nets
  a minute (top-route-8a).
- The worst setup path of top-eco-12 (-23.7 ps) runs from the beat
  register u_read_dist.beat_data[0][408] through six BUFx2 and BUFx3
  placement buffers at 120 to 255 ps of slew; the round's session timed it
  on top-route-7's wires, where it was not critical.
- The register u_merge.l2_wr_last[0] stands about 370 ps of buffered wire
  from its port: the placement step that moves output registers beside
  their ports (VBC_OUTPUT_REGISTER_PORTS) lists only l2_wr_tile and
  l2_wr_valid.
- power-ratio was not run on top-eco-12; its figure (1.120) is from
  top-eco-10.
- The flow's repair after global routing has no guard for the early
  tap's registers, which the tree stage keeps from its repair: on
  top-route-7 it put hold buffers on 6 of their 17 output nets (two in a
  row behind head flag 5). The ECO round takes out every route-stage hold
  buffer within four buffers of those outputs and keeps the output nets
  from its own hold repair (commit 5fec662); the guard belongs in the
  route stage, whose change reruns the top from global routing.
- The virus to workload power ratio is 1.120 against 1.3. Clock and
  sequential internal power (about 165 mW) are the same in both runs, and
  the logic behind the compressed stream toggles only 1.1 to 1.3 times as
  much under the virus (runs/power_ratio.rst). Neither a harder virus nor
  clock gating of held registers has been tried.
- The top's clock wire figures (M6 and M7 resistance 1.8 and 1.2 times the
  platform's, capacitance 0.9 times) were fitted to one routed top
  (top-route-3). On top-route-6 they read the head column's feed about 60 ps
  slow and the H-tree's west branch 17 ps fast, so the tree is balanced on
  a wrong picture and the ECO trims it against the extraction afterwards.
- The ECO's new nets have no extraction in its session. Since commit
  85e51e2 each gets a pi model and per-load Elmore delays from its pins'
  bounding box at the platform's signal wire values, at every corner; a
  probe on the tile read its 300 worst paths 12 ps worse on that estimate
  than on the extraction, and the top's second round read -88.8 ps in its
  session against -90.3 ps once routed (top-eco-10). repair_timing drops
  the estimate of each new net whose driver it resizes and inserts no
  buffer in that session (RSZ-0075), so setup is repaired again after each
  estimate and long wires get repeaters by script (runs/top_route.rst,
  section 13). The tile's databases were made before these changes.
- The router's stubborn-tiles pass keeps up to 45 trial workers for each
  cluster of markers until its batch ends, and on the top's second round
  it needed 53 GB, so that round was routed with a 20 GB swap file beside
  the machine's 48 GB (top-eco-10) after three kernel kills without it
  (top-eco-9d to 9f). The router also left one M3 marker between a scan
  enable pin's access via and a VSS grid pad, which a session of its own
  cleared by moving the register 0.486 um (runs/top_route.rst, section 14).
  M3 markers against VSS pads made 34 of the base route's 52 markers after
  its fifth pass, on scan enable nets wherever they were looked up; the
  placement does not keep such pins clear of the pads.
- top-eco-1 to top-eco-3 left 249 clock trim nets without a route, because
  incremental routing started after the clock hook; their clock figures
  count those nets without wire. The ECO now starts it first and fails on
  any net without a route.
- The ECO rounds' clock trim delays early leaves and tile pins toward the
  latest ones, and each round starts from a later latest pin, so the tree
  moves later by about 15 ps a round. It narrowed the unit's skew from
  144.6 to 122.9 ps at SS but raised the latest insertion from 737.3 to
  760.4 ps (flat timing on top-route-6 and on top-eco-10; runs/top_route.rst,
  section 15). A trial third round chained 1,803 of 1,943 leaves again,
  and its repeater step kept 17 repeaters that took the session's worst
  slack from -42.7 to -70.0 ps (top-eco-11t), so a third round was not
  routed.
- The trunk reaches the tile pins in about 500 ps against the budget's
  310 ps, so the tile registers sit near 734 ps in the estimate, over the
  595 ps insertion limit. Wider wires bought little in the extraction
  (runs/top_placement.rst, section 6).
- Global placement of the top diverged once in its last iterations at the
  default step bound; it is capped at 1.03, which converges on this netlist
  but is not proven for others.
- The flush-rate check of `+test=dec_errors` counts exact cycles and passes
  at the 4-cycle bound with no slack, so any added decoder bubble trips it.
- Counter wrap at 2^32 is not tested.
- `make signoff` has not been run end to end from a clean checkout. Each
  level's stages, ECO rounds and sign-off runs were run one at a time on a
  kept build folder. `make -j2 signoff VBC_THREADS=7` from a clean clone
  of commit 29b0693 (top-clean-1, runs/top_route.rst, section 21) ran for
  about 6 hours 45 minutes before the session ended: the tile's stages
  repeated tile-route-6 and its first ECO round was routing, and the top was
  routed with no marker but stopped in its final stage's GDS merge (mended
  in commit d16cb10, whose settings merged that routed top's GDS). The
  top's ECO round, the views after it, both sign-off runs and the
  project's checks were not reached, and the order of the two sign-off
  runs (commit 8aca301) has run only with a stand-in for the sign-off
  command (`make signoff-order`). The tile's sign-off run may still start
  beside the top's ECO routing (see Tools). From a clean clone in a build
  folder of its own, `make vbc_tile-abstract` ran the tile's stages, both ECO rounds, the
  threshold-voltage step and the views (tile-clean-1, commits 126eee0 and
  e84feee). The stages to the route repeated the kept build's router
  counts (37,564 to 0 in 9 passes), but the ECO result differs from the
  signed-off tile-eco-5: 76,914 cells against 76,857, and setup -7.2 ps at
  SS on 5 endpoints in signoff's slack check (hold +3.6 ps). tile-eco-5
  was made with the ECO scripts of commits 2f259ab and 9a0cee0, and the
  ECO scripts changed afterwards for the top in ways that also act on the
  tile; which change moves it was not traced (runs/tile_signoff.rst,
  section 6). The threshold-voltage step of commits cbd5438 and 700fd10
  closes that rebuild's setup (+6.3 ps), and its whole run then fails
  electrical on 11 loads of one net (tile-clean-2, tile-clean-3,
  section 7). Commit 5fec662 changed the ECO
  session in a step that acts on the tile's rounds too (hold buffers on
  paths that miss setup come out); a trial of the tile's first round with
  it (tile-eco1t, stopped before routing) read +8.5 ps, where the step has
  nothing to take out, and the tile's rounds have not run again with it.
- The flat timing script turns common-path pessimism removal off to stay
  within memory, so its slack is pessimistic by the derate on shared clock
  paths.
