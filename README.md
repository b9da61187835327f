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

![Routed top of top-eco-12: the spine between two rows of four tiles](runs/vbc_eco12.png)

The design is **not signed off**. Its RTL grants each tile 12 read
credits (an 8-entry skid FIFO ahead of the decoder's beat store), with
which the decoders hold the specified 32 samples per cycle (table
below, decoder throughput). The last finished layout of each
level, and how far the current flow has taken this RTL, are:

| Level | Last finished layout                                   | Its sign-off run                         | Current flow on this RTL |
|-------|--------------------------------------------------------|------------------------------------------|--------------------------|
| Tile  | tile-eco-7: this RTL, flow of commit e1d0686           | tile-signoff-9: SIGNOFF PASS (26 checks) | both full ECO rounds routed with no marker (tile-eco-9b, top-clean-2 at 95dc8f1); the threshold-voltage step's routing, the second sizing pass, the views and the sign-off run not finished |
| Top   | top-eco-12: 6 read credits, views of tile-eco-5, commit b476806 | top-signoff-12: SIGNOFF FAIL (levels fails; slack, clocks, electrical open) | routed with no marker against the tile's views from its tree and merged to GDS, before the ECO round (top-clean-2 at 95dc8f1); no ECO round, no views from the hand-off variant, no sign-off run |

No run of the current flow has reached the top's ECO round, which
waits for the tile's views after its last sizing pass. In top-clean-2
(`make -j2 signoff` from a clean clone, ended with its session) the top
reached its GDS 3 hours 16 minutes in, and 5 hours 20 minutes in the
routing of the tile's threshold-voltage step reached no marker in its
seventh pass, before its final report. The project's checks across both
levels (flat timing, SLVT share, power ratio, gate-level reset and scan
shift of the unit) last ran on top-eco-12 with tile-eco-5. Open items are in `signoff/pending`, and every figure below
names its run (`runs/index.rst`) and commit.

The table lists each target against its latest measured figure.

| Target                          | Limit                  | Measured                         | Run, commit              | State  |
|---------------------------------|------------------------|----------------------------------|--------------------------|--------|
| Tile sign-off                   | SIGNOFF PASS           | current flow: no sign-off run. Flow of commit e1d0686: SIGNOFF PASS on tile-eco-7, 26 checks passing, among them drc, lvs, routing, slack, electrical, clocks, ir and mutants | tile-signoff-9, e1d0686 | open |
| Top sign-off                    | SIGNOFF PASS           | current RTL: no sign-off run. top-eco-12 (6 read credits): levels fails, slack, clocks and electrical open, 24 checks passing | top-signoff-12, b476806 | open |
| core_clk, tile, routed at SS    | 1.0 ns (WNS >= 0)      | current flow: -21.25 ps on 22 endpoints, no hold endpoint, after both full ECO rounds (flow's final report; -30.10 ps on 135 before them); the threshold-voltage step's session +5.3 ps, hold 3.2 ps, before its routing. tile-eco-7: setup +1.34 ps, hold +2.77 ps (sign-off) | tile-eco-9b, top-clean-2, 95dc8f1; tile-signoff-9, e1d0686 | open |
| Tile routing                    | no DRC marker          | current flow: 0 violations after the routing of both full ECO rounds. tile-eco-7: signoff drc and routing pass | tile-eco-9b, 95dc8f1; tile-signoff-9, e1d0686 | open |
| Tile slew at SS                 | 0.32 ns                | current flow: no pin over after both full ECO rounds (flow's final report; 48 before them). tile-eco-7: no pin over (sign-off) | tile-eco-9b, 95dc8f1; tile-signoff-9, e1d0686 | open |
| core_clk, top, after its tree   | 1.0 ns (WNS >= 0)      | setup -118.00 ps, hold -24.95 ps after 7,411 hold buffers (against the tile's views from its tree), the same in both runs | top-clean-1, 29b0693; top-clean-2, 95dc8f1 | open |
| core_clk, top, routed (flow's final report) | 1.0 ns (WNS >= 0) | current flow, before the ECO round: -177.79 ps, TNS -49.1 ns, 826 endpoints, 145 hold endpoints (worst -161.46 ps) | top-clean-2, 95dc8f1 | open |
| core_clk, top, routed at SS/FF  | 1.0 ns (WNS >= 0)      | top-eco-12 (6 read credits): setup -23.7 ps at SS on 66 endpoints (TNS -0.32 ns), hold -4.6 ps at FF on 2 endpoints | signoff slack, top-signoff-12, b476806 | open |
| Top routing                     | no DRC marker, no open | current flow, before the ECO round: 0 violations after detailed routing. top-eco-12: signoff drc, lvs, routing and structure pass | top-clean-2, 95dc8f1; top-signoff-12, b476806 | open |
| Top slew at SS                  | 0.32 ns                | current flow, before the ECO round: 125 pins over (flow's final report). top-eco-12: 1 pin over (_52639_/Y at 0.3206 ns) | top-clean-2, 95dc8f1; top-signoff-12, b476806 | open |
| Port-register skew, clock slew (top) | 50 ps, 60 ps at TT | top-eco-12: port skew passes, clock slew 66.0 ps at TT on 4 of 13,091 pins | signoff clocks, top-signoff-12, b476806 | open |
| Top cells (synthesized)         | 36,000 (1.5 x 24,000)  | 34,956, buffers and ties aside   | top-synth-8, 187c644     | met    |
| Tile cells (synthesized)        | 78,000 (1.5 x 52,000)  | 75,364 in all                    | tile-route-4, b19285d; tile-route-6, e9c5361 | met |
| Tile utilization                | 52%                    | 51.9% at the floorplan (core 172.80 x 124.20 um) | tile-route-4, b19285d | met |
| Tile aspect                     | 1.4:1                  | 1.39 (core)                      | tile-route-4, b19285d    | met    |
| Scan chains (tile)              | 8                      | 8 of 1,626 to 1,627 flops on this RTL's routed tile before its ECO rounds; shift simulation passes (2,541 cycles, 0 problems) | scan_shift.py on top-clean-2's tile (base variant), 95dc8f1 | met |
| Scan chains (unit)              | 8, each a top segment and chain k of every tile | 6 read credits: 8 chains of 13,090 to 13,099 flops, shift simulation passes (14,013 cycles); not run on this RTL | scan_shift.py on top-eco-12 and tile-eco-5, b476806 | open |
| No unknown control output after reset | none unknown     | tile: 0 of 256 samples (8 control outputs) on this RTL's routed tile before its ECO rounds. Top: not run on this RTL; 0 of 307 samples on top-eco-12 (6 read credits) | reset_four_state.py on top-clean-2's tile (base variant), 95dc8f1; on top-eco-12, b476806 | open |
| Encoder throughput              | 32 samples per cycle   | 32.00 in the workload's streaming; 32.000 in every run of the large-block read-back | bench +test=workload and make throughput-sweep (sweep-8, sweep-9), e9c5361 | met |
| Decoder throughput              | 32 samples per cycle (at least 31.995 over 2,000 cycles) | at least 31.995 in 1,200 of 1,200 runs (4.74:1 and 4.27:1, seeds 1 to 200, round-robin, random and most-credits-first partners), lowest 31.996 | make throughput-sweep (sweep-8) and seeds 25 to 200 (sweep-9), e9c5361 | met |
| Encode latency                  | 18 cycles              | 15                               | bench +test=latency, 45ec30d | met |
| Coverage (lines, branches)      | 90%                    | top 100% of 1,135 lines and 383 branches; tile 100%, 100% | signoff --only coverage, top-bench-10 (e9c5361); 45ec30d (tile) | met |
| Mutants                         | 26 of 30, 14 of 20     | top draw 30 of 30, 18 of 20; tile draw 27 of 30, 18 of 20 | signoff mutants, top-bench-10 (e9c5361); 45ec30d (tile) | met |
| Clock insertion at SS           | 595 ps                 | 6 read credits: 751.7 ps at the latest register (tile registers 585.5 to 661.2 ps, top registers 558.1 to 751.7 ps) | flat_timing.tcl on top-eco-12 and tile-eco-5, b476806 | open |
| Skew over the unit, in a tile   | 100 ps, 80 ps          | 6 read credits: unit 193.5 ps at SS, within a tile at most 45.7 ps | flat_timing.tcl on top-eco-12 and tile-eco-5, b476806 | open |
| SLVT share                      | at most 25% of cells   | 6 read credits: tile 14.93%, top 3.18%, unit 13.72%; not run on this RTL | vt_share.py on top-eco-12 and tile-eco-5, b476806 | open |
| Static IR at the virus power    | tile 0.4%, top 2.0% (3% for the unit at 1.25 x) | tile-eco-7: VDD 0.211%, VSS 0.235%; top-route-8 with the tiles' power (283.21 mW): VDD 1.109%, VSS 1.019%; unit at 1.25 x: VDD 1.651%, VSS 1.567%. Maps: `runs/ir_vbc_VDD.png`, `ir_vbc_VSS.png`, `ir_vbc_tile_VDD.png`, `ir_vbc_tile_VSS.png` (`make ir-maps`, summary `runs/ir_maps.txt`) | signoff ir, tile-signoff-9 and top-signoff-13p (--only levels,power,ir); ir_total.py, 9349da3 | met |
| Virus to workload power         | at least 1.3           | 1.120 (virus 432.83 mW, workload 386.33 mW) | power_ratio.py on top-eco-10 and tile-eco-5, 5d0dbc7 | open |
| Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) | each level | tile: `make vbc_tile-abstract` from tile-eco-7 (variant eco3); top: none from the hand-off variant (eco) of this RTL | Makefile | open |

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
commit f81a680 with an empty HOME passed in 52.7 minutes at the lowest
scheduling priority with nothing else running.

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

The RTL is that of commit b19285d and is frozen. Each change after the
first freeze (commit 88cea38) has an entry in the design review: 4-entry
merge FIFOs and 4 encoder credits per tile (P7), and the 8-entry skid
FIFO that grants each tile 12 read credits (T2, T3). A later change needs
an entry there too.

## Scripts outside the build

`flow/vbc/net_names.tcl` renames the clock nets that share a name with
their buffer, which the top's clock scripts of commit 8b4ef9c and earlier
wrote, and writes the netlist again. No make target runs it, and the
current flow does not need it.

## Known weaknesses

- The tile's useful skew keeps its register clocks within 70 ps of the
  earliest on the tree stage's wire estimate. The extraction after the
  first full ECO round (tile-eco-9a) read them 75.9 ps apart (201.1 to
  277.0 ps), delay chains included, against the 80 ps limit. Flat timing
  has not measured this layout.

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
- The tile of tile-signoff-9 closes setup by 1.3 ps and hold by 2.8
  ps, against the 4 to 6 ps that flat timing has read worse inside a
  block than alone. The ECO rounds eco1 and eco2 repair against the
  parasitics of the route before them and then route every net again,
  which gave back about 35 ps of each round's repair on tile-eco-6; the
  sizing passes that closed it keep every other wire. Hold at the top
  against these views has not been timed flat.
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
- The worst setup path of top-eco-12 (-23.7 ps) runs from the beat
  register u_read_dist.beat_data[0][408] through six BUFx2 and BUFx3
  placement buffers at 120 to 255 ps of slew; the round's session timed it
  on top-route-7's wires, where it was not critical.
- The register u_merge.l2_wr_last[0] stands about 370 ps of buffered wire
  from its port: the placement step that moves output registers beside
  their ports (VBC_OUTPUT_REGISTER_PORTS) lists only l2_wr_tile and
  l2_wr_valid.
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
- `make signoff` has not run end to end. Its order of the two sign-off
  runs has run only with a stand-in for the sign-off command (`make
  signoff-order`), and the tile's sign-off run may start beside the top's
  ECO routing (see Tools).
- The tile's full ECO rounds still give back about 35 ps of their
  session's setup repair when every net is routed again (tile-eco-9a and
  9b, runs/tile_signoff.rst, section 13), so the tile's setup closes only
  in the threshold-voltage step and the sizing passes, which keep the
  other wires. Why the new route costs that much was not traced.
- The flat timing script turns common-path pessimism removal off to stay
  within memory, so its slack is pessimistic by the derate on shared clock
  paths.
