Varna-DWC integration notes
===========================

Varna-DWC reaches the NPU as one hard macro, ``varna_dwc``, on ASAP7. It holds
eight instances of the hardened tile ``dwc_tile`` in a row along its north
edge and seven SRAMs along its south edge. The macro abuts the scratchpad on
its south edge, which carries every data port, and takes APB, the interrupt
and scan on its west edge. What the ports do is specified in the Varna-DWC
interface, and the floorplan and clocking behind them in the Varna-DWC
specification.

Every figure below names the run that made it, as listed in the Runs table.
Both levels were built from a clean checkout and signed off in one run,
run clean-2, which gave SIGNOFF PASS at both levels. The views were then
handed off and read from that build. A figure comes from run clean-2 or from
that read unless it names another run.

Release 1.1 adds a one-deep start queue to the APB block by an ECO on the
routed release 1.0 top (run eco1-1 and the record Release 1.1 start queue
ECO). It changes the register behaviour that the Varna-DWC interface gives
in section Start queue, and ``ID`` reads 0x56440002. Its ports, pins,
outline, placement, clock tree and timing at the ports are those of release
1.0, so the figures below hold for both releases, apart from the 15 cells of
the ECO and one more flop in scan chain 8 (164 flops). ``make handoff`` now
packs the release 1.1 top. Its views were packed and read as below on the
working build (25 of 25 checks, record Release 1.1 start queue ECO), and
its power is that of release 1.0 (run eco1-2), 80.6 mW with the SRAMs at the
specification's figures and 113.1 mW as signed off (see Power).

Release 1.2 adds spare groups to the routed tile and to the routed release
1.1 top (runs eco2-1 and eco2-2 and the record Release 1.2 spare cells). Its
ports, pins, pin order, outline and the placement of every earlier cell are
those of release 1.1. The spares add 380 cells to each tile and 399 to the
top, and the clock trees gain 40 and 42 sinks. Sign-off timing is +47.2 ps
setup and +10.3 ps hold in the tile, +96.1 ps and +10.4 ps at the top, and
flat +43.6 ps and +7.3 ps. Power is 81.1 mW with the SRAMs at the
specification's figures and 113.7 mW as signed off. ``make handoff`` now
packs both release 1.2 levels, and its read of their views passed 25 of 25
checks on the working build at commit 770587b. ``HANDOFF_TILE`` and ``HANDOFF_TOP`` give
the views of an earlier release.

Release 1.3 adds the cancel of a queued start to the APB block by a
metal-only change of the routed release 1.2 top, with seven of its spares
(the record Release 1.3 cancel in the run records). The tile is the release
1.2 tile. No cell is added, removed, moved or resized, and the ports, pins,
pin order, outline, placement, clock tree and every layer from V5 up are
those of release 1.2, so the views and figures of release 1.2 hold for it
apart from its own timing views and the points of section Cancel below.
Release 1.3 was signed off from a clean checkout in run clean-5, with setup
+96.1 ps at SS, hold +10.5 ps at FF and 113.7 mW of sign-off power (81.1 mW
with the SRAMs at the specification's figures). ``make handoff`` now packs
the release 1.3 top with the release 1.2 tile, and its read of their views
passed 25 of 25 checks on the working build at commit 2890eab.

Cancel (release 1.3)
--------------------

``ID`` reads 0x56440003 in release 1.3. To withdraw a queued layer, the
driver writes 0x2 to ``START``:

- no ``pslverr``: the queued layer was removed. It gives no result word and is
  not counted, so its streams must not be sent, or must be sent again for a
  later start. The running layer goes on, and the shape registers take
  writes again.
- ``pslverr``: nothing was queued, or the queue had already sent the start.
  The driver compares ``STATUS[31:16]`` with a reading taken before the
  cancel, and counts the result words, to learn whether the layer ran.

The driver writes exactly 0x1 to start and 0x2 to cancel. A write of 0x3 or
of all ones answers ``pslverr`` and does nothing, which a release 1.1 driver
that set the reserved bits of ``START`` must allow for. It reads ``ID`` to
learn whether the cancel exists.

The change needs new masks for V1 to V4 and M2 to M5 only. No layer under M1
and no layer from V5 up differs from release 1.2.

The scan chains are those of release 1.2. The new flop (``spare_01_SDFHx1_1``,
``pwdata[1]`` of the access) is off the chains, so it is a non-scan flop in
the capture cones of 98 flops of chain 8 (the configuration and command
registers, the queue flop and the crossing's toggles) and of ``pslverr``. The
scan test controls it only through ``pwdata[1]``. The capture logic of chain
8 has changed, so the scan patterns must be regenerated for release 1.3. We
have no pattern generator, and no patterns were made.

Interrupt clear (releases 1.3 and 2.1)
--------------------------------------

In releases 1.3 and 2.1 every write of 1 to ``IRQ_STATUS`` acts: it reaches
the core within six ``clk`` cycles of the ``pclk`` edge that ends the write and
clears done pending for every layer ended by then, also when it follows an
earlier clear by two ``pclk`` cycles (the Varna-DWC interface, section
Contention and order). Releases 1.0 to 1.2 and 2.0 drop, without
``pslverr``, a clear written up to about eight ``pclk`` cycles after an
earlier one, so a driver that must also serve them reads ``IRQ_STATUS`` at
least 80 ns after a clear and clears again while it reads 1. ``ID`` is
unchanged (0x56440003), so it does not tell a mended release from the build
before the mend; the views that ``make handoff`` and ``make lp-handoff`` pack
carry the mend.

Both releases take the mend in the metal layers of their routed tops: one
pin moves, no cell is added, removed, moved or resized, and the ports, pins,
pin order, outline, placement, clock tree and every layer from V5 up stay as
they were. Release 1.3 routes 20 nets again (the cancel's 19 and one more)
and needs the same eight masks as before, V1 to V4 and M2 to M5; release
2.1 routes two. Two flops of the old acknowledgement stay on the scan chains
in both, read by no logic, so the chains keep their lengths. The tiles are
unchanged.

The 1.2 GHz grade (release 2.0)
-------------------------------

Release 2.0 is a second grade of the macro beside the 941 ps one, for a
``clk`` of 833 ps, with the function of release 1.3 (``ID`` 0x56440003, start
queue and cancel). It is a new all-layer build of both levels, with its own
views, and drops into the same place: the outline, every pin's shape on the
outline and the pin order are release 1.3's, which ``make grade-dropin``
checks. What differs for the NPU:

- Views: ``make grade-handoff`` packs the grade's tile and top (GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode, written
  standalone) into ``build/handoff_1200`` and reads them as the NPU would.
  They are not interchangeable with release 1.3's views, since the timing
  models and the macro's inner wiring differ. The pins' own wire inside the
  outline, which the abstract joins to 12 of the pins, has other lengths.
- Clock: ``clk`` at 833 ps with the same uncertainty, port budgets in ns and
  insertion allowance; ``pclk`` stays at 10 ns.
- Scan: the chains enter on the same pins, but the grade takes ``scan_in`` of
  chains 0 to 7 within 200 ps of the clock (the test controller's chain flops
  beside the pins), where the 941 ps grade allowed 380 ps. The top's own
  chains 4 to 8 hold 1,280, 1,280, 1,280, 1,280 and 165 flops (release 1.3:
  1,279, 1,280, 1,280, 1,280 and 164), since the cancel's access flop and
  the queued send's idle flop are scan flops of the grade's RTL, and its spare
  flops are off the chains. Scan patterns must be generated for each grade;
  we have no pattern generator, and none were made for either.
- Power: 92.2 mW at TT on the bench's workload against 81.1 mW for
  release 1.3 (runs clean-9 and clean-5), with each SRAM counted once at the
  specification's figures, which the grade scales to the access rate (4.52,
  3.39 and 5.65 mW, 32.8 mW for the seven, estimates). The sign-off figures,
  128.8 and 113.7 mW, add the power of the stand-in SRAM models (36.6 and
  32.5 mW), so they count each SRAM twice. With the models alone the two tops
  take 96.0 and 84.7 mW.
- Idle time: a queued layer starts at most 4 Tp/Tc + 6 core cycles after the
  layer before it ends, 54 at 833 ps, where release 1.3 needs up to 9 Tp/Tc +
  5 (113 at 833 ps, 100 at 941 ps). The bench measured 50. A driver sees the
  queued start leave ``STATUS[2]`` earlier, and ``WORD_COUNT`` may show the
  ended layer's count for a shorter time (the Varna-DWC interface, section
  1.2 GHz grade).
- Spares: the grade's groups are placed with the cells, ten in the tile and
  21 at the top, with every spare flop on an ungated leaf (the Varna-DWC
  specification, section Spare cells of the 1.2 GHz grade).

The record is Release 2.0, the 1.2 GHz grade in the run records.

Power recovery of the 1.2 GHz grade (release 2.1)
--------------------------------------------------

Release 2.1 is a new all-layer build of both levels of the 1.2 GHz grade
with clock gates in the RTL and leakage recovery in the tile. Nothing
changes at the ports: the function, ``ID`` 0x56440003, the timing budgets,
``clk`` at 833 ps, the outline, the pins and the pin order are release
2.0's, and the locked bench passes cycle for cycle. What differs for the NPU:

- Power at TT on the bench's workload, with the SRAMs at the specification's
  figures (estimates): 77.4 mW against 92.2 mW for release 2.0 (runs lp-2
  and clean-9). By mode, the script of the run record gives the top's own
  cells 12.9 mW in a pointwise layer and 14.5 mW in a depthwise one
  (release 2.0: 16.4 and 17.7 mW), and a tile 3.89 and 3.88 mW (3.81 and
  6.05 mW). The sign-off figure, which also adds the stand-in SRAM models'
  36.6 mW, is 114.0 mW against 128.8 mW.
- Views: ``make lp-handoff`` packs both levels into ``build/handoff_1200lp``
  with the same list of files as release 2.0 and reads them as the NPU
  would. The top's abstract is a compact one: each layer that the macro
  uses is one cover with windows at the pins and their tracks to the
  outline, 3,962 obstruction shapes in all, and no implant layer. Release
  2.0 and earlier ship abstracts that copy the macro's metal and implant
  shape by shape (159,711 shapes in release 2.0's, 145,509 in release
  1.3's). The compact abstract blocks every layer that the macro uses but
  for the windows, so the NPU's router finds no gap to route through.
- Drop-in: the outline and every pin's shape on the outline equal release
  1.3's. The router's own wire that the abstract joins to a pin inside the
  outline has another length at 17 of the south-edge pins on M5, where
  release 1.3's abstract leaves the difference open, so a parent laid out
  against release 1.3 could have a wire or a connection there. We could not
  close this (the drop-in check fails); the same holds for release 2.0 at 21
  pins.
- Clock: the tile's leaves behind its new gates arrive up to 26.8 ps after
  its earliest registers at SS, and the top's tree spreads over 50.6 ps,
  above the bounds of 25 and 40 ps that the specification sets; timing,
  port budgets and clock slew pass with it. The tile's timing views carry
  the new insertion delays.
- Scan: the chains are release 2.0's, and every gate is forced open while
  ``scan_en`` is 1. Scan patterns must be generated for release 2.1 too; we
  have no pattern generator.

The record is Release 2.1, power recovery of the 1.2 GHz grade in the run
records.

Views
-----

``make handoff`` builds both levels to their final stages and copies their
views into ``build/handoff/<level>/`` (``HANDOFF`` moves the folder). Nothing
of that folder is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - view
     - file
     - notes
   * - GDS
     - ``<level>.gds``
     - The SRAMs are the kit's abstract macros and carry no layout.
   * - LEF abstract
     - ``<level>.lef``
     - Pins, supply pins and obstructions, see Layers.
   * - Liberty
     - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - One timing model a corner, each written in a session of its own from
       the routed layout and its parasitics.
   * - netlist
     - ``<level>.v``
     - Routed netlist, fill, decap and tap cells included.
   * - SPEF
     - ``<level>.spef``
     - One extraction, which serves all three corners because the kit has a
       single set of extraction rules.
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - The constraints of each mode as signed off, written out by the timer
       from the routed layout, see below.

``manifest.json`` lists every file with its level, corner or mode, size and
SHA-256, and the commit of the checkout with a flag for uncommitted changes.
Packing fails on a missing or empty view.

The constraints in the repository count the port budgets from the built
tree's mean arrival through procedures of the sign-off command, which the NPU
will not have. Each mode's SDC is therefore read into the routed layout of
its level at SS and FF together, with the tree built, and written back by the
timer. The written SDC holds numbers and names only, and every budget counts
from the clock pin of the register nearest the mean arrival at both corners
(``-reference_pin``). Its comments are lost, so the manifest names the source
file and its hash under ``origin``. OpenSTA then reads each written SDC on
its own, which must raise no warning, and its worst setup and hold slack at
SS and FF, for the whole level and at each port, must equal those of the
source to 0.1 ps, or the hand-off fails.

Note that the kit's clock gates need a mended Liberty before OpenSTA can
time shift mode. As shipped, once ``scan_en`` holds a gate open, the
condition on the gate's falling arc makes OpenSTA disable its rising arc,
so no rising edge reaches the gated registers. Our check reads copies of the
kit's sequential Liberty with that condition removed, and the NPU must do the
same.

We then read the views as the NPU would, in one OpenROAD session with the
kit's technology and cell libraries. The session reads both levels' LEF and
their Liberty at SS and FF, and links the top as a black box in a netlist of
one instance. It fails on any of these, and names the pin:

- an input without setup and hold against its clock (``clk``, or ``pclk`` as
  the interface lists it)
- an output without a clock-to-output arc
- a clock pin without its insertion delay
- a reset without both sides of its window
- an arc from an input straight to an output
- a pin of the LEF that the model lacks, or the reverse

Only ``paddr[1:0]`` has no arc, since the registers sit at word offsets. The
verdict, the files read and the figures of the read go into the manifest
under ``read``, and the session's log and the wrapper netlist stay in the
folder ``read/``.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - item
     - value
     - run
   * - top outline
     - 513.378 x 144.450 um
     - clean-2
   * - tile outline
     - 49.032 x 76.140 um
     - clean-2
   * - south edge
     - 456 pins on M5, 24 x 84 nm
     - clean-2
   * - west edge
     - 103 pins on M4, 84 x 24 nm
     - clean-2
   * - north and east edges
     - no pins
     -

The south edge runs from ``act_data[0]`` at x = 506.364 um, its east end, to
``clk`` at x = 51.036 um. It follows ``doc/pin_order.csv``, which
``scripts/gen_pin_order.py`` writes from the rule in the Varna-DWC
specification, section Top. Lane group ``g`` comes ``g``-th from the east,
spans about 48 um under tile ``g`` (group 0 from 458.2 to 506.4 um, group 7
from 59.0 to 107.1 um) and repeats eight times the same seven pins:

- ``act_data[32g+4i]`` to ``act_data[32g+4i+3]``
- ``wgt_data[8g+i]``
- ``res_data[16g+2i]`` and ``res_data[16g+2i+1]``

West of lane group 7 follow ``act_valid``, ``act_ready``, ``wgt_valid``,
``wgt_ready``, ``res_valid``, ``res_ready``, ``rst_n`` and ``clk``. The pin
pitch is 0.864 um inside a group. ``scripts/check_pin_order.py`` matches the
routed DEF of run clean-2 against the table, 456 of 456 pins in order.
The scratchpad's own lane groups must stand in the same order, so that lane
group ``g`` of both sides abut.

The west edge runs from ``irq`` at y = 142.572 um down to ``paddr[0]`` at
y = 86.988 um, above the output banks:

- ``irq`` and ``scan_en``
- ``scan_out[c]`` and ``scan_in[c]`` for ``c`` from 0 to 8
- ``pready``, ``pslverr``, ``pclk``, ``presetn``, ``psel``, ``penable`` and
  ``pwrite``
- ``prdata[b]`` and ``pwdata[b]`` for ``b`` from 31 down to 0
- ``paddr[11]`` down to ``paddr[0]``

Layers
------

Signals route on M2 to M7 inside the macro, and M8 and M9 carry its power
grid. The abstract does not block whole layers. Its obstructions follow the
macro's metal, so a router sees gaps over the macro on M3 to M7.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - layer
     - obstructed share of the outline
     - content
   * - M1, M2
     - 93.9%, 94.9%
     - cell rails and local wiring, nearly the whole core
   * - M3 to M6
     - 55.4%, 66.0%, 42.3%, 49.0%
     - signal wiring, tile obstructions, the M5 and M6 macro grids, and M5
       and M6 closed over 34 pins
   * - M7
     - 24.3%
     - signal wiring and the vertical straps onto the tiles
   * - M8
     - 28.4%
     - 26 horizontal straps, 1.6 um wide, each net at a pitch of 10.8 um
   * - M9
     - 14.5%
     - the 47 supply pin straps, nothing else

The figures are of run clean-2's abstract after the pin step below. The
macro was signed off with nothing of the NPU above it, so the NPU must put a
routing blockage over the whole outline on M1 to M8 and route no signal over
it on M9. The
obstructions also list the threshold-voltage implant layers. Release 2.1's
top abstract is the compact one of its section above, whose cover leaves no
such gaps and lists no implant layer; its tile's abstract keeps the tile's
wiring shape for shape without the implant layers.

The tile's abstract, against which the top is routed, keeps the tile's
wiring as obstructions, and a pin step then changes it in two ways. A wire
that continues a pin on the pin's own layer and track is the pin's net, so it
is moved into the pin's port instead of abutting the pin's end (ten pins of
the tile). Where the tile's own via leads up from inside a pin, the metal
layer above is closed over the whole pin (M5 over 19 pins of the tile),
because a via that the top's router lands on that pin could sit too close to
the tile's own. In run clean-1, before this step closed the layer, the top's
router dropped a V4 via into ``wgt_in_data[23]`` of ``u_tile0`` 24 nm from
the tile's own via. The top's hand-off abstract goes through the same step,
which joins 14 of its pins to their own wires (``act_data[2]`` and
``res_data[30]`` among them) and closes M5 over 13 of its pins and M6 over
21, so the NPU's router and checker see no foreign line end at those pins
and place no via beside the macro's own.

Supplies and power
------------------

Supply pins
~~~~~~~~~~~

The macro has one supply pair. Its pins are vertical M9 straps over the full
height of the outline (y = 0.531 to 143.919 um), 1.6 um wide.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - net
     - straps
     - strap left edges
     - run
   * - ``VSS``
     - 24
     - x = 4.74 + 21.6 k um, k = 0 to 23
     - clean-2
   * - ``VDD``
     - 23
     - x = 15.54 + 21.6 k um, k = 0 to 22
     - clean-2

The NPU's M9 straps must run across the macro exactly on these pins and be
fed from the NPU's M8 outside the outline, since the macro's own M8 mesh
fills the inside. Inside the macro the M8 straps feed M7 straps, which land
on the tiles' M6 supply pins, and M5 macro grids reach the SRAMs' M4 pins.

IR drop
~~~~~~~

The static IR drop limit of the requirements is 2% per rail, split by the
Varna-DWC specification, section Sizes and margins, into 0.5% in the tile and
1.5% at the top, so the split leaves none of it to the NPU. Both levels were
measured with ideal supplies on their own pins, and their drops add. The drop
is solved at TT with the power of the workload run below, and each share is
of that corner's 0.7 V supply.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 34

   * - rail
     - tile (clean-2)
     - top (clean-2)
     - sum
     - unused of 2%
   * - ``VDD``
     - 0.225%
     - 1.058%
     - 1.28%
     - 0.72% (5.0 mV)
   * - ``VSS``
     - 0.214%
     - 1.132%
     - 1.35%
     - 0.65% (4.6 mV)

If the NPU holds the whole stack to 2% at the cells, its grid down to the M9
pins may drop at most 4.6 mV on either rail. The worst points of the top lie
on the input-row banks (``u_act_bank1`` and ``u_act_bank2``), whose current
rests on the SRAM estimates below.

Power
~~~~~

Sign-off measured the macro on the workload run of the testbench at TT,
which keeps both clocks at their functional periods.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - part
     - power
     - run
   * - top's own cells
     - 15.1 mW
     - clean-2
   * - eight tiles, 4.57 mW each
     - 36.5 mW
     - clean-2
   * - seven SRAMs, at the specification's figures
     - 29.0 mW
     - estimate
   * - whole macro
     - 80.6 mW
     - clean-2, estimate

The macro's power counts each SRAM once, at the specification's figures (the
Varna-DWC specification, section Sizes and margins), which are the SRAM
estimate. The stand-in SRAM models of the layout have Liberty power of their
own, 32.5 mW on the workload's activity, but they are not a power model of
the real SRAMs. With them in place of the specification's figures the macro
takes 84.1 mW. The sign-off command's own power figure (113.1 mW) adds both,
so it counts each SRAM twice. The IR drop above was solved with that figure,
which makes it conservative. The macro's own Liberty models carry no power,
so the NPU must take these figures from this table. Activity comes from a simulation without cell delays, so glitch
power is left out.

Clocks
------

``clk`` runs at 941 ps and ``pclk`` at 10 ns, with no phase relation. In
scan shift both run at 10 ns. The constraints take 28 ps of setup and 8 ps
of hold uncertainty on both clocks, and 5% OCV on every cell and net, early
and late, with 10% on the SRAMs (Varna-DWC specification, section Sizes and
margins). The NPU's tree must balance its flops at the south edge against
the macro's port registers, whose mean arrival is given below, and the
insertion delay of the macro's clock pins is in the models as clock tree
paths.

.. list-table::
   :header-rows: 1
   :widths: 16 10 34 22 18

   * - clock pin
     - corner
     - earliest to latest register, model at 20 ps slew
     - mean at port registers
     - run
   * - ``clk``
     - SS
     - 416.8 to 450.2 ps
     - 429.9 ps
     - clean-2
   * - ``clk``
     - TT
     - 313.2 to 341.5 ps
     - 321.8 ps
     - clean-2
   * - ``clk``
     - FF
     - 252.5 to 279.9 ps
     - 260.1 ps
     - clean-2
   * - ``pclk``
     - SS
     - 66.6 to 72.5 ps
     - 76.1 ps
     - clean-2
   * - ``pclk``
     - TT
     - 50.8 to 55.5 ps
     - 55.3 ps
     - clean-2
   * - ``pclk``
     - FF
     - 41.3 to 45.2 ps
     - 43.8 ps
     - clean-2

The mean arrivals are those of the sign-off run, with the constraints'
drivers and OCV. The model's range covers every register, those inside the
tiles included. Sign-off measured a spread of the ``clk`` port registers of
9.8 ps from their mean at SS (limit 47 ps), a skew of 14.9 ps between
related registers and a clock-pin slew of 41.1 ps at TT (limit 60 ps).

A timer keeps the models' insertion delay only with propagated clocks. With
ideal clocks it takes the insertion out of every arc, as for a register at
the pin, which moves every window of the table under Port budgets about
400 ps earlier at SS. The NPU must time the macro with propagated clocks, or
with a clock latency at the pins that stands for its own tree.

The constraints of both levels, in both modes, limit the slew on every clock
path to 60 ps (``set_max_transition -clock_path``), as the Varna-DWC
specification derives in section Clock-path slew. The limit holds at the
clock ports, the tree's buffers, the clock gates and every register, SRAM and
tile clock pin. Sign-off drove ``clk`` and ``pclk`` from a BUFx4 cell, and
the NPU must keep the slew at these pins within the same 60 ps.

The trees are built to the bounds of the Varna-DWC specification, section
Clock-tree bounds, which also says how each figure is read. Our own checks
measure the bounds on the final layouts of both levels, and the slew at every
pin of both trees in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - bound
     - SS limit
     - SS, clean-2
     - FF limit
     - FF, clean-2
   * - skew of the tile, all registers
     - 25 ps
     - 9.6 ps
     - 25 ps
     - 10.9 ps
   * - insertion delay of the tile
     - 200 ps
     - 166.9 ps
     - 120 ps
     - 92.4 ps
   * - skew of the top, all sinks
     - 40 ps
     - 27.0 ps
     - 35 ps
     - 20.1 ps
   * - skew between neighbouring tile pins
     - 30 ps
     - 7.4 ps
     - 15 ps
     - 4.9 ps
   * - clock-path slew, both levels
     - 60 ps
     - 54.4 ps
     - 60 ps
     - 37.3 ps

The worst slew at SS lies at a register inside the tiles at both levels,
and both levels stay within 42.2 ps at TT.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
a synchronizer in each clock domain inside the macro, so the NPU needs no
synchronizer of its own for them. Each reset's minimum length, and what a
reset of one domain alone does at the ports, are given in the Varna-DWC
interface, section Resets. The reset must be free of glitches, and both
clocks must run while it is asserted.

The models give each reset the recovery and removal window of the first
synchronizer stage, as setup and hold against its clock (table under Port
budgets). An NPU that releases a reset from a flop of the same clock can time
it there. A release that misses the window can only move the end of the
reset in that domain by one cycle, because the second stage resamples the
first, so an NPU that releases asynchronously may set those two checks
false. The assertion has no arc, and neither has the asynchronous fall of
``act_ready``, ``wgt_ready`` and ``res_valid`` on the assertion of
``rst_n``.

Port budgets
------------

Every budget counts from the mean clock arrival at the port registers (table
under Clocks) and is the time that the NPU's side may take. The minimum is 0
on every port, so the NPU must not change an input before that mean arrival.
Each data and handshake port has a flop at its pin, except ``res_ready``
(Varna-DWC specification, section Port registers).

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - ports
     - clock
     - outside the macro, inputs and outputs
   * - ``act_*``, ``wgt_*``, ``res_*``
     - ``clk``
     - 380 ps
   * - ``irq``
     - ``clk``
     - 470 ps
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``
     - ``pclk``
     - 5.5 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 380 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 5.5 ns
   * - ``scan_en``
     - ``clk``
     - 100 ps
   * - ``rst_n``, ``presetn``
     - none
     - asynchronous assertion

The scratchpad must do the following.

- Launch every data input and ``res_ready`` from a flop whose clock is
  balanced with the macro's port registers, and have it at the pin within
  380 ps of their mean arrival.
- Capture ``act_ready``, ``wgt_ready``, ``res_valid`` and ``res_data`` with
  380 ps for its own wire and setup.
- Keep ``res_ready`` to its 380 ps. It drives the hold select of the result
  flops of all eight lane groups without a pin flop, over a route of about
  400 um. That route, the multiplexer and setup share the 533 ps that the
  budget and the setup uncertainty leave of the cycle.
- Keep the valid/ready rules of the Varna-DWC interface, section Transfers.

The host drives APB from ``pclk`` flops within 5.5 ns, and its path from
``irq`` has 470 ps. The test controller drives ``scan_en``
from a flop beside the west edge, because it reaches every flop of the die
and of the tiles within the cycle.

The read also gives the models' windows as times at the pins. They count
from the clock edge at the macro's own clock pin, with the models' insertion
delay, a BUFx2 driver on each input and 4 fF on each output, and without
uncertainty or OCV. An input must arrive by its latest time after the
launching edge and must not change before its earliest time after the
capturing edge. An output may start to change at its early time after the
edge and is stable from its late time on.

.. list-table::
   :header-rows: 1
   :widths: 36 10 27 27

   * - ports
     - clock
     - SS, latest / earliest or late / early
     - FF, latest / earliest or late / early
   * - data inputs and ``res_ready``
     - ``clk``
     - 979.9 / 340.6 ps
     - 959.8 / 220.4 ps
   * - data outputs
     - ``clk``
     - 758.4 / 572.8 ps
     - 450.8 / 326.1 ps
   * - ``irq``
     - ``clk``
     - 643.1 / 616.6 ps
     - 360.7 / 349.5 ps
   * - ``scan_en``
     - ``clk``
     - 700.8 / 335.7 ps
     - 798.8 / 203.1 ps
   * - ``scan_in[7:0]``
     - ``clk``
     - 991.8 / 298.8 ps
     - 971.2 / 205.6 ps
   * - ``scan_out[7:0]``
     - ``clk``
     - 723.3 / 584.7 ps
     - 403.3 / 336.1 ps
   * - ``rst_n``
     - ``clk``
     - 1,252.9 / 410.7 ps
     - 1,142.8 / 256.4 ps
   * - APB inputs and ``scan_in[8]``
     - ``pclk``
     - 9,933.3 / 24.3 ps
     - 9,973.5 / 22.7 ps
   * - APB outputs and ``scan_out[8]``
     - ``pclk``
     - 685.4 / 223.3 ps
     - 334.5 / 114.1 ps
   * - ``presetn``
     - ``pclk``
     - 10,047.0 / 74.9 ps
     - 10,028.9 / 47.1 ps

These come from the read of run clean-2's models. Hold at the inputs has
little room. Sign-off left 10.3 ps at FF on ``pwdata[17]``, and flat timing
7.2 ps at FF from ``act_data[13]`` to ``g_lane[0].u_skid.act_data_q[13]``, so
the NPU's minimum delay must meet the minimum of 0 exactly as budgeted.

Scan
----

The macro has nine chains. Chains 0 to 3 run through the eight tiles, chains
4 to 7 through the top's own ``clk`` flops and chain 8 through its ``pclk``
flops. The flops of the reset and clock-crossing synchronizers and the three
asynchronously cleared interface flops are on no chain (Varna-DWC
specification, section Scan).

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 18 36

   * - chain
     - clock
     - flops
     - data out
     - run
   * - 0, 2
     - ``clk``
     - 4,912 each
     - true
     - clean-2, scan shift simulation
   * - 1, 3
     - ``clk``
     - 4,920 each
     - true
     - clean-2, scan shift simulation
   * - 4
     - ``clk``
     - 1,279
     - inverted
     - clean-2, scan shift simulation
   * - 5, 6, 7
     - ``clk``
     - 1,280 each
     - true
     - clean-2, scan shift simulation
   * - 8
     - ``pclk``
     - 163
     - inverted
     - clean-2, scan shift simulation

A chain marked inverted delivers the complement of what was shifted in,
because the kit's scan flops have only an inverting output. Shift runs both
clocks at 10 ns with ``scan_en`` at 1 and both resets held high, so a load of
the longest chain takes 49.2 us. ``scan_en`` also opens every clock gate. It
must be held at 0 in functional mode, and it switches within one ``clk``
cycle for capture, which the 100 ps budget covers.

SRAM views
----------

The kit's SRAM models are abstract, and their Liberty files are typical only.
They are read at every corner with a 10% derate, and every figure that
depends on them is an estimate. No timing arc of the top's models passes
through an SRAM, because a flop stands between every port and every SRAM. In
a timer session on the routed netlist of run clean-1, no path from an input
ended at an SRAM and none from an SRAM reached an output. That session was
not repeated on run clean-2. The clock minimum period of the SS model is
847.4 ps. The model does not name the path behind it, and we have not traced
it on run clean-2 (in run top-backend-8 a path inside the sequencer set
813.5 ps). The minimum period leaves 93.6 ps of the cycle, and every path
into or out of an SRAM has at least 195.2 ps of setup slack at SS, so it
does not come from a path through an SRAM. These figures
rest on the typical-only views:

- the stand-in models' 32.5 mW (see Power), and the drop at the input-row
  banks, which counts the SRAMs at 61.5 mW (the models' 32.5 mW and the
  specification's 29.0 mW)
- every slack into or out of an SRAM, at sign-off of run clean-2 at least
  +195.2 ps of setup at SS into the write data of ``u_kbuf``, +577.1 ps of
  setup at SS out of ``u_act_bank0`` and +10.5 ps of hold at FF into the
  write data of ``u_act_bank0``
- the input capacitance of the SRAM clock pins, which enters the insertion
  delay of ``clk`` slightly

Open items and known weaknesses
-------------------------------

- Three findings were not taken again on run clean-2: the path behind the
  model's minimum period and the timer session on paths through the SRAMs
  (see SRAM views), and the single-corner comparison of the hand-off SDC
  below.
- The hand-off SDC files count the budgets from one register, the one
  nearest the mean clock arrival at SS and FF together in this layout. A
  session of a single corner with the source SDC picks another register.
  On the build before run clean-1, with the same tile and an earlier top,
  that moved the worst slacks by up to 0.5 ps (the top's setup at FF). TT
  was not compared.
- The hand-off's timer session, with both corners together and the mended
  clock gates, does not repeat the sign-off's figures exactly. On run
  clean-2 its worst setup slack lies up to 4.4 ps above the sign-off's (the
  top at FF, +275.7 against +271.3 ps) and up to 2.0 ps below it (the tile
  at SS, +45.6 against +47.7 ps). Hold at FF agrees to 0.1 ps at the tile
  and lies 0.2 ps below the sign-off's at the top (+10.1 against
  +10.3 ps).
- The abstract leaves gaps on M3 to M7 (see Layers), so the NPU's blockage is
  what keeps its routes off the macro.
- The models come from the functional constraints only. They leave out the
  exceptions with ``-through`` or ``-to``, such as the bounds between ``clk``
  and ``pclk``, so the ``scan_en`` arcs against ``pclk`` are tighter than the
  macro's own constraints.
- The models hold each output's early times in a second arc marked with an
  SDF condition. OpenROAD and OpenSTA use both arcs. A tool that honours the
  condition alone may see no early time.
- The top model's area attribute (23,485 um2) is the area of its
  cells, SRAMs and the tiles' cells, not the outline. The outline is the
  LEF's size.
- The sign-off power and the IR drop count the SRAMs twice, by their stand-in
  models' Liberty files and by the specification's figures (see Power), so
  the drop is an upper estimate.
- Release 1.2 holds spare groups at both levels (20 in each tile, 21 at the
  top) for changes in the metal layers alone (the Varna-DWC specification,
  section Spare cells). A group has two scan flops on a clock leaf, inverters
  and buffers at two strengths, two-input NAND, NOR, AND, OR and XOR gates,
  AO21, OA21, AO22, five-input AND and OR gates, and its own tie cells. There
  is no spare SRAM, port, clock gate, synchronizer or delay cell, and every
  spare is RVT. A change that needs a new port, a new memory, a new gated
  clock or a faster cell on a tight path still needs all masks. The spare
  flops run on the clock gate of their leaf, which is gated in most of the
  tile, and are off the scan chains. A change that uses one stitches it in
  metal or lists it off-chain, and the scan patterns are regenerated.
- The spares' reach measured on the routed layouts (the Varna-DWC
  specification, section Measured reach) is 6.3 um in the tile and 104 um at
  the top. 40% of the tile's cells lie beyond it, so a tile fix there on a
  tight path needs all masks, and the next all-layer build must add tile
  groups. Only 10 of the tile's 40 spare flops run on an ungated leaf, and a
  fix that needs a free-running state bit finds one within the measured
  reach of 19.1% of the tile's cells (48.5% at the model's 14 um).
- The top's hold margin at the ports is 10.3 ps at sign-off (FF,
  ``pwdata[17]``) and 7.2 ps in flat timing (FF, ``act_data[13]``), see
  Port budgets.
- OpenROAD's routing checker, run on the whole routed top with its default
  grid, reports shorts between the wire on ``psum_in_data[58]`` of each tile
  and the obstruction strip that the tile's abstract draws on M4 over its
  east pins. The sign-off routing check does not report them.
- The asynchronous fall of ``act_ready``, ``wgt_ready`` and ``res_valid`` at
  the assertion of ``rst_n`` is in no model, so the NPU cannot time it.
