Release 2.0, the 1.2 GHz grade
==============================

The grade runs ``clk`` at 833 ps with the function of release 1.3 and the
same outline, pins and pin order. Both levels are new all-layer builds by the
same flow, with the grade's constraints and a settings file for each level,
and the top's RTL is release 1.3's with the queued-send patch. Releases 1.0 to
1.3 are built and signed off as before, and their routed DEFs equal run
clean-5's. Run grade-1 is the working build of commit 3b3ffcd, signed off with
``--record``. The figures below come from it unless a run is named. Run
clean-6 built all eight configurations from a clean checkout of commit
040b130 and passed all 62 steps of ``make signoff`` at the release bars in
142 minutes, and its routed DEFs of the grade equal run grade-1's byte for
byte.

.. code-block:: text

    SIGNOFF PASS dwc_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS varna_dwc_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    check_dropin: 561 pins equal, 0 differences
    spare_reach dwc_tile: measured reach 2.0 um, 2.5% of cells covered
    spare_reach varna_dwc: measured reach 66.6 um, 100.0% of cells covered
    signoff: 62 passed, 0 failed

Worst paths by class
--------------------

``make grade-path-classes`` times each level at SS with the grade's
constraints: the release 1.2 tile and the release 1.3 top as built for 941 ps
(before), and the grade's levels of run grade-1 (after). The top is timed flat
with its tiles' netlists.

.. code-block:: text

    tile_before "partial sum, row to row"  -64.4 ps  g_row[1].g_col[3].u_pe.psum[0] -> g_row[2].g_col[3].u_pe.psum[19]
    tile_before "product"                  -40.9 ps  g_row[1].g_col[2].u_pe.act_q[1] -> g_row[1].g_col[2].u_pe.product[14]
    tile_before "register file"            -30.3 ps  u_rf.read_entry_q[0] -> u_rf.result_q[107]
    tile_before "tile chain outputs"       +46.3 ps  u_ctrl.wgt_out_data[12] -> wgt_out_data[12]
    tile_before "tile chain inputs"        -52.9 ps  psum_in_data[96] -> g_row[0].g_col[3].u_pe.psum[22]
    tile_after  "partial sum, row to row"  +50.3 ps  g_row[0].g_col[0].u_pe.psum[7] -> g_row[1].g_col[0].u_pe.psum[21]
    tile_after  "product"                  +42.2 ps  g_row[3].g_col[0].u_pe.act_q[3] -> g_row[3].g_col[0].u_pe.product[14]
    tile_after  "register file"            +56.4 ps  u_rf.result_q[33] -> u_rf.result_q[47]
    tile_after  "tile chain outputs"       +63.8 ps  g_row[3].g_col[3].u_pe.psum[14] -> psum_out_data[110]
    tile_after  "tile chain inputs"        +47.2 ps  psum_in_data[0] -> g_row[0].g_col[0].u_pe.psum[26]
    top_before  "data inputs"              +19.6 ps  res_ready -> u_skid_ctrl.u_res_last.count_q[2]
    top_before  "scan ports"                +7.6 ps  scan_en -> u_tile2/g_row[0].g_col[2].u_pe.product[15]/SE
    top_before  "whole level"              -64.4 ps  (the tile's row-to-row add, in u_tile5)
    top_after   "data inputs"              +34.0 ps  res_ready -> g_lane[1].u_skid.u_res_slice.out_data[4]
    top_after   "scan ports"               +73.5 ps  scan_en -> u_cdc.status_word_count[9]/SE
    top_after   "tile chain inputs"        +77.4 ps  scan_in[0] -> u_tile0/g_row[0].g_col[1].u_pe.product[3]/SI
    top_after   "whole level"              +34.0 ps  res_ready -> g_lane[1].u_skid.u_res_slice.out_data[4]

The "before" top is timed with the grade's own constraints, whose ``scan_in``
budget is the grade's (below), so its chain-input figure is not shown.

Causes and fixes
----------------

- Partial-sum adds, products and the register file's read: at 941 ps
  synthesis built the row-to-row add as a ripple of full-adder cells. Given
  the grade's constraints, the same RTL synthesizes with faster carry networks
  and more SLVT cells on those paths (10,837 cells against 10,523). No RTL of
  the tile changed.
- Spacing faults of the top's detailed routing at tile pins (first grade top,
  run top-1200-a): the tile's router had put an M6 wire 37 nm from its west
  edge, beside the top's VSS strap, and the top dropped vias 27 nm outside
  chain pins, whose pads met the tile's own M4 beside the pin. The grade's
  tile keeps signal wires 0.3 um off its east and west edges on M5 and M6 and
  off all but each pin's track on M4, and its abstract says so. The top then
  passed the sign-off checks, but its abstract had lost the tile's own M4
  beside the pins, and three M4.S.2 gaps of 32 nm stood in windows that the
  drc check did not read. The top is laid out again over a mended abstract
  (the record Spacing at the tile's pins in release 2.0).
- Tile skew 29.7 ps at SS against the bound of 25: the register file's gated
  leaves came 11 ps after the mean and 46 free control flops 18 ps before it.
  Leaves of at most 32 pins (40 before) gave 13.9 ps.
- ``scan_in`` of chains 0 to 3 into tile 0: a wire across the die, 13 to 16
  repeaters, missed by 12 ps at sign-off (run top-1200-a). With the tile
  taking ``scan_in`` within 405 ps the top passed (run top-1200-b), but the
  next top, with the tile at 305 ps, read -79 ps in the flow (run
  top-1200-c), since its wire came out longer: the margin rested on how
  repair happened to buffer a 450 um wire. The grade takes the test
  controller's chain flops beside the pins (200 ps instead of the data ports'
  380), which the specification derives.
- ``res_ready`` to the result slice of lane group 0, at the far end: 0.5 ps
  short at sign-off with a repair margin of 10 ps (run top-1200-d). Repair on
  the routed and extracted database was tried and took itself back (no move
  gained). The top's repair aims at 15 ps, which ended 11.3 ps clear in a
  trial (run top-1200-e) and 25.4 ps clear in run grade-1.
- Clock-path slew 89.6 ps at the clock pins of three SRAMs once the spares
  were in (run grade-spares-1): each SRAM pin took a copy of the nearest
  leaf's driver, a ``BUFx4`` there. The grade gives them a ``BUFx12``.
- Idle time between queued layers (102 cycles with release 1.3's RTL at
  833 ps): the queued-send patch (the Varna-DWC specification, section Queued
  send of the 1.2 GHz grade), 50 cycles.

Settings that differ
--------------------

==========================================  ==============  ==============  ===========================
setting                                     941 ps          grade           report that called for it
==========================================  ==============  ==============  ===========================
``clk`` period                              941 ps          833 ps          the grade's limits
tile chain outputs, output delay            741 ps          633 ps          200 ps budget kept
crossing and reset bounds                   941 ps          833 ps          one core period
top ``scan_in`` of chains 0 to 7            380 ps          200 ps          sign-off, run top-1200-a
tile ``edge_keepout``, abstract cut         none            0.3 um          top DRC, run top-1200-a
tile ``clock_leaf_pins``                    40              32              tree bounds, grade-1 tile
top ``setup_margin``                        10 ps           15 ps           sign-off, run top-1200-d
top ``sram_clock_buffer``                   leaf's copy     ``BUFx12``      clock slew, grade-spares-1
spare groups                                ECO stages      with the cells  the grade is all-layer
==========================================  ==============  ==============  ===========================

Synthesis runs the same script, and the flow the same stage scripts. The
settings files say the reason of each value.

What failed on the way
----------------------

- The tree builder's ``-max_skew`` at 15 and 10 ps left the tile's tree as it
  was (22.4 ps, reported as passing).
- Keeping the long ``scan_in`` and ``res_ready`` nets on M6 and M7 made the
  top worse (-130.6 ps), and so did higher placement and repair effort.
- A timing-aware tree at the top (useful skew) gave 18 slew violations.
- Vias kept off the tiles' edges at the top (obstructions on V3 and V4, then
  on M3 and M5) left shorts and cut faults: the pin access needs those
  tracks, so the fix went into the tile.

Timing, power and area against release 1.3
-------------------------------------------

Sign-off figures of run grade-1 and of run eco3-1 and clean-5 (release 1.3).
Power is at TT on the bench's workload, with the tiles counted at their own
runs' power. The sign-off figure counts each SRAM twice, by the power of its
stand-in model and by the specification's figure that the limits give it
(scaled to 833 ps for the grade). The specification's figures are the SRAM
estimate, since the stand-in models are not a power model of the real SRAMs.
The rows of internal, switching and leakage power hold the top's own cells and
the models.

==========================================================  =====================  =====================
figure                                                      release 1.3            grade (run grade-1)
==========================================================  =====================  =====================
clk period                                                  941 ps                 833 ps
tile setup, hold                                            +47.2 ps, +10.3 ps     +45.9 ps, +11.3 ps
top setup, hold                                             +96.1 ps, +10.5 ps     +25.4 ps, +7.6 ps
flat setup, hold (SS, FF)                                   +43.6 ps, +7.3 ps      +34.0 ps, +5.7 ps
top power, sign-off figure                                  113.7 mW               129.1 mW
top power, SRAMs at the specification's figures (estimate)  81.1 mW                92.5 mW
top power, SRAMs at the stand-in models                     84.7 mW                96.3 mW
SRAMs, models and specification's figures                   32.5 mW, 29.0 mW       36.6 mW, 32.8 mW
top power, internal                                         41.3 mW                47.0 mW
top power, switching                                        5.4 mW                 6.1 mW
top power, leakage                                          0.93 mW                0.94 mW
macros (tiles, SRAM models and specification's figures)     98.5 mW                111.6 mW
tile power, own run                                         4.62 mW                5.28 mW
SLVT share, tile and top                                    8.8%, 3.9%             14.1%, 5.6%
utilization, tile and top                                   54.93%, 52.40%         55.74%, 52.46%
tile standard-cell area                                     1,977 um2              2,006 um2
top standard-cell area                                      3,694 um2              3,743 um2
static IR drop, tile and top                                0.22%, 1.13%           0.31%, 1.28%
idle cycles between layers                                  95 (102 at 833 ps)     50
==========================================================  =====================  =====================

The SLVT cells come from synthesis on the paths that the 833 ps clock makes
late and from repair's threshold swaps on late paths. No pass recovered
leakage by swapping SLVT cells with slack back, and no check shows that each
SLVT cell still serves a path that needs it; that stays open.

Drop-in and pictures
--------------------

``make grade-dropin`` compares the grade's top abstract with release 1.3's:
the outline and every pin's shapes on the outline are equal, 561 pins. On 21
pins the length of the macro's own wire that the abstract joins to the pin
inside the outline differs, which the check reports without failing. The same
check fails on a copy with one pin moved by one track.

``runs/tile_1200.png`` and ``runs/top_1200.png`` show the routed levels with
outline, scale, the register file or the APB block, and the spare groups.
