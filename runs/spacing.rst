Spacing at the tile's pins in release 2.0
==========================================

The routed top of release 2.0 (``varna_dwc_1200``) broke the kit's M4.S.2
rule, 40 nm between M4 shapes along a track, at three places on the east
edge of ``u_tile0``. Each was a wire end of the top 32 nm from the M4 pad of
a via that the tile drops beside its pin:

.. code-block:: text

    M4.S.2 gap 32.0 nm at (506.657, 111.600) to (506.689, 111.624) um
    M4.S.2 gap 32.0 nm at (506.657, 106.896) to (506.689, 106.920) um
    M4.S.2 gap 32.0 nm at (506.657, 81.792) to (506.689, 81.816) um
    drc-spacing FAIL: 3 markers, 10 rules, build/varna_dwc_1200/6_final.gds

The sign-off command's drc check passed this GDS in runs clean-6 and
clean-8, since it reads a die of this size in a drawn share of its windows
(156 of 780). Drawn with ``--seed 3``, its windows cover the first place,
and it fails there (run spacing-seed3, on the GDS rebuilt from commit
9f6026e, which also gave the figures above):

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 1115 s
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (506.69, 81.80) in varna_dwc, (506.66, 81.80) in varna_dwc; stock blocks have none
            note: the deck ran on 156 of the die's 780 windows; --seed draws others

Cause
-----

The grade's tile keeps its M4 0.3 um off its east and west edges but for a
band around each pin's track, so that the top's wires can reach the chain
pins (the record Release 2.0, the 1.2 GHz grade). The tile's abstract covers
each strip with one obstruction, and the abstract step cuts it back to what
the tile keeps. That cut also took off the tile's own metal inside the
pins' bands: the rest of each pin's wire and the M4 pad of the via at its
end. The top's router saw only the pin rectangle, 67 nm from its wire end,
and the real pad stood 32 nm from it. For ``psum_in_data[73]`` of the tile
the pin is 48.948 to 49.032 um, its wire starts at 48.921 um and its
via's pad at 48.913 um.

Fix
---

The abstract step takes ``--edge-metal`` with the tile's GDS. Inside the
strips it reads the tile's M4 outside the new obstructions and the pins, and
joins each piece that touches a pin to that pin (212 pieces: 19 via pads,
93 wires on the east edge and 100 on the west). A piece that runs on into
the tile's obstruction joins its pin only up to 72 nm short of it. The
first build joined such pieces in full, and the sign-off routing check then
read each pin end that abutted the obstruction as an end-of-line keep-out
fault (run spacing-0, 126 markers on 63 pins). No wire of another net fits
the 72 nm gap, which would need 124 nm at the end-to-end spacing of 40 nm.

The top is laid out again over the new abstract from its floorplan on; the
tile's layout does not change. In that layout (run spacing-1) the later
legalizations moved a NAND2 of the spare group ``spare_21`` to 5.22 um from
its group's centre, over the spare report's bound of 5 um, so the grade's
top now places its spare groups FIRM (``spare_group_status`` in
``flow/varna_dwc/grade_1200.tcl``). Run spacing-2 is that build.

Release 2.1 keeps its tile abstract and its PLACED groups. Its routed top
passes the full-die spacing check, carries the clear mend in metal, and
taking the new abstract in would lay it out anew. Releases 1.0 to 1.3 have
no edge strips. Every other level's DEF rebuilt byte for byte.

Full-die spacing check
----------------------

``make drc-spacing`` (``scripts/drc_spacing.py``) now runs on both levels of
every release in ``make signoff``. It merges each routing layer of the whole
die, the tiles' wires and vias included, and measures M2.S.1 to M7.S.2 of
the kit's deck with the projection metric, the end-to-end rules at every
edge across the routing direction however short. It takes about a minute on
a top. Its bad inputs run in CI. The bench's pending list holds a tool row
for the drc check, which this check stands in for on these rules.

Bad inputs and every level:

.. code-block:: text

    drc-spacing bad inputs: 6 of 6 as expected
    drc-spacing PASS: 0 markers, 10 rules, build/varna_dwc_1200/6_final.gds
    drc-spacing PASS: 0 markers, 10 rules, build/varna_dwc_1200lp/6_final.gds

All twelve checks of ``make ci-drc-spacing`` (both levels of releases 1.0
to 2.1) passed on the working build of run spacing-2.

Release 2.0 before and after
----------------------------

The project's own checks of the grade on run spacing-2 pass but the drop-in
comparison, which stays open with 21 inner pin wires against release 1.3's
(22 before). The hand-off read of ``make grade-handoff`` passed 25 of 25.

A clean checkout of commit 8e4248d rebuilt every level, with routed DEFs
equal to the working build's byte for byte, and signed off the grade at the
release bars (run clean-9):

.. code-block:: text

    SIGNOFF PASS dwc_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS varna_dwc_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  record       18 of 18 items passed, 0 s

The top's figures before (run clean-6) and after (runs clean-9 and
spacing-2; flat timing, tree, drop-in, reach and power by the project's
scripts):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - M4.S.2 gaps on the whole die
     - 3
     - 0
   * - setup at SS / hold at FF (sign-off)
     - +25.4 / +7.6 ps
     - +20.4 / +9.3 ps
   * - flat setup / hold
     - +34.0 / +5.7 ps
     - +39.3 / +4.5 ps
   * - partial-sum hop setup / hold
     - +204.4 / +30.4 ps
     - +212.6 / +33.6 ps
   * - tree skew at SS / FF
     - 25.4 / 24.7 ps
     - 31.2 / 22.4 ps
   * - port-register skew
     - 6.9 ps
     - 9.1 ps
   * - SLVT share
     - 5.6%
     - 4.7%
   * - largest spare spread, measured reach
     - at most 5 um (passed), 66.6 um
     - 1.37 um, 60.1 um
   * - inner pin wires open against release 1.3
     - 22
     - 21
   * - power, sign-off / own cells
     - 129.1 / 17.47 mW
     - 128.8 / 17.28 mW
   * - wire length
     - 228,328 um
     - 226,460 um

The routed DEFs of releases 1.0 to 1.3 and 2.1 equal runs clean-8 and
clear-1 byte for byte. Run clean-9 went on to sign off all ten
configurations at the release bars, ``varna_dwc`` with 30 checks, its
faults check now catching the sequencer mutant through the freeze-point
test. It ran ``make signoff`` in three passes of one clone, the grade's
steps first and the project's own checks beside the last sign-off runs:

.. code-block:: text

    SIGNOFF PASS dwc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS varna_dwc: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    SIGNOFF PASS varna_dwc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS dwc_tile_eco2: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS varna_dwc_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS varna_dwc_eco3: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS dwc_tile_1200lp: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS varna_dwc_1200lp: 30 passed; not applicable: lock, antenna, rebuilt, faults

Of its 93 steps, 90 passed and 3 failed, the open items ``grade-dropin``,
``lp-dropin`` and ``lp-clock-tree``. Every full-die spacing check
passed, and so did the freeze-point test on all three RTLs and its mutant
run.
