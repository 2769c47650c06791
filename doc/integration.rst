Varna-DWC integration notes
===========================

We deliver Varna-DWC as the hard macro ``varna_dwc``, which holds eight
instances of the hardened tile ``dwc_tile`` and seven SRAMs. It abuts the
NPU's scratchpad along its south edge and takes its APB, interrupt and
scan connections on its west edge. What the ports do is specified in the
Varna-DWC interface, and the floorplan and clocking behind them in the
Varna-DWC specification.

Views
-----

``make`` builds every layout view from the checkout into ``build/``, and none
of them is committed. The constraints are part of the checkout.

.. list-table::
   :header-rows: 1
   :widths: 12 36 32 20

   * - view
     - tile
     - top
     - make target
   * - GDS
     - ``build/dwc_tile/6_final.gds``
     - ``build/varna_dwc/6_final.gds``
     - ``tile-final``, ``top-final``
   * - LEF
     - ``build/dwc_tile/views/dwc_tile.lef``
     - ``build/varna_dwc/views/varna_dwc.lef``
     - ``tile-views``, ``top-views``
   * - Liberty, SS
     - ``build/dwc_tile/views/dwc_tile_ss.lib``
     - ``build/varna_dwc/views/varna_dwc_ss.lib``
     - ``tile-views``, ``top-views``
   * - Liberty, TT
     - ``build/dwc_tile/views/dwc_tile_tt.lib``
     - ``build/varna_dwc/views/varna_dwc_tt.lib``
     - ``tile-views``, ``top-views``
   * - Liberty, FF
     - ``build/dwc_tile/views/dwc_tile_ff.lib``
     - ``build/varna_dwc/views/varna_dwc_ff.lib``
     - ``tile-views``, ``top-views``
   * - netlist
     - ``build/dwc_tile/6_final.v``
     - ``build/varna_dwc/6_final.v``
     - ``tile-route``, ``top-route``
   * - SPEF
     - ``build/dwc_tile/6_final.spef``
     - ``build/varna_dwc/6_final.spef``
     - ``tile-route``, ``top-route``
   * - SDC
     - ``constraints/dwc_tile.func.sdc`` and ``constraints/dwc_tile.shift.sdc``
     - ``constraints/varna_dwc.func.sdc`` and ``constraints/varna_dwc.shift.sdc``
     - in the checkout

Both levels' views come from their signed-off layouts. The Liberty models hold the timing tables of the
routed layout with its parasitics, one file a corner. The SRAMs in the GDS are
the kit's abstract macros and carry no layout.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - level
     - die
     - pins
   * - top
     - 513.378 x 144.450 um
     - Data ports, ``clk`` and ``rst_n`` on the south edge (M5). APB,
       ``irq`` and scan on the west edge (M4). None on the north and east
       edges.
   * - tile
     - 49.032 x 76.140 um
     - Chain in on the east edge and chain out on the west edge (M4). Ports
       from the top on the south edge (M3).

The top's outline is that of its current floorplan, derived in the Varna-DWC
specification, section Floorplan.

The south edge follows ``doc/pin_order.csv``, which lists the 456 pins from
the east end (position 0) to the west end, with the lane group (0 to 7, ``hs``
for the handshakes or ``clock`` for ``rst_n`` and ``clk``) of each. The rule
that generates it is in the Varna-DWC specification, section Floorplan. The
placed pins match the table one for one, which ``scripts/check_pin_order.py``
checks on the placed DEF (``make top-check``, 456 of 456 in run
top-placement-2). Lane group ``g`` lies under
tile ``g``, so the scratchpad's own lane groups must sit in the same order.

The west edge carries these pins, from the north end down to the top of the
output banks:

- ``irq`` and ``scan_en``
- ``scan_out[c]`` and ``scan_in[c]`` for ``c`` from 0 to 8
- ``pready``, ``pslverr``, ``pclk``, ``presetn``, ``psel``, ``penable`` and
  ``pwrite``
- ``prdata[b]`` and ``pwdata[b]`` for ``b`` from 31 down to 0
- ``paddr[11]`` down to ``paddr[0]``

Port budgets
------------

Every budget counts from the mean clock arrival at the port registers, whose
spread the top's tree bounds (the Varna-DWC specification, section Clocks).
Each data and handshake port has a flop at its pin, except ``res_ready``
(the Varna-DWC specification, section Port registers).

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - ports
     - clock
     - outside the macro
   * - ``act_*``, ``wgt_*``, ``res_*``
     - ``clk``
     - 380 ps, inputs and outputs
   * - ``irq``
     - ``clk``
     - 470 ps
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``
     - ``pclk``
     - 5.5 ns, inputs and outputs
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
     - asynchronous

``res_ready`` goes without a pin flop straight to the hold select of the
result flops in every lane group. Its 380 ps budget leaves 533 ps inside the
macro for that route, the hold multiplexer and setup, so the scratchpad must
not take more than its 380 ps on it. ``scan_en`` reaches every flop of the die
and of the tiles, so the test controller must drive it from a flop beside the
west edge.

Supplies and power
------------------

The macro has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
vertical M9 straps, 1.6 um wide at a pitch of 21.6 um over the whole die, and
the NPU grid lands on them. M8 and M9 carry only power. Inside, M7 straps land
on the tiles' M6 supply pins, and M5 straps reach the SRAMs' M4 supply pins.

The static IR drop limit of 2% per rail, its split between tile and top and
the SRAM power taken for it are derived in the Varna-DWC specification,
section Sizes and margins. They hold with ideal supplies at the M9 pins, and
the NPU grid's own drop comes on top of them. The tile's sign-off run
measured 4.53 mW on the workload at TT, with 0.27% of drop on ``VDD`` and
0.24% on ``VSS``. The top's sign-off run measured 112.9 mW for the whole
macro on the workload, with 1.13% of drop. That figure rests on the SRAMs'
typical-only views and the specification's SRAM powers, so it is an
estimate. The M7 and M8 straps stand at 5.4 um and 10.8 um.

Resets and clocks
-----------------

``clk`` runs at 941 ps and ``pclk`` at 10 ns, with no phase relation between
them. ``rst_n`` and ``presetn`` may be asserted at any time, and each is
synchronized inside the macro, so the NPU needs no reset synchronizer of its
own for them. Each reset must meet the minimum length of the Varna-DWC
interface, section Resets, with both clocks running, and must be free of
glitches.

Scan
----

The nine scan chains, their common ``scan_en`` and the shift mode at 10 ns
are described in the Varna-DWC specification, section Scan. Chains 0 to 3 run
through the eight tiles and hold 4,912 or 4,920 flops each. Chains 4 to 7
hold about 1,280 flops each and chain 8 about 160, as stitched at placement,
so one load of the longest chain takes about 49 us. The test controller holds
``scan_en`` at 0 in functional mode.
