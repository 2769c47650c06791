Release 1.3 cancel
==================

Release 1.3 adds the cancel of a queued start (the Varna-DWC interface,
section Cancel of a queued start) to the routed release 1.2 top as a change
in the metal layers alone, with seven spares of the APB group. The tile is
the release 1.2 tile, and releases 1.0 to 1.2 are built and signed off as
before. The stage is ``flow/varna_dwc/eco_cancel.tcl`` with the change's list
``eco/cancel_spares.csv``, and the sign-off configuration is
``signoff/varna_dwc_eco3.toml``. Runs eco3-1 (working build, ``--record``) and
clean-5 (clean checkout) made the figures below.

Run clean-5 built all six configurations from a clean checkout of commit
2890eab and passed all 44 steps of ``make signoff`` at the release bars in 96
minutes. ``varna_dwc_eco3`` gave SIGNOFF PASS with 30 checks, and its routed
DEF equals that of run eco3-1 byte for byte, as do those of the release 1.2
levels.

.. code-block:: text

    SIGNOFF PASS varna_dwc_eco3: 30 passed; not applicable: lock, antenna, rebuilt, faults
    eco3-spare-report  PASS
    eco3-mask-list     PASS
    spare-reach        PASS
    signoff: 44 passed, 0 failed

Spares and nets
---------------

Every spare came from ``spare_01``, 4.4 to 5.0 um from the cells that drive
the taps. The spare report (step eco3-spare-report of ``make signoff``)
reads them from the routed top against the change's list:

.. code-block:: text

    group       kind           instance         function  from taps um
    spare_01  SDFHx1  spare_01_SDFHx1_1             bit1           4.4
    spare_01   BUFx2   spare_01_BUFx2_0        bit1_hold           4.8
    spare_01  AND2x2  spare_01_AND2x2_0        access_ok           4.4
    spare_01   OR2x2   spare_01_OR2x2_0  cancel_select_n           5.0
    spare_01  OA21x2  spare_01_OA21x2_0       queue_keep           5.0
    spare_01  AND5x1  spare_01_AND5x1_0     cancel_ready           4.7
    spare_01   OR5x1   spare_01_OR5x1_0        cancel_ok           4.8
    change: 7 rows, 7 spares in use, 7 of them on the list
    spare_report varna_dwc: PASS, 0 failures

The other 350 spares keep their ties and open outputs. Twenty groups still
hold every kind, and ``spare_01`` keeps a flop, both ``INVx1``, ``INVx3``,
``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``XOR2x1``, ``AO21x1`` and ``AO22x1``. Each
kind is still within the 65 um reach of every standard cell of the top.

The change touched 19 nets: the six new ``eco3_*`` nets, the two tie nets of
``spare_01``, three nets that lost loads (release 1.1's access-ok net, the
queue term and the AND gate that cleared ``ID`` bit 0) and eight nets that
only gained loads. The tie nets and the three that lost loads were routed
anew, the eight that only gained loads kept their wiring and got a branch,
and the new nets were routed from their pins. All stay on M2 to M4, the ties
on M2 and M3.

Frozen figures
--------------

================  =====  ====================================================
figure            value  what is held
================  =====  ====================================================
cells_added       0      ports, pins, pin order, outline, placement, base
cells_removed     0      layers, clock tree, and every layer from V5 up
cells_resized     0
cells_moved       0
nets_rerouted     19
================  =====  ====================================================

No ``except`` is needed. The spare flop was already a sink of its ``pclk``
leaf in release 1.2, so the clock tree is unchanged.

Mask list
---------

Step eco3-mask-list compares the release 1.2 and 1.3 top GDS layer by layer:

.. code-block:: text

    M2 drawing                   20/0     routing          0.4395        60       0
    V1 drawing                   21/0     routing          0.0139        43       0
    V2 drawing                   25/0     routing          0.0249        77       0
    M3 drawing                   30/0     routing          1.3800        49       0
    V3 drawing                   35/0     routing          0.0151        35       0
    M4 drawing                   40/0     routing          0.4910        20       0
    V4 drawing                   45/0     routing          0.0035         6       0
    M5 drawing                   50/0     routing          0.5056         3       0
    empty cells: 7 placements in the old top, 7 in the new, 0 differ

The columns are layer, GDS number, class, changed area in um2, changed
polygons and changed texts. The change needs eight masks, V1 to V4 and M2 to
M5. M5 and V4 change only where wires of release 1.2 were taken up. Every
other layer, M1 and everything under it included, is unchanged. The script
fails on the copy with one cell moved by three sites (14 base layers), and
passes with exactly M3 on the copy with one added M3 rectangle.

Timing and power
----------------

================================  ==============  ==============
figure                            release 1.2     release 1.3
================================  ==============  ==============
setup at SS, sign-off             +96.1 ps        +96.1 ps
hold at FF, sign-off              +10.4 ps        +10.5 ps
flat setup / hold                 +43.6 / +7.3    +43.6 / +7.3
worst path through the change     \-              +3,684 ps (SS, ``pslverr``)
hold at the new flop's data pin   \-              +10.8 ps (FF), +41.1 ps (SS)
power (TT, workload), sign-off    113.7 mW        113.7 mW
power, SRAMs once by estimate     81.1 mW         81.1 mW
power, SRAMs once by model        84.7 mW         84.7 mW
clock-path slew at SS             58.8 ps         58.8 ps
================================  ==============  ==============

The sign-off power counts each SRAM twice, by its stand-in model (32.5 mW
for the seven) and by the specification's figure (29.0 mW), and the table
also gives the power with each SRAM counted once by either. The
specification's figures are the SRAM estimate, since the models are not a
power model of the real SRAMs.

The path figures come from ``reports/eco_paths_func.txt`` and
``eco_paths_shift.txt`` of the release 1.3 build, which give the same values
in both modes. The worst slacks of the whole top in both modes are in
``eco_timing_func.txt`` and ``eco_timing_shift.txt``.

What failed on the way
----------------------

- The first mapping tapped the inverse of ``write_q`` where it needed
  ``write_q``'s own inverse (the flops have only ``QN``). The sign-off
  equivalence check failed on ``pslverr`` and 49 registers, and passed once
  the tap was corrected.
- The new flop missed hold by 3.0 ps at FF without a delay in front of it,
  so a spare ``BUFx2`` was put in its data path.
- Routed again on M2 to M7 with all their wiring taken up, the touched nets
  needed ten masks (V1 to V5, M2 to M6). Keeping the wiring of the nets that
  only gain pins and holding the nets to M2 to M4 brought it to eight.
- A thirteenth bench run for the cancel failed the design check, which allows
  twelve, so the cancel cases run at the end of the ``queue`` run.
- Started from the release 1.3 top itself, the stage stops at its first tap:

.. code-block:: text

    ECO: tap pwdata1: net5702 has the loads spare_01_BUFx2_0/A u_apb_regs._122_/B2 u_apb_regs._148_/A1, expected u_apb_regs._122_/B2 u_apb_regs._148_/A1

Measured reach
--------------

``make spare-reach`` puts a free spare of a group in series with the data
pin of a ``clk`` register at fifteen distances a level, from a tenth of the
reach to one and a half times it, on copies of the routed release 1.2 tile
and top. Each trial is routed, extracted and timed at SS as the stages do.
Untouched endpoints moved by at most 2.2 ps in the tile and 0.3 ps at the
top, which is the noise of the measurement.

.. code-block:: text

    fit: 50.2 ps + 3.14 ps/um x d (slope +-0.97), r2 0.44, rms residual 23.6 ps, 15 trials from 1.8 to 21.8 um
    model: 25.0 ps + 3.13 ps/um x d, below the measurement in 13 of 15 trials (measured over model from 0.90 to 2.35)
    measured reach: 6.3 um at the 70.1 ps budget (model 14 um), 5% to 95% of 1996 resampled fits 0.6 to 9.1 um
    standard cells within the measured reach of a group centre: 59.6% of 12268 (within the model reach 100.0%, farthest cell 11.9 um)
    spare flops on an ungated clk leaf: 10 of 40, groups spare_02 spare_04 spare_06 spare_13 spare_15
    standard cells within reach of an ungated spare flop: 48.5% at the model reach, 19.1% at the measured reach
    spare_reach varna_dwc: measured reach 104.1 um, 100.0% of cells covered

At the top the fit is 37.2 ps + 1.86 ps/um (r2 0.87), since long detours run
on M4 to M7. DR-21 is restated with these figures: the top's groups reach
every cell, and 40% of the tile's cells are beyond the measured reach of
every group, an open item for the next all-layer build. In the trials two
tile paths on PE sums went to -9.9 and -8.1 ps, which is the kind of path a
tile fix must avoid. The trials' tile nets could use M2 to M6. A tile fix
kept to M2 and M3 under the top's wires would cost more, and was not
measured.

Not done
--------

- No scan patterns were made. The new flop is off the chains and in the
  capture cones of 98 ``pclk`` flops, so the patterns must be regenerated.
- The mutant ``cancel_ignores_core_reset`` survives the bench,
  since it changes only an outcome that the interface leaves free. This was
  argued, not proved.
- The measured reach rests on one batch of fifteen trials a level, and the
  tile's scatter is wide.
