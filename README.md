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

The design is **not signed off**. The tile is routed to GDS and has had its
first whole sign-off run; the top has its clock tree, with the tile's views
from the routed tile, and its routing and sign-off follow. Open items are in
`signoff/pending`.

<img src="runs/vbc_tile_route.png" width="320" alt="routed codec tile">

*Codec tile after detailed routing (run tile-final-1), with its M5 and M6
power straps.*

## Targets and results

Figures name the run in `runs/index.rst` and the commit that made them.

| Target                          | Limit                  | Measured                         | Run, commit              | State  |
|---------------------------------|------------------------|----------------------------------|--------------------------|--------|
| core_clk, tile, routed at SS    | 1.0 ns (WNS >= 0)      | WNS -26.1 ps, TNS -0.343 ns, 48 endpoints; hold met | signoff slack, tile-final-1, 62291d5 | open |
| Tile routing                    | no DRC marker          | 0 violations after detailed routing | tile-route-2, 62291d5 | met |
| core_clk, top, after its tree  | 1.0 ns (WNS >= 0)      | WNS -177.8 ps, 99 endpoints; hold +7.4 ps | top-cts-1, 902551d | open |
| Tile cells (synthesized)        | 78,000 (1.5 x 52,000)  | 70,615 (76,792 routed)           | tile-final-1, 62291d5    | met    |
| Tile utilization                | 52%                    | 51.9% at the floorplan           | tile-cts-3, 62291d5      | met    |
| Tile aspect                     | 1.4:1                  | 1.39                             | tile-cts-3, 62291d5      | met    |
| Scan chains (tile)              | 8                      | 8 of 1,432 to 1,433 flops; shift simulation passes | tile-final-1, 62291d5 | met |
| Tile layout targets (final)     | utilization, pin sides, layers, chains | 19 of 19 met, 56.5% placed | check_floorplan.tcl on tile-final-1 | met |
| No unknown control output after reset | none unknown     | tile: 0 of 256 samples; top: final netlist not yet | reset_four_state.py on tile-final-1 | open (top) |
| Encoder throughput              | 32 samples per cycle   | 32.00                            | bench +test=workload, 18fa262 | met |
| Decoder throughput              | 32 samples per cycle   | 32.00                            | bench +test=workload, 18fa262 | met |
| Encode latency                  | 18 cycles              | 15                               | bench +test=latency, 18fa262 | met |
| Coverage (lines, branches)      | 90%                    | 100%, 100% at both levels        | signoff --only coverage, 18fa262 | met |
| Mutants                         | 85% of 30, 70% of 20   | top draw 30 of 30, 17 of 20; tile draw 24 of 30 | signoff mutants, 18fa262 and 62291d5 | open (tile) |
| Clock insertion at SS           | 595 ps                 | tile pins 307 ps, tile registers about 542 ps, top registers 527 to 705 ps | top-cts-1, 902551d | open |
| Skew over the unit, in a tile   | 100 ps, 80 ps          | 181 ps at the top's registers (placement estimate); flat timing not run | top-cts-1, 902551d | open |
| SLVT share                      | at most 25% of cells   | tile 13.97% of 76,792; unit not run | tile-final-1, 62291d5 | open (top not routed) |
| Static IR at the virus power    | tile 0.4% (3% for the unit at 1.25 x) | tile VDD 0.53%, VSS 0.63% at 27.5 mW; top not run | signoff ir, tile-final-1, 62291d5 | open |
| Virus to workload power         | at least 1.3           | not run                          |                          | open   |
| Tile slew at SS                 | 0.32 ns                | 58 pins over, worst 0.365 ns     | signoff electrical, tile-final-1, 62291d5 | open |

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
placed database and the top's netlist. `.ci/run` from a clean clone of commit
9e7befa took 24 minutes on 8 threads.

## Build

| Command                              | Result                                            |
|--------------------------------------|---------------------------------------------------|
| `make vbc_tile-synth` ... `-final`   | tile stages: synth, floorplan, gplace, place, repair, cts, route, final |
| `make vbc_tile-abstract`             | tile LEF and one Liberty view a corner, from the routed tile (`TILE_ABSTRACT_SOURCE` picks another stage) |
| `make vbc-synth` ... `-final`        | top level stages, with the tile as a macro        |
| `make signoff`                       | both levels to GDS, the sign-off command on each and the project checks below |
| `make flat-timing`, `vt-share`, `ir-total`, `power-ratio` | the project's cross-level checks (`scripts/sta.mk`) |
| `make reset-four-state-tile`, `-top`, `scan-shift-tile`, `-top` | gate-level reset and scan shift simulations (`scripts/sim.mk`) |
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

## Documents

The specification, the interface and the design-review table are in `doc/`.
Run records and the run table are in `runs/`.

## RTL status

The RTL is not frozen yet. The top's read bus into the east tiles crosses
about 700 um of spine in one cycle, and a timing session on the top's tree
(top-cts-1, with the platform's clock wire model) showed it among the
largest groups of failing endpoints. It may still need a spine pipeline
stage with deeper decoder buffering, and the tile's plane-fit residual
summary a shorter form. Either change would come from these reports.

## Known weaknesses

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
- Three control mutants of the top's draw (commit 18fa262) survive, and each
  is equivalent in specified behaviour: the register block's command capture
  enable stuck at 1 (a capture outside an access is never read), the width
  finder's `summary_valid` load stuck at 1 (the summary registers hold the
  same value), and the merge's `credit_start` guard stuck at 0 (the owed
  count is always 0 when it pulses).
- The plane-fit residual summary (`summary_residual_or`,
  `summary_residual_nonzero`) is the tile's longest path, about 25 gates, and
  holds the tile's remaining negative slack (48 endpoints, -26.1 ps).
- The tile's static drop at the virus power exceeds its 0.4% share on both
  rails, worst on the east edge, and 58 pins exceed the 0.32 ns slew limit,
  because the flow repairs slew to the library's limit.
- The top's own registers spread from 527 to 705 ps of clock insertion: a
  tail of registers far from their tap exceeds the 595 ps limit.
- The flush-rate check of `+test=dec_errors` counts exact cycles and passes
  at the 4-cycle bound with no slack, so any added decoder bubble trips it.
- Counter wrap at 2^32 is not tested.
- The flat timing script turns common-path pessimism removal off to stay
  within memory, so its slack is pessimistic by the derate on shared clock
  paths.
