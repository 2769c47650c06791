Runs
====

One row a run that decided something. Slack is in ps at SS with 5% OCV and
the specification's uncertainty, and hold is at FF. Placement rows have ideal
clocks. Area is standard-cell area, and utilization follows the
specification's definition of each level. The commit is the one whose files
made the run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - commit
   * - tile-first-synthesis
     - dwc_tile, RF_DEPTH 16
     - placement
     - +18.4
     - 0
     - n/a
     - n/a
     - n/a
     - 1,650 (50.8%)
     - 064392f
   * - tile-depth-24
     - dwc_tile, RF_DEPTH 24
     - placement
     - +17.1
     - 0
     - n/a
     - n/a
     - n/a
     - 1,835 (51.0%)
     - 8098103
   * - tile-backend-A
     - dwc_tile
     - clock tree
     - -52.5
     - -4,010
     - +0.9
     - n/a
     - n/a
     - 1,987 (55.2%)
     - not committed
   * - tile-backend-E
     - dwc_tile
     - GDS, full sign-off
     - +36.5 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - 1,931 (53.65%)
     - 93a0dea
   * - top-first-placement
     - varna_dwc, tile views at RF_DEPTH 16
     - placement
     - +1.6
     - 0
     - n/a
     - n/a
     - n/a
     - 3,431 (51.93%)
     - 809955b
   * - top-placement-2
     - varna_dwc, routed tile views
     - placement
     - +27.3
     - 0
     - -8.2 (before repair)
     - n/a
     - n/a
     - 3,379 (51.97%)
     - 9a5914c

   * - top-backend-1
     - varna_dwc
     - placement, chains stitched
     - -102.6
     - -113
     - -5.6 (ideal)
     - n/a
     - n/a
     - 51.97%
     - not committed
   * - top-backend-3
     - varna_dwc
     - clock tree, SRAM clock pins on leaf nets
     - -10.5
     - -13.6
     - +10.0
     - n/a
     - n/a
     - 52.2%
     - not committed
   * - top-backend-5
     - varna_dwc
     - detailed route, grid on the tiles
     - +46.0 (global route)
     - 0
     - +10.1
     - 0
     - 70
     - 52.3%
     - not committed
   * - top-backend-7
     - varna_dwc
     - GDS, full sign-off (IR drop 1.81%)
     - +60.9
     - 0
     - +10.6
     - 0
     - 0
     - 52.36%
     - not committed
   * - top-backend-8
     - varna_dwc
     - GDS, full sign-off PASS
     - +90.3 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 3,711 (52.42%)
     - 15d1b0f
   * - tile-backend-F
     - dwc_tile, tree to its bound, 40 pins a leaf
     - GDS, full sign-off PASS
     - +47.7 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - 1,912 (53.69%)
     - 4d46b3a
   * - top-backend-9
     - varna_dwc, reset unit, tree to its bound
     - GDS, full sign-off FAIL (routing, 2 markers at u_tile0)
     - +58.6 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 2 (sign-off)
     - 3,706 (52.41%)
     - 4d46b3a
   * - top-backend-10
     - varna_dwc, pin-continuing obstructions joined to the tile's pins
     - GDS, full sign-off PASS
     - +74.4 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - 3,753 (52.48%)
     - ef21cb4
   * - clean-1
     - both levels, clean checkout, ``make signoff`` at the release bars
     - GDS, full sign-off PASS, 11 of 11 steps
     - +47.7 tile, +74.4 top
     - 0
     - +10.6 tile, +9.5 top
     - 0
     - 0
     - 1,912 tile, 3,753 top
     - 7d47e8d
   * - clean-2
     - both levels, clean checkout, pins with a tile via up closed on the
       layer above
     - GDS, full sign-off PASS, 11 of 11 steps, then PASS at the release
       bars
     - +47.7 tile, +94.8 top
     - 0
     - +10.6 tile, +10.3 top
     - 0
     - 0
     - 1,912 tile, 3,646 top
     - fcfdca2
   * - eco1-1
     - release 1.1 ECO top on the working build, start queue added to the
       routed release 1.0 top
     - GDS, full sign-off of the ECO configuration, all checks but levels
       and record
     - +94.8 top
     - 0
     - +10.3 top
     - 0
     - 0
     - 3,648 top
     - f39ab35
   * - eco1-2
     - the same, after the tile's own run, with ``--record``
     - full sign-off of the ECO configuration, figures recorded
     - see Release 1.1 start queue ECO
     - 0
     - see the record
     - 0
     - 0
     - 3,648 top
     - 418e9b1
   * - clean-3
     - tile, release 1.0 top and release 1.1 ECO top, clean checkout
     - GDS, full sign-off PASS of all three, 20 of 20 steps
     - +47.7 tile, +94.8 top, +94.8 ECO top
     - 0
     - +10.6 tile, +10.3 top, +10.3 ECO top
     - 0
     - 0
     - 1,912 tile, 3,646 top, 3,648 ECO top
     - e77e141

   * - eco2-1
     - release 1.2 tile on the working build, spare groups added to the
       routed release 1.0 tile, with ``--record``
     - GDS, views, full sign-off PASS of ``dwc_tile_eco2`` (28 checks)
     - +47.2 tile
     - 0
     - +10.3 tile
     - 0
     - 0
     - 1,957 tile
     - 770587b
   * - eco2-2
     - release 1.2 top on the working build, spare groups added to the
       routed release 1.1 top with the release 1.2 tile, with ``--record``
     - GDS, views, full sign-off PASS of ``varna_dwc_eco2`` (30 checks)
     - +96.1 top
     - 0
     - +10.4 top
     - 0
     - 0
     - 3,694 top
     - 770587b
   * - clean-4
     - all five configurations, clean checkout
     - GDS, full sign-off PASS of all five, 32 of 32 steps in 84 minutes
     - +47.7 tile, +94.8 top, +94.8 ECO top, +47.2 release 1.2 tile, +96.1
       release 1.2 top
     - 0
     - +10.6, +10.3, +10.3, +10.3, +10.4
     - 0
     - 0
     - 1,957 release 1.2 tile, 3,694 release 1.2 top
     - 770587b

   * - eco3-1
     - release 1.3 top on the working build, the cancel made with seven
       spares of the routed release 1.2 top, with ``--record``
     - GDS, views, full sign-off PASS of ``varna_dwc_eco3`` (30 checks),
       cells added, removed, resized and moved 0, 19 nets routed
     - +96.1 top
     - 0
     - +10.5 top
     - 0
     - 0
     - 3,694 top
     - 29d963f
   * - clean-5
     - all six configurations, clean checkout, at the release bars
       (``SIGNOFF_OPTIONS=--release``)
     - GDS, full sign-off PASS of all six, 44 of 44 steps in 96 minutes
     - +47.7 tile, +94.8 top, +94.8 ECO top, +47.2 release 1.2 tile, +96.1
       release 1.2 top, +96.1 release 1.3 top
     - 0
     - +10.6, +10.3, +10.3, +10.3, +10.4, +10.5
     - 0
     - 0
     - 1,957 release 1.2 tile, 3,694 release 1.3 top
     - 2890eab
   * - top-1200-a
     - first grade top on the first grade tile (1.2 GHz grade), routed
       once the tile kept its wires off its edges, sign-off slack only
     - GDS; one setup miss, ``scan_in[3]`` into tile 0
     - -12.3 top
     - -0.012
     - +8.7 top
     - 0
     - 0
     -
     - 25284d3
   * - top-1200-b
     - as top-1200-a with the tile taking ``scan_in`` within 405 ps, full
       sign-off of ``varna_dwc_1200``
     - GDS; every check passed but levels and record (the tile's run had no
       record row yet)
     - +15.4 top
     - 0
     - +9.6 top
     - 0
     - 0
     - 3,709 top
     - f28cfb3
   * - top-1200-c
     - tile leaves of 32 pins and ``scan_in`` within 305 ps, the flow's own
       timing
     - route; the ``scan_in`` wire came out longer (16 repeaters)
     - -79.3 top
     -
     - +8.8 top
     - 0
     - 0
     -
     - f28cfb3
   * - grade-spares-0, grade-spares-1
     - the grade without and with spare groups placed with the cells, built
       back to back
     - route; tile and top clock checks, spare budget
     - +27.8, +29.9 tile; -26.6, +25.6 top (flow)
     -
     - +7.7, +9.8 tile; +7.7, +10.2 top (flow)
     - 0
     - 0
     - 1,982, 2,006 tile
     - 3b3ffcd
   * - top-1200-d
     - grade top with spares, repair margin 10 ps, sign-off slack only
     - route; one setup miss, ``res_ready`` to lane group 0
     - -0.5 top
     - -0.0005
     - +9.5 top
     - 0
     - 0
     -
     - 3b3ffcd
   * - top-1200-e
     - as top-1200-d with a repair margin of 15 ps, sign-off slack only
     - route
     - +11.3 top
     - 0
     - +10.0 top
     - 0
     - 0
     -
     - 3b3ffcd
   * - grade-1
     - both levels of the 1.2 GHz grade on the working build, with
       ``--record``
     - GDS, views, full sign-off PASS of ``dwc_tile_1200`` (27 checks) and
       ``varna_dwc_1200`` (29 checks)
     - +45.9 tile, +25.4 top
     - 0
     - +11.3 tile, +7.6 top
     - 0
     - 0
     - 1,986 tile, 3,743 top
     - 3b3ffcd
   * - clean-6
     - all eight configurations, clean checkout, at the release bars
       (``SIGNOFF_OPTIONS=--release``)
     - GDS, full sign-off PASS of all eight, 62 of 62 steps in 142 minutes;
       routed DEFs equal runs clean-5 (releases 1.0 to 1.3) and grade-1
     - +45.9 grade tile, +25.4 grade top, release 1.0 to 1.3 as clean-5
     - 0
     - +11.3 grade tile, +7.6 grade top
     - 0
     - 0
     - 1,986 grade tile, 3,743 grade top
     - 040b130
   * - lp-1
     - both levels of release 2.1 with the clock gates, no recovery, on the
       working build
     - GDS, views, full sign-off: every check passes but the record
       (``dwc_tile_1200lp`` power 3.87 mW, ``varna_dwc_1200lp`` own cells
       13.79 mW); tree bounds fail (26.8 and 52.6 ps)
     - +38.3 tile, +29.9 top
     - 0
     - +9.8 tile, +9.7 top
     - 0
     - 0
     - 1,937 tile, 3,453 top
     - ddd6ba8
   * - lp-cover
     - release 2.1's top over the tile's covered abstract, repair margins 15
       and 30 ps
     - routed
     - -27.3, -36.6 (``scan_in`` to ``u_tile0``, ``res_ready`` to the lanes)
     - n/a
     - +9.5, +10.0
     - 0
     - 0
     - n/a
     - 508c210
   * - lp-tree
     - release 2.1's tile with leaves of 16, 24 and 40 pins, tree bounds of
       10 and 15 ps, the tree evened out after the build, and a buffer ahead
       of early leaves; the top with a bound of 20 ps and the tree evened
       out
     - routed, tree-bound check (tile skew at SS 28.7 to 58.0 ps, none under
       26.8)
     - +9.6 to +29.7 tile
     - 0
     - +8.4 to +10.3 tile
     - 0
     - 0
     - n/a
     - 508c210, trial settings not committed
   * - lp-top-recover
     - recovery at the top
     - route stage stopped: the recovery session read -145.5 ps of setup
       where the route stage read +44.8
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - 9fe4f1e
   * - lp-2
     - both levels of release 2.1 with recovery in the tile, on the working
       build, with ``--record``
     - GDS, views, full sign-off PASS of ``dwc_tile_1200lp`` (27 checks,
       3.846 mW) and ``varna_dwc_1200lp`` (29 checks, own cells 13.877 mW)
     - +26.1 tile, +11.5 top
     - 0
     - +10.0 tile, +8.2 top
     - 0
     - 0
     - 1,935 tile, 3,465 top
     - 7e004f2
   * - lp-tile-m57
     - release 2.1's tile with recovery leaving 57 ps on every path
     - routed, spare budget and reach trials (tenth percentile 51.7 ps,
       reach -4.4 um)
     - +29.3
     - 0
     - +10.0
     - 0
     - 0
     - n/a
     - 7ed3d86, trial settings not committed
   * - clean-7
     - all ten configurations, clean checkout, at the release bars
       (``SIGNOFF_OPTIONS=--release``)
     - GDS, full sign-off PASS of all ten, 79 of 83 steps in 188 minutes
       (``grade-dropin``, ``lp-dropin``, ``lp-clock-tree`` and
       ``lp-gating-report`` failed); routed DEFs equal runs clean-6
       (releases 1.0 to 2.0) and lp-2
     - +26.1 tile, +11.5 top of release 2.1, the rest as clean-6
     - 0
     - +10.0 tile, +8.2 top of release 2.1
     - 0
     - 0
     - 1,935 tile, 3,465 top of release 2.1
     - 7ed3d86
   * - clear-0
     - release 2.1's top laid out anew on all layers from the mended RTL,
       on the working build
     - GDS, flow timing; own checks: tree 72.2 / 38.4 ps at SS / FF (fails
       both), 23 inner pin wires open; not kept
     - +4.6 (flow)
     - 0
     - +10.6 (flow)
     - 0
     - 0
     - n/a
     - 9fd2f7b, layout not committed
   * - clear-1
     - the clear mend in metal on release 1.3's top (release 1.2 top) and on
       release 2.1's top (run lp-2's, rebuilt), on the working build
     - GDS, views, full sign-off PASS of ``dwc_tile_eco2`` (29),
       ``varna_dwc_eco3`` (31, release bars), ``dwc_tile_1200lp`` (28,
       release bars) and ``varna_dwc_1200lp`` (30, ``--record``, frozen
       against the top before the mend)
     - +96.1 top 1.3, +26.1 tile, +11.5 top 2.1
     - 0
     - +10.5 top 1.3, +10.0 tile, +8.2 top 2.1
     - 0
     - 0
     - 3,694 top 1.3, 1,935 tile, 3,465 top 2.1
     - b4c75b8 (1.3), f494f94 (2.1)
   * - clean-8
     - all ten configurations with the clear mend, clean checkout, at the
       release bars (``SIGNOFF_OPTIONS=--release``)
     - GDS, full sign-off PASS of all ten, 80 of 83 steps in 234 minutes (``grade-dropin``, ``lp-dropin``, ``lp-clock-tree`` failed);
       routed DEFs equal the working build's (run clear-1, and runs clean-6
       and lp-2 for the rest)
     - +96.1 top 1.3, +26.1 tile, +11.5 top 2.1, the rest as clean-6
     - 0
     - +10.5 top 1.3, +10.0 tile, +8.2 top 2.1
     - 0
     - 0
     - 3,694 top 1.3, 1,935 tile, 3,465 top 2.1
     - 95ac412
   * - spacing-seed3
     - release 2.0's top before the mend, rebuilt from commit 9f6026e,
       sign-off drc alone with ``--seed 3``
     - drc FAIL: rule M4.S.2, 2 markers at one of the three gaps (156 of
       780 windows); full-die spacing check: 3 markers
     - n/a
     - n/a
     - n/a
     - n/a
     - 3 (full die)
     - n/a
     - 9f6026e
   * - spacing-0
     - release 2.0's top laid out over the tile abstract with the tile's
       pin-band metal joined in full, on the working build
     - GDS; full-die spacing check 0 markers; sign-off routing check FAIL,
       126 end-of-line keep-out markers where joined pins abut the tile's
       obstruction; not kept
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - ac263a2 with changes, layout not committed
   * - spacing-1
     - as spacing-0 with the joined pieces kept 72 nm short of the
       obstruction, on the working build
     - GDS; sign-off routing PASS, full-die spacing check 0 markers; spare
       report FAIL (a NAND2 of ``spare_21`` 5.22 um from its group's
       centre); not kept
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - 150b449 with changes, layout not committed
   * - spacing-2
     - as spacing-1 with the top's spare groups placed FIRM, on the working
       build
     - GDS; the grade's own checks pass but the drop-in (21 inner wires
       open); full-die spacing check 0 markers on every level; hand-off
       read 25 of 25
     - +39.3 (flat)
     - 0
     - +4.5 (flat, FF)
     - 0
     - 0
     - 3,729 top 2.0
     - 8e4248d
   * - clean-9
     - all ten configurations, clean checkout, at the release bars
       (``SIGNOFF_OPTIONS=--release``)
     - GDS of every level, routed DEFs equal run spacing-2's byte for byte;
       full sign-off PASS of all ten (``varna_dwc`` with 30, its new fault
       caught). Of the 93 steps of ``make signoff``, run in three passes
       of one clone (the grade first, the project's own checks beside the
       last sign-off runs), 90 passed and 3 failed, the open items
       ``grade-dropin``, ``lp-dropin`` and ``lp-clock-tree``, in about 270
       minutes beside CI
     - +20.4 top 2.0, the rest as clean-8
     - 0
     - +9.3 top 2.0
     - 0
     - 0 (3 in clean-8's top 2.0 by the full-die check)
     - 3,729 top 2.0
     - 8e4248d

The records are Tile size and register-file depth, Tile back end, Top
placement, Top back end, Closure from a clean checkout (runs
tile-backend-F to clean-2), Release 1.0, Release 1.1 start queue ECO
(runs eco1-1, eco1-2 and clean-3), Release 1.2 spare cells (runs eco2-1,
eco2-2 and clean-4), Release 1.3 cancel (runs eco3-1 and clean-5) and Release
2.0, the 1.2 GHz grade (runs top-1200-a to clean-6) and Release 2.1, power
recovery of the 1.2 GHz grade (runs lp-1 to clean-7) and Clear mend of
releases 1.3 and 2.1 (runs clear-0 to clean-8) and Spacing at the tile's
pins in release 2.0 (runs spacing-seed3 to clean-9), each in a file of its
own in this folder.
