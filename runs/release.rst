Release 1.0
===========

Release 1.0 of Varna-DWC is built from the files of commit fcfdca2. A clone
of that commit with no build folder ran ``make signoff`` once (run clean-2,
record Closure from a clean checkout). After its figures were recorded,
``signoff run --release`` ran for each level on the same build, and then
``make handoff``. Nothing stands on a pending list.

Sign-off at the release bars
----------------------------

.. code-block:: text

    SIGNOFF PASS dwc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS varna_dwc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's workplace.
``signoff lock`` in the working checkout of the same commit gives LOCK PASS.

=====================================  ===============  ===============
figure                                 dwc_tile         varna_dwc
=====================================  ===============  ===============
setup at SS, 941 ps                    +47.7 ps         +94.8 ps
hold at FF                             +10.6 ps         +10.3 ps
static IR drop                         0.22%            1.13%
power on the workload (TT), sign-off   4.57 mW          113.1 mW
utilization                            53.69%           52.33%
die                                    49.032 x 76.140  513.378 x 144.450
                                       um               um
mutants, all / control                 29 of 30 /       30 of 30 /
                                       18 of 20         20 of 20
line coverage                          100%             99.7%
=====================================  ===============  ===============

The top's sign-off power counts each SRAM twice, by the power of its
stand-in model's typical-only Liberty (32.5 mW for the seven) and by the
specification's figure (29.0 mW). With the specification's figures alone,
which are the SRAM estimate, the top takes 80.6 mW, and with the models
alone 84.1 mW. The models are not a power model of the real SRAMs.

The deck runs on a drawn share of the die's windows. On the same layouts it
also passed at a second draw (``--seed 7``), which in run clean-1 had found a
V4 spacing violation at a tile pin. The record Closure from a clean checkout
gives its cause and fix.

Register file
-------------

``scripts/rf_report.py`` on the routed tile of run clean-2 (slack in ps):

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

``scripts/check_pin_order.py`` on the routed top of run clean-2:

.. code-block:: text

    PASS 456 south-edge pins in the order of doc/pin_order.csv

Hand-off views
--------------

``make handoff`` packed 18 files into ``build/handoff`` at commit 6bad903,
which adds only the recorded figures and pictures to fcfdca2, with no
uncommitted change. For each level they are the GDS, the LEF abstract,
Liberty at SS, TT and FF, the routed netlist, one SPEF for all corners and a
stand-alone SDC for ``func`` and ``shift``. Each written SDC gave the worst
setup and hold slack of its source at SS and FF, for the level and at every
port, to 0.001 ps.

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
dwc_tile.gds       dwc_tile                 55c700d7b7
dwc_tile.lef       dwc_tile                 33b4537d1a
dwc_tile_ss.lib    dwc_tile   SS            2f06135fa8
dwc_tile_ff.lib    dwc_tile   FF            30c9ae8c39
varna_dwc.gds      varna_dwc                488fa48304
varna_dwc.lef      varna_dwc                5548b26bd7
varna_dwc_ss.lib   varna_dwc  SS            c90b7f3b2e
varna_dwc_ff.lib   varna_dwc  FF            46b4d8cad3
=================  =========  ============  ==========

The hashes are cut to their first ten digits. The manifest holds the full
hashes and sizes of all 18 files.

Open at release
---------------

Nothing in the sign-off command's verdicts. The weaknesses listed in the
Varna-DWC verification plan, section Weaknesses, stand, among them the hold
margins of 7.2 ps in flat timing at FF and 10.3 ps at the top's ports, the
SRAM figures that rest on typical-only views, the windows that neither draw
of the deck covered, and the obstruction strip of the tile's abstract over
its east pins.
