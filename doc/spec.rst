Varna-DWC specification
=======================

Varna-DWC is the depthwise and pointwise convolution engine of the NPU. It is a
two-level hard macro on ASAP7. The tile ``dwc_tile`` holds a 4 x 4 array of
signed int8 multiply-accumulate PEs with int32 partial sums and a partial-sum
register file. It is hardened once and placed eight times (``u_tile0`` to
``u_tile7``) in the top ``varna_dwc``, which adds the port skid buffers, the
APB register block, the sequencer and seven SRAMs. The core clock ``clk`` runs
at 941 ps at SS, 0.63 V, 100 C. The APB clock ``pclk`` runs at 10 ns and is
asynchronous to ``clk``.

What can be observed at the ports and registers (the streams, the layouts of
beats, weight words and result words, the registers, the resets and the order
of requests that meet) is specified in the Varna-DWC interface, whose names
``T``, ``S``, ``PIXELS``, ``H`` and ``W`` are used here.

Modes and figures
-----------------

In pointwise mode the eight tiles form one 32-row by 4-column weight-stationary
array. Array row ``r`` is input channel ``r`` and sits in tile ``r / 4``. Array
column ``c`` is output channel ``c`` of the current weight set. The array does
128 MACs per cycle while the input stream keeps up.

In depthwise mode each tile's four diagonal PEs each hold the nine 3 x 3 taps
of one channel. Channel ``4k + d`` is held by diagonal PE ``d`` of tile ``k``.
Every channel delivers one output per nine cycles over a whole layer.

The workload run of the testbench prints two figures.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - goal
   * - ``pw_macs_per_cycle``
     - 128 x the result words of a pointwise layer / (``t1 - t0 + 1``), where
       ``t0`` and ``t1`` are the cycles of its first and last result word
     - at least 128
   * - ``dw_cycles_per_output``
     - cycles from the first to the last result word that holds channel 0,
       divided by channel 0's outputs less one, over a whole depthwise layer
     - at most 9

Pointwise array
---------------

Array timing
~~~~~~~~~~~~

The array advances only on a cycle with a wavefront, in both modes. A cycle
without one (an input gap, a full output bank, a weight set that is not loaded
yet) freezes every activation, weight, product, partial-sum and token register
of all eight tiles in the same cycle, and in depthwise mode also the result
registers, the register-file ports, the drain register and the tile's schedule
state. The collector holds in the same cycle. We count array time in advances.
Advance ``n`` is the ``n``-th edge at which the array moves in this layer, and
it loads wavefront ``n`` into the activation registers. The sequencer adds two
advances after wavefront ``T + 30`` to drain the product and partial-sum
stages.

Each accepted activation beat is written into the next entry of all four
input-row banks. Bank ``m`` holds bytes ``8m`` to ``8m + 7`` and feeds tiles
``2m`` and ``2m + 1``. The host writes pointwise activations pre-skewed (the
Varna-DWC interface, section Pointwise layers), so that one read of the four
banks yields the wavefront that every array row needs in the same cycle, and
the engine holds no skew registers. Array row ``r`` multiplies pixel
``e - r`` when it holds wavefront ``e``. For PE ``(r, c)`` the stages are
these.

==========  ===================================================================
advance     register loaded
==========  ===================================================================
``n``       activation ``act[r]`` takes byte ``r`` of wavefront ``n``
``n + 1``   product ``prod[r][c] = act[r] * wact[r][c]`` (16 bits, signed)
``n + 2``   partial sum ``psum[r][c] = psum[r-1][c] + prod[r][c]`` (32 bits), with ``psum[-1][c] = 0``
==========  ===================================================================

A partial sum therefore moves down one row per advance beside its pixel, and
the result of pixel ``p`` leaves row 31 at advance ``p + 33``. Each partial-sum
lane carries a token (valid, and last for the last pixel of the layer) beside
it.

Weight chain
~~~~~~~~~~~~

Weights reach the array through a chain of 64-bit stages that starts at
``u_tile0``, fed from the kernel buffer, and runs west through the tiles. In
pointwise mode each tile has two stages, which are the shadow weights of its
rows. Stage 0 holds the tile's rows 0 and 1, and stage 1 its rows 2 and 3. A
set is 16 words, read from the kernel buffer in order, and word ``m`` ends in
tile ``7 - m / 2``, in stage 1 for even ``m`` and stage 0 for odd ``m``.

The active weight ``wact[r][c]`` is loaded from the shadow by a swap token that
travels down the rows one row per advance in a chain of its own. The swap of
set ``j`` enters row 0 with wavefront ``j * PIXELS`` and reaches row ``r`` at
advance ``j * PIXELS + r``, the same advance at which row ``r`` loads the
set's first pixel. Row ``r`` therefore multiplies pixel ``j * PIXELS`` with
set ``j`` and every earlier pixel with set ``j - 1``.

Set ``j + 1`` may enter the chain only after the swap of set ``j`` has left row
31, since the shadow of each row holds set ``j`` until its swap. It must be
complete in the chain before wavefront ``(j + 1) * PIXELS``. A set takes 16
cycles to read and 7 more to reach ``u_tile7``, so the minimum ``PIXELS`` of 64
leaves about ten cycles of margin over the sequencer's pipeline, and the next
set travels down the chain without a bubble. Set 0 is loaded before the first
wavefront. The sequencer reads a kernel-buffer word only after it has been
written.

Depthwise schedule
------------------

Taps
~~~~

The 40 kernel-buffer words of a depthwise layer fill a chain of five 64-bit
stages in each tile. Word ``m`` ends in tile ``7 - m / 5``, stage
``4 - m mod 5``, so stage ``q`` of tile ``k`` holds taps ``2q`` and ``2q + 1``
of channels ``4k`` to ``4k + 3``. The taps stay in the chain for the whole
layer, so the next layer's words enter only after its last update. The tag
selects the tap into the multiplier's weight register at the same advance as
the activation, so no tap multiplexer stands in series with the multiply.

Schedule
~~~~~~~~

The sequencer runs the layer in periods of nine cycles, ``q`` = 0, 1, and so
on, with one bank read per cycle. Cycle ``c`` (0 to 8) of period ``q`` is array
advance ``9q + c``. In that cycle every diagonal PE updates output::

    s  = q - 2 + c / 3
    kj = 2 - c / 3
    ki = c mod 3

with ``x[i+ki][j+kj]`` of output ``s = (i, j)`` and tap ``w[ki][kj]``, if
``0 <= s < S``. Otherwise the cycle is idle. The array still advances, and no
entry is written. The order kj = 2, 1, 0 outer and ki inner updates each output
in three runs of three consecutive cycles. Output ``s`` is first updated in
cycle 6 of period ``s`` and last in cycle 2 of period ``s + 2``. The last
columns of one output row and the first columns of the next fall into the same
periods, with complementary cycles, so a layer takes ``S + 2`` periods of reads
and each channel completes one output per period.

Activation ring
~~~~~~~~~~~~~~~

A pixel is kept in the bank until its last read. Before each period ``q``
(``q`` >= 2) every pixel whose raster index lies below ``i * W + j + 2`` of
output ``s = q - 2`` is freed, since the reads of output ``s`` that remain are
of column ``j + 2`` and every later output reads no pixel before it. From
period ``S + 2`` on, the whole layer is freed. The reads of a period then span
at most ``2W + 3`` entries from that bound, which fits the 128-entry ring for
``W`` up to 62 (127 entries). This is what limits ``W``. In pointwise mode a
beat is freed once it has been read.

Accumulation and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each diagonal PE owns ``N = RF_DEPTH / 4`` entries of the tile's register file
as a ring, and output ``s`` uses the PE's entry ``s mod N``. The file has read
ports R0 to R4 and write ports W0 to W4. Rd and Wd (d = 0 to 3) serve PE ``d``.
R4 drains a finished entry into the drain register, and W4 writes zero into the
same entry at the same edge. The entries are zero after reset.

For an update read at advance ``n`` the stages are these.

==========  ===================================================================
advance     action
==========  ===================================================================
``n``       ``act[d]`` takes the pixel, and ``wact[d][d]`` takes tap ``w[ki][kj]``
``n + 1``   ``prod[d][d] = act[d] * wact[d][d]``
``n + 2``   ``result[d] = operand + prod[d][d]``, with the operand read through Rd
``n + 3``   Wd writes ``result[d]`` back into the entry
==========  ===================================================================

The write-back of an update lands at the same edge as the add of the update
read one advance later. When the updates read at advances ``n`` and ``n + 1``
name the same entry, the second takes ``result[d]`` as its operand instead of
the entry (the write-back bypass). In every other case the operand is the entry,
which by then holds the earlier write-back, also where idle cycles lie between
two updates of one output (at the start and the end of a layer). An entry is
final after the write-back of its last update, at advance ``9s + 23``.

Two port collisions on one entry in one cycle are possible in principle. The
schedule avoids both, and the register file still defines them.

- When Wd writes back and W4 clears the same entry, the write is kept and the
  clear is lost.
- When R4 drains an entry that Wd writes, R4 reads the value from before the
  write.

Drain slots
~~~~~~~~~~~

In depthwise mode the partial-sum chain carries the finished outputs from
east to west. Every partial-sum register passes its word on unchanged, four
rows per tile, and a tile puts a drained word into lane ``d`` at its row 3.
Lane ``d`` carries only the outputs of diagonal PEs ``d``. We number the exit
phase ``t = X mod 9``, where ``X`` is the advance at which ``u_tile7``'s row-3
register takes the word. Lane ``l`` in exit phase ``t`` belongs to tile
``(t + 2l) mod 8`` for ``t`` = 0 to 7, and phase 8 carries no word. No two
tiles claim one lane in one phase, and a tile drains at most one entry per
advance.

PE ``d`` of tile ``k`` drains output ``s`` at the first of its slots after the
entry is final. R4 reads it at advance ``E = 9s + 24 + delta(k, d)`` into the
drain register, W4 clears it at the same advance, and row 3 of lane ``d`` takes
the drain register at ``E + 1``. The word reaches the exit at
``X = E + 1 + 4 (7 - k)``. The offset ``delta`` makes ``X mod 9`` the slot of
(k, d)::

    t(k, d)     = (k - 2d) mod 8
    delta(k, d) = (t(k, d) + 4k + 1) mod 9

Output ``s`` of tile ``k``, lane ``d`` therefore leaves in exit period
``P = s + L(k, d)``, phase ``t(k, d)``, with
``L(k, d) = (53 + delta(k, d) - 4k - t(k, d)) / 9``. The lag differs between
the lanes of one tile, and does not depend on ``RF_DEPTH``. Its values and the
resulting word layout are in the Varna-DWC interface, section Depthwise result
words.

Row 3 takes the drain register only in a slot in which its PE drains an
output. In the PE's other slots, before the layer's first output and after its
last, the lane passes on the word and the valid bit that arrive from the east
neighbour. No other tile owns such a slot, so its valid bit leaves the tile
at 0.

Layer end and output banks
--------------------------

At the end of a depthwise layer the sequencer keeps the array advancing with
idle cycles until exit period ``S + 5`` has left ``u_tile7``. This flush
empties the chain, so the next layer starts on an empty array. Depthwise words
fill the output banks in whole periods, since a bank holds 256 words, which is
32 periods.

The collector fills one 256-word output bank from entry 0 while the drain reads
the other to the result port. A bank is handed to the drain when it holds 256
words, or at the end of a layer with the words it has. The drain reads it in
order into the result buffers of the lane groups and returns it in the cycle of
its last read. If the filling bank is full while the other is still draining,
the array freezes until the other bank returns. The sequencer starts a word
only with a free place for it in the banks or in the collector's eight-word
queue, so the words already past ``u_tile7`` always fit.

Tile interface
--------------

The tile is timed by ``clk`` only. All its inputs are sampled on the rising
edge. ``rst_n`` of the tile is the top's synchronized core reset and acts
synchronously.

=====================  =====  =====  ====  ============================================
port                   dir    width  edge  description
=====================  =====  =====  ====  ============================================
``clk``                in     1      S     core clock
``rst_n``              in     1      S     synchronous reset, active low
``act_in_valid``       in     1      S     wavefront present, the array advances
``act_in_data``        in     32     S     this tile's four bytes of the wavefront
``act_in_tag``         in     8      S     schedule tag of the wavefront
``cfg_mode``           in     1      S     0 pointwise, 1 depthwise, static in a layer
``cfg_tile_id``        in     3      S     place of the tile in the chain, static
``scan_en``            in     1      S     scan shift enable
``psum_in_data``       in     128    E     partial sums from the east neighbour
``psum_in_tok``        in     6      E     tokens from the east neighbour
``wgt_in_data``        in     64     E     weight chain word
``wgt_in_valid``       in     1      E     weight chain shift
``scan_in``            in     4      E     scan chain inputs
``psum_out_data``      out    128    W     row-3 partial-sum registers
``psum_out_tok``       out    6      W     row-3 token registers
``wgt_out_data``       out    64     W     weight chain output register
``wgt_out_valid``      out    1      W     weight chain shift, one cycle later
``scan_out``           out    4      W     scan chain outputs
=====================  =====  =====  ====  ============================================

``act_in_valid``, ``act_in_data`` and ``act_in_tag`` are registered at the
tile's south edge every cycle. At the next edge the array advances if the
registered valid is 1, and that edge is the advance of the stage tables above.
The registered valid drives the clock gates of the array, which are also open
while the tile is in reset.

The tag has these fields.

======  =======  =============================================================
bits    name     meaning
======  =======  =============================================================
[0]     swap     pointwise, the swap of a new set enters row 0 with this wavefront
[1]     pixel    pointwise, pixel ``e`` exists (``e < T``)
[2]     last     pointwise, pixel ``e`` is the last of the layer
[3]     update   depthwise, the cycle updates an output
[7:4]   cycle    depthwise, cycle ``c`` of the period, 0 to 8, also in idle cycles
======  =======  =============================================================

``psum_in_tok`` and ``psum_out_tok`` carry in bits [3:0] the valid bit of each
lane, in bit [4] last (pointwise) and in bit [5] the swap token leaving row 3.
Tile 0 (``cfg_tile_id`` = 0) takes its row-0 swap and its pointwise tokens from
the tag instead of ``psum_in_tok``, and the top ties its ``psum_in_data`` and
``psum_in_tok`` to 0. In depthwise mode the lane valid bits mark drained words,
and the collector writes lanes whose valid bit is 0 as zero.

On an edge with ``wgt_in_valid`` = 1 the tile shifts its weight chain. Stage 0
takes ``wgt_in_data``, every stage takes the one before it, and
``wgt_out_data`` takes the last stage (stage 1 in pointwise mode, stage 4 in
depthwise mode). ``wgt_out_valid`` is ``wgt_in_valid`` one cycle later. The
chain shifts independently of the array, and the top feeds it only while the
array does not use the stages (see Weight chain and Taps).

``psum_out_data`` and ``psum_out_tok`` are driven from flops. Their budget and
that of ``psum_in_data`` are derived under Clocking.

Floorplan
---------

Both outlines were derived from measured areas at the RTL freeze and are now
frozen. Each level's flow setup holds its die size as a value, and the
floorplan check fails a placed die of any other size. The floorplan stage
still reports the utilization that the current netlist is expected to reach
in the frozen outline. The tile's utilization counts standard cells over its
core. The top's counts standard cells, SRAMs and tiles over its core.

Tile
~~~~

The tile's core holds its synthesized cells, the growth of the scan swap and a
further share for the clock tree, repair and hold buffers, at 54% and the
plan's aspect of 100 to 64 (height to width).

==========================================  ================
item                                        value
==========================================  ================
synthesized cells at ``RF_DEPTH`` = 24      1,585.8 um2
scan swap of 2,458 flops                    179.2 um2
tree, repair and hold buffers, 10%          176.5 um2
cell area for the outline                   1,941.5 um2
core at 54%                                 3,595 um2
core (278 rows)                             47.952 x 75.060 um
die, with 0.54 um margins                   49.032 x 76.140 um
==========================================  ================

The routed tile holds 1,912 um2 of cells, which is 53.69% of the core (run
clean-2).

Array rows are vertical strips with row 0 at the east edge, and the partial-sum
lanes are horizontal bands with lane 0 at the south, so the chain crosses the
tile from east to west. The register file is fenced into a box at the centre
of the core, sized for the file's own cells at 60% density and never more than
a third of the core. At 24 entries the box is 27.3 x 42.7 um, 32.4% of the
core, and holds 3,684 cells. The diagonal PEs stand around it.

The pins follow the data. On the east edge, lane band ``c`` holds ``scan_in[c]``,
the 32 sum bits and the valid bit of lane ``c``, and 16 bits of
``wgt_in_data``. The last and swap tokens and ``wgt_in_valid`` sit at the middle
of the edge. Every chain-out pin on the west edge stands at the height of its
chain-in pin, so a hop between neighbours is a straight wire. On the south
edge, strip ``r`` counted from the east takes byte ``r`` of ``act_in_data``
under array row ``r``, the tag and the controls sit in the two middle strips,
and ``clk`` is at the centre. Edge pins are on M4 (east and west) and M3
(south). Signals route on M2 to M6, and the M6 straps of the grid are the
tile's supply pins.

Top
~~~

The top's core holds its synthesized cells, the scan swap and 30% for the
tree, repair and the hold buffers at the SRAM pins (about five an input),
beside the SRAMs and the eight tiles, at 52%.

==========================================  ================
item                                        value
==========================================  ================
synthesized top cells                       2,463.9 um2
scan swap of 5,282 flops                    385.1 um2
tree, repair and hold buffers, 30%          854.6 um2
top cells for the outline                   3,703.6 um2
seven SRAMs                                 4,634.8 um2
eight tiles of 49.032 x 76.140 um           29,866.4 um2
core at 52%                                 73,470.7 um2
row of column, tiles and gaps               512.256 um
core (531 rows)                             512.298 x 143.370 um
die, with 0.54 um margins                   513.378 x 144.450 um
==========================================  ================

At 3.5 to 1 the area alone would give a core of about 507 x 145 um, but the
row along the north edge is wider. It holds a west column of 50 um, a gap of
8 um, eight tiles with seven channels of 8 um and an east gap of 6 um, so the
row sets the width, the area sets the height, and the aspect comes to 3.57.
The placed top comes to 51.97% (run top-placement-2). The outline is smaller
than the plan's 624 x 178 um because the tile is smaller than estimated.

The blocks stand as follows.

- The tiles form one row along the north edge, all R0, since a mirrored tile
  would swap its chain edges. ``u_tile7`` is at the west end and ``u_tile0``
  at the east end. The channels between them are 8 um (at most 10 um) and
  keep soft blockages, which leave room for the hold buffers of the hop.
- The west column holds the two output banks side by side at the south edge,
  pins facing each other, with the collector, the result drain and the
  handshake logic placed around them and the APB block, the crossings and the
  sequencer above. The partial-sum chain thus ends beside the output banks.
- A soft blockage of 4.32 um along the pin edge of every SRAM keeps room for
  the hold buffers of its inputs.
- The south band under the tiles is 67.2 um high. Input-row bank ``m`` is
  centred under the channel between tiles ``2m`` and ``2m + 1``, which it
  feeds, halfway up the band with its pins facing west.
- The kernel buffer stands under ``u_tile0`` at the east end, pins facing east,
  next to the weight chain's entry.
- The skid slice and port registers of lane group ``g`` are fenced under tile
  ``g``, below the banks and next to its own pins.

The south edge carries every data port in the order of ``doc/pin_order.csv``,
which ``scripts/gen_pin_order.py`` generates. Positions run from the east end.
Lane group ``g`` comes ``g``-th from the east and repeats eight times (``i``
from 0 to 7) the same seven pins:

- ``act_data[32g+4i]`` to ``act_data[32g+4i+3]``
- ``wgt_data[8g+i]``
- ``res_data[16g+2i]`` and ``res_data[16g+2i+1]``

The six handshake pins follow west of lane group 7 (``act_valid``,
``act_ready``, ``wgt_valid``, ``wgt_ready``, ``res_valid``, ``res_ready``), and
``rst_n`` and ``clk`` close the edge, 456 pins in all. Lane group ``g`` is
spread under tile ``g``, so activation lanes run straight north to the bank
that feeds their tile, and the handshakes, clock and reset sit between the
west column and ``u_tile7``. The south pins are on M5. The west edge carries
``irq``, ``scan_en``, the scan pins and the APB pins on M4, from the north end
down to the output banks. Signals route on M2 to M7, and M8 and M9 carry power.

Clocking
--------

Clocks
~~~~~~

``clk`` (941 ps) and ``pclk`` (10 ns) are asynchronous, and no clock groups are
used. In scan shift mode both run at 10 ns.

The tile's tree starts at its ``clk`` pin and reaches the registers through
eight clock gates (``dwc_clock_gate``, the kit's ICGx1 with its test enable on
``scan_en``). Four gate the array rows and one the tile's control registers,
all on the registered wavefront valid. One gates the register file and its
schedule in depthwise layers, one the weight chain on ``wgt_in_valid``, and one
the tap stages in depthwise layers. The row, control and register-file gates
are open while the tile is in reset, so every flop with a reset sees it. The
tree is built from LVT buffers, and a leaf buffer drives at most 40 register
clock pins. Its insertion delay from the clock pin is about 170 ps at SS (run
clean-2).

The top's tree balances three kinds of leaf:

- the clock pins of the eight tiles, counted with the insertion delay of their
  timing views
- the top's registers, with the port registers of the south edge
- the SRAM clock pins, which are taken off the tree while it is built and
  joined beside the register leaves that feed them, so that an SRAM is clocked
  with its own address and data registers

The tree is built to hold the port registers of the whole south edge within
30 ps of their mean arrival. ``pclk`` has a tree of its own for the APB block
and the ``pclk`` side of the crossings.

Clock-path slew
~~~~~~~~~~~~~~~

The constraints of both levels, in both modes, limit the slew on the clock
paths of every clock to 60 ps (``set_max_transition -clock_path``). The limit
holds at every pin of the clock network: the clock ports, the tree's buffers,
the clock gates, the register and SRAM clock pins and the tiles' clock pins.
It comes from the characterization of the scan flop at SS, where slews are
largest. The figures below are for SDFHx1 (RVT) with 1.44 fF of load and
falling data at 20 ps of slew.

=====================  ======  ======  ======  ======
clock slew             20 ps   40 ps   60 ps   80 ps
=====================  ======  ======  ======  ======
clock to output        86 ps   93 ps   98 ps   103 ps
setup time             24 ps   16 ps   9 ps    2 ps
hold time              1 ps    8 ps    14 ps   19 ps
hold time at FF        1 ps    5 ps    7 ps    8 ps
=====================  ======  ======  ======  ======

- The ``psum_out`` budget counts at most 97 ps of clock to output, which the
  flop reaches at 60 ps of clock slew. Each further 10 ps adds about 2.7 ps to
  every path that starts at a register.
- Setup time falls as the clock edge slows, so setup does not bind the limit.
  Hold time grows by about 3 ps for each 10 ps at SS, but hold is checked at
  FF, where it grows by less than 1 ps and the tree's slews are about a third
  lower than at SS.

The flop's tables do not depend on the period, so the limit is the same in
scan shift mode. The trees are built to meet it at SS, and TT and FF then lie
below it. The tree builder aims at 54 ps at the register clock pins, nine
tenths of the limit, and leaves the rest to routing.

Clock-tree bounds
~~~~~~~~~~~~~~~~~

Skew is the spread of the arrival of the rising edge of ``clk`` over its sinks
(the register and SRAM clock pins), read without the OCV derates, which the
timing checks apply on their own. SS is read on the late arrivals, since
setup is judged there, and FF on the early ones, for hold. The tile's
insertion delay runs from its clock pin to the mean arrival at its registers.
The skew at the top is read flat over its own sinks and the registers of the
eight tiles.

=====================================  ======  ======
bound                                  SS      FF
=====================================  ======  ======
skew of the tile, all registers        25 ps   25 ps
insertion delay of the tile            200 ps  120 ps
skew of the top, all sinks             40 ps   35 ps
skew between neighbouring tile pins    30 ps   15 ps
=====================================  ======  ======

We derive them as follows.

- The budgets of the tile's ports count a register up to 30 ps from the mean
  arrival (``psum_out`` and the south inputs). A tile skew of 25 ps keeps every
  register inside that, gated branches included, with 5 ps for what routing
  changes after the tree is built. At FF the same bound keeps the hold
  buffers of the short register-to-register paths (the scan and weight
  chains) few.
- The top's tree reaches its own registers about 440 ps after its clock port
  at SS, and a tile's pin about 270 ps after it, so the tile takes the rest.
  The planned 200 ps leaves the top's tree 30 ps of room before it has to be
  made longer for the tiles. At FF the same tree runs at 0.55 to 0.6 times its
  SS delay, so the bound there is 120 ps.
- The south inputs of the tiles are budgeted at 400 ps with the launching top
  register up to 30 ps from the tile's mean arrival, and a tile's registers lie
  within about 10 ps of that mean. Over all the top's sinks this gives 40 ps at
  SS. At FF the same inputs have a minimum delay of 20 ps against at least
  45 ps of clock to output and wire from the top's flop, so a top register may
  be up to 25 ps early, which gives 35 ps.
- At FF the fastest partial-sum hop leaves the row-3 flop 39 ps after its
  clock (41 ps less 5%) and needs at least 10 ps more through the port buffer
  and the channel, while the capturing tile counts on it no sooner than 20 ps
  after its own mean arrival. Of the 29 ps between, we give 15 ps to the skew
  between the neighbouring tiles' clock pins, and keep 14 ps for the launching
  register's distance from its tile's mean and the OCV on the clock paths that
  the two tiles do not share. At SS the hop has the 30 ps of the ``psum_out``
  budget. Flat timing checks the hop itself.

Port registers
~~~~~~~~~~~~~~

Every data and handshake port of the top has a flop at its pin. Input pin
flops capture every cycle without an enable, and a beat counts when the
registered ``act_valid`` and ``act_ready`` (or the weight pair) were both 1.
``res_ready`` is the one exception. A refused word must stay on the pins in
the next cycle, so ``res_ready`` drives the hold select of ``res_valid`` and of
all 128 ``res_data`` flops directly, over a repeated route of about 400 um
to the far end of the south band. A registered copy stops the result drain, and each result slice holds
enough words to cover the drain's round trip.

Partial-sum hop
~~~~~~~~~~~~~~~

The 128-bit hop from one tile's row-3 flops through the next tile's first-row
adder puts setup and hold between neighbouring tiles, with an adder in the
cycle. Its budget is split at the tile boundary as follows.

- ``psum_out`` must reach its pin within 200 ps of the mean tile clock
  arrival. This covers the clock to output of a scan flop (85 to 97 ps at SS),
  the port buffer (35 to 52 ps), 5% OCV and up to 30 ps of spread from the
  mean.
- The channel adds up to 70 ps, so ``psum_in`` arrives 270 ps after the mean.
- Of the 913 ps that the 28 ps of setup uncertainty leave, 643 ps remain after
  the arrival. The capturing flop's setup time and its spread from the mean
  take about 80 ps, which leaves about 560 ps for the adder.

Flat timing across both levels checks that the split holds, and hold on the
hop is judged at FF with the measured skew between neighbouring tile clock
pins.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Every crossing goes through the CDC unit. The start command crosses from
``pclk`` to ``clk`` and the status copy crosses back, each by a toggle
handshake into a two-flop synchronizer (``dwc_sync2``), with the command or
status word held still until its toggle has passed. The start's
acknowledgement returns in the status copy. The interrupt clear crosses as a
toggle into a ``dwc_sync2`` with no acknowledgement: every accepted clear
flips the toggle, and the ``clk`` side pulses ``core_irq_clear`` for each flip
that it sees. A flip reaches the core by the fifth ``clk`` edge after the
``pclk`` edge that ends its write, and two writes end at least two ``pclk``
cycles apart, so the synchronizer sees every flip on its own while two
``pclk`` periods last longer than six ``clk`` periods (20 ns against 5.6 ns at
941 ps and 5.0 ns at 833 ps). Releases 1.0 to 1.2 and 2.0 also returned the
clear's acknowledgement in the status copy and dropped a clear written before
it came back; releases 1.3 and 2.1 do not wait for it. ``IRQ_ENABLE``
crosses as a level. The configuration registers live in the ``pclk`` domain
and are quasi-static, since the core takes a copy when a layer starts. Every
crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one core
period (941 ps) with ``set_false_path -hold``, so that the far side never
samples a word more than a cycle late.

Each domain synchronizes each reset once, in the reset unit
(``dwc_reset_ctrl``), so four reset synchronizers (``dwc_reset_sync``) serve
the two resets and the two clocks. A domain's own logic takes its copy of its
own reset. Both ends of every handshake are cleared by either reset, since a
toggle pair whose ends were reset by different resets would start or drop a
command after a reset of one domain alone, so each domain's handshake reset is
the AND of its two copies. A domain therefore sees every release exactly once,
and when the other reset stayed high its handshake end leaves reset on the
same edge as its own logic. Two synchronizers of one reset edge could resolve
a cycle apart, which would make the first access after a reset answer either
way. The APB side takes its handshake reset as the core reset it sees. The
resets reach the synchronizers under the same one-period bound,
so that ``act_ready``, ``wgt_ready`` and ``res_valid``, which the core
synchronizer clears asynchronously, fall in the cycle in which ``rst_n``
asserts. The minimum reset length, which the Varna-DWC interface gives in its
section Resets with the behaviour at the ports, covers the synchronizers of
both domains, the register-file clear, the pipelines that the reset flushes and
the handshake ends, including the three ``pclk`` cycles in which the APB side
learns that the core is in reset.

Start queue (release 1.1)
-------------------------

Release 1.0 refuses a start while a layer runs, so the host can write the next
start only after it has seen the last layer done. Release 1.1 adds a one-deep
start queue to the APB block and changes nothing else. It is built as a
functional ECO on the routed release 1.0 top, and its RTL is release 1.0's with
the patch in ``eco/``. The Varna-DWC interface gives the behaviour at the
registers.

A write of 1 to ``START[0]`` that passes the range check is handled by the
engine's state as the APB side sees it, which is busy while the status copy
shows a layer running or a start is in flight:

- idle and nothing queued: the start is sent at once, as in release 1.0
- busy and nothing queued: the start is queued, and ``STATUS[2]`` reads 1
- a start queued: ``pslverr``, with no effect

The queued start is sent, and the queue emptied, in the first ``pclk`` cycle in
which the engine is no longer busy, which is the first cycle in which a start
written by the host would have been accepted. The command register is loaded
from ``MODE``, ``PW_SHAPE`` and ``DW_SHAPE`` when the start is sent, as for a
start written by the host. To keep the queued layer's shape exactly the one
that was checked, those three registers are held while a start is queued, and
a write to any of them answers ``pslverr``. This takes one flop and a few
gates. Taking a copy at the queuing write instead would have added a second
47-bit command register.

The queue flop is cleared while the APB side sees the core in reset, which
covers a reset of either ``rst_n`` or ``presetn``, so a queued start is lost at
either reset and at both. A start that the queue sent before the APB side saw a
reset of ``rst_n`` is a start in flight, and is lost as in release 1.0. Done
pending, the layer count, ``WORD_COUNT`` and ``irq`` keep their per-layer
meaning, since the core still sees one start per layer. ``STATUS[0]`` reads 1
while a start is queued, so that a poll never sees the engine idle between two
queued layers. ``ID`` reads 0x56440002.

The clock crossing is unchanged. The queue only moves the start request to the
earliest cycle that the start handshake allows, so the handshake and the
command register keep release 1.0's protocol.

The core's idle time between two queued layers is counted in ``clk`` cycles
from the edge at which the sequencer drops busy, one edge after the transfer of
the layer's last result word, to the edge at which it raises busy for the
queued layer. It is bounded as follows:

- the status copy shows the layer done at most eight ``pclk`` edges later
  (80 ns, the status lag of the interface)
- the queue sends the start in the cycle that follows, so the start toggle
  flips one ``pclk`` edge later (10 ns)
- the start synchronizer passes the toggle on the second or third ``clk`` edge
  after that, ``core_start`` is registered one edge later, and busy rises on
  the next edge, five ``clk`` edges in all

The idle time is therefore at most ``9 Tp / Tc + 5`` cycles, which with
``Tp`` = 10 ns and ``Tc`` = 941 ps is 100.6, so at most 100 whole cycles. The
bound follows the clock ratio and holds as 100 only at the nominal clocks. The
idle time is internal, and the result port sees the queued layer's pipeline
latency on top of it. The bench's back-to-back run measures the idle time from
the ports as ``FIGURE layer_gap_cycles`` (the Varna-DWC verification plan
gives the method), and the ECO's sign-off configuration holds that figure to
100.

Spare cells (release 1.2)
-------------------------

Release 1.1 goes to the next all-layer build, and the change after it should
need new metal masks only. Release 1.2 therefore adds groups of spare cells to
the routed tile and to the routed release 1.1 top, and changes nothing else.
Each level has a scripted stage that starts from its routed database, and both
stages call one procedure of the flow library with their own list of units.
The release 1.0 and 1.1 databases are still built and signed off unchanged.

Group
~~~~~

Every group holds the same 17 cells and two tie cells, all RVT like most of
the logic. The kinds follow the cells that a small fix of this design needs,
with the start queue of release 1.1 as the worked example (inverters, AND2,
AND5, OR2, AO21, AO32, AO332, OA211 and a scan flop).

========================  =====  ================================================
cell                      count  use
========================  =====  ================================================
``SDFHx1``                2      a state bit or a retimed signal, like every flop
``INVx1``                 2      polarity fixes, the commonest fix
``INVx3``                 1      an inverter that can drive a few loads
``BUFx2``, ``BUFx4``      1, 1   repeating or splitting a net, hold padding
``NAND2x1``, ``NOR2x1``   1, 1   gating a signal with either polarity
``AND2x2``, ``OR2x2``     1, 1   qualifiers and enables
``XOR2x1``                1      a sign or parity fix, a toggle
``AO21x1``, ``OA21x2``    1, 1   a mux leg or a set and clear term
``AO22x1``                1      a two-input mux
``AND5x1``, ``OR5x1``     1, 1   a decode of a register address or a count
``TIEHIx1``, ``TIELOx1``  1, 1   the group's own constants
========================  =====  ================================================

A group takes 8.3 um of row, 2.2 um2. Inputs of the AND-type cells (NAND2,
AND2, AO21, AO22, AND5) are tied high and all other inputs low, which shares
the tie load between the two tie cells. Outputs stay open. The flops have
``D``, ``SI`` and ``SE`` tied low, so they load 0 at every clock edge. No
spare flop is marked dont_touch (section Clocks and routing).

Reach and count
~~~~~~~~~~~~~~~

A fix that routes a net through a spare at straight-line distance ``d`` adds
at most ``2 sqrt(2) d`` of wire, out and back. At 0.173 fF/um, the kit's
signal wire, driven by an ``INVx1`` at SS (6.4 ps/fF at 20 ps input slew),
that costs 3.13 ps/um. A loaded two-input gate of the group adds about 25 ps
at SS. We let a fix reach as far as the setup slack of 90% of a level's
functional endpoints allows. These are the data pins of the registers and
clock gates and the output ports, without the scan pins, which no fix passes.
On the routed release 1.0 tile the 10th percentile of their slack at SS is
70.1 ps (2,669 endpoints), and on the routed release 1.1 top it is 231.2 ps
(8,107 endpoints), both from the layout tool's timer with the extracted
parasitics. That gives a reach of ``(70.1 - 25) / 3.13`` = 14 um in the tile
and ``(231.2 - 25) / 3.13`` = 65 um at the top.

A fix on a path with less slack than that must use a nearer group, and one on
the tile's tightest paths (the partial-sum outputs, the register file's read
selects and the PE sums, down to 35 ps) may fit nowhere. The model is a first
estimate, and section Cancel of a queued start (release 1.3) gives the reach
measured on the routed layouts. A fix is timed on the routed database before
its masks are made.

Every standard cell of a level must lie within the reach of a group centre,
measured in a straight line from the cell's centre to the mean of the group's
cell centres. The groups must also hold at least 1.5% of the level's
synthesized cells (158 in the tile, 227 at the top). Coverage sets the count:
20 groups (340 spare cells) in the tile and 21 (357) at the top.

Placement
~~~~~~~~~

Groups are placed from queries of the design, not coordinates:

- one group at the centroid of each unit's cells (the table below)
- further groups where they reach the most cells that are still beyond the
  reach less 2 um, until none is
- then groups at the cell farthest from every group, until the share is met

A group after the units stands only where a register of its clock lies
within 28 um, so that its flops have a leaf nearby. At the top this moves the
groups that serve the tie cells and repeaters in the channels between the
tiles down to about 90 um from the south edge.

==========================  ==============================================================
level                       units
==========================  ==============================================================
``dwc_tile``                the register file's write muxes (the drivers of the entries'
                            data pins) and read muxes (the first cells behind the entries)
                            as one unit, since their centroids lie 0.2 um apart, the four
                            PE quadrants of two rows by two columns, and the hop adder
                            (the first-row logic that ``psum_in_data`` reaches)
``varna_dwc``               the APB block and the crossing (spare flops on ``pclk``), the
                            sequencer, the output banks, the kernel buffer, each
                            input-row bank's wrapper, and the skid slices of each pair
                            of lanes along the south edge
==========================  ==============================================================

The fill and decap cells nearest to a group's centre give up six times the
group's area, which leaves gaps wide enough for the flops. The new cells are
legalized in those sites with every other cell locked, the stage fails if a
spare lies more than 5 um from its group's centre, and the rows are filled
again afterwards.

Clocks and routing
~~~~~~~~~~~~~~~~~~

The two spare flops of a group share one clock leaf of the group's clock
(``clk``, or ``pclk`` beside the APB block and the crossing). Of the leaves
with a register within 10 um of the nearest one, the stage takes the leaf
with the fewest sinks that no other group has taken, which keeps the added
load where the slew has room. Where that leaf is behind a clock gate, as in
most of the tile, the spare flops run on that gate's enable like the
registers around them. The spare report lists the gate of every spare flop.
The tree's slew, skew and insertion bounds hold with the new sinks (section
Clock-tree bounds).

The tie nets are routed on M2 and M3 only, since the top routes over the tile
on M4 to M7 where the abstract leaves room. Each leaf that takes spare flops
is routed again on the clock layers. The top stage checks the routed release
1.1 top against the release 1.2 tile's abstract before it adds spares, and
routes again every top net that clashes with the tile's new wiring.

The stage marks the spare gates dont_touch in its database, so that a later
repair step cannot remove them as unloaded. A metal-only change made with the
layout tool clears the mark on the spares it uses. The spare flops are left
unmarked, since a marked flop stops the clock-tree tools.

Using a spare
~~~~~~~~~~~~~

A metal-only change connects spare inputs and outputs in place of their tie
nets and open pins. A spare flop's clock is already in place. Spare flops are
off the scan chains. A change that uses one either stitches it into the chain
of its clock domain in metal (``SI`` from the previous flop, ``QN`` to the next
flop's ``SI``, ``SE`` from the chain's enable net), which lengthens that chain
by one, or lists it as off-chain for the scan test. Either way the scan
patterns are regenerated.

The groups hold no SRAM, port, clock gate, synchronizer or delay cell, and
only RVT cells. A change that needs a new port, a new memory, a new gated
clock or a faster cell on a tight path needs all masks.

Cancel of a queued start (release 1.3)
--------------------------------------

Release 1.3 lets the host withdraw a queued start without a core reset. It is
built as a metal-only change of the routed release 1.2 top with the spares of
its APB group, and the tile stays the release 1.2 tile. The RTL is release
1.1's with the cancel's patch and the clear mend's patch in ``eco/`` (section
Crossings and resets). The Varna-DWC interface, section Cancel
of a queued start (release 1.3), gives the behaviour at the registers, and
``ID`` reads 0x56440003.

Function
~~~~~~~~

The APB block takes ``pwdata[1]`` into a flop ``bit1_q`` beside ``bit0_q`` in
every cycle. A write to ``START`` with ``bit1_q`` set is a cancel. It is
refused, as an access error, when ``bit0_q`` is also set, when no start is
queued, or when the engine is no longer busy, which is the cycle in which the
queue sends its start. An accepted cancel clears the queue flop:

::

   cancel_refused = write_q & select_start & bit1_q & (bit0_q | ~start_queued_q | ~engine_busy)
   start_cancel   = write_done & select_start & bit1_q
   start_queued_q <= 0 on start_send | start_cancel

We let the send win against a cancel in the same cycle, because that leaves
the start request and the command register as they are. Letting the cancel
win would have put the cancel into ``start_req``, whose 48 loads are the
command register's enables. An accepted cancel needs the engine busy, so
``start_req`` stays 0 for it without any change. ``write_done`` already
includes every access error, so the refused cancel and the write with both
bits set need no term of their own in the queue or the start logic.

``ID`` bit 0 returns to 1. Release 1.1 cleared it with an AND gate in front of
the ``prdata[0]`` output buffer, so release 1.3 moves that buffer's input back
to the read multiplexer's output, and the AND gate is left without a load.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

The change takes seven cells of one group. We derived each from the equations
above, written over the nets of the routed release 1.2 top. Flops of the
kit have only a ``QN`` output, so most taps are inverted signals.

===================  ==========  ============================================================
function             cell        output
===================  ==========  ============================================================
``bit1_hold``        ``BUFx2``   ``pwdata[1]`` from its input buffer, delayed for hold
``bit1``             ``SDFHx1``  ``bit1_n``, the inverse of ``bit1_q``
``cancel_select_n``  ``OR2x2``   ``~select_start | bit1_n``, low for a START access with bit 1
``cancel_ready``     ``AND5x1``  ``~bit0_q & start_queued_q & engine_busy``
``cancel_ok``        ``OR5x1``   ``~write_q | cancel_select_n | cancel_ready``, the inverse of
                                 ``cancel_refused``
``access_ok``        ``AND2x2``  release 1.1's access-ok term AND ``cancel_ok``
``queue_keep``       ``OA21x2``  ``(~write_done | cancel_select_n) & start_queued_q``
===================  ==========  ============================================================

The two loads of release 1.1's access-ok net (the ``pslverr`` gate and the
``write_done`` gate) move to ``access_ok``, and the queue term of the queue
flop's next-state gate moves from ``start_queued_q`` to ``queue_keep``. The
unused inputs of ``AND5x1`` and ``OR5x1`` stay on the group's tie cells. The
file ``eco/cancel_spares.csv`` lists the cells with their pins, and the stage
finds each tapped net by the pin that drives it, that pin's master and loads
that it must have, and stops on any other netlist. The equivalence check of
the sign-off command proves the result against the synthesis of the patched
RTL.

Without ``bit1_hold`` the new flop missed hold by 3.0 ps at FF, since
``pwdata`` has no minimum input delay. Release 1.0's own ``bit0_q`` has a hold
buffer for the same reason. The new paths all lie within ``pclk``, whose
period leaves microseconds of setup slack, so hold at FF is the only tight
figure. The Varna-DWC run records, section Release 1.3, give both.

The spare flop is left off the scan chains, as section Using a spare allows,
so the chains are those of release 1.2. Its data input comes from a port.
Through ``write_done`` its output reaches the capture logic of 98 flops (the
configuration and command registers, the queue flop and both toggles of the
crossing) and ``pslverr``, so it is a non-scan flop in their cones, which the
scan test controls only through ``pwdata[1]`` one cycle earlier. The scan
patterns must be regenerated for release 1.3.

Metal-only form
~~~~~~~~~~~~~~~

The stage starts from the routed release 1.2 top and adds, removes, moves and
resizes no cell. It moves spare pins from their tie nets to the change's nets.
A net that loses a pin loses its wiring, which would otherwise end on that
pin, while a net that only gains pins keeps its wiring and gets a branch. The
touched nets are routed incrementally on M2 to M4 (the tie nets on M2 and M3,
as in release 1.2), so the wires that the change removes lie on M5 at most and
every layer from V5 up stays as it is. The stage then extracts the parasitics
and times both modes at SS and FF. The GDS of the two releases is compared
layer by layer, and the layers that differ are the masks that the change
needs. No layer under M1 may differ.

Clear mend in metal
~~~~~~~~~~~~~~~~~~~

The same stage mends the interrupt clear, which no longer waits for its
acknowledgement (section Crossings and resets). Synthesis built the inverse of
the clear request as an ``OA33x2`` of the APB side's handshake reset with the
inverted write, the inverted ``IRQ_STATUS`` select and an ``AO221x1`` that ORs
``clear_busy``, the XOR of the toggle and its acknowledgement, with the
inverted bit 0 of the write. One input of the ``OA33x2`` moves from the
``AO221x1`` to the inverted bit 0, which the ``AO221x1`` read, so the mend
takes no spare. The ``AO221x1`` keeps its inputs and drives nothing, and the
two acknowledgement flops stay in place on their scan chains, read by no
logic. The stage checks each of these cells and nets by name, master and
loads before it moves the pin.

Release 2.1 takes the mend the same way, in the metal layers of its top laid
out before the mend (``flow/varna_dwc/eco_clear_lp.tcl``). There synthesis
built ``clear_busy`` OR the inverted bit 0 as an ``AO221x1`` too, followed by
an inverter whose output enters the ``AO32x1`` that ANDs the write and the
select; the inverter's input moves from the ``AO221x1`` to the buffered
inverted bit 0. Two nets are routed again on M2 to M4, and the sign-off's
frozen check holds the ports, pins, placement, clock tree and every layer
from V5 up against the top before the mend.

Measured reach
~~~~~~~~~~~~~~

We measured the reach of section Spare cells (release 1.2) with trial
connections on copies of the routed release 1.2 levels. Each trial put a free
spare of a group in series with the data pin of a ``clk`` register at a chosen
distance from the group's centre, and was routed, extracted and timed at SS as
the ECO stages do. The fitted cost and the distance at which it uses up the
level's budget are the measured reach.

=============  ==========  ================================  ========  =========  ================
level          trials      fitted cost                       budget    reach      cells in reach
=============  ==========  ================================  ========  =========  ================
``dwc_tile``   15, 1.8 to  50.2 ps + 3.14 ps/um              70.1 ps   6.3 um     59.6%
               21.8 um
``varna_dwc``  15, 6.4 to  37.2 ps + 1.86 ps/um              231.2 ps  104.1 um   100%
               102.3 um
=============  ==========  ================================  ========  =========  ================

The model's slope holds in the tile, but a spare gate costs 33 to 40 ps at SS,
not 25, with the load that it adds to the old driver on top. At the top the
router takes long detours on M4 to M7, which cost 1.9 ps/um. The tile's model
reach of 14 um is therefore too long, and 40% of the tile's cells lie beyond
the measured 6.3 um of every group. At the farthest tile cell (11.9 um) the
fitted cost is 88 ps. Groups cannot be added in metal, so the next all-layer
build must add tile groups, or a fix there on a path with less slack than
that needs all masks. The top's groups reach every cell. The figures come
from ``make spare-reach``.

Queued send of the 1.2 GHz grade (release 2.0)
----------------------------------------------

The 1.2 GHz grade runs ``clk`` at 833 ps and ``pclk`` at 10 ns with the
function of release 1.3. It is an all-layer build of both levels
(``dwc_tile_1200`` and ``varna_dwc_1200``), and its RTL is release 1.3's with
one more patch, ``grade/queue_send_rtl.patch``, which changes only the cycle in
which the queue sends its start. ``ID`` reads 0x56440003, as in release 1.3.
The Varna-DWC interface, section 1.2 GHz grade, gives what a host sees.

With release 1.3's RTL the bound of section Start queue (release 1.1) comes to
``9 Tp / Tc + 5`` = 113 cycles at 833 ps, against the grade's limit of 100, and
eight of its nine ``pclk`` periods are the wait for the status copy to show the
layer done. The grade therefore sends a queued start on a synchronized level of
the core's own idle state, and takes from the copy only the acknowledgement of
the start before it.

Function
~~~~~~~~

The crossing unit holds a ``clk`` flop ``idle_level_q``, which takes
``~core_busy & ~core_start`` at every edge and is cleared by the ``clk``
handshake reset. A two-flop synchronizer ``u_idle_level_sync``, cleared by the
``pclk`` handshake reset, brings it into ``pclk`` as ``core_idle_seen``. The APB
block sends on it:

::

   send_ready     = ~start_busy & core_idle_seen
   start_send     = start_queued_q & send_ready
   cancel_refused = write_q & select_start & bit1_q & (bit0_q | ~start_queued_q | send_ready)

A cancel is refused under exactly the condition that sends, so a cancel in the
cycle of the send is refused and the send wins, as in release 1.3. A START
written by the host still goes out at once or into the queue on
``engine_busy``, the status copy that ``STATUS[0]`` shows, so a write is queued
exactly when the host would read the engine busy. The ``STATUS`` bits keep
their definitions.

The level shows the core idle rather than busy. A reset clears the flop and
both synchronizer stages to 0, which reads busy, so a reset of either end can
only delay a send. A busy level would read idle after a reset until the
synchronizer had passed its first sample. After ``presetn`` alone, a START
whose access phase waits through the reset completes in the first cycle after
the release and is queued behind the running layer, and with a busy level the
queue would send it at the next edge to a core that drops it, since the
sequencer takes a start only while busy is low. The proof of the Varna-DWC
verification plan, section 1.2 GHz grade queued send, found this case.

The level includes ``core_start`` so that it reads busy from the first edge
after the core takes a start, the edge at which busy rises. Without that term
the snapshot that acknowledges a start can be taken at that edge while the
level still shows the idle of the layer before.

Order of edges
~~~~~~~~~~~~~~

Let the core take a start at the ``clk`` edge ``Et``, at which ``start_seen_q``
takes the new toggle and ``core_start`` rises. Busy rises at ``Et + 1`` and
stays high until the layer ends, so ``idle_level_q`` reads 0 from ``Et + 1``
until the edge after busy falls.

- ``start_busy`` falls when the copy brings the snapshot's acknowledgement. The
  snapshot takes ``start_seen_q`` as it stood before its edge, so the first
  snapshot with the new value is taken at an edge ``Es`` of ``Et + 1`` or
  later, and ``status_ack_q`` flips at that edge.
- The first stage of the acknowledge synchronizer takes the flip at a ``pclk``
  edge ``Pm`` after ``Es``, the second stage at ``Pm + 1``, and the copy is
  loaded at ``Pm + 2``. A flip that passes the first stage one edge late only
  moves ``Pm``. ``start_busy`` is 0 from ``Pm + 2`` on.
- In the cycle after ``Pm + 2``, ``core_idle_seen`` shows what the first stage
  of ``u_idle_level_sync`` held after ``Pm + 1``. That is its sample at
  ``Pm + 1``, or its sample at ``Pm`` if the stage went metastable at
  ``Pm + 1`` and settled to the old value. A sample at ``Pm`` that settled old
  is replaced at ``Pm + 1``, so one of the two is the value held.
- Both edges come after ``Es``, so the value shown is ``idle_level_q`` as a
  ``clk`` edge at or after ``Es`` left it. If it reads 1, busy has fallen since
  ``Et + 1``, the layer of that start has ended, and no start is in flight.
  Every later cycle shows a later sample.

A queued send therefore never sees the idle of the layer before, and the start
that it sends reaches a core with busy low, which takes it. A start written by
the host waits for the copy to show the engine idle, and since the copy takes
busy and the acknowledgement from one snapshot, the same order of edges holds
for it. The argument orders edges, so it holds for any ratio of the two
clocks at which a crossing settles within a ``pclk`` period. The bound of one
``clk`` period on the crossings gives that at 833 ps against 10 ns. If a
change into ``pclk`` could arrive two of its edges late, the idle level could
show the layer before for one cycle too long (design review DR-36).

The resets act on the new level as follows:

- ``rst_n`` alone: both handshake ends are cleared at the fall, as in release
  1.3, the queue is emptied while the APB side sees the core in reset, and
  ``core_idle_seen`` reads busy at once. After the release the queue is empty,
  and ``core_idle_seen`` shows the core idle again on the second or third
  ``pclk`` edge after both ends have left reset.
- ``presetn`` alone: the core runs on. The queue is emptied and both toggle
  pairs are cleared, as in release 1.3. The level reads busy while the ``clk``
  end is in reset, and the synchronizer while the ``pclk`` end is. A START
  queued in the first cycle after the release is therefore sent only once the
  synchronizer has passed a sample, taken after the ``clk`` end left reset,
  that shows the running layer ended.
- both resets: as ``rst_n`` alone, with the register reset of ``presetn``.

The new crossing is a level from a flop into a ``dwc_sync2``, as for
``IRQ_ENABLE``, under the one-period bound of section Crossings and resets (833
ps in the grade). A sample that misses an edge delays the send by one ``pclk``
cycle and never makes it early. The change adds three flops, the level and the
two synchronizer stages. The stages have an asynchronous clear and stay off the
scan chains, like every synchronizer (section Scan).

Idle bound
~~~~~~~~~~

The idle time is counted as in section Start queue (release 1.1), from the edge
at which the sequencer drops busy to the edge at which it raises busy for the
queued layer. When the copy has already acknowledged the start before, it is
bounded as follows:

- ``idle_level_q`` rises at the next ``clk`` edge (one ``clk`` edge)
- ``core_idle_seen`` rises on the second or third ``pclk`` edge after that, the
  queue sends in that cycle, and the start toggle flips one ``pclk`` edge later
  (at most four ``pclk`` edges, 40 ns)
- the start synchronizer, ``core_start`` and busy take five ``clk`` edges, as in
  release 1.1

This gives at most ``4 Tp / Tc + 6`` cycles. The edge counts assume that a
crossing settles within its bound of one ``clk`` period. A toggle that arrives
that late can pass the start synchronizer one ``clk`` edge later, but then
reaches it within three ``pclk`` periods and two ``clk`` periods of the level,
so the total stays below the bound. The acknowledgement itself comes
at most eight ``pclk`` edges after the edge ``Et`` at which the core took the
start before, so a layer that holds busy high for ``L`` cycles can also wait
``9 Tp / Tc + 4 - L`` cycles. The bound is the larger of the two terms.

=========  ===========  ==================  ============  =====================
``clk``    ``Tp / Tc``  ``4 Tp / Tc + 6``   whole cycles  first term holds for
=========  ===========  ==================  ============  =====================
941 ps     10.627       48.5                48            ``L`` >= 52
833 ps     12.005       54.0                54            ``L`` >= 59
=========  ===========  ==================  ============  =====================

Every layer holds busy high for longer than that. The shortest is a depthwise
layer of 3 x 3 pixels, which reads and flushes for at least 54 advances before
its only output bank is handed to the drain at the layer's end, and then
transfers its 40 result words. The idle time of the grade is therefore at most
54 cycles for a start queued before the previous layer's last result word, and
it would be 48 with the same RTL at 941 ps. A START that the host writes after
that word, while ``STATUS[0]`` still reads 1, is queued and sent once the core
has been seen idle. The core starts it within one ``pclk`` period and five
``clk`` periods of the edge that ends the write, or within the bound above if
that is later, so its idle time follows the write, up to the 113 cycles of
release 1.3 (design review DR-33). The bench's
back-to-back run measures it as ``FIGURE layer_gap_cycles``, which the grade's
sign-off configuration holds to 100.

The 941 ps releases keep the send on the status copy. Their bound of 100.6
cycles meets the limit of 100 in whole cycles. Releases 1.1 to 1.3 are changes
of frozen routed databases whose RTL must stay as it is for make to rebuild
them, and release 1.3 is a metal-only change, in which a synchronizer cannot be
made from the spare groups (section Using a spare). The grade is a new
all-layer build and takes the three flops without such a cost.

Timing of the 1.2 GHz grade (release 2.0)
-----------------------------------------

The grade's levels are built by the same flow as the 941 ps levels, from the
same tile RTL and the grade's top RTL, with constraint files of their own
(``constraints/*_1200.*.sdc``) and a settings file for each level
(``flow/dwc_tile/grade_1200.tcl``, ``flow/varna_dwc/grade_1200.tcl``) that the
flow reads after its own. The outline, the pins and the pin order are release
1.3's, so the grade's top drops into the same place on the die. The SRAM
figures stay typical-only estimates, and their power is the specification's
scaled with the access rate to 4.52, 3.39 and 5.65 mW. The sign-off power
figure of the top adds these to the power of the stand-in SRAM models, so it
counts each SRAM twice.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

The 28 ps of setup uncertainty leave 805 ps of each cycle. The tile's port
budgets keep their derivation, and only what is left of the period changes.

=================================  ============  ============  ===================
budget                             941 ps        833 ps        reason
=================================  ============  ============  ===================
``psum_out``, ``wgt_out``,         200 ps        200 ps        clock to output,
``scan_out`` after the mean                                    port buffer, OCV,
arrival                                                        30 ps of spread
output delay of those ports        741 ps        633 ps        the period less 200
chain inputs after the mean        270 ps        270 ps        200 ps and 70 ps of
arrival                                                        channel
south inputs after the mean        400 ps        400 ps        the top's flop one
arrival                                                        hop away, near 300
                                                                ps, with 100 ps of
                                                                margin
left to the tile after the south   513 ps        405 ps        the period less 400
inputs                                                         and the setup
                                                               uncertainty
bound on crossings and resets      941 ps        833 ps        one core period
=================================  ============  ============  ===================

The partial-sum hop keeps its split. ``psum_in`` arrives 270 ps after the mean,
which leaves 535 ps of the 805, and the capturing flop's setup time and spread
take about 80 ps, so about 455 ps remain for the adder, against 560 ps at
941 ps.

The top's ``scan_in`` ports of chains 0 to 3 are the one budget of the top
that changes. Those chains enter tile 0 at the east end of the die, about
450 um from the pins on the west edge, and the 941 ps levels gave the test
controller the data ports' 380 ps. The first grade tops missed that wire by 12
to 79 ps, with 13 to 16 repeaters in it (runs top-1200-a to top-1200-c). The
grade takes the controller's chain flops to stand beside the pins, so that
``scan_in`` arrives within 200 ps of the mean (about 100 ps of clock to output,
a repeater and the spread), and the wire gets the rest of the cycle. The
functional data ports keep their budgets, and ``scan_en`` is 0 in functional
mode.

The clock-tree bounds of section Clock-tree bounds do not depend on the
period. The skew bounds follow the 30 ps of spread that the port budgets
count and the hold margins at FF, and the insertion-delay bounds follow the
top's tree, which the grade's top builds as release 1.3's did. The grade
keeps them. Its tile builds leaves of at most 32 register clock pins, since
with 40 the register file's gated leaves came 11 ps after the mean and 46 free
control flops 18 ps before it, 29.7 ps in all.

Synthesis at the grade's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis builds each sum's carry network for the clock that it is given. At
941 ps it built the row-to-row add of the partial sums as a ripple of twelve
full-adder cells with their inverters (811 ps of data path, +51.5 ps at SS),
which misses by about 57 ps at 833 ps. Given the grade's constraints, the same
RTL synthesizes with a faster carry network where the 833 ps clock needs it,
and more SLVT cells on those paths, so the grade changes no RTL of the tile.
The record of the grade's runs gives the worst paths by class before and
after.

Spare cells of the 1.2 GHz grade (release 2.0)
----------------------------------------------

The grade is an all-layer build, so its spare groups are placed with the
standard cells instead of being added to a routed database. A group holds the
cells of section Spare cells (release 1.2) with the same ties, open outputs
and dont_touch mark on its gates. The place stage of each level calls one
procedure of the flow library after global placement and scan stitching, so
the spare flops stay off the chains, and repair, legalization, the tree and
routing take the groups in like any other cells. The grade settings of each
level give the units, the reach and the share floor. Releases 1.0 to 1.3 set
no reach and place no groups.

Placement
~~~~~~~~~

The targets follow section Spare cells (release 1.2): a group at the centroid
of each unit, then groups where they reach the most cells left, then groups at
the farthest cell until the share floor is met, each where a register of its
clock lies within 28 um. Two things differ.

- The groups cover every point of the rows to the reach less 2 um, as well as
  the cells placed so far. Repair, the tree and routing add cells after this
  step and move repeaters far, so a plan that covered the cells of global
  placement alone left cells of the routed top beyond the reach.
- A cell that global placement left off the rows, such as a repeater over a
  tile, counts at the nearest point of a row, where legalization takes it.

The 19 cells of a group stand in eight neighbouring rows about its target, at
three quarters of the row, and the legalizer then moves them. Where the
target lies on a macro, or in a fence that the group may not join, the group
goes to the nearest rows outside. In the tile the group of the register
file's muxes joins the register-file fence. At the top the lane fences are
emptied of every other cell before legalization, so the skid-slice groups
stand just above the fences or in the gaps between them. Placement
improvement drew the spare flops out of their groups towards the other sinks
of the clock root, so the tie nets carry a placement weight of 10. On the
routed level every spare must lie within 5 um of its group's centre.

Reach and count
~~~~~~~~~~~~~~~

Each level takes the cost of a fix that release 1.3 measured (section Measured
reach) and its own budget, the 10th percentile of functional endpoint slack at
SS on the routed grade level without spares (run grade-spares-0, extracted
parasitics). The share floor stays at 1.5% of the synthesized cells.

=============  ====================  ========  ========  ===========  ======  ===========  ========
level          cost of a fix         budget    reach     placed for   groups  spare cells  farthest
=============  ====================  ========  ========  ===========  ======  ===========  ========
``dwc_tile``   50.2 ps + 3.14 ps/um  57.0 ps   2.2 um    20 um        10      170          16.4 um
``varna_dwc``  37.2 ps + 1.86 ps/um  167.0 ps  69.8 um   69.8 um      21      357          56.7 um
=============  ====================  ========  ========  ===========  ======  ===========  ========

In the tile a fix at the budget reaches 2.2 um, and disks of that radius
cover the 3,599 um2 core only with some 290 groups. The tenth of the endpoints
with the least slack are mostly the output ports, which flops drive
(``psum_out``, ``wgt_out``, ``scan_out``, 201 of the 266), and the partial
sums and products of the PEs, and a fix there needs all masks. The share
floor therefore sets the count, ten groups (163 cells asked for), because the
grade tile without spares already fills 55.1% of its core, against at most
56%. They stand at the six units of release 1.2, three more cover the core to
18 um, and the floor adds a tenth at the south-east corner. The farthest cell
lies 16.4 um from a group, where a fix costs 102 ps by the release 1.3 cost,
and 82% of the tile's endpoints have that much slack in both runs.

At the top the budget gives 69.8 um. The 13 unit groups of release 1.2 leave
the channels between the tiles, the east gap and the gap west of
``u_tile7`` beyond it, and eight more groups stand there, 80 to 115 um from the
south edge. Coverage sets the count, 357 cells against a floor of 227.

The figures of both levels come from ``make grade-spares-tile`` and ``make
grade-spares-top`` on run grade-spares-1, the grade with these settings.

======================================  ==============  ==============
figure (run grade-spares-1)             ``dwc_tile``    ``varna_dwc``
======================================  ==============  ==============
groups at units, for coverage, floor    6, 3, 1         13, 8, 0
spare cells, tie cells                  170, 20         357, 42
spare cells over standard cells         1.35%           1.49%
spare cells over synthesized cells      1.57%           2.36%
spare area                              22.3 um2        46.9 um2
largest distance of a spare from its    1.4 um          2.2 um
group's centre
======================================  ==============  ==============

Clocks
~~~~~~

Every spare flop's clock pin is joined to the net of its clock port before the
tree is built (``clk``, or ``pclk`` for the groups of the APB block and the
crossing), so the tree gives it an ungated leaf. A fix that needs a state bit
on a gated branch holds it with the group's ``AO22x1``, the gate's enable
selecting the new value or the flop's output through an inverter, since the
flops have only ``QN``. All 20 spare flops of the tile and all 42 of the top
(38 on ``clk``, 4 on ``pclk``) have ungated leaves (run grade-1). The tile's
free-running registers stand along its south edge only, so the tree gives 4
of its spare flops leaves of their own. The spare report accepts such leaves
for the grade and still traces each through clock buffers to its port.

In run grade-spares-1 the top's clock-path slew failed at eight pins, the
clock pins of the output banks and of input-row bank 3 and the buffers that
drive them (89.6 ps at SS). The top's tree gives each SRAM clock pin a copy of
the driver of the nearest register leaf, and the spare flops had changed the
tree so that those drivers were ``BUFx4`` cells. The grade's top therefore
gives these pins a ``BUFx12`` (section Timing of the 1.2 GHz grade), and in run
grade-1 the clock-slew and tree checks pass on both levels: worst slew 53.8 ps
at SS, tile skew 13.9 ps, top skew within its bound of 40 ps.

Measured reach
~~~~~~~~~~~~~~

The trials of section Measured reach ran on copies of both routed levels of
run grade-1, in three rounds from the same database, since a trial takes a
group of its own. The budget is measured again on the level with its spares.
The trials' own check takes its ten untouched endpoints at least 10 um from
every trial, since in the first tile trials a trial's wires moved a control in
the crowded south-east corner by 9.4 ps.

================================================  ====================  ====================
figure (run grade-1)                              ``dwc_tile``          ``varna_dwc``
================================================  ====================  ====================
trials                                            30, 1.7 to 31.5 um    45, 6.9 to 113.2 um
fitted cost                                       51.4 ps + 4.35 ps/um  32.7 ps + 2.05 ps/um
fit                                               r2 0.43, rms 47 ps    r2 0.93, rms 18 ps
budget, with the spares                           60.1 ps               169.2 ps
reach of the fitted cost                          2.0 um                66.6 um
cells within the reach of a group                 2.5%                  100%
cells within the reach of an ungated spare flop   3.3%                  100%
================================================  ====================  ====================

In the tile the trials scatter widely and the fitted gate alone nearly uses up
the budget, so a group serves a fix on the tenth of the endpoints with the
least slack only right beside it. The tile's groups serve fixes on paths with
more slack: 82% of its endpoints have the 102 ps that a fix costs at the
farthest cell by release 1.3's cost. At the top the 45 trials fit well, and
every standard cell lies within the measured reach of a group and of a spare
flop on an ungated leaf. ``make grade-spares-tile`` and ``make
grade-spares-top`` give these figures.

Effect on timing
~~~~~~~~~~~~~~~~

The flow is deterministic (two builds of the tile with the same inputs gave
the same DEF), and runs grade-spares-0 and grade-spares-1 differ only in the
spare groups.

======================================  ==============  ==============  ==============  ==============
figure                                  ``dwc_tile``    ``dwc_tile``    ``varna_dwc``   ``varna_dwc``
                                        without         with            without         with
======================================  ==============  ==============  ==============  ==============
setup WNS                               +27.8 ps        +29.9 ps        -26.6 ps        +25.6 ps
hold WNS                                +7.7 ps         +9.8 ps         +7.7 ps         +10.2 ps
10th percentile of endpoint slack       57.0 ps         60.1 ps         167.0 ps        165.2 ps
utilization                             55.07%          55.74%          52.41%          52.48%
======================================  ==============  ==============  ==============  ==============

The groups move cells, so every slack moves. The grade top without spares
failed setup on the ``res_ready`` paths into the result slice of lane group 0
(-26.6 ps), which the build with spares met. The tile's utilization rises by
0.67 points, of which the spares' own area is 0.62, and stays within
54 +/- 2%. The final build (run grade-1) adds the SRAM clock buffer and the
15 ps setup margin of the top's settings to run grade-spares-1. Its top reads
+25.4 ps of setup and +7.6 ps of hold at sign-off.

Open items
~~~~~~~~~~

- In the tile a spare reaches about 2 um at the budget of the tenth of the
  endpoints with the least slack (2.5% of the cells), so a metal-only fix
  on those paths needs its group right beside it.
- The spare report's acceptance of leaves of their own and its 5 um limit on
  a spare's distance from its group's centre are options of the report that
  only the grade's make steps use.
- No metal-only change has been made with the grade's spares, and the scan
  patterns with a spare flop stitched in are not generated.

Power of the 1.2 GHz grade (release 2.1)
----------------------------------------

In release 2.1 we stop the clock of registers that hold their value for long
stretches of the grade's operation: the operand registers off the diagonal in
depthwise layers, the words of the register file, and the word queues of the
top. The levels ``dwc_tile_1200lp`` and ``varna_dwc_1200lp`` are built from
the grade's sources with ``grade/power_gating_rtl.patch`` on top (``make
lp-src`` writes them), by the grade's flow with the grade's constraints. The
function, the ports, the APB registers and ``ID`` are those of release 2.0,
and in functional mode the gates change no value that reaches a port. The
measured effect on power is in the run record of release 2.1.

Gates
~~~~~

Every new gate is a ``dwc_clock_gate`` (section Clocks) on ``clk`` itself, so
no gate stands behind another. The tile has 36 gates, the eight of release
2.0 and the 28 below. The top had none and now has 76. ``N`` is
``RF_DEPTH / 4``, six words a lane at the depth of 24.

.. list-table::
   :header-rows: 1

   * - gate
     - count
     - clock
     - enable
     - flops behind it
   * - ``g_row[r].u_cg_operand``
     - 4
     - ``clk``
     - ``operand_enable``
     - ``act_q``, ``wact_q`` and ``product`` of the three PEs off the
       diagonal in row ``r``, 96 flops
   * - ``u_rf.g_ring[l].g_entry[e].u_cg_word``
     - 4 N
     - ``clk``
     - ``depthwise_enable & (write_entry_q[e] | clear[l N + e])``
     - word ``e`` of lane ``l`` of the register file, 32 flops
   * - ``g_lane[g].u_skid.u_res_slice.g_gated.g_entry[w].u_cg_word``
     - 64
     - ``clk``
     - ``push & (write_ptr_q == w)``
     - word ``w`` of the result slice of lane group ``g``, 16 flops
   * - ``u_out_collect.g_word[w].u_cg_word``
     - 8
     - ``clk``
     - ``push & (write_ptr_q == w)``
     - word ``w`` of the collector queue, 128 flops
   * - ``u_skid_wgt.g_entry[w].u_cg_word``
     - 4
     - ``clk``
     - ``push & (write_ptr_q == w)``
     - word ``w`` of the weight skid, 64 flops

The gates hold 1,152 flops in each tile and 2,304 at the top. The diagonal
PEs keep their operands on the row gates, and the one-bit ``last`` queue of
the result drain (``u_skid_ctrl.u_res_last``) keeps its enabled flops.

Enables and their timing
~~~~~~~~~~~~~~~~~~~~~~~~

Every enable is a shallow combination of flop outputs and the synchronized
reset.

- The operand gate takes ``operand_enable``, which is
  ``(advance_q & ~(mode & product_zero_q)) | ~rst_n``.
- A register-file word takes release 2.0's ``depthwise_enable``
  (``(advance_q & mode) | ~rst_n``), the file's own ``write_entry_q`` and
  ``clear``. ``clear`` is the W4 clear (``drain_entry``, decoded from
  ``last_read_q``, ``ring_q`` and the tile number) or ``~rst_n``.
- A queue word takes the queue's ``push`` and its own pointer
  ``write_ptr_q``. The slices and the weight skid push from the last flop of
  a pipe (``res_push``, ``wgt_arrived``), the collector from its capture
  flops and the token flops of ``u_tile7``.

Two sources come through a port. The tile's ``rst_n`` arrives with the south
inputs within 400 ps of the mean clock arrival, and the tokens leave
``u_tile7`` within 200 ps (section Timing of the 1.2 GHz grade).

The latch of the gate follows the enable while ``clk`` is low and holds it
while ``clk`` is high. The enable is therefore checked at the rising edge
like the data of a flop, with the whole cycle from the edge that launched it,
and a change while the clock is high never shortens a pulse. The check is
made at the gate's clock pin, which the tree reaches before the leaves behind
the gate, so the enable loses the delay of that part of the tree.

The operand gate
~~~~~~~~~~~~~~~~

Off the diagonal a depthwise layer only multiplies by zero, because those PEs
take a zero tap. Two control flops on the advance clock follow the mode:
``tap_zero_q`` takes ``mode``, and ``product_zero_q`` takes ``mode &
tap_zero_q``. The first depthwise advance loads the zero tap into ``wact_q``,
and the second loads the zero product into ``product``. From the third advance
on, ``product_zero_q`` is 1 and the gate stays shut while the mode holds, since
the registers would only reload zeros.

The activation that the shut registers miss is never used. The first pointwise
advance after the layer multiplies it by the zero tap that ``wact_q`` still
holds, and the swap that loads a new weight takes effect in ``product`` one
advance later. Of the registers that release 2.0 has, only that activation
can hold another value. Both control flops are cleared in reset, so a layer
after a reset opens the gate for its first two advances.

Registers in each mode
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - registers
     - pointwise layer
     - depthwise layer
   * - diagonal operands
     - every advance
     - every advance
   * - operands off the diagonal
     - every advance
     - the first two advances, then they hold the zero tap, the zero
       product and a stale activation
   * - register-file selects, accumulators and drain register
     - hold (``depthwise_clk`` shut, as in release 2.0)
     - every advance
   * - register-file words
     - hold
     - an advance at which Wd writes the word back or W4 clears it
   * - result-slice, collector and weight-skid words
     - the edge that writes the word
     - the edge that writes the word

Reset
~~~~~

Every gate that release 2.1 adds to the tile is open while ``rst_n`` is low,
since ``operand_enable`` and ``depthwise_enable`` carry ``~rst_n`` and the W4
clear is set for every word in reset. The operand registers, which have no
reset, and the register-file words, which W4 clears, therefore see a reset
as in release 2.0. The weight chain and tap gates keep their enables.

The tile's ``rst_n`` falls at any point of the cycle, because the top's core
reset synchronizer asserts it asynchronously, so its fall can reach a gate's
latch while ``clk`` is low and widen or cut the first gated pulse. Only its
rise is timed like flop data. No register depends on that pulse: every flop
behind the new gates is written again at each of the reset's edges, of which
the minimum reset length gives 48 at 833 ps.

The top's word gates follow ``push``. The pipes that carry it have no reset,
but their sources are cleared by the core reset, so ``push`` is 0 once the
reset has lasted longer than the pipes, which the minimum reset length
covers. The queue words carry data only and need no reset.

Scan
~~~~

``scan_en`` opens every gate, so every gated flop shifts at each ``clk``
edge, and each stays on its chain as in release 2.0. The two control flops of
the operand gate are scan flops as well. In capture the gates follow their
enables.

A faulty gate
~~~~~~~~~~~~~

A gate that stays shut leaves its flops at their old value (a wrong operand,
a lost accumulation or a stale queue word), which gives wrong data at the
ports. The testbench checks every result word against the reference model.

A gate that stays open costs only power where the flops behind it would load
the value that they hold anyway. That holds for an operand gate that opens at
every advance, like its row gate, because the operands then reload the zero
tap and the zero product as in release 2.0. An operand gate that passes every
edge also moves the operands in cycles without an advance, and the pointwise
sums after a gap in the stream are wrong, as a row gate stuck open would make
them.

The gated words have no hold path of their own and keep their value only
while their gate is shut. A register-file word whose gate stays open is
cleared at every edge without a write-back, so a depthwise output loses its
earlier updates. A queue word whose gate stays open takes its input at every
edge, so a word that waits in the queue (behind a ``res_ready`` stall, a full
output bank or a kernel-buffer read) is overwritten. Both give wrong data at
the ports.

Scan
----

The ASAP7 scan flops have no asynchronous reset, so every scanned flop has a
synchronous reset or none. The flops of the reset synchronizers and of the
two-flop synchronizers of the crossings, and the three asynchronously cleared
interface flops (``act_ready``, ``wgt_ready`` and ``res_valid``) are not on a
chain, since their asynchronous clear is what stops a transfer on the first
edge of a reset. No chain mixes clocks or ends on the first stage of a
synchronizer.

The tile has four chains of 614 or 615 flops from ``scan_in`` on its east edge
to ``scan_out`` on its west edge. The top joins them through the eight tiles
into chains 0 to 3, adds chains 4 to 7 of its own ``clk`` flops and chain 8 of
its ``pclk`` flops, nine chains in all. Scan flops are swapped in after the
floorplan and stitched after placement. In scan shift mode both clocks run at
10 ns, ``scan_en`` is 1 and both resets are held inactive. ``scan_en`` is 0 in
functional mode.

Sizes and margins
-----------------

The requirements plan about 26,000 cells a tile and 222,000 in all. The
measured sizes lie far below that, and no logic was added to reach a size.

===========================================  =========  =========  ==========
level                                        cells      registers  area (um2)
===========================================  =========  =========  ==========
``dwc_tile``, ``RF_DEPTH`` = 12              9,098      2,056      1,357.7
``dwc_tile``, ``RF_DEPTH`` = 16              9,439      2,189      1,434.8
``dwc_tile``, ``RF_DEPTH`` = 20              9,960      2,322      1,513.2
``dwc_tile``, ``RF_DEPTH`` = 24              10,333     2,455      1,584.5
``dwc_tile``, ``RF_DEPTH`` = 24, final RTL   10,523     2,458      1,585.8
``varna_dwc``, tiles and SRAMs excluded      15,093     5,303
whole macro, eight tiles and the top         99,277
===========================================  =========  =========  ==========

The first four rows are the first synthesis at each accepted depth (run
tile-first-synthesis), the others the synthesis of the final RTL. The 16
multipliers, the adders and the register file come to about 10,000 cells in
this library, where the plan had assumed more logic per PE. ``RF_DEPTH`` is set
to 24, the accepted depth nearest the planned 26,000 cells. Throughput does not
depend on the depth, and the tile-level test runs the depthwise schedule at
every accepted depth. The top lies slightly above its planned 14,000 cells,
and the whole macro holds about 99,000 synthesized cells instead of 222,000.

The outlines above use these growth factors over the synthesized cells and the
scan swap:

- 10% in the tile for the clock tree, repair and hold buffers, where the plan
  had assumed 16%. The routed tile came within 1% of the derived area (run
  tile-backend-E).
- 30% at the top, which also holds the hold buffers at the SRAM inputs.

The static IR drop limit of 2% per rail is split between the levels, since
their drops add. The tile takes 0.5% and the top 1.5%, because the top's
current crosses the whole die on M7 to M9 and feeds the seven SRAMs, while the
tile's grid spans only 49 x 76 um. The SRAMs are taken at 4 mW per input-row
bank, 3 mW for the kernel buffer and 5 mW per output bank, 29 mW in all. These
are estimates, since the kit's SRAM models are abstract and their Liberty
files are typical only. For the same reason the SRAMs are timed with a 10%
derate instead of 5%, and every slack on a path through an SRAM is an
estimate.

SLVT cells stay at or below 25% at each level. The routed tile holds 9.1% and
the routed top 3.9% (run clean-2).
