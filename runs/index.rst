=============
Run Table
=============

1. Runs
=======

Every run that decided something is listed below, failed ones too. Timing
is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup
uncertainty, ideal clocks before the tree. Hold, overflow and DRC columns
stay empty until the stage that measures them has run. Runs marked work
tree ran on uncommitted scripts, which their record sets against the next
commit.

===============  =========  ============  ========  ========  =====  ========  =======  =========  ===============================================
Run              Commit     Stage         WNS (ps)  TNS (ns)  Hold   Overflow  DRC      Cells      Area (um2)
===============  =========  ============  ========  ========  =====  ========  =======  =========  ===============================================
tile-place-1     164283a    place         -192.0    -69.3                               96,260     11,902 synthesized
tile-repair-1    164283a    place+repair  -77.3     -1.96                               96,260     (placed, 54% of core)
tile-repair-2    e0b6b22    place+repair  -4.2      -0.044                              66,109     9,728 placed (53.3%)
tile-repair-3    a7217ed    place+repair  -2.0      -0.006                              68,912     10,137 placed (52.6%)
top-place-1      stand-in   place         -282.3    -69.3                               38,141     stand-in tile views
top-place-2      stand-in   place         -1,313    -2,620                              (regions)  stand-in tile views
top-place-3      a7217ed    place         -1,266    -3,498                              37,672     tile views before the tree
tile-cts-1       a7217ed    cts                                                         68,912     stopped in hold repair (RSZ-0060)
tile-cts-2       a7217ed    cts           -56.5     -0.98     +10.0                     68,912     split gates, BUFx12 L
tile-route-1     a7217ed    grt+drt                                  0         6,207    68,912     stopped after 2 DRT passes
tile-cts-3       62291d5    cts           -16.2     -0.046    +9.7                      70,615     10,741 before repair
tile-route-2     62291d5    grt+drt       -38.7     -0.38     +10.0  0         0        70,615     global route repair; DRT converged
tile-final-1     62291d5    final         -26.1     -0.343    met                       76,792     11,276 (57%), SLVT 13.97%
top-place-4      33f518a    place         -1,655    -37.1                                          scan paths; functional -283
top-cts-1        902551d    cts           -177.8              +7.4                                 173,842 with tiles (57%)
top-route-1      902551d    grt           -265                       0                             stopped in global route repair
top-cts-2        8c4cbe9    cts           -173.2              +5.1                                 regional taps; 509 to 602 ps
top-route-2      8c4cbe9    grt                                                                    stopped in pin access
top-cts-3        8b4ef9c    cts           -106.8    -0.27     +8.5                                 6 endpoints; 509 to 558 ps
top-route-3      8b4ef9c    grt+drt       -101.1    -0.20     met    0         1                   10 endpoints at global route
top-signoff-1    8b4ef9c    sign-off      -242.6    -53.6     -190                                 every check but drc
tile-route-3     8f1e70d    grt+drt       -27.0               +9.2   0         0        70,615     M5 straps every 2.7 um
tile-eco-1       62291d5    eco                                                                    stopped twice, DRT-1231
tile-eco-2       2f259ab    eco+final     -27.7     -0.226    -4.2             0        76,800     sign-off: ir 0.247%, 23 pass
top-cts-4        work tree  cts           -897                                                     stopped: placement diverged (-950 ideal)
top-cts-5        work tree  cts           -135                                                     stopped in hold repair, far leaf register
top-cts-6        work tree  cts                                                                    stopped: 20 ps hold margin, 14,205 endpoints
top-cts-7        22e3398    cts           -57.9     -3.16     +10.0                                functional; scan_in path -124 (flow only)
top-route-4      22e3398    grt                                                                    stopped in repair, 20 moves in 30 min
top-route-5      22e3398    grt+drt       -145.3    -22.6     -27.3  0         0                   experiment, sign-off slack; no repair after grt
top-cts-8        work tree  cts           -89.6                                                    stopped: scan_en multicycle made a 36 ns hold
top-cts-9        f7a3706    cts           -81.4               -35.6                                5,885 hold buffers; spread 61.6 ps
top-route-6      f7a3706    grt           -169.6    -27.4     met    0                             repair did not stall; 910 endpoints
top-route-6      f7a3706    drt+final     -149.7    -53.8                      0                   flow report and SDC; 108 hold endpoints
top-signoff-3    ae3792b    sign-off      -149.7    -46.65    -17.5            133,549             first whole run; V6 spacing in the grid
top-place-5      work tree  gplace        -489.1    -101.1                              24,991     merge region; repair buffers left out
top-place-6      work tree  gplace        -89.6     -3.20                                          net weight 5; no change
top-eco-1        fe2477a    eco           -24.0               -3.1             0                   clock trim, grid vias; before routing
top-eco-2        bcd2990    eco+final     -501.8    -3.73                      0                   59 HB1xp67 wire repeaters; as top-eco-1
top-signoff-5    2352055    sign-off      -501.8    -3.74     -9.0             0                   slack, clocks, power, ir, drc; drc passes
top-eco-3        86312ea    eco+final     -151.2    -3.36     -4.9             0                   dont-use list; BUFx2 repeater; 249 nets unrouted
top-signoff-6    ec0fb42    sign-off      -151.2    -3.35     -5.5             0                   whole run, recorded; lvs: 249 clock trim nets open
top-eco-4        61c364b    eco+final     -129.0    -5.21     -51.8            0                   early clocks for 64 registers; every net routed
top-signoff-7    4be58b7    sign-off      -129.0    -5.28     -50.5            0                   nine checks; lvs, drc pass; port skew 60.3 ps
top-eco-5        9a0cee0    eco           -24.0               +1.4             60                  new-net wire estimate, before routing; DRT killed at 45.8 GB
tile-eco-3       9a0cee0    eco+final     -19.4     -0.060    +8.5             0        76,857     second round; sign-off open on slack only
tile-eco-4       fa3386b    eco                                                1,377               changed nets only; router stalled; discarded
top-signoff-8    fa3386b    sign-off      -129.0    -5.32     -50.5                                slack, electrical, clocks; tile-eco-3 views; port skew 60.3 ps
tile-eco-5       6fc9168    vt+final      +5.2      0         +7.7             0        76,857     21 flavor swaps, no routing
tile-signoff-5   6fc9168    sign-off      +5.2      0         +7.7             0                   whole; failed on the stale slack pending row
tile-signoff-6   062cdc8    sign-off      +5.2      0         +7.7             0                   whole, recorded: SIGNOFF PASS
top-eco-6        d17e279    eco                                                                    killed by the kernel in DRT pass 1 (tile sign-off beside it)
top-eco-7        3291371    eco           -25.3               +1.4             11                  before routing; 9 passes, 47.2 GB; marker round reopened the die; stopped
top-eco-8        af8057b    eco+final     -131.5    -4.39     -3.0             0                   one router call, 24 passes, 47.3 GB peak; merge path wire
top-signoff-9    986399e    sign-off      -131.5    -4.40     -3.7                                 slack, electrical, clocks, levels; tile-eco-5 views
top-eco-9a       work tree  eco           -125.1              +5.1                                 second round, before routing; RC estimate; trim took 31 ps
top-eco-9b       work tree  eco           -112.6                                                   repeaters, shortened nets kept their extraction; stopped
top-eco-9c       work tree  eco           -123.8              +5.1                                 repeaters on fresh nets; repair drops the estimate
top-eco-9d       85e51e2    eco           -88.8               +5.1                                 killed by the kernel at 48 GB in DRT pass 8 (8 threads)
top-eco-9e       ebb0d9e    eco           -88.8               +5.1                                 killed again at 48 GB in pass 8 on 5 threads
top-eco-9f       ef2e509    eco           -88.8               +5.1                                 router in its own session, 16 GB base; killed at 48 GB in pass 8
top-eco-10       7cd1cd4    route+final   -90.3     -1.52     +0.8             0                   top-eco-9f routed with 20 GB of swap (53 GB peak); last marker cleared by a move
top-signoff-10   7cd1cd4    sign-off      -90.3     -1.63     +0.5             0                   whole, recorded; port skew 30.9 ps passes; clock slew 63.4 ps on 1 pin
top-eco-11t      2ca0a60    eco           -329.5              +4.9                                 third-round trial before routing; repeaters took -42.7 to -70.0 ps; not routed
top-bench-7      e531555    bench                                                                  16 of 16 runs; coverage 100%; mutants 30 of 30, 18 of 20
top-synth-7      e531555    synth                                                         34,518     4-entry merge FIFOs; 37,243 with buffers and ties
top-cts-10       work tree  cts           -98.9     -3.90     -35.3                                  early tap; merge -79.2 behind hold buffers, +9.7 without
top-cts-11       work tree  cts           -98.9     -0.36     -35.3                                  early outputs kept from repair; merge +14.4; 5,811 hold buffers
top-cts-12       e84feee    cts           -62.0     -0.16     -40.3                                  output registers at their ports; l2_wr_tile[5] hold loop; stopped in grt
top-cts-13       3796afd    cts           -48.6     -0.17     -46.8                                  tree of top-route-7; merge +6.7; output l2_wr_last[0]; 6,767 hold buffers
tile-clean-1     e84feee    eco+vt+views  -7.2      -0.020    +3.6             0        76,914     clean-clone rebuild; signoff slack fails on 5 endpoints
top-route-7      3796afd    grt           -41.3     -0.77     met    0                             flow's report; sign-off form -29.4; 1,117 hold buffers
top-route-7      3796afd    drt+final     -114.0    -14.9     -                 0                   flow's report; 934 hold endpoints; 47.7 GB peak
top-signoff-11   6647ba0    sign-off      -114.0    -27.7     -45.9             0                   slack, electrical, parasitics, clocks on top-route-7; 17 slew pins
top-eco-12t      da807a4    eco           -42.9               +5.8                                 first-round trial on top-route-7, before routing; 2,303 trim buffers
top-eco-12t4     work tree  eco           -12.3               +5.8                                 trials 2-4: route-stage hold buffers, costly hold buffers, repeaters out
tile-clean-2     cbd5438    vt+views      +6.3      0.0       +6.0             0                   Vt step on path cells; whole run fails electrical (13 pins 0.326 ns FF)
tile-clean-3     700fd10    vt+views      +6.3      0.0       +6.0                                 slew step swaps 1 driver; 11 pins at 0.3246 ns FF
top-eco-12a      5fec662    eco1+final    -18.7     -0.31     -7.9              0                   signoff slack; structure fails: two L2 read ports on renamed nets
top-eco-13t      5fec662    eco           -29.8               +10.0                                second round from 12a, stopped in routing; bank inputs of tiles 0, 4
tile-eco1t       b476806    eco           +8.5                +10.0                                tile first-round trial; new step removes nothing
top-eco-12       b476806    eco1+final    -23.7     -0.09     -                 0                   flow's report; 49 min router, 42.9 GB
top-signoff-12   b476806    sign-off      -23.7     -0.32     -4.6              0                   whole run: 24 pass; slack, clocks, electrical open; levels fails
tile-signoff-7   work tree  sign-off      +5.2                +7.7              0                   whole run on tile-eco-5 with the current RTL
top-bench-8      b19285d    bench                                                                  12 read credits; read-back 32.000 at 4.74:1 and 4.27:1 (seed 1); mutants 30 of 30, 18 of 20
sweep-1          b19285d    sweep                                                                  read-back over 24 seeds: 4.74:1 24 of 24, 4.27:1 20 of 24 (lowest 31.924)
top-synth-8      187c644    synth                                                       34,956     12 read credits, buffers and ties aside
tile-route-4     b19285d    synth..final  -54.5     -2.36            0         0        75,364     12 read credits; grt -68.5; die 174.96 x 126.36 um
tile-eco-6       b19285d    eco1+eco2+vt  -9.6      -0.045    +2.3             0                   rounds routed to -52.4 and -52.5; 242 Vt swaps; insertion 181.0 ps
top-cts-14t      187c644    cts           -115.0              -11.6                                trial on tile 4_cts views; target 709 ps (185.4 in tile), unit 590.7-766.8 ps
tile-signoff-8   2e09c54    sign-off      -9.6      -0.045    +2.6             0                   whole run on tile-eco-6: 23 pass; slack, electrical, clocks, record fail
tile-eco-7a      work tree  size+route    -0.08     -0.000                     0                   first sizing pass, 5 cells; 3 slew pins at 326 ps
tile-eco-7b      work tree  size+route    -0.39     -0.000                     0                   second pass, 11 cells; repair stopped at -0.077 ps
tile-eco-7       43b9163    size+route    +1.34     0         +2.8             0                   second pass with the clock gate step, 12 cells; no slew miss
tile-signoff-9   e1d0686    sign-off      +1.34     0         +2.8             0                   whole run, recorded: SIGNOFF PASS (26 checks)
top-cts-15a      a9acbf0    cts                                                                    repair_timing stopped on ODB-0372 at an early-tap output
top-route-8a     work tree  grt                                                                    flow repair after global routing at 800 nets/min; stopped
top-cts-15       9349da3    cts           -124.6              -24.1                                early outputs held through hold repair only; 7,378 hold buffers
top-route-8      9349da3    grt+drt+fin   -194.6    -15.8     -      0         1                   no repair after grt; 64 DRT passes, 45.9 GB; 224 slew pins
top-signoff-13p  9349da3    sign-off                                                               levels, power, ir only: levels pass; 283.21 mW; VDD 1.109%, VSS 1.019%
sweep-2          work tree  sweep                                                                  priming, 12 credits, copies of RTL and bench: 4.27:1 199 of 200 (seed 142 31.992)
sweep-3          work tree  sweep                                                                  priming, 14 credits: 400 of 400 at 32.000, seeds 1 to 200
sweep-4          work tree  sweep                                                                  priming, 16 credits: 400 of 400 at 32.000, seeds 1 to 200
sweep-5          work tree  sweep                                                                  three partner policies, seeds 1 to 24: 144 of 144 at 32.000
top-bench-9      work tree  bench                                                                  14 credits, priming: 16 of 16; coverage 100%/99.7%; mutants 30 of 30, 18 of 20
tile-route-5     43a5f51    synth..final  -44.9     -3.21     met    0         0        77,383     core 175.50 x 125.82 um; 301 endpoints, 60 slew pins
tile-size-2      8ac587d    size                                                        71,066     signoff size: buffers and ties aside (limit 78,000)
tile-eco-8a      43a5f51    eco1          -54.4     -1.35     met              0                   first round; 74 endpoints, 4 slew pins
tile-eco-8b      43a5f51    eco2          -3.84     -0.004    met              0                   second round; 1 endpoint, 20 slew pins; Vt step onward not finished
top-cts-16t      43a5f51    cts           -57.8               -16.4                     34,394     tile tree views; 7,445 hold buffers; no ODB-0372 stop
top-grt-9t       43a5f51    grt           -226.0    -13.7     -      0                             no repair after grt; 793 endpoints, 84 hold, 146 slew pins
top-size-9       8ac587d    size                                                        34,394     signoff size: 37,152 in all
tile-cts-6a      4d82a40    synth..cts    -113.3              +9.4                                 14 credits, no priming; one setup repair stalled at -151 ps for 5,000 moves
tile-cts-6b      ee5cba3    cts           -56.0               +9.4                                 14 credits; second setup repair and useful skew (41 buffers); stopped for the RTL change
sweep-6          4d82a40    sweep                                                                  14 credits, no priming, window from cycle 600: 143 of 144 (4.27:1 rr seed 11, 31.990)
sweep-7          4d82a40    sweep                                                                  14 credits, seeds 25 to 200: 1,050 of 1,056 (lowest 31.986, rr seed 39)
sweep-8          e9c5361    sweep                                                                  12 credits, seeds 1 to 24: 144 of 144 at 32.000
sweep-9          e9c5361    sweep                                                                  12 credits, seeds 25 to 200: 1,056 of 1,056 (lowest 31.996, rr seed 56)
top-bench-10     e9c5361    bench                                                                  12 credits, no priming: 16 of 16; coverage 100%/100%; mutants 30 of 30, 18 of 20
tile-route-6     e9c5361    synth..final  -30.1     -1.15     met    0         0        75,364     tree -25.5 (useful skew, 24 buffers); grt -45.2; 135 endpoints, 48 slew pins
top-clean-1      29b0693    synth..final  -175.3    -47.8     -161   0         0                   top, make -j2 signoff from a clean clone; tile views from its tree; stopped at the GDS merge
tile-eco-9a      95dc8f1    eco1          -17.7     -0.30     -3.3             0                   top-clean-2, current flow; session +16.7; 36 endpoints, 22 slew pins
tile-eco-9b      95dc8f1    eco2          -21.3     -0.17     +2.7             0                   session +14.3; 22 endpoints, no slew pin
tile-eco-9c      95dc8f1    eco (Vt)      +5.3                +3.2                                 session estimate after 50 swaps; routed to no marker; no final report yet
top-clean-2      95dc8f1    synth..final  -177.8    -49.1     -161   0         0                   top, make -j2 signoff from a clean clone; tile views from its tree; GDS merged
===============  =========  ============  ========  ========  =====  ========  =======  =========  ===============================================

2. Records
==========

* Tile, first and second placement: `tile_placement.rst`.
* Top placements and the top's first clock tree: `top_placement.rst`.
* Tile cell count by module at the first synthesis: `vbc_tile_cells.rst`.
* Tile clock tree: `tile_clock_tree.rst`.
* Tile route, final stage and whole sign-off runs, the grid change and the
  ECO: `tile_signoff.rst`.
* Top route and its first sign-off run: `top_route.rst`.
* Virus to workload power: `power_ratio.rst`.
* Decoder throughput with large blocks and the read credits: `decoder_throughput.rst`.
