===========================
Virus to Workload Power
===========================

1. First Measurement (power-ratio-1)
====================================

``make power-ratio`` on the final netlists and typical extraction of
top-route-6 and tile-eco-2 (commit 013bd2e) read 429.67 mW for the virus
run and 410.96 mW for the workload, a ratio of 1.046 against at least 1.3,
with 99.98% of the registers annotated from the benches' SAIF. Its power
reports split the two runs as below.

=============  ===========  ==============
Group          Virus (mW)   Workload (mW)
=============  ===========  ==============
Sequential     93.5         89.7
Combinational  250.5        236.2
Clock          85.7         85.1
Total          429.7        411.0
=============  ===========  ==============

2. Cause
========

Register toggle densities from the two SAIF files, summed by unit, were
only 1.04 to 1.2 times higher under the virus in every unit, and the bank
read data toggled at 0.27 per bit on average in the workload against 0.32
under the virus. The workload's scene generator drew every block's
triangles, instance and depth plane afresh, so consecutive blocks of one
stream shared nothing and the upper bits of the bank data toggled once a
block, as under the virus. Beyond the inputs, both runs keep every encoder
and decoder busy each cycle at 32 samples per cycle, and everything fed by
the compressed stream (packer, queue, merge, L2 links, decoder unpack and
FIFO) sees near-random bits in both.

3. Coherent Workload (power-ratio-2)
====================================

Since commit 3da6c42 the workload streams neighbouring screen blocks along
a row, with triangles spanning 2 to 20 blocks, instances held for long runs
and depth planes carried across block edges. On the same netlists and
extraction:

=========================  ===============  ===============
Figure                     power-ratio-1    power-ratio-2
=========================  ===============  ===============
Virus (mW)                 429.67           429.67
Workload (mW)              410.96           383.60
Ratio                      1.046            1.120
Workload mean block        212.7 bits       217.1 bits
Encoder, decoder rate      32.00, 32.00     32.00, 32.00
=========================  ===============  ===============

The bank data's toggle density halved and the encoder front end's
virus-to-workload activity rose from 1.04 to 1.86 times, but clock and
sequential internal power (about 165 mW) are the same in both runs, and the
compressed-stream logic stays at 1.1 to 1.3 times. The ratio still misses
1.3, and no change to the workload alone can bring the workload near the
330 mW it would need. Closing it needs a harder virus within its definition
or less power that does not follow the data (clock gating of held
registers), and neither has been tried. Combinational activity in the
script is propagated from the annotated registers by the timer, not
simulated, so its share is an estimate.

4. Second ECO Round of the Top (power-ratio-3)
==============================================

On the final netlists and typical extraction of top-eco-10 and tile-eco-5
(commit 5d0dbc7), with the same benches, ``make power-ratio`` read::

    virus          432.83     106874        99.98
    workload       386.33     106874        99.98
    power_ratio: FAIL (ratio): virus 432.83 mW / workload 386.33 mW = 1.120 (min 1.3), registers annotated 100.0% (min 95%)

Both runs rose by about 3 mW with the ECO rounds' buffers, and the ratio
is unchanged. Neither a harder virus nor clock gating of held registers
has been tried since.
