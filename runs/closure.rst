Closure from a clean checkout
=============================

Both levels had passed sign-off on a build folder whose stages were reused by
their content hashes. Nine points were then closed at their cause, and both
levels were built and signed off again from a clean checkout in one
``make signoff`` run (run clean-1).

Points closed
-------------

1. Reset release. ``presetn`` and ``rst_n`` each had two synchronizers in one
   domain, so one release could be seen twice a cycle apart, and a core access
   in the first ready cycle after ``presetn`` answered ``pslverr`` or not
   depending on metastability. The reset unit ``dwc_reset_ctrl`` now
   synchronizes each reset once per domain, and each handshake reset is the
   AND of its domain's two copies. The Varna-DWC interface, section Resets,
   states the outcome after each kind of reset. A simulation model of
   synchronizer metastability (define ``DWC_SYNC_JITTER``) makes the bench
   runs ``apb`` and ``reset_*`` and the unit test show the race. They failed on
   the old scheme (``START in the first ready cycle answered PSLVERR``) and
   pass on the new one. The model also showed that the status copy can lag
   the core by eight ``pclk`` cycles, not six, which the interface now gives.
2. Clock-path slew. Every SDC now sets ``set_max_transition -clock_path 60``,
   derived in the specification, section Clock-path slew. Both trees meet it
   at SS, and ``scripts/clock_slew.py`` reads every pin of each tree at SS,
   TT and FF in both modes. On the layouts before the change (runs
   tile-backend-E and top-backend-8) it failed (tile 62.8 ps, top 72.8 ps).
3. Tree skew and insertion delay. The tile's tree missed its 25 ps because the
   tree builder, built with the data paths, kept back a reserve for routing
   larger than the bound and then stopped holding it, and because leaves of
   up to 64 pins in the register file's fence arrived about 20 ps late with
   slews up to 76 ps. The tree is now built to its bound alone, with at most
   40 pins a leaf. The specification, section Clock-tree bounds, derives the
   bounds, and ``scripts/clock_tree.py`` holds them at SS and FF in
   ``make signoff``. On the layouts of runs tile-backend-E and top-backend-8
   it failed (tile 36.6 ps, top 61.4 ps at SS and 39.5 ps at FF).
4. Outline. The die of each level is now a value in its setup, and the
   floorplan check fails a placed die of another size or over the limits'
   die area goal. The routed tile and the placed top were byte-identical
   before and after.
5. Surviving tile mutants. Run ``reset_tokens`` resets the core with swap,
   last and drained-word tokens in flight in each mode, and starts the next
   layer at the first accepted START. The tile's sign-off runs it. Survivors
   17 and 109 are now caught, and 103 and 106 survive with the reason given
   in the Varna-DWC verification plan, section Weaknesses, which also gives
   the finding on survivor 18 of the top.
6. Empty drain slot. The specification, section Drain slots, now gives its
   content, and the tile-level test checks it exactly.
7. The equivalence target is named after its step (``tile-equivalence``).
8. Repeated code. The scan stitching, the routing steps and the GDS merge of
   both levels are folded into the flow library, with the same layouts
   before and after. The repeated blocks of the bench and the unit test are
   folded. The two single-port SRAM wrappers stay apart, since a parameter
   could select the macro only by renaming the instance that the floorplan
   finds.
9. Pictures. They are drawn from the databases without the supply grid, with
   macros and fences outlined and named.

Routing of the top
------------------

The first full sign-off of the top after these changes (run top-backend-9)
failed the routing check on two end-of-line markers between ``u_tile0`` and
the wire on its ``scan_in[0]`` pin:

.. code-block:: text

    FAIL  routing      5 of 6 items passed, 475 s
            fail rules/Lef58EolKeepOut/M4: 2 in .../routing/violations.txt:
            inst:u_tile0 and net21 at 506.707 68.304 um, ...

The new tile's router reached that pin with a 35 nm wire on M4 along the
pin's own track. The abstract kept the wire as an obstruction abutting the
pin, whose line end every wire on the pin then faces. The router accepts
the geometry, and routing the net again gave the same wires. Metal that
touches a pin on its own layer and track is the pin's net, so
``flow/lib/abstract_pins.py`` now moves such rectangles into the pin's port
(ten pins of the current tile). The routing check then passed (run
top-backend-10).

OpenROAD's checker, run on the whole routed top with its default grid, still
reports shorts between the wires on ``psum_in_data[58]`` of each tile and the
obstruction strip that the abstract draws over the tiles' east pins. The
sign-off routing check does not report them. They are listed in the
Varna-DWC verification plan, section Weaknesses.

Via into a tile pin
-------------------

The deck of the sign-off command runs on a drawn share of the die's windows.
A second draw (``--seed 7``) on the layouts of run clean-1 passed the tile and
found one violation in the top:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 423 s
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (506.77, 115.21) in varna_dwc; stock blocks have none

The top's router reached ``wgt_in_data[23]`` of ``u_tile0`` by a V4 via
dropped into the pin from M5, 24 nm from the tile's own V4 on that pin. The
abstract has no cut layers. Two fixes were tried in scratch runs and not
taken. Cut obstructions over every pin left 3,695 cut shorts, since the
router still dropped vias into the pins. Cut obstructions at the tile's own
vias made the router see the spacing at ``wgt_in_data[23]`` of three tiles,
but it could reach the pin only by such a via and did not clear it.
``flow/lib/abstract_pins.py`` now reads the block's routed DEF and closes the
metal layer above a pin where the block's own via leads up from inside the
pin (19 pins of the tile, on M5), so that the top reaches those pins on
their own layer. The top then routed with no violation, and the deck passed
it at the first draw and at ``--seed 7`` (scratch build, setup +94.8 ps and
hold +10.3 ps). Run clean-2 then rebuilt and signed off both levels from a
clean checkout with it, as given below.

First clean-checkout run
------------------------

The repository at commit 7d47e8d was cloned into a new folder with no build
folder, and ``make signoff SIGNOFF_OPTIONS=--release`` ran once in one go: both
levels from RTL to GDS and views, the sign-off command at the release bars on
each, and the project's own checks. It took 27 minutes on 8 threads.

.. code-block:: text

    SIGNOFF PASS dwc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS varna_dwc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    flat_timing SS: 16 passed, 0 failed
    flat_timing FF: 16 passed, 0 failed
    rf_report: 11 passed, 0 failed
    scan_sim dwc_tile: 4 passed, 0 failed
    scan_sim varna_dwc: 9 passed, 0 failed
    reset_x_sim: 7 passed, 0 failed
    check_targets dwc_tile: 2 passed, 0 failed
    check_targets varna_dwc: 9 passed, 0 failed
    clock_slew: 12 passed, 0 failed
    clock_tree: 20 passed, 0 failed
    signoff: 11 passed, 0 failed

The lock check has nothing to compare in a clone outside the project's
workplace, so it is not applicable there. In the working checkout of the same
commit ``signoff lock`` gives LOCK PASS, and the record runs of both levels
before the clone passed it. The record check compared every main figure with
``runs/signoff.csv`` and passed at both levels.

=====================================  ===============  ===============
figure                                 before           run clean-1
=====================================  ===============  ===============
tile setup at SS (sign-off)            +36.5 ps         +47.7 ps
tile hold at FF (sign-off)             +10.4 ps         +10.6 ps
top setup at SS (sign-off)             +90.3 ps         +74.4 ps
top hold at FF (sign-off)              +10.0 ps         +9.5 ps
flat setup at SS / hold at FF          +42.7 / +8.5 ps  +46.2 / +9.4 ps
tile tree skew at SS / FF              36.6 / 23.5 ps   9.6 / 10.9 ps
tile insertion delay at SS / FF        155.0 / 84.1 ps  166.9 / 92.4 ps
top skew over all sinks at SS / FF     61.4 / 39.5 ps   26.7 / 22.6 ps
worst clock-path slew, tile / top, SS  62.8 / 72.8 ps   54.4 / 56.2 ps
neighbouring tile pins, worst at FF    9.1 ps           6.7 ps
static IR drop, tile / top             0.27 / 1.13%     0.22 / 1.13%
tile mutants caught, all               28 of 30         29 of 30
tile mutants caught, control           17 of 20         18 of 20
=====================================  ===============  ===============

The "before" column is the previous sign-off, runs tile-backend-E and
top-backend-8. Its tree figures were read by ``scripts/clock_slew.py`` and
``scripts/clock_tree.py`` on those layouts, and the others come from the
previous runs table. Hold at the top's ports fell by half a
picosecond with the balanced trees and stays the thinnest margin of the
design.

Second clean-checkout run
-------------------------

With the pins whose tile via leads up closed on the layer above, the
repository at commit fcfdca2 was cloned into a new folder with no build
folder, and ``make signoff SIGNOFF_OPTIONS=--record`` ran once in one go, in
23 minutes (run clean-2). A first attempt combined ``--record`` with
``--release``, which the command refuses. The recorded figures were
committed, and ``signoff run --release`` then ran on the same build for each
level.

.. code-block:: text

    SIGNOFF PASS dwc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS varna_dwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: 11 passed, 0 failed

The release runs on the same build compared every figure with the record:

.. code-block:: text

    SIGNOFF PASS dwc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS varna_dwc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's routed DEF is byte for byte that of run clean-1. The top changed
where its router reaches the 19 closed pins of each tile.

=====================================  ===============  ===============
figure                                 run clean-1      run clean-2
=====================================  ===============  ===============
top setup at SS (sign-off)             +74.4 ps         +94.8 ps
top hold at FF (sign-off)              +9.5 ps          +10.3 ps
flat setup at SS / hold at FF          +46.2 / +9.4 ps  +46.2 / +7.2 ps
top skew over all sinks at SS / FF     26.7 / 22.6 ps   27.0 / 20.1 ps
worst clock-path slew at the top, SS   56.2 ps          54.4 ps
top cell area                          3,753 um2        3,646 um2
static IR drop, top                    1.13%            1.13%
deck at ``--seed 7``, top              1 violation      pass (same DEF)
=====================================  ===============  ===============

Flat hold at FF fell to 7.2 ps, on ``act_data[13]`` into
``g_lane[0].u_skid.act_data_q[13]``, and is now the thinnest margin of the
design.

