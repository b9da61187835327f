==================================
Top Route and First Sign-off Run
==================================

1. Route (top-route-3)
======================

top-route-3 (commit 8b4ef9c) routed top-cts-3. Global routing used 15.5% of
the M2 to M7 resources with no overflow. Its repair inserted 675 slew
buffers and 168 timing buffers and ended at WNS -101 ps with ten endpoints
(l2_wr_valid, l2_wr_data and scan_out[4]); its hold repair then spent one
hour and about 1,870 buffers on one scan path into a merge FIFO that stayed
6.4 ps short until the other endpoints were done. Detailed routing ran for
93 minutes on 8 threads (31.1 GB peak), half of it stopped while the
tile's ECO held the memory, and ended with one marker::

    [INFO DRT-0199]   Number of violations = 39921.
    [INFO DRT-0199]   Number of violations = 5343.
    [INFO DRT-0199]   Number of violations = 3608.
    ...
    [INFO DRT-0199]   Number of violations = 1.

    violation type: Metal Spacing
        srcs: net:VSS net:net53550
        bbox = (326.1960, 165.5270) - (326.2140, 165.5410) on Layer M3

The final stage wrote the database, the netlist and the parasitics, but
the flow's GDS merge stopped because the top named no GDS for the tile::

    [ERROR] LEF Cell 'vbc_tile' has no matching GDS/OAS cell. Cell will be empty.

The configuration now merges the tile's GDS from its views
(ADDITIONAL_GDS), and the merge was repeated with the GDS of tile-eco-2.
The clock scripts had named each placed clock buffer's output net after
the buffer, so the netlist declared a wire and a cell of one name and
Yosys refused it in sign-off. ``flow/vbc/net_names.tcl`` renamed the 210
such nets on the routed database, and the scripts now name them apart.

2. First Sign-off Run (top-signoff-1)
=====================================

The sign-off command ran every check but drc on the routed top, with the
views and GDS of tile-eco-2 (drc on the flat top takes most of a whole run
and was left out). Checks that passed or only found a stale pending row:
lock, design, bench, coverage, mutants, gatesim (the bench on the final
netlist), crossings, placement, antenna, parasitics, power, corners, grid
and ir (VDD 1.11% and VSS 1.01% at the bump feed points, against the
top's 2.0%). The misses:

==============  ===============================================================
Check           Figure and cause
==============  ===============================================================
slack           setup -243 ps at SS in func, 813 endpoints, TNS -53.6 ns, worst
                from the merge FIFO heads into the L2 write register; hold
                -190 ps at FF, 1,483 endpoints, worst from the L2 read input
                registers into the beat registers
electrical      683 pins over 0.32 ns at SS (worst 0.58 ns); scan_in[0] and the
                scan_out ports meet logic without a port buffer
size            40,569 cells against 36,000
rtl             52 registers of the enc and read credit counters differ from
                the RTL, 54 RTL registers without a partner
equiv, rtl      the tiles' scan_in pins, driven by the chains (now listed under
                [[inserted]])
structure       the lockup latch and reg_wdata[31:9] (now listed under [[allow]])
macros          the implant obstructions of tile-eco-2's LEF differ by 8 nm
                from those of tile-final-1's, with which the top was built
clocks          port registers up to 188 ps from the mean clock arrival at SS
                (799 of 1,061 over 50 ps), the earliest the L2 read input
                registers beside their ports; clock-pin slew 95.7 ps at TT on
                four spine reset stages
==============  ===============================================================

sdc, constrained and exceptions pass. lvs passes its items (the kit has no
LVS deck, so the command traced the GDS's metal to the cells' pins).

The flow had read -107 ps of setup and +8.5 ps of hold after the tree and
-101 ps at global routing. The extracted layout is far from both: the
flow's estimates time the trunk and H-tree with a hand-set wide-wire model
and the register taps on plain M6 and M7 wires, and it has no view of the
routed clock. The clocks check shows the cause of the worst hold misses:
the L2 read input registers beside their ports are clocked up to 188 ps
before the mean, which the flow's estimate did not show. The next run must
balance the taps against the routed clock (global-route parasitics at
least) before any repair. The merge setup
miss is the path that the placement estimates had ranked second after the
L2 write outputs.

A placement experiment that holds the L2 registers beside their ports
during global placement, and buffers the last tile's scan_out, stopped in
detailed placement (``bad optional access``) and was not repeated; it is
not part of the repository.
