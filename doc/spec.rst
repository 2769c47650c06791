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

Arithmetic wraps in two's complement at 32 bits. There is no saturation and no
rounding, since requantization is done downstream.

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

Top ports
---------

All data ports are valid/ready on ``clk``. A transfer happens on a rising edge
of ``clk`` at which valid and ready are both 1.

======================  =====  =====  ========================================
port                    dir    width  description
======================  =====  =====  ========================================
``clk``                 in     1      core clock
``rst_n``               in     1      core reset, active low, asynchronous assert
``act_valid``           in     1      activation beat valid
``act_ready``           out    1      activation beat accepted
``act_data``            in     256    one input-row bank entry (32 bytes)
``wgt_valid``           in     1      weight beat valid
``wgt_ready``           out    1      weight beat accepted
``wgt_data``            in     64     one kernel-buffer word
``res_valid``           out    1      result word valid
``res_ready``           in     1      result word accepted
``res_data``            out    128    one result word (four int32 lanes)
``pclk``                in     1      APB clock
``presetn``             in     1      APB reset, active low, asynchronous assert
``psel``                in     1      APB select
``penable``             in     1      APB enable
``pwrite``              in     1      APB write
``paddr``               in     12     APB byte address (4 KB window)
``pwdata``              in     32     APB write data
``prdata``              out    32     APB read data
``pready``              out    1      APB ready
``pslverr``             out    1      APB error response
``irq``                 out    1      interrupt, level, active high, from a clk flop
``scan_en``             in     1      scan shift enable
``scan_in``             in     9      scan chain inputs
``scan_out``            out    9      scan chain outputs
======================  =====  =====  ========================================

The host must hold a valid beat and its data until it is accepted. Ready may
fall without a transfer. The engine follows the same rule on the result port.
Each of ``act_valid``, ``act_data``, ``wgt_valid`` and ``wgt_data`` is captured
into a pin flop every cycle, and ``act_ready`` and ``wgt_ready`` are driven
from flops. ``res_valid`` and ``res_data`` are driven from flops, and the hold
select of those flops is ``res_ready`` itself, so that a refused word stays on
the pins in the next cycle.

Scan chains 0 to 3 run through the eight tiles, chains 4 to 7 hold top flops
on ``clk`` and chain 8 holds flops on ``pclk``. ``scan_en`` is 0 in functional
mode.

Streams
-------

The activation port fills the four input-row banks. Each accepted beat is
written into the next entry of all four banks, as a ring of 128 entries that
is shared by all layers. Byte ``b`` of ``act_data`` (bits ``8b+7:8b``) is
channel ``b``. Bank ``m`` holds bytes ``8m`` to ``8m+7`` and feeds tiles ``2m``
and ``2m+1``. A beat is accepted only while the ring has a free entry. Each
layer consumes a fixed number of beats in order, and the host may send the
beats of a layer before or after its start.

The weight port fills the kernel buffer, a ring of 256 words of 64 bits that is
shared by all layers in the same way. Each layer consumes a fixed number of
words in order.

The result port delivers the words of each layer in order. Words of successive
layers follow each other, and no word carries a layer boundary. The host
counts words by the formulas below.

==============  ==============================  =====================  ==============================
mode            activation beats                weight words           result words
==============  ==============================  =====================  ==============================
pointwise       ``SETS * PIXELS + 31``          ``16 * SETS``          ``SETS * PIXELS``
depthwise       ``H * W``                       40                     ``8 * ((H - 2) * (W - 2) + 4)``
==============  ==============================  =====================  ==============================

Pointwise layers
----------------

A pointwise layer applies ``SETS`` weight sets, one after the other, to a
stream of pixels. Each set is applied to ``PIXELS`` consecutive pixels, so the
layer has ``T = SETS * PIXELS`` pixels in all. Pixel ``p`` belongs to set
``p / PIXELS``. Set ``j`` holds a signed int8 weight ``w[j][r][c]`` for each
array row ``r`` (input channel, 0 to 31) and column ``c`` (output channel, 0
to 3). Result word ``p`` holds, in lane ``c`` (bits ``32c+31:32c``)::

    y[p][c] = sum over r of a[p][r] * w[p / PIXELS][r][c]     (mod 2**32)

``PIXELS`` is at least 64 and ``SETS`` at least 1. The minimum lets the next
set travel down the weight chain while the current set is in use, without a
bubble (see Weight chain). A host with a smaller set pads it with pixels whose
results it drops.

Pre-skewed activations
~~~~~~~~~~~~~~~~~~~~~~

The host writes the activations pre-skewed. Beat ``e`` of the layer (``e`` = 0
to ``T + 30``) holds in byte ``r`` the activation ``a[e - r][r]`` of pixel
``e - r`` in channel ``r``, and any value where ``e - r`` lies outside 0 to
``T - 1``. One bank read then yields the wavefront that every array row needs
in the same cycle. Array row ``r`` multiplies pixel ``e - r`` when it holds
wavefront ``e``. The first 31 and the last 31 beats of a layer are partly
padding, and a layer with several sets has no gap between its sets.

Array timing
~~~~~~~~~~~~

The array advances only on a cycle with a wavefront, in both modes. A cycle
without one (an input gap, a full output bank, a weight set that is not loaded
yet) freezes every activation, weight, product, partial-sum and token register
of all eight tiles in the same cycle, and in depthwise mode also the result
registers, the register-file ports, the drain register and the tile's schedule
state. The collector holds in the same cycle. We count array time in advances: advance ``n`` is the
``n``-th edge at which the array moves in this layer, and it loads wavefront
``n`` into the activation registers. The sequencer adds two advances after
wavefront ``T + 30`` to drain the product and partial-sum stages.

For PE ``(r, c)`` the stages are these.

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
rows. A set is 16 words, read from the kernel buffer in order. Word ``m``
(``m`` = 0 to 15) ends in tile ``7 - m / 2`` and holds rows ``30 - 2m`` (bits
31:0) and ``31 - 2m`` (bits 63:32). Byte ``c`` of each half is the weight of
column ``c``.

The active weight ``wact[r][c]`` is loaded from the shadow by a swap token that
travels down the rows one row per advance in a chain of its own. The swap of
set ``j`` enters row 0 with wavefront ``j * PIXELS`` and reaches row ``r`` at
advance ``j * PIXELS + r``, the same advance at which row ``r`` loads the
set's first pixel. Row ``r`` therefore multiplies pixel ``j * PIXELS`` with
set ``j`` and every earlier pixel with set ``j - 1``.

Set ``j + 1`` may enter the chain only after the swap of set ``j`` has left row
31, since the shadow of each row holds set ``j`` until its swap. It must be
complete in the chain before wavefront ``(j + 1) * PIXELS``. A set takes 16
cycles to read and 7 more to reach ``u_tile7``, so ``PIXELS`` of 64 leaves
about ten cycles of margin over the sequencer's pipeline. Set 0 is loaded
before the first wavefront.

Depthwise layers
----------------

A depthwise layer convolves an ``H`` x ``W`` image of 32 channels with one
3 x 3 kernel per channel, without padding and at stride 1. ``W`` is 3 to 62
and ``H`` is 3 to 65535. The layer has ``S = (H - 2) * (W - 2)`` outputs per
channel, numbered in raster order: output ``s`` is ``o[i][j]`` with ``i = s /
(W - 2)`` and ``j = s mod (W - 2)``::

    o[i][j][ch] = sum over ki, kj in 0..2 of x[i+ki][j+kj][ch] * w[ch][ki][kj]   (mod 2**32)

The host sends each pixel once, in raster order, with all 32 channels in one
beat and no skew (byte ``ch`` of the beat is channel ``ch``). Pixel ``x[a][b]``
is beat ``a * W + b`` of the layer. The host splits a wider image into strips
that overlap by two columns. A start with ``W`` outside 3 to 62 or ``H`` below
3 is refused.

Taps
~~~~

The 40 kernel-buffer words of a depthwise layer fill a chain of five 64-bit
stages in each tile. Word ``m`` (``m`` = 0 to 39) ends in tile ``7 - m / 5``,
stage ``4 - m mod 5``. Stage ``q`` of tile ``k`` holds tap ``t = 2q`` in bits
31:0 and tap ``2q + 1`` in bits 63:32, and byte ``d`` of each half is the tap
of channel ``4k + d``. Tap ``t`` is ``w[ki][kj]`` with ``t = 3 ki + kj``. Bits
63:32 of stage 4 are not used. The taps stay in the chain for the whole layer,
so the next layer's words enter only after its last update.

Schedule
~~~~~~~~

The sequencer runs the layer in periods of nine cycles, ``q`` = 0, 1, and so
on, with one bank read per cycle. Cycle ``c`` (0 to 8) of period ``q`` is array
advance ``9q + c``. In that cycle every diagonal PE updates output::

    s  = q - 2 + c / 3
    kj = 2 - c / 3
    ki = c mod 3

with ``x[i+ki][j+kj]`` of output ``s = (i, j)`` and tap ``w[ki][kj]``, if ``0
<= s < S``. Otherwise the cycle is idle: the array still advances, and no
entry is written. The order kj = 2, 1, 0 outer and ki inner updates each output
in three runs of three consecutive cycles. Output ``s`` is first updated in
cycle 6 of period ``s`` and last in cycle 2 of period ``s + 2``. The last
columns of one output row and the first columns of the next fall into the same
periods, with complementary cycles, so a layer takes ``S + 2`` periods of reads
and each channel completes one output per period.

A pixel is kept in the bank until its last read. Before each period ``q`` (``q``
>= 2) every pixel whose raster index lies below ``i * W + j + 2`` of output ``s =
q - 2`` is freed, since the reads of output ``s`` that remain are of column ``j +
2`` and every later output reads no pixel before it. From period ``S + 2`` on,
the whole layer is freed. The reads of a period then span at most ``2W + 3``
entries from that bound, which fits the 128-entry ring for ``W`` up to 62
(127 entries). In pointwise mode a beat is freed once it has been read.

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
two updates of one output (at the start and the end of a layer).
An entry is final after the write-back of its last update, at advance ``9s +
23``.

Port collisions on one entry in one cycle are resolved as follows. The
schedule avoids both, and the register file still defines them.

- Wd and W4: the Wd write is kept and the clear is lost.
- R4 and Wd: R4 reads the value from before the write.

Drain slots
~~~~~~~~~~~

In depthwise mode the partial-sum chain carries the finished outputs from
east to west. Every partial-sum register passes its word on unchanged, four
rows per tile, and a tile puts a drained word into lane ``d`` at its row 3.
Lane ``d`` carries only the outputs of diagonal PEs ``d``. We number the exit
phase ``t = X mod 9``, where ``X`` is the advance at which ``u_tile7``'s row-3
register takes the word. Lane ``l`` in exit phase ``t`` belongs to tile ``(t +
2l) mod 8`` for ``t`` = 0 to 7, and phase 8 carries no word. No two tiles
claim one lane in one phase, and a tile drains at most one entry per advance.

PE ``d`` of tile ``k`` drains output ``s`` at the first of its slots after the
entry is final. R4 reads it at advance ``E = 9s + 24 + delta(k, d)`` into the
drain register, W4 clears it at the same advance, and row 3 of lane ``d`` takes
the drain register at ``E + 1``. The word reaches the exit at ``X = E + 1 + 4 (7
- k)``. The offset ``delta`` makes ``X mod 9`` the slot of (k, d)::

    t(k, d)     = (k - 2d) mod 8
    delta(k, d) = (t(k, d) + 4k + 1) mod 9

Output ``s`` of tile ``k``, lane ``d`` therefore leaves in exit period ``P = s +
L(k, d)``, phase ``t(k, d)``, with ``L(k, d) = (53 + delta(k, d) - 4k - t(k,
d)) / 9``. The lag differs between the lanes of one tile.

============  ==========  ==========  ==========  ==========
tile ``k``    ``L(k,0)``  ``L(k,1)``  ``L(k,2)``  ``L(k,3)``
============  ==========  ==========  ==========  ==========
0             6           6           6           6
1             6           5           5           6
2             5           5           5           5
3             5           5           4           4
4             4           4           5           4
5             4           4           4           3
6             3           3           3           4
7             2           3           3           3
============  ==========  ==========  ==========  ==========

Depthwise result words
~~~~~~~~~~~~~~~~~~~~~~

The result stream of a depthwise layer is every exit period ``P`` from 2 to
``S + 5``, eight words each (phases 0 to 7), which is ``8 (S + 4)`` words. Word
``8 (P - 2) + t`` holds in lane ``l``::

    k  = (t + 2l) mod 8
    ch = 4k + l
    s  = P - L(k, l)
    lane l = o[s][ch] if 0 <= s < S, else 0

At the end of a layer the sequencer keeps the array advancing with idle cycles
until the last period has left ``u_tile7``. This flush empties the chain, so the
next layer starts on an empty array. Depthwise words fill the output banks in
whole periods, since a bank holds 256 words, which is 32 periods.

Output banks
------------

The result words of a layer fill the two 256-word output banks in ping-pong.
The collector fills one bank from entry 0 while the other drains to the result
port. A bank is handed to the drain when it holds 256 words, or at the end of a
layer with the words it has. The drain reads a bank in order, from entry 0, into the result buffers of the
lane groups, and returns it as soon as its last word has been read. The
buffers hold the words that the port has not yet accepted, so a bank swap costs
no cycle at the port. If the filling
bank is full while the other is still draining, the array freezes until the
other bank returns. The sequencer stops issuing wavefronts early enough that
the words already past ``u_tile7`` fit.

A layer is done when its last result word has been accepted at the port. The
next layer may start once the previous one is done.

Kernel buffer
-------------

The kernel buffer has one port. When a weight word waits to be written and the
sequencer reads the buffer into the weight chain in the same cycle, the read
goes first and the write waits in the weight skid buffer. The host sees this
only as ``wgt_ready`` timing. The sequencer reads a word only after it has been
written.

Registers
---------

The APB3 slave decodes ``paddr[11:0]``. Registers are 32 bits wide at word
offsets, and ``paddr[1:0]`` is ignored. ``pready`` is 1 in every access phase
outside reset, so no access has wait states. Reserved bits read as 0 and
ignore writes.

==========  ================  ======  ===========  ===========================================
offset      name              access  reset        fields
==========  ================  ======  ===========  ===========================================
0x000       ``ID``            RO      0x56440001   block identifier
0x004       ``MODE``          RW      0x00000000   [0] mode: 0 pointwise, 1 depthwise
0x008       ``PW_SHAPE``      RW      0x00010040   [15:0] ``PIXELS``, [23:16] ``SETS``
0x00C       ``DW_SHAPE``      RW      0x00030003   [5:0] ``W``, [31:16] ``H``
0x010       ``IRQ_ENABLE``    RW      0x00000000   [0] layer-done interrupt enable
0x014       ``START``         WO      0x00000000   [0] write 1 to start a layer; reads as 0
0x018       ``STATUS``        RO      0x00000000   [0] busy, [1] done pending, [31:16] layers done
0x01C       ``IRQ_STATUS``    W1C     0x00000000   [0] done pending; write 1 to clear
0x020       ``WORD_COUNT``    RO      0x00000000   result words accepted at the port in the current or last layer
==========  ================  ======  ===========  ===========================================

``STATUS``, ``IRQ_STATUS`` and ``WORD_COUNT`` read a copy of the core's status
that is renewed by a request and acknowledge loop, so a read can lag the core by
up to six ``pclk`` cycles (60 ns). ``STATUS[0]`` reads 1 from the access that
starts a layer until the copy shows the layer done, so a poll right after a
start never sees the engine idle. ``irq`` is ``done pending`` AND
``IRQ_ENABLE[0]``, driven from a core-clock flop.

A write of 1 to ``START[0]`` copies ``MODE``, ``PW_SHAPE`` and ``DW_SHAPE`` into
a command register and sends it to the core by handshake. The core starts the
layer with that copy, so the shape registers may be written again at once. A
write of 0 to ``START[0]`` does nothing.

``pslverr`` is 1 in the access phase, and the access has no effect, in these
cases:

- an offset above 0x020;
- a write to ``ID``, ``STATUS`` or ``WORD_COUNT``;
- a write of 1 to ``START`` while a layer is busy or a start is in flight, or
  with a shape of the selected mode outside its range (pointwise: ``PIXELS``
  below 64 or ``SETS`` of 0; depthwise: ``W`` outside 3 to 62 or ``H`` below
  3); the shape register of the other mode is not checked;
- while the APB side sees the core in reset: a write to ``START`` or
  ``IRQ_STATUS``, and a read of ``STATUS``, ``IRQ_STATUS`` or ``WORD_COUNT``.

A write of 1 to ``IRQ_STATUS[0]`` while an earlier clear is still in flight is
merged with it.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Every crossing goes through the CDC
unit: the start command and the interrupt clear cross from ``pclk`` to ``clk``
and the status copy crosses back, each by a toggle handshake. The core's
reset is seen in the ``pclk`` domain through a synchronizer, and the APB reset
in the ``clk`` domain through another, and both ends of every handshake are
cleared by either reset.

Both resets assert asynchronously and are released synchronously inside the
block. Each must be held low for at least 40 ns with both clocks running
(four ``pclk`` cycles and 42 ``clk`` cycles). That covers the synchronizers of
both domains, the register-file clear and the handshake ends.

A reset of ``rst_n`` alone:

- drops ``act_ready``, ``wgt_ready`` and ``res_valid`` asynchronously in the
  cycle it asserts, so no beat is counted on or after the asserting edge, and
  keeps them low until the release has passed the synchronizer;
- aborts a running layer and empties the banks, the kernel buffer rings, the
  skid buffers and the array, and clears done pending, the layer count and
  ``irq``;
- clears both ends of every handshake, so a start or clear that was in flight
  is lost;
- keeps ``MODE``, ``PW_SHAPE``, ``DW_SHAPE`` and ``IRQ_ENABLE``; while the APB
  side sees the core in reset, the core-touching accesses listed above answer
  ``pslverr``.

A reset of ``presetn`` alone:

- sets every register to its reset value, holds ``pready`` at 0 while it is
  asserted and until its release has passed the ``pclk`` synchronizer, and
  drives ``pslverr`` and ``prdata`` to 0;
- clears both ends of every handshake;
- leaves the core running: a running layer completes and its result words are
  delivered; since ``IRQ_ENABLE`` is 0 again, ``irq`` falls.

No port accepts a transfer while the logic behind it is in reset. After the
release, the first access (an APB access or a data beat) in the first cycle
that the interface shows ready is served normally.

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
``act_in_valid``       in     1      S     wavefront present: the array advances
``act_in_data``        in     32     S     this tile's four bytes of the wavefront
``act_in_tag``         in     8      S     schedule tag of the wavefront
``cfg_mode``           in     1      S     0 pointwise, 1 depthwise; static in a layer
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
The registered valid drives the tile's clock gates, which are also open while
the tile is in reset.

The tag has these fields.

======  =======  =============================================================
bits    name     meaning
======  =======  =============================================================
[0]     swap     pointwise: the swap of a new set enters row 0 with this wavefront
[1]     pixel    pointwise: pixel ``e`` exists (``e < T``)
[2]     last     pointwise: pixel ``e`` is the last of the layer
[3]     update   depthwise: the cycle updates an output
[7:4]   cycle    depthwise: cycle ``c`` of the period, 0 to 8, also in idle cycles
======  =======  =============================================================

``psum_in_tok`` and ``psum_out_tok`` carry ``[3:0]`` the valid bit of each
lane, ``[4]`` last (pointwise) and ``[5]`` the swap token leaving row 3. Tile 0
(``cfg_tile_id`` = 0) takes its row-0 swap and its pointwise tokens from the
tag instead of ``psum_in_tok``, and the top ties its ``psum_in_data`` and
``psum_in_tok`` to 0. In depthwise mode the lane valid bits mark drained words,
and the collector writes lanes whose valid bit is 0 as zero.

On an edge with ``wgt_in_valid`` = 1 the tile shifts its weight chain: stage 0
takes ``wgt_in_data``, every stage takes the one before it, and
``wgt_out_data`` takes the last stage (stage 1 in pointwise mode, stage 4 in
depthwise mode). ``wgt_out_valid`` is ``wgt_in_valid`` one cycle later. The
chain shifts independently of the array, and the top feeds it only while the
array does not use the stages (see Weight chain and Taps).

``psum_out_data`` and ``psum_out_tok`` are driven from flops and must reach
their pins within 200 ps of the mean tile clock arrival. ``psum_in_data`` and
``psum_in_tok`` arrive 270 ps after it, which leaves about 560 ps for the
first-row adder.

Scan
----

The ASAP7 scan flops have no asynchronous reset, so every scanned flop has a
synchronous reset or none. The flops of the reset synchronizers and of the
two-flop synchronizers of the crossings, and the three
asynchronously cleared interface flops (``act_ready``, ``wgt_ready`` and
``res_valid``) are not on a chain, since their asynchronous clear is what stops
a transfer on the first edge of a reset. No chain mixes clocks or ends on the
first stage of a synchronizer. In scan shift mode both clocks run at 10 ns,
``scan_en`` is 1 and both resets are held inactive.
