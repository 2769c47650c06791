Release 1.1 start queue ECO
===========================

Release 1.1 adds a one-deep start queue to the APB block (the Varna-DWC
specification, section Start queue) as a functional ECO on the routed
release 1.0 top. Release 1.0's RTL, constraints and flow are unchanged, and
make still builds and signs off its databases. The RTL and bench changes are
the patches in ``eco/``, which make applies to a copy under
``build/varna_dwc_eco1/src``. The ECO top is signed off by
``signoff/varna_dwc_eco1.toml``.

What changed
------------

The RTL change adds one flop (``start_queued_q``) and its gates to
``dwc_apb_regs``. The patched top was synthesized for the equivalence
reference and the sign-off's ``files.synth``, but the layout was not built
from it. Instead the ECO stage (``flow/varna_dwc/eco_start_queue.tcl``)
edits the routed release 1.0 database:

- The gates of the change come from ``eco/dwc_start_queue_patch.sv``,
  synthesized on their own (14 cells). They read and redrive release 1.0
  nets by their function: the engine-busy term, the start request, the
  access-error term, the status read of ``STATUS[0]`` and the read data of
  ``prdata[0]`` to ``prdata[2]``. The stage checks the driving cell of each
  such net and stops on another start database.
- The queue flop is an SDFHx1 on the ``pclk`` leaf of the nearest chain-8
  flop, put into chain 8 ahead of it (163 to 164 flops).
- 275 fill and decap cells in a window of 8 x 8 um around the APB logic
  give up their sites. Every start cell is locked while the 15 new cells
  are legalized, and the fill goes back into the gaps.
- The 38 nets whose pins changed lose their wiring and are routed again
  incrementally. Parasitics are extracted again. No path needed repair, and
  the stage stops on a negative slack instead of repairing.

The frozen check of the sign-off compares the ECO top with the routed
release 1.0 top:

.. code-block:: text

    PASS  frozen       10 of 10 items passed
            note: clock_tree: frozen.except allows 1 changes
    cells_added=15 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=38

Ports, pins, pin order, outline, placement, the clock tree (the queue flop
as its one new sink) and the layers V6 to M9 are unchanged. M1 to M6 change
with the new pins' vias and the rerouted nets. The picture shows the new
cells in red beside the APB block (window x = 0 to 24 um, y = 88 to
114 um, wires on M2 to M4):

.. image:: eco1.png

Timing before and after
-----------------------

=====================================  ===============  ===============
figure                                 release 1.0      release 1.1
                                       (clean-2)        (eco1-1)
=====================================  ===============  ===============
setup at SS, sign-off                  +94.8 ps         +94.8 ps
hold at FF, sign-off                   +10.3 ps         +10.3 ps
flat setup at SS / hold at FF          +46.2 / +7.2 ps  +46.2 / +7.2 ps
worst setup through the ECO's nets     n/a              +3,722.2 ps
worst hold through the ECO's nets      n/a              +37.7 ps
cells                                  33,679           33,694
=====================================  ===============  ===============

The paths through the ECO's nets come from the stage's own report
(``reports/eco_paths.txt``) at SS and FF together. The worst setup path
runs from ``word_q[11]`` to ``pslverr`` against the APB output budget, the
worst hold path from the queue flop into the scan input of
``u_cdc.status_word_count[13]``.

Sign-off
--------

Run eco1-1 ran the whole configuration on the working build. Every check
passed but two: levels, since the tile's own run in that build folder had
judged an earlier GDS, and record, since ``runs/signoff.csv`` had no row for
the new configuration yet. After the tile's run (SIGNOFF PASS, 28 checks),
run eco1-2 recorded the figures with ``--record`` and gave SIGNOFF PASS:

.. code-block:: text

    figures: bench_pw_macs_per_cycle=128 bench_dw_cycles_per_output=8.9288 bench_layer_gap_cycles=95 synth_cells=15073 die_area_um2=74157 core_area_um2=73448 cell_area_um2=3647.5 power_mw=113.13 setup_slack_ns=0.094813 hold_slack_ns=0.010348
    SIGNOFF PASS varna_dwc_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``power_mw`` counts each SRAM twice, by its stand-in model (32.5 mW for the
seven) and by the specification's figure (29.0 mW). With the specification's
figures alone, which are the SRAM estimate, the top takes 80.6 mW, and with
the models alone 84.1 mW.

The project's own checks on the ECO top (flat
timing, scan shift, four-state reset, targets, clock slew, tree bounds and
pin order) passed in the same build:

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    figures: bench_layer_gap_cycles=95 setup_slack_ns=0.094813 hold_slack_ns=0.010348
    PASS scan_sim varna_dwc chain 8: 164 flops (true), first known bit after 164 edges, 0 of 9676 bits wrong
    reset_x_sim: 7 passed, 0 failed

A metal-only change
-------------------

Neither level has spare cells, so this ECO adds cells in free sites and
changes every layer from the cells up to M6. A metal-only version of the
same change would have needed spare cells near the APB block, placed with
the release 1.0 layout and tied off: one scan flop for the queue and about
fourteen gates of the kinds that the patch uses (six inverters, an AND2, an
AND5, an OR2, two AO21, an AO32, an AO332 and an OA211). The queue flop's
clock and scan pins would have needed a ``pclk`` leaf and a chain-8 flop
within reach of the spare flop.

Hand-off views
--------------

``make handoff`` packed the tile and the ECO top (18 files) on the working
build at commit 99d3435, with no uncommitted change. Each written SDC gave
its source's worst slacks to 0.001 ps, and the integrator's read passed:

.. code-block:: text

    handoff_read: 25 passed, 0 failed
    handoff_manifest: 18 passed, 0 failed, commit 99d3435be52a

Clean checkout
--------------

Run clean-3 cloned commit e77e141 with no build folder and ran ``make
signoff`` once, in 47.5 minutes. All 20 steps passed, and the ECO top's
figures equal those of run eco1-2:

.. code-block:: text

    SIGNOFF PASS dwc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS varna_dwc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS varna_dwc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff: 20 passed, 0 failed

The lock check is not applicable in a clone outside the project's
workplace. In the working checkout it passed in runs eco1-1 and eco1-2.
After the run, ``signoff run --release`` on the same build, one
configuration at a time, gave the same verdicts at the release bars:

.. code-block:: text

    SIGNOFF PASS dwc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS varna_dwc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS varna_dwc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
