Release 1.0
===========

Release 1.0 of Varna-DWC is built from the files of commit 7d47e8d. A clone
of that commit with no build folder ran ``make signoff
SIGNOFF_OPTIONS=--release`` once (run clean-1, record Closure from a clean
checkout), and then ``make handoff`` on the same build. Nothing stands on a
pending list.

Sign-off at the release bars
----------------------------

.. code-block:: text

    SIGNOFF PASS dwc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS varna_dwc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: 11 passed, 0 failed

The lock check is not applicable in a clone outside the project's workplace.
``signoff lock`` in the working checkout of the same commit gives LOCK PASS.

=====================================  ===============  ===============
figure                                 dwc_tile         varna_dwc
=====================================  ===============  ===============
setup at SS, 941 ps                    +47.7 ps         +74.4 ps
hold at FF                             +10.6 ps         +9.5 ps
static IR drop                         0.22%            1.13%
power on the workload (TT)             4.57 mW          113.4 mW
utilization                            53.69%           52.48%
die                                    49.032 x 76.140  513.378 x 144.450
                                       um               um
mutants, all / control                 29 of 30 /       30 of 30 /
                                       18 of 20         20 of 20
line coverage                          100%             99.7%
=====================================  ===============  ===============

The top's power counts the SRAMs from their typical-only Liberty, and its
SRAM figures are estimates.

Register file
-------------

``scripts/rf_report.py`` on the routed tile of run clean-1 (slack in ps):

.. code-block:: text

    port    setup SS  setup FF   hold SS   hold FF
    R3          72.4     459.7      98.3      54.0
    W2         375.7     634.7      91.2      36.6
    W4         165.8     292.7      69.0      45.1
    PASS u_rf box: 3674 cells in (10.85 16.74) (38.18 59.40), 1166 um2, 32.4% of the core (3599 um2), at most 33.3%
    rf_report: 11 passed, 0 failed

R3 has the least setup and W2 the least hold of the file's ten ports.

Pin order
---------

``scripts/check_pin_order.py`` on the routed top of run clean-1:

.. code-block:: text

    PASS 456 south-edge pins in the order of doc/pin_order.csv

Hand-off views
--------------

``make handoff`` packed 18 files into ``build/handoff``. For each level
they are the GDS, the LEF abstract, Liberty at SS, TT and FF, the routed
netlist, one SPEF for all corners and a stand-alone SDC for ``func`` and
``shift``. The views were first packed at commit 7d47e8d. The top's abstract
then got the same join of pin-continuing obstructions as the tile's, and the
release views were packed again on the same build at commit 2e1a080, with no
uncommitted change. Of the 18 files, 17 are byte for byte those of the first
packing, the GDS and netlists of both levels among them. Only the top's LEF
differs, by the shapes of ten pins. Each written SDC
gave the worst setup and hold slack of its source at SS and FF, for the level
and at every port, to 0.001 ps.

The integrator's read loaded the kit's technology and cell LEF and Liberty,
both levels' LEF, and their Liberty at SS and FF, with the top linked as a
black box in a netlist of one instance. It found every input with setup and
hold against its clock, every output with clock to output, both resets with
both sides of their window, the clock pins with insertion delay, and the LEF
and Liberty pins equal:

.. code-block:: text

    handoff_read: 25 passed, 0 failed
    handoff_read recorded: 6 files read, 25 checks passed, 0 failed, 0 problems

=================  =========  ============  ==========
file               level      corner        SHA-256 from
=================  =========  ============  ==========
dwc_tile.gds       dwc_tile                 9458f87923
dwc_tile.lef       dwc_tile                 2ae7105a21
dwc_tile_ss.lib    dwc_tile   SS            2f06135fa8
dwc_tile_ff.lib    dwc_tile   FF            30c9ae8c39
varna_dwc.gds      varna_dwc                cdca4a307f
varna_dwc.lef      varna_dwc                8d8eb52867
varna_dwc_ss.lib   varna_dwc  SS            b205f3e384
varna_dwc_ff.lib   varna_dwc  FF            fb0703e7db
=================  =========  ============  ==========

The hashes are cut to their first ten digits. The manifest holds the full
hashes and sizes of all 18 files.

Open at release
---------------

Nothing in the sign-off command's verdicts at the release. The deck runs on
a drawn share of the die's windows, and a second draw (``--seed 7``) on the
same layouts found one V4 spacing violation (33 nm) in the top at 506.77,
115.21 um, where the top's router dropped a via from M5 into
``wgt_in_data[23]`` of ``u_tile0`` beside the tile's own via on that pin:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 423 s
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (506.77, 115.21) in varna_dwc; stock blocks have none

The tile passed the same draw. This is a miss of release 1.0.

One fix was tried and not taken. With the tile's own vias at its pins added
to its abstract as cut obstructions, the router reported the same spacing at
``wgt_in_data[23]`` of ``u_tile0``, ``u_tile1`` and ``u_tile2`` and could not
clear it in its rounds, since it reaches that pin only by a via dropped into
it (scratch run, not in the runs table). The pin needs an access on M4 from
outside the tile, or the tile a via farther from its edge. The weaknesses listed in the
Varna-DWC verification plan, section Weaknesses, stand, among them hold
margins of 9.5 ps at the top's ports and 9.4 ps in flat timing at FF, the
SRAM figures that rest on typical-only views, and the obstruction strip of
the tile's abstract over its east pins.
