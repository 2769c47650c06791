Top back end
============

The top was taken from placement through scan stitching, clock trees,
routing, fill and GDS, and the sign-off command was run on it.

Four decisions came out of the runs.

- Repair buffers that placement added on the nets of a lane group joined that
  group's fence, and legalization pulled one of them 270 um back from its
  load (-102.6 ps, run top-backend-1). They now leave the fences before each
  legalization (+19.9 ps at placement, run top-backend-2).
- With the SRAM clock pins on leaf nets of the register tree, those leaves
  came 65 ps late and 28 port registers missed the port-skew limit (-10.5 ps
  after the tree, run top-backend-3). Each SRAM clock pin now gets a buffer of
  its own beside the nearest leaf driver (+1.6 ps after the tree, port skew
  16.3 ps, run top-backend-4).
- The first detailed route (run top-backend-5) left 70 violations (V6 cut
  spacing and shorts, M6 spacing) where the core's M5 and M6 straps ran into
  the tiles between the tiles' own M6 pins. The grid now keeps M5 and M6 off
  the tiles. A later run left one M3 end-of-line marker at a tile pin under an
  obstruction of the tile's abstract. The route step reroutes the nets near a remaining marker,
  twice at most, and the final run (top-backend-8) needed no reroute.
- The first full sign-off (run top-backend-7) failed the static drop at 1.81%
  on VDD and 1.75% on VSS, against the top's 1.5%. The worst points were the input-row banks,
  4 mW each on about 8 x 34 um. Halving the pitch of the M7 straps (5.4 um)
  and of the M8 straps (10.8 um) gave 1.06% and 1.13% (run top-backend-8),
  with timing and DRC still clean. The M9 straps, on which the NPU grid lands,
  are unchanged.

=======================  ==========  ==========  ===========  ========  =====  ===========
run                      stage       WNS (ps)    hold (ps)    overflow  DRC    utilization
=======================  ==========  ==========  ===========  ========  =====  ===========
top-backend-1            placement   -102.6      -5.6 ideal   n/a       n/a    51.97%
top-backend-2            placement   +19.9       -5.7 ideal   n/a       n/a    51.97%
top-backend-3            tree        -10.5       +10.0        n/a       n/a    52.2%
top-backend-4            tree        +1.6        +10.0        n/a       n/a    52.3%
top-backend-5            routing     +46.0 (GR)  +10.1        0         70     52.3%
top-backend-6            routing     +63.1       +8.6         0         0      52.3%
top-backend-7            GDS         +60.9       +10.6        0         0      52.36%
top-backend-8            GDS         +76.5       +10.2        0         0      52.42%
=======================  ==========  ==========  ===========  ========  =====  ===========

Run top-backend-8 is the final layout (die 513.4 x 144.5 um). Its sign-off
run gave setup +90.3 ps at SS, hold +10.0 ps at FF, port-register skew
16.3 ps (limit 47 ps), clock-pin slew 43 ps at TT (limit 60 ps), static drop
1.13%, power 112.9 mW on the workload (each SRAM counted twice, see below), no
router or DRC violation, and failed only the record check, since
``runs/signoff.csv`` had no row of the top. The run with ``--record`` on the
same files gave SIGNOFF PASS (lines of its log):

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 71 s
    PASS  slack        48 of 48 items passed, 117 s
    PASS  crossings    6 of 6 items passed, 129 s
    PASS  bench        14 of 14 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  lvs          7 of 7 items passed, 233 s
    PASS  clocks       16 of 16 items passed, 285 s
    PASS  routing      6 of 6 items passed, 317 s
    PASS  power        4 of 4 items passed, 358 s
    PASS  gatesim      20 of 20 items passed, 399 s
    PASS  ir           2 of 2 items passed, 586 s
    PASS  mutants      2 of 2 items passed, 729 s
    PASS  drc          3 of 3 items passed, 885 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS varna_dwc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The power figure counts each SRAM twice, by the power of its stand-in model
and by the specification's figure (29.0 mW for the seven). With the models
alone the top takes 83.9 mW. The models' share of this run was not kept. In
the later sign-offs of the 941 ps top (runs clean-2 and eco1-2 to eco3-1) it
is 32.5 mW, which would leave about 80.4 mW with the specification's figures
alone. Those figures are the SRAM estimate, since the models are not a power
model of the real SRAMs.

The project's own scripts (``make signoff`` steps flat-timing to clock-slew)
all passed on this layout and the tile of run tile-backend-E. They gave flat
setup +42.7 ps at SS (inside ``u_tile0``) and hold +8.5 ps at FF
(``wgt_data[58]`` to its pin flop), the partial-sum hop at least +200.6 ps setup at SS and
+29.6 ps hold at FF, neighbouring tile clock pins within 9.5 ps, all four
tile chains and nine top chains shifted through, no unknown control output
after reset, SLVT 9.2% (tile) and 3.3% (top), channels 7.99 to 8.03 um.
