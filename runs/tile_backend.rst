Tile back end
=============

The tile was taken from placement through scan stitching, clock tree,
routing, fill and GDS, and the sign-off command was run on it.

The first tree (run tile-backend-A) missed setup by 52.5 ps with 4,010 ps of
TNS. The weight-chain output flops sit on a gated branch that the tree
clocked 80 ps after the mean arrival (338 ps against 256 ps), and these flops
drive ports with a 200 ps budget from the mean. The tree had seven levels
and 264 to 322 ps of latency, and the scan flops and clock gates were kept
from resizing.

The fix had three parts:

- LVT clock buffers with the clock wires estimated on M5, which brought the
  latency to about 200 ps and saved a quarter of the hold buffers
- resizing of scan flops and clock gates from the tree on (allowing it at
  placement cost 60 ps there)
- a hold margin of 10 ps, which covers the few ps that flat timing at the top
  usually loses, for 182 more hold buffers

==========================  ===============  ===============
figure                      tile-backend-A   tile-backend-E
==========================  ===============  ===============
stage reached               clock tree       GDS
setup WNS at SS             -52.5 ps         +36.5 ps (sign-off)
hold WNS at FF              +0.9 ps          +10.4 ps (sign-off)
global-route overflow       n/a              0
router violations           n/a              0
cell area                   1,987 um2        1,931 um2 (53.65%)
==========================  ===============  ===============

From the full sign-off run on the files of commit 93a0dea and the bench
of the following commits, run with ``--record`` (lines of its log):

.. code-block:: text

    PASS  equiv        5 of 5 items passed, 51 s
    PASS  slack        30 of 30 items passed, 53 s
    PASS  bench        4 of 4 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  routing      6 of 6 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 74 s
    PASS  clocks       10 of 10 items passed, 173 s
    PASS  mutants      2 of 2 items passed, 219 s
    PASS  drc          3 of 3 items passed, 244 s
    PASS  gatesim      2 of 2 items passed, 275 s
    PASS  power        3 of 3 items passed, 362 s
    PASS  ir           2 of 2 items passed, 374 s
    SIGNOFF PASS dwc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The first sign-off run of run tile-backend-E failed bench, coverage, mutants,
gatesim, power and ir, because the testbench was not yet in the tile's design
description, and record, because ``runs/signoff.csv`` had no row. With the
bench in place the run failed only record, and the run with ``--record`` gave
the verdict above. It gave setup +36.5 ps at SS, hold +10.4 ps at FF,
port-register skew 22.4 ps, static IR drop 0.27% (limit 0.5%) and a power of
4.53 mW on the workload. The tree's own skew is 31.5 ps against a bound
of 25 ps that the tree builder did not enforce. Sign-off's port-skew limit
still passes.
