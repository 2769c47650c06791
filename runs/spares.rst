Release 1.2 spare cells
=======================

Release 1.2 adds groups of spare cells to the routed release 1.0 tile and to
the routed release 1.1 top, so that the next change can be made in the metal
layers alone (the Varna-DWC specification, section Spare cells). Releases
1.0 and 1.1 are unchanged, and make still builds and signs off their
databases. The stages are ``flow/dwc_tile/eco_spares.tcl`` and
``flow/varna_dwc/eco_spares.tcl``, which both call ``flow_add_spares`` of
``flow/lib/spares``. Their sign-off configurations are
``signoff/dwc_tile_eco2.toml`` and ``signoff/varna_dwc_eco2.toml``.

Groups
------

=====================================  ==============  ==============
figure                                 ``dwc_tile``    ``varna_dwc``
=====================================  ==============  ==============
reach of a group (specification)       14 um           65 um
groups placed at units                 6               13
groups placed for coverage             14              8
spare cells, ties left out             340             357
tie cells                              40              42
spare cells over synthesized cells     3.2%            2.4%
spare area                             44.6 um2        46.9 um2
farthest standard cell from a group    11.9 um         59.6 um
largest spread of a group              2.3 um          2.8 um
=====================================  ==============  ==============

The share floor of 1.5% asks for 158 and 227 spare cells. Coverage sets the
count at both levels. The tile's logic fills its core, and at the top the
tie cells and repeaters in the channels between the tiles need eight groups
of their own above the south band.

Tile units: the register file's muxes, four PE quadrants and the hop adder.
Top units: the APB block and the crossing (on ``pclk``), the sequencer, the
output banks, the kernel buffer, the four input-row bank wrappers and four
pairs of lane skid slices. The spare report (``scripts/spare_report.py``,
step eco2-spare-report of ``make signoff``) passes at both levels, and its
bad-input test fails it on each of its ten bad cases at both levels.

.. code-block:: text

    spare cells: 340 and 40 tie cells, 44.61 um2, 2.28% of the 1956.93 um2 of standard cells (spares included)
    largest distance: 11.90 um from u_rf._4986_ to spare_01, reach 14 um
    spare_report dwc_tile: PASS, 0 failures
    spare cells: 357 and 42 tie cells, 46.85 um2, 1.27% of the 3694.37 um2 of standard cells (spares included)
    largest distance: 59.61 um from rebuffer22 to spare_02, reach 65 um
    spare_report varna_dwc: PASS, 0 failures

The pictures mark the spare cells in red: ``tile_spares.png`` (tile, wires on
M2 and M3) and ``top_spares.png`` (top, wires on M2 and M3).

.. image:: tile_spares.png

.. image:: top_spares.png

Frozen figures
--------------

=====================================  ==============  ==============
figure                                 ``dwc_tile``    ``varna_dwc``
=====================================  ==============  ==============
start                                  routed 1.0      routed 1.1
cells added                            380             399
cells removed, resized, moved          0, 0, 0         0, 0, 0
nets routed again                      105             70
layers kept                            V6 to M9        V7 to M9
=====================================  ==============  ==============

Both levels also keep their ports, pins, outline, placement, clock tree and
logic, the spares excepted, and the top keeps its pin order.

Before and after
----------------

The figures come from the sign-off command on the working build (runs
eco2-1 and eco2-2), whose routed DEFs are byte for byte those of the clean run
of run clean-4. Flat timing, clock slew and tree
bounds come from the project's own checks on the same build.

=====================================  ===============  ===============
figure                                 before           release 1.2
=====================================  ===============  ===============
tile setup at SS                       +47.7 ps         +47.2 ps
tile hold at FF                        +10.6 ps         +10.3 ps
tile power (bench workload)            4.57 mW          4.62 mW
tile IR drop                           0.225%           0.225%
tile utilization                       53.69%           54.93%
tile SLVT share                        9.1%             8.8%
tile clock slew at SS (own check)      54.4 ps          54.4 ps
top setup at SS                        +94.8 ps         +96.1 ps
top hold at FF                         +10.3 ps         +10.4 ps
top power, SRAMs counted twice         113.1 mW         113.7 mW
top power, SRAMs once by estimate      80.6 mW          81.1 mW
top power, SRAMs once by model         84.1 mW          84.7 mW
top leakage                            0.926 mW         0.926 mW
top IR drop                            1.13%            1.13%
top utilization                        52.33%           52.40%
top SLVT share                         3.9%             3.9%
top clock slew at SS (own check)       54.4 ps          58.8 ps
top tree skew at SS (own check)        27.0 ps          27.7 ps
flat setup at SS                       +46.2 ps         +43.6 ps
flat hold at FF                        +7.2 ps          +7.3 ps
=====================================  ===============  ===============

The spares cost 0.5 ps of the tile's setup and 0.3 ps of its hold, 2.6 ps
of flat setup (a PE sum path of ``u_tile5``), 4.4 ps of the top's clock
slew (at a spare flop in a channel group) and about 0.6 mW, most of it the
clock pins of the 82 spare flops. No path needed repair. The sign-off power
counts each SRAM twice, by its stand-in model (32.5 mW for the seven in both
runs) and by the specification's figure (29.0 mW), and the table also gives
the top's power with each SRAM counted once by either. The specification's
figures are the SRAM estimate, since the models are not a power model of the
real SRAMs.

How the stages got there
------------------------

The first versions failed in ways that changed the plan:

- Spare flops on the nearest free-running leaf put 13 flops on one leaf of
  the tile, whose arrival then moved enough to fail hold at the ports by
  13.9 ps. Each group now takes a leaf of its own near it, gated or not.
- Manhattan distances at a reach of 14 to 15 um needed 21 to 30 groups in
  the tile, so the plan measures straight lines. Its first reach came from
  the 5th percentile of all endpoints, scan pins included (28 and 56 um).
  The review showed that the scan pins set that percentile (DR-24), and the
  reach now comes from the functional endpoints.
- The first release 1.2 tiles clashed with top wires over ``u_tile0`` and
  ``u_tile7`` (14 and 22 violations in two tries). The tie nets now stay on
  M2 and M3, and the top stage routes again each top net that the router's
  check finds against the new abstract (none in the final run).
- Groups in the channels between the tiles took leaves 54 to 104 um away
  and broke the 60 ps clock-slew limit on 42 pins (DR-20 of the design
  review). Groups now stand only where a register of their clock lies
  within 28 um, a leaf takes one group, and the leaf with the fewest sinks
  near the group is taken.
- Freeing three times a group's area left gaps too short for the flops,
  which the legalizer moved up to 44 um away (DR-23). Six times is enough,
  and the stage fails on a spread above 5 um.

Hand-off
--------

``make handoff`` on the working build at commit 770587b, whose only
uncommitted changes were documents, packed 18 files of the release 1.2 tile
and top and read them as the NPU would:

.. code-block:: text

    handoff_read: 25 passed, 0 failed
    handoff_read recorded: 6 files read, 25 checks passed, 0 failed, 0 problems

Not done
--------

- The reach model was not checked with spares inserted, routed and
  extracted (DR-21). A fix is timed on the routed database before use.
- No metal-only change was made with the spares, and no scan pattern was
  generated with a spare flop stitched in.
- The deck ran on its drawn share of windows only, as for the earlier
  releases.
