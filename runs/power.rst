Release 2.1, power recovery of the 1.2 GHz grade
=================================================

Release 2.1 is a new all-layer build of both levels of the 1.2 GHz grade
(``dwc_tile_1200lp`` and ``varna_dwc_1200lp``) with the function, timing,
outline, pins and pin order of release 2.0 and less power. The power went
mostly into registers that take every clock edge while holding their value,
so we added clock gates in the RTL where the enable was already known
(``grade/power_gating_rtl.patch``), then recovered leakage in the tile's
layout. The tile draws 3.85 mW on the bench's workload at TT against 5.28 mW,
and the top's own cells 13.88 mW against 17.47 mW (runs clean-6 and lp-2),
both under their goals of 4.22 and 14.85 mW.

All power figures here are at TT on the bench's workload (``+test=workload``,
a pointwise layer of 1,918 cycles, then a depthwise layer of 3,974). The
tables by mode come from ``make power-modes-LEVEL``, which simulates the
workload on the routed netlist and splits the activity where ``cfg_mode``
rises. Its whole-workload totals are within 1.5% of the sign-off command's
(tile 5.31 against 5.28 mW for release 2.0). The sign-off command's
``power_mw`` of a top adds each SRAM twice, once as the stand-in model's own
power (36.6 mW) and once at the specification's figures (32.8 mW). The
``macro`` column below holds the models and the tiles only.

Where the power went
--------------------

Tile of release 2.0 (run clean-6 build), mW:

.. list-table::
   :header-rows: 1

   * - unit
     - pointwise
     - depthwise
     - whole
   * - PEs off the diagonal
     - 1.89
     - 1.56
     - 1.65
   * - register file
     - 0.17
     - 1.78
     - 1.27
   * - clock tree
     - 0.58
     - 1.17
     - 0.98
   * - PEs on the diagonal
     - 0.67
     - 0.79
     - 0.75
   * - repair, port and hold buffers
     - 0.28
     - 0.41
     - 0.37
   * - control, glue, gates and spares
     - 0.23
     - 0.34
     - 0.30
   * - total
     - 3.81
     - 6.05
     - 5.31

The depthwise layer drew 60% more than the pointwise one. Two causes stand
out in the RTL. In depthwise layers the twelve PEs off the diagonal multiply
by a zero tap, yet their operand registers (act_q, wact_q, product, 32 flops
each) take every advance, and the activation keeps the multipliers toggling.
The register file's 768 entry flops take every advance of
``depthwise_clk`` (enable duty 87.4% in the depthwise part), while at most
five of its 24 words are written or cleared in a cycle.

At the top the skid lanes took 4.21 mW, 3.86 mW of it in flops: each lane's
result slice holds eight 16-bit words behind enable muxes that take every
edge. The output collector's eight 128-bit words (1.60 mW) and the weight
skid's four 64-bit words work the same way. The top had no clock gate.

Clock gates
-----------

The gates and their enables are specified in the Varna-DWC specification,
section Power of the 1.2 GHz grade (release 2.1). Every enable is a
combination of flops and the synchronized reset, and the gate's latch sees
it for the whole low phase. ``make gating-report-LEVEL`` lists each gate with
its enable's duty in each part (run lp-2):

.. list-table::
   :header-rows: 1

   * - gate
     - gates
     - flops each
     - duty pointwise
     - duty depthwise
   * - tile operand gate, a row's three PEs off the diagonal
     - 4
     - 96
     - 62.9%
     - 0.05%
   * - tile row gate (release 2.0), for comparison
     - 4
     - 160
     - 62.9%
     - 87.4%
   * - tile register-file word
     - 24
     - 32
     - 7.8%
     - 15.9%
   * - top result-slice word
     - 64
     - 16
     - 6.7%
     - 9.7%
   * - top collector word
     - 8
     - 128
     - 6.7%
     - 9.7%
   * - top weight-skid word
     - 4
     - 64
     - 0.1%
     - 0.0%

Behind a gate stand 98.1% of the tile's flops (as in release 2.0, but the
new gates' duty is lower) and 43.4% of the top's own flops (none before).

What moved
----------

Tile of release 2.1 (run lp-2), mW:

.. list-table::
   :header-rows: 1

   * - unit
     - pointwise
     - depthwise
     - whole
     - release 2.0 whole
   * - PEs off the diagonal
     - 1.88
     - 0.58
     - 0.99
     - 1.65
   * - register file
     - 0.17
     - 1.01
     - 0.74
     - 1.27
   * - clock tree
     - 0.66
     - 0.78
     - 0.74
     - 0.98
   * - PEs on the diagonal
     - 0.65
     - 0.79
     - 0.74
     - 0.75
   * - repair, port and hold buffers
     - 0.26
     - 0.34
     - 0.31
     - 0.37
   * - control, glue, gates and spares
     - 0.28
     - 0.38
     - 0.35
     - 0.30
   * - total
     - 3.89
     - 3.88
     - 3.88
     - 5.31

- Operand gate: the PEs off the diagonal fell from 1.56 to 0.58 mW in the
  depthwise part, of which the flops gave 0.60 mW and the multipliers, whose
  inputs now hold, 0.38 mW. The pointwise part is unchanged, as it must be.
- Register-file words: the file fell from 1.78 to 1.01 mW in the depthwise
  part. Its selects, accumulators and drain register still take every
  depthwise advance.
- Clock tree: the leaves behind the new gates toggle only when their gate
  opens, so the depthwise tree fell from 1.17 to 0.78 mW. The pointwise tree
  rose from 0.58 to 0.66 mW, since the 28 new gates took their leaves off
  the shared ones and the tree grew from 129 to 134 buffers.
- The gates themselves cost 0.08 mW (0.015 mW before).

Top of release 2.1 (run lp-2), own cells in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - pointwise
     - depthwise
     - whole
     - release 2.0 whole
   * - repair buffers
     - 2.29
     - 3.20
     - 2.90
     - 3.56
   * - skid lanes
     - 2.66
     - 2.75
     - 2.72
     - 4.21
   * - clock tree and gates
     - 2.63
     - 2.69
     - 2.67
     - 3.41
   * - bank glue
     - 1.53
     - 1.71
     - 1.65
     - 1.63
   * - hold buffers
     - 1.00
     - 0.70
     - 0.80
     - 0.57
   * - result drain
     - 0.64
     - 0.80
     - 0.75
     - 0.71
   * - output collector
     - 0.45
     - 0.67
     - 0.60
     - 1.60
   * - sequencer, pipelines, APB, ports, glue, spares
     - 1.73
     - 1.93
     - 1.85
     - 1.87
   * - total of own cells
     - 12.94
     - 14.45
     - 13.94
     - 17.57

- Result slices and collector: with their words gated the skid lanes fell
  from 4.21 to 2.72 mW and the collector from 1.60 to 0.60 mW. Their enable
  muxes are gone too (12,144 synthesized cells against 15,105).
- Repair buffers: 5,101 against 5,826, since the enable muxes in front of
  the words no longer need buffering toward the far lanes.
- Clock tree: 398 buffers against 276, but the 2,304 gated flops' leaves
  toggle at a duty under 10%, so the tree fell from 3.41 to 2.67 mW.
- Hold buffers rose from 1,714 to 3,191 (0.57 to 0.80 mW). The gated words
  are the latest leaves of the top (section Clock tree below), so the paths
  from their early neighbours needed more hold repair.

The own-cell figures of the script (13.94 mW) and of the sign-off command
(13.88 mW) differ by 0.4%.

Repair buffers by cause
-----------------------

``make repair-causes-LEVEL`` follows each repair buffer of the top back to
the unit or port whose net it repeats and adds up its power on the workload:

.. list-table::
   :header-rows: 1

   * - net source
     - release 2.0
     - release 2.1
   * - result pipes (``g_lane[*].u_res_pipe``)
     - 1,177, 1.26 mW
     - 930, 0.99 mW
   * - skid lanes (``g_lane[*].u_skid``)
     - 905, 0.74 mW
     - 793, 0.67 mW
   * - top-level cells and ports
     - 1,253, 0.61 mW
     - 1,325, 0.62 mW
   * - output collector
     - 251, 0.16 mW
     - 193, 0.14 mW
   * - all
     - 5,768, 3.54 mW
     - 5,062, 2.89 mW

Most repair power is in the result pipes, which carry each result word from
the drain in the west column to the lane groups under all eight tiles, about
400 um of wire toggling with every word. The gates took the enable muxes off
the slices' inputs, which removed a fifth of those buffers. Holding the
result bus when no word is valid would save more of that wire's switching; it
was not done in this release.

Leakage recovery
----------------

After detailed routing the tile's route stage swaps cells to a slower
threshold and downsizes them where setup at SS and hold at FF in both modes
keep the repair margins (``flow/lib/power_recovery.tcl``, setting
``power_recovery``). On the tile of run lp-2 (``reports/5_3_power.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - leakage at TT, Liberty sum
     - 29.4 uW
     - 22.3 uW
   * - SLVT / LVT / RVT cells
     - 1,495 / 3,651 / 7,077
     - 1,160 / 2,767 / 8,296
   * - swaps SLVT to LVT, LVT to RVT
     -
     - 335, 1,219
   * - cells downsized, nets routed again
     -
     - 115, 204
   * - setup WNS at SS, hold WNS at FF (func)
     - +29.8, +10.0 ps
     - +10.9, +10.0 ps

Leakage is 0.5% of the tile's power at TT, so recovery saved 0.03 mW of the
3.85. The sign-off SLVT share fell from 13.3% to 9.5% of the tile's cells.

``make lp-slvt-list`` times each remaining SLVT cell at LVT: 1,159 of the
1,160 would meet timing there on their own with margins of 0. They stay
because recovery keeps a cell only while every path of the level holds its
margin, and the swaps share the same slack: after the first passes the
worst paths stood at the 10 ps margin, and each further batch broke it
somewhere. The list gives each cell's reason; the great majority read "not
taken by recovery", so the list is not empty and its entries are explained
only as a group.

Recovery is off at the top. Its timing session, which loads the shift mode
beside the functional one, read the routed top at -145.5 ps of setup at SS
where the route stage had read +44.8 ps (build lp-top-recover), so its
choices would have rested on wrong slack. We did not find the cause in this
release. The top's SLVT share is 5.8%.

Timing and area
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - tile setup at SS / hold at FF
     - +45.9 / +11.3 ps
     - +26.1 / +10.0 ps
   * - top setup at SS / hold at FF
     - +25.4 / +7.6 ps
     - +11.5 / +8.2 ps
   * - flat setup / hold
     - +34.0 / +5.7 ps
     - +22.2 / +8.4 ps
   * - hop setup / hold (flat)
     - +204.4 / +30.4 ps
     - +191.9 / +26.1 ps
   * - tile cells (synthesized), cell area
     - 10,837, 1,986 um2
     - 10,216, 1,935 um2
   * - top cells (synthesized), cell area
     - 15,105, 3,743 um2
     - 12,144, 3,465 um2
   * - utilization tile / top
     - 55.74% / 52.46%
     - 54.33% / 52.08%
   * - SLVT share tile / top
     - 14.1% / 5.6%
     - 9.5% / 5.8%
   * - static IR drop tile / top
     - 0.31% / 1.28%
     - 0.42% / 1.28%
   * - tree skew at SS, tile / top
     - 11.8 / 25.4 ps
     - 26.8 / 50.6 ps (bounds 25 / 40, open)
   * - power, sign-off command, tile / top
     - 5.28 / 129.1 mW
     - 3.85 / 114.0 mW
   * - top with the SRAMs at the specification's figures (estimate)
     - 92.5 mW
     - 77.4 mW

The tile's setup margin went into recovery. The tile's IR drop rose with the
gates' leaves, which switch together when a word is written.

Clock tree
----------

The project's tree bounds fail on both levels at SS (``make lp-clock-tree``):
the tile reads 26.8 ps against 25, with the control flops on the root's
leaves earliest (168.6 ps) and the register-file words behind their gates
latest (195.4 ps), since each word gate drives its 32 flops through one more
buffer. The top reads 50.6 ps against 40, from the tiles' control flops to
the result-slice words. At FF both pass (18.8 and 30.7 ps). What we tried,
each judged on the routed tile with the tree-bound check:

.. list-table::
   :header-rows: 1

   * - build
     - change
     - tile skew at SS
   * - lp-tree-a, lp-tree-b, lp-tree-c
     - leaves of 24, 16 and 40 pins
     - 36.9, 37.6, 28.7 ps
   * - lp-tree-d
     - tree bound of 15 and 10 ps in place of 25
     - 26.8 ps, the tree builder's result is unchanged
   * - lp-tree-e
     - the tree evened out after it is built, to 15 and 10 ps
     - 26.8 ps (the builder's estimate fell from 39.7 to 39.1 ps)
   * - lp-tree-f
     - a buffer ahead of each leaf clocked more than 18 or 14 ps early
     - 37.8 and 58.0 ps, other leaves moved later

At the top a bound of 20 ps and the tree evened out to 20 ps left the build
unchanged (55.7 to 55.0 ps in the builder's estimate). Setup, hold, the port
budgets and the clock slew all pass with this tree; the cost is the hold
buffers above.

Abstracts
---------

The top's abstract is covered (``abstract_pins.py --cover``): one cover a
layer with windows at the pins, 3,962 obstruction shapes against 161,497 in
release 2.0's, and no implant layer. The tile's abstract keeps its routing
layers shape for shape and drops the implant layers (``--routing-only``,
2,984 shapes against 15,615). A top built over a covered tile had to take
``scan_in`` to ``u_tile0`` and ``res_ready`` to the lanes round the tiles
and missed setup by 27.3 ps, and by 36.6 ps with a repair margin of 30 ps
(run lp-cover), so the tile keeps the gaps that the top routes through.

The drop-in check now proves that each part of a pin's inner wire that only
one of the two abstracts has lies under release 1.3's obstruction on its
layer. Release 2.1's top has 17 such parts on M5 that do not (release 2.0's
has 22), so ``make lp-dropin`` and ``make grade-dropin`` fail and stay open.
The outline and every pin's shape on the outline equal release 1.3's.

Spares
------

The groups follow release 2.0's plan: ten in the tile (170 spare cells,
1.41% of the standard cells) and 21 at the top (357, 1.64%). Measured on
lp-2, a fix through a tile spare no longer fits the budget of the tenth of
endpoints with the least slack (reach -7.5 um, no cell covered; release 2.0
had 2.0 um and 2.5%), because recovery took those paths down to the margin.
A trial that kept 57 ps on every path in recovery still read -4.4 um (tenth
percentile 51.7 ps, build lp-tile-m57). The top's groups reach 79.9 um,
every cell.

Sign-off
--------

On the working build of commit 7e004f2 (run lp-2) both levels gave SIGNOFF
PASS with ``--record``: ``dwc_tile_1200lp`` 27 checks, power 3.846 mW
against 4.22, and ``varna_dwc_1200lp`` 29 checks, ``own_cell_power_mw``
13.877 against 14.85. The project's checks on these levels: flat timing,
register-file report (with W4 through the word gates), scan shift, four-state
reset, targets, clock slew, pin order, spare reports and trials, power by
mode, gating report, SLVT list and its bad inputs, gate proofs and mutants
pass; the tree bounds and the drop-in comparison fail, as above.
``make lp-handoff`` packs and reads both levels.

Run clean-7 rebuilt everything from a clean checkout of commit 7ed3d86 in one
``make signoff`` at the release bars (188 minutes). All ten configurations
gave SIGNOFF PASS, and release 2.1's routed DEFs and pictures equal lp-2's
byte for byte. Four steps failed: the two drop-in comparisons and the tree
bounds, as above, and ``lp-gating-report``, whose reports passed but whose
truncated-dump bad input had been cut inside a line and so met the garbled
line's error instead of the early end it expected. The test now cuts at a
line's end (commit 6dd098d), and the step passes on the working build.

Not done
--------

- The top's recovery and SLVT list (timing session, above).
- The tree bounds and the drop-in comparison (above).
- Scan patterns for release 2.1; the project has no pattern generator.
