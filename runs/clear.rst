Clear mend of releases 1.3 and 2.1
==================================

A second write of 1 to ``IRQ_STATUS`` was dropped, without ``pslverr``, when
it came up to about eight ``pclk`` cycles after a first clear, even once
that clear had reached the core. The APB block refused a clear while
``clear_busy`` was high, and ``clear_busy``, the XOR of the clear toggle and
its acknowledgement, fell only when a status snapshot taken after the
toggle had reached ``clk`` came back across the crossing. A renewal already
on its way returned the old acknowledgement, so ``clear_busy`` stayed high
for up to two renewals while the clear itself had acted within three
``clk`` edges. A layer that ended between the two clears kept done pending
and ``irq``. Releases 1.3 (941 ps) and 2.1 (833 ps) are mended; releases
1.0 to 1.2 and 2.0 keep their RTL and layouts.

The mend: every accepted clear flips the toggle, and ``clear_busy``, its two
acknowledgement flops and their ports leave the RTL
(``eco/irq_clear_rtl.patch`` on release 1.3's sources,
``grade/irq_clear_rtl.patch`` on release 2.1's). Both releases take it in
the metal layers of their routed tops, one pin each, with no spare and no
cell added, removed, moved or resized (the Varna-DWC specification, section
Clear mend in metal). Run clear-1 is the working build, of commit b4c75b8
for release 1.3 and of commit f494f94 for release 2.1.

Test before and after the mend
------------------------------

The APB and crossing unit test of both releases (``eco/irq_clear_unit.patch``,
release 2.1 at 833 ps with the idle level connected by
``grade/irq_clear_unit.patch``) writes a second clear 2 to 12 ``pclk``
cycles after a first that has reached the core, with a layer ended in
between, and checks done pending and the model's ``irq`` six ``clk`` cycles
after the second write. It also checks that two clears back to back both
reach the core and that every accepted clear reaches the core by the fifth
``clk`` edge after its write. ``make irq-clear-before`` runs it on each
release's RTL without the mend, with the ``clear_busy`` ports connected:

.. code-block:: text

    irq-clear-before: eco3 before the mend fails as it must: a second clear dropped at spacings 2 3 4 5 7
    irq-clear-before: lp before the mend fails as it must: a second clear dropped at spacings 2 3 4 5

At seed 1 the clear after a clear failed at the spacings listed and at none
from 8 on; two clears back to back reached the core once. On the mended RTL
all three seeds pass for each release (release 1.3: 941,075 checks at seed
1, worst arrival of a clear 4,704 ps, five ``clk`` periods of 941 ps;
release 2.1 at 833 ps: 941,292 checks, worst arrival 4,165 ps, five
periods). The proofs of the queue clear (release 1.1 RTL) and of the
cancel's survivor (release 1.3 RTL, now mended) pass with their must-fail
variants; the locked bench passes all twelve runs on both releases.

Release 1.3
-----------

The stage of release 1.3 (``flow/varna_dwc/eco_cancel.tcl``) makes the
cancel as before and then moves pin B3 of the ``OA33x2`` ``u_cdc._0535_``
from the ``AO221x1`` ``u_cdc._0534_`` (``clear_busy`` OR the inverted bit 0)
to the inverted bit 0 (``_2975_``). The cancel's taps and spares are
unchanged, and its shared steps now stand in ``flow/varna_dwc/eco_lib.tcl``;
the refactored stage gives the same DEF byte for byte.

.. code-block:: text

    ECO: tap clear_busy_or_bit0_n = u_cdc._0295_
    ECO: clear mend: u_cdc._0535_/B3 moved from u_cdc._0295_ to _2975_
    ECO: 20 nets routed, 6 of them anew: ... u_cdc._0295_
    mask_list varna_dwc: PASS, 8 layers changed: M2, V1, V2, M3, V3, M4, V4, M5
    spare_report varna_dwc: PASS, 0 failures (7 spares in use, 7 on the list)
    SIGNOFF PASS dwc_tile_eco2: 29 passed
    SIGNOFF PASS varna_dwc_eco3: 31 passed; not applicable: antenna, rebuilt, faults

``varna_dwc_eco3`` passed at the release bars with the lock check (run
clear-1): setup +96.1 ps at SS, hold +10.5 ps at FF, 113.67 mW as signed
off, 95 idle cycles between queued layers, equivalence with the synthesis
of the mended RTL (the two acknowledgement flops of the routed top are read
by no logic), frozen layers V5 to M9. The project's own checks on the top
(flat timing, scan shift, four-state reset, targets, clock slew, tree
bounds, pin order) passed.

Release 2.1
-----------

The top of release 2.1 is first laid out on all layers from its sources
before the mend (``build/varna_dwc_1200lp_base``), which gives the routed
DEF of run lp-2 byte for byte, as does the tile. The stage
``flow/varna_dwc/eco_clear_lp.tcl`` then moves pin A of the inverter
``u_cdc._0541_`` from the ``AO221x1`` ``u_cdc._0540_`` to ``net4349``, the
buffered inverted bit 0:

.. code-block:: text

    ECO: tap clear_busy_or_bit0_n = u_cdc._0298_
    ECO: tap bit0_n = net4349
    ECO: tap clear_term = u_cdc._0299_
    ECO: clear mend: u_cdc._0541_/A moved from u_cdc._0298_ to net4349
    ECO: 2 nets routed, 1 of them anew: net4349 u_cdc._0298_

A new all-layer build of the mended top was tried first (run clear-0, not
committed): it met timing, but its tree at the top spread over 72.2 ps at
SS and 38.4 ps at FF (lp-2: 50.6 and 30.7 ps, bound 35 ps at FF) and 23
inner pin wires differed from release 1.3's (lp-2: 17), so the mend was
made in metal instead, which keeps the figures of run lp-2.

.. code-block:: text

    SIGNOFF PASS dwc_tile_1200lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  frozen       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS varna_dwc_1200lp: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's run wrote its figures with ``--record``, which the sign-off
command does not take together with the release bars; the tile's ran at the
release bars.

.. list-table::
   :header-rows: 1

   * - figure
     - run lp-2
     - run clear-1
   * - setup at SS, top (sign-off)
     - +11.5 ps
     - +11.5 ps
   * - hold at FF, top (sign-off)
     - +8.20 ps
     - +8.18 ps
   * - flat setup / hold
     - +22.2 / +8.4 ps
     - +22.2 / +8.4 ps
   * - partial-sum hop setup / hold
     - +191.9 / +26.1 ps
     - +191.9 / +26.1 ps
   * - tree skew at SS / FF, top
     - 50.6 / 30.7 ps
     - 50.6 / 30.7 ps
   * - inner pin wires open against release 1.3
     - 17
     - 17
   * - power, sign-off / own cells
     - 114.02 / 13.877 mW
     - 114.02 / 13.877 mW
   * - synthesized cells, top
     - 12,144
     - 12,130
   * - scan chains 4 and 8
     - 1,280 and 165 flops
     - 1,280 and 165 flops

The tile is unchanged: its routed DEF equals run lp-2's, and it gave SIGNOFF
PASS with its recorded figures.

Clean checkout
--------------

Run clean-8 built all ten configurations from a clean checkout of commit
95ac412 and signed them off in one ``make signoff`` run at the release bars:
SIGNOFF PASS for all ten (``varna_dwc_eco3`` 30 checks, ``varna_dwc_1200lp``
30 with the frozen check, the lock not applicable in the clone), 80 of 83
steps in 234 minutes, the failed ones being ``grade-dropin``, ``lp-dropin``, ``lp-clock-tree``, open as in run clean-7. Its routed DEFs of all eleven folders, release 2.1's
top before the mend included, equal the working build's byte for byte.

Commits
-------

The RTL, unit test and CI steps came in commit 9fd2f7b, release 1.3's metal
stage in b4c75b8, release 2.1's stage with the shared ECO procedures in
95ac412 and its recorded figures in f494f94. The builds of both releases before the mend are those of commit
7ed3d86 (run clean-7).
