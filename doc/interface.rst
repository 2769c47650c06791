Varna-DWC interface
===================

Varna-DWC is seen from outside as three valid/ready streams on the core clock
``clk``, an APB3 register slave on ``pclk``, a level interrupt and nine scan
chains. The host writes the activations and the weights of a layer into their
streams, starts the layer through the registers and reads its results from the
result stream. This document gives everything that can be observed at those
ports. How the engine produces it is in the Varna-DWC specification, and the
physical views are in the Varna-DWC integration notes.

Ports
-----

======================  =====  =====  =====  ==========================================
port                    dir    width  clock  description
======================  =====  =====  =====  ==========================================
``clk``                 in     1             core clock, 941 ps
``rst_n``               in     1             core reset, active low, asynchronous assert
``act_valid``           in     1      clk    activation beat valid
``act_ready``           out    1      clk    activation beat accepted
``act_data``            in     256    clk    one activation beat (32 bytes)
``wgt_valid``           in     1      clk    weight word valid
``wgt_ready``           out    1      clk    weight word accepted
``wgt_data``            in     64     clk    one weight word
``res_valid``           out    1      clk    result word valid
``res_ready``           in     1      clk    result word accepted
``res_data``            out    128    clk    one result word (four int32 lanes)
``pclk``                in     1             APB clock, 10 ns, asynchronous to ``clk``
``presetn``             in     1             APB reset, active low, asynchronous assert
``psel``                in     1      pclk   APB select
``penable``             in     1      pclk   APB enable
``pwrite``              in     1      pclk   APB write
``paddr``               in     12     pclk   APB byte address (4 KB window)
``pwdata``              in     32     pclk   APB write data
``prdata``              out    32     pclk   APB read data
``pready``              out    1      pclk   APB ready
``pslverr``             out    1      pclk   APB error response
``irq``                 out    1      clk    layer-done interrupt, level, active high
``scan_en``             in     1      clk    scan shift enable, 0 in functional mode
``scan_in``             in     9             scan chain inputs
``scan_out``            out    9             scan chain outputs
======================  =====  =====  =====  ==========================================

No output depends combinationally on an input. Scan chains 0 to 7 shift on
``clk`` and chain 8 on ``pclk``.

Transfers
---------

A transfer happens on a rising edge of ``clk`` at which valid and ready are
both 1. The host must hold a valid beat and its data until it is accepted.
Ready may fall without a transfer. The engine keeps the same rule on the result
port. A word that ``res_ready`` refused stays on ``res_data`` with ``res_valid``
high in the next cycle, and ``res_valid`` never falls without a transfer.

The three streams are independent of each other and of the registers, and
each is consumed strictly in order. The host may send the streams of a layer
before its start and those of later layers ahead.

Layers
------

A layer is a pointwise or a depthwise convolution. It consumes a fixed number
of activation beats and weight words, in order, and produces a fixed number of
result words.

==============  ==============================  =====================  ==============================
mode            activation beats                weight words           result words
==============  ==============================  =====================  ==============================
pointwise       ``SETS * PIXELS + 31``          ``16 * SETS``          ``SETS * PIXELS``
depthwise       ``H * W``                       40                     ``8 * ((H - 2) * (W - 2) + 4)``
==============  ==============================  =====================  ==============================

The shapes come from the registers ``PW_SHAPE`` and ``DW_SHAPE`` and must lie
in these ranges, or the start is refused:

- ``PIXELS`` from 64 to 65535 and ``SETS`` from 1 to 255
- ``W`` from 3 to 62 and ``H`` from 3 to 65535

The result words of successive layers follow each other on the result port,
and no word marks a layer boundary, so the host counts words by the table. A
layer is done when its last result word has been accepted at the port, and the
next layer may start once the previous one is done.

Activation beats fill a ring of 128 entries that serves every layer in turn,
and weight words a ring of 256 words. A beat or word is accepted only while
its ring has a free entry, and an entry is freed after its last use. If the host refuses
results, the output banks fill, the array stops, and ``act_ready`` and
``wgt_ready`` fall once the rings are full. No data is lost.

Arithmetic is signed int8 times int8 into int32 sums, which wrap in two's
complement. There is no saturation and no rounding.

Pointwise layers
----------------

A pointwise layer applies ``SETS`` weight sets in turn to a stream of
``T = SETS * PIXELS`` pixels of 32 input channels. Set ``j`` serves pixels
``j * PIXELS`` to ``(j + 1) * PIXELS - 1`` and holds a weight ``w[j][r][c]``
for input channel ``r`` (0 to 31) and output channel ``c`` (0 to 3). A host
with a shorter set pads it with pixels whose results it drops.

The activations are written pre-skewed. Beat ``e`` of the layer (``e`` from 0
to ``T + 30``) holds in byte ``r`` (bits ``8r+7:8r``) the activation
``a[e - r][r]`` of pixel ``e - r`` in channel ``r``. Where ``e - r`` lies
outside 0 to ``T - 1`` the byte may hold any value. The first and last 31
beats of a layer are therefore partly padding, and the sets of a layer follow
each other without a gap.

Set ``j`` is weight words ``16j`` to ``16j + 15`` of the layer. Word ``m`` of a
set holds input channel ``30 - 2m`` in bits 31:0 and channel ``31 - 2m`` in
bits 63:32, and byte ``c`` of each half is the weight of output channel ``c``.

Result word ``p`` holds in lane ``c`` (bits ``32c+31:32c``)::

    y[p][c] = sum over r of a[p][r] * w[p / PIXELS][r][c]     (mod 2**32)

Depthwise layers
----------------

A depthwise layer convolves an ``H`` x ``W`` image of 32 channels with one
3 x 3 kernel per channel, without padding and at stride 1. It has
``S = (H - 2) * (W - 2)`` outputs per channel, numbered in raster order, so
output ``s`` is ``o[i][j]`` with ``i = s / (W - 2)`` and ``j = s mod (W - 2)``::

    o[i][j][ch] = sum over ki, kj in 0..2 of x[i+ki][j+kj][ch] * w[ch][ki][kj]   (mod 2**32)

The host sends each pixel once, in raster order and without skew. Pixel
``x[a][b]`` is beat ``a * W + b`` of the layer, and byte ``ch`` of the beat is
channel ``ch``. A wider image is split into strips that overlap by two columns.

The 40 weight words hold the taps. Tap ``t = 3 ki + kj`` is ``w[ch][ki][kj]``.
Word ``m`` belongs to the channels ``4k`` to ``4k + 3`` with ``k = 7 - m / 5``,
and with ``q = 4 - m mod 5`` it holds tap ``2q`` in bits 31:0 and tap
``2q + 1`` in bits 63:32. Byte ``d`` of each half is the tap of channel
``4k + d``. Bits 63:32 of the words with ``q`` = 4 are not used.

Depthwise result words
~~~~~~~~~~~~~~~~~~~~~~

The outputs leave in exit periods ``P`` from 2 to ``S + 5``, eight words a
period, which is ``8 (S + 4)`` words. Word ``8 (P - 2) + t`` (phase ``t`` from
0 to 7) holds in lane ``l``::

    k  = (t + 2l) mod 8
    ch = 4k + l
    s  = P - L(k, l)
    lane l = o[s][ch] if 0 <= s < S, else 0

The lag ``L(k, l)`` in periods depends on the channel's tile ``k`` and lane
``l``. Its derivation is in the Varna-DWC specification, section Drain slots.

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

For example, words 0 to 6 of a layer are all zero, and word 7 (``P`` = 2,
``t`` = 7) holds output 0 of channel 28 in lane 0 (tile 7, lag 2) and zeros in
lanes 1 to 3, whose output numbers would be negative.

Registers
---------

The APB3 slave decodes ``paddr[11:0]``. Registers are 32 bits wide at word
offsets, and ``paddr[1:0]`` is ignored. Every access takes exactly two
``pclk`` cycles outside reset, since ``pready`` is 1 in each access phase.
Reserved bits read as 0 and ignore writes.

==========  ================  ======  ===========  ===========================================
offset      name              access  reset        fields
==========  ================  ======  ===========  ===========================================
0x000       ``ID``            RO      0x56440001   block identifier
0x004       ``MODE``          RW      0x00000000   [0] mode, 0 pointwise, 1 depthwise
0x008       ``PW_SHAPE``      RW      0x00010040   [15:0] ``PIXELS``, [23:16] ``SETS``
0x00C       ``DW_SHAPE``      RW      0x00030003   [5:0] ``W``, [31:16] ``H``
0x010       ``IRQ_ENABLE``    RW      0x00000000   [0] layer-done interrupt enable
0x014       ``START``         WO      0x00000000   [0] write 1 to start a layer, [1] write 1 to cancel (release 1.3), reads as 0
0x018       ``STATUS``        RO      0x00000000   [0] busy, [1] done pending, [31:16] layers done
0x01C       ``IRQ_STATUS``    W1C     0x00000000   [0] done pending, write 1 to clear
0x020       ``WORD_COUNT``    RO      0x00000000   result words accepted in the current or last layer
==========  ================  ======  ===========  ===========================================

A write of 1 to ``START[0]`` copies ``MODE``, ``PW_SHAPE`` and ``DW_SHAPE``
into a command register and sends it to the core. The core runs the layer with
that copy, so the three registers may be written again at once. A write of 0
to ``START[0]`` or to ``IRQ_STATUS[0]`` does nothing.

``STATUS[31:16]`` counts the layers done since the last core reset and wraps at
16 bits. ``WORD_COUNT`` is cleared when a layer starts and counts its result
words as the port accepts them. ``STATUS``, ``IRQ_STATUS`` and ``WORD_COUNT``
read a copy of the core's status that is renewed continuously across the clock
crossing, so a read shows the core's status of one instant within the 80 ns
(eight ``pclk`` cycles) before the ``pclk`` edge that begins its access phase.
A renewal is a round trip through two synchronizers, each of which can take
one cycle more than its stages when its input changes near a clock edge, so
a round trip takes three or four ``pclk`` cycles and a change waits for at
most two of them.
``STATUS[0]`` reads 1 from the access that starts a layer until the copy shows
the layer done, so a poll right after a start never sees the engine idle.

``pslverr`` is 1 in the access phase, and the access has no effect, in these
cases:

- an offset above 0x020, read or write
- a write to ``ID``, ``STATUS`` or ``WORD_COUNT``
- a write of 1 to ``START[0]`` while ``STATUS[0]`` would read 1, which covers a
  running layer and a start in flight
- a write of 1 to ``START[0]`` with a shape of the selected mode outside its
  range (the shape of the other mode is not checked)
- while the APB side sees the core in reset, any write to ``START`` or
  ``IRQ_STATUS`` and any read of ``STATUS``, ``IRQ_STATUS`` or ``WORD_COUNT``

``prdata`` has no meaning in an access that answers ``pslverr``.

Start queue (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 holds one start in a queue, so the host can start the next layer
while one runs. Its ``ID`` reads 0x56440002, and its registers differ from
those above only in these points:

- a write of 1 to ``START[0]`` while ``STATUS[0]`` reads 1 and no start is
  queued is accepted without ``pslverr``, after the same range check, and
  queues the start
- ``STATUS[2]`` (queued) reads 1 from that access until the queued layer is
  sent to the core, and ``STATUS[0]`` reads 1 while a start is queued
- a write of 1 to ``START[0]`` while a start is queued answers ``pslverr`` and
  has no effect
- a write to ``MODE``, ``PW_SHAPE`` or ``DW_SHAPE`` while a start is queued
  answers ``pslverr`` and has no effect, so the queued layer runs with the
  shape that was checked when it was queued

The queued layer is sent without any host action, in the first ``pclk`` cycle
in which a start written by the host would have been accepted, and from then on
it is a start in flight. The core starts it at most nine ``pclk`` periods and
five ``clk`` periods after the previous layer's last result word, which is 100
core cycles at the nominal clocks. Its first result word follows after the
layer's own pipeline latency, as for a start written by the host.

Done pending, the layer count, ``WORD_COUNT`` and ``irq`` keep their meaning
for each layer, with two consequences that a host must allow for:

- ``WORD_COUNT`` shows the count of the ended layer only until the queued
  layer starts, which is at most nine ``pclk`` periods and five ``clk``
  periods after its last result word, and then the queued layer's count. A
  host that needs every layer's count counts the words at the result port.
- a write of 1 to ``IRQ_STATUS`` clears done pending for every layer that has
  ended by the time the clear reaches the core, so a clear meant for one layer
  also clears the done of a short queued layer that ended first. The host
  reads ``STATUS[31:16]`` after a clear to learn how many layers are done.

Cancel of a queued start (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 lets the host withdraw a queued start without a core reset, so the
running layer goes on and the rings keep their data. Its ``ID`` reads
0x56440003, and it differs from release 1.1 only in ``START[1]`` (cancel):

- a write with ``START[1]`` = 1 and ``START[0]`` = 0 while a start is queued
  removes the queued start without ``pslverr``. That layer is never sent to
  the core, so it gives no result word and is not counted in
  ``STATUS[31:16]``. ``STATUS[2]`` reads 0 from the next access, the running
  layer goes on, and ``MODE``, ``PW_SHAPE`` and ``DW_SHAPE`` accept writes again
- a write with ``START[1]`` = 1 while no start is queued answers ``pslverr``
  and has no effect
- a write with both ``START[0]`` and ``START[1]`` = 1 answers ``pslverr`` and
  has no effect, whether or not a start is queued
- ``START[1]`` reads as 0, as ``START[0]`` does

So ``pslverr`` tells the host whether its cancel removed a layer. With no reset
in between, a cancel of a start that the host knows to be queued answers
``pslverr`` only when the queue had already sent it, so that layer runs or has
run. A short layer can be done before the next read, so the host tells this
from ``STATUS[31:16]`` against a reading taken before the cancel, not from
``STATUS[0]``.

In releases 1.0 and 1.1, ``START[31:1]`` ignore writes. From release 1.3 on, a
write of 0x3 or of all ones to ``START`` answers ``pslverr`` and starts
nothing, and a write of 0x2 is a cancel. A driver writes exactly 0x1 to start
and 0x2 to cancel, and reads ``ID`` to learn whether the cancel exists.

The cancel is decided in its access phase from the queue's state in that
cycle. Where it meets another event, the outcome is this:

- the queue sends its start in the cycle of the cancel's access phase: the
  send wins, the layer runs, and the cancel answers ``pslverr``
- a cancel followed at once by a write of 1 to ``START[0]``: the start is taken
  as a write to an engine with nothing queued, so it is queued again while the
  running layer goes on, with the shape registers as they stand
- a write to ``MODE``, ``PW_SHAPE`` or ``DW_SHAPE`` answers ``pslverr`` while
  a start is queued, as in release 1.1, and is accepted from the access after
  an accepted cancel
- while the APB side sees the core in reset, a write to ``START`` answers
  ``pslverr`` and has no effect, as in release 1.0, whatever its bits
- ``rst_n`` empties the queue, and ``presetn`` empties it as listed under
  Resets, so a cancel in the first access after either reset ends finds
  nothing queued and answers ``pslverr``. After ``rst_n`` it first answers
  ``pslverr`` for the reset window, as any core access does

1.2 GHz grade
~~~~~~~~~~~~~

The 1.2 GHz grade runs ``clk`` at 833 ps. It has the registers of release 1.3,
``ID`` (0x56440003) included, and every outcome that this document lists for
release 1.3, under Resets and Contention and order as well. Only the time at
which the queue sends its start differs:

- the queued start is sent once the core has taken the start before it and
  has since been seen idle through a synchronizer, without waiting for the
  status copy, so usually before a START written by the host would be
  accepted. ``STATUS[2]`` reads 0 from the send on, and ``STATUS[0]`` reads 1
  until the copy shows the queued layer done, so a poll still never sees the
  engine idle between queued layers.
- for a start queued before the previous layer's last result word, the core
  starts the queued layer at most four ``pclk`` periods and six ``clk``
  periods after the edge that follows that word, which is 54 core cycles.
  Release 1.3 takes up to nine ``pclk`` and five ``clk`` periods, 113 core
  cycles at 833 ps.
- a START written after that word, while ``STATUS[0]`` still reads 1, is
  queued as in release 1.3 and sent once the core has been seen idle. The
  core starts it within one ``pclk`` period and five ``clk`` periods of the
  edge that ends the write, or within the bound of the bullet before if that
  is later, so the idle time follows the host's write, at most 113 core
  cycles as in release 1.3.
- ``WORD_COUNT`` shows the ended layer's count only until the queued layer
  starts, within the time above. That window can be shorter than one renewal
  of the status copy, so it can happen that no read shows the ended layer's
  final count. A host that needs every layer's count counts the words at the
  result port.

A cancel, a START write or ``presetn`` therefore meets the send earlier after
the last result word than in release 1.3, and the outcome is the one listed
for release 1.3. A START that waits through ``presetn`` alone and is queued in
the first ready cycle is sent once the running layer has ended, as there. The
minimum reset length of section Resets is 40 ns, which at 833 ps is 48
``clk`` cycles.

Interrupt
---------

``irq`` is done pending AND ``IRQ_ENABLE[0]``, driven from a ``clk`` flop.
Done pending is set when the last result word of a layer is accepted, and
``irq`` rises two ``clk`` cycles after the edge of that transfer. A clear or a
change of ``IRQ_ENABLE`` reaches ``irq`` within six ``clk`` cycles of the
``pclk`` edge that ends the write. Done pending stays set while further layers
run, until the host clears it.

Resets
------

Both resets assert asynchronously and are released synchronously inside the
block. Each must be held low for at least 40 ns with both clocks running,
which is four ``pclk`` cycles and 42 ``clk`` cycles. No port accepts a
transfer while the logic behind it is in reset.

Each clock domain synchronizes each reset once, so it sees every release
exactly once. A release takes effect in a domain on the second or third rising
edge of its clock after the reset rises, and every outcome below holds for
either edge.

A reset of ``rst_n`` alone does this:

- ``act_ready``, ``wgt_ready`` and ``res_valid`` fall asynchronously in the
  cycle in which ``rst_n`` asserts, so no beat or word is transferred on or
  after the first edge of the reset
- a running layer is aborted, and the rings, the output banks and every word
  on its way are emptied, so the host resends every layer that was not done
- done pending, the layer count, the word count and ``irq`` are cleared, and
  ``irq`` falls by the second ``clk`` edge after the assertion
- a start or clear in flight is lost
- from release 1.1 on, a queued start is lost, whether or not the queue sent it
  before the APB side saw the reset, and ``STATUS[2]`` reads 0 once core
  accesses are served again
- ``MODE``, ``PW_SHAPE``, ``DW_SHAPE`` and ``IRQ_ENABLE`` keep their values
- the APB side stays ready and serves every other access, but sees the core
  in reset and answers the core accesses listed under Registers with
  ``pslverr``
- ``act_ready`` and ``wgt_ready`` rise within four ``clk`` cycles of the release

A reset of ``presetn`` alone does this:

- ``MODE``, ``PW_SHAPE``, ``DW_SHAPE`` and ``IRQ_ENABLE`` take their reset
  values, so ``irq`` falls by the second ``clk`` edge after the assertion
- ``STATUS``, ``IRQ_STATUS`` and ``WORD_COUNT`` go on showing the core's
  status, which ``presetn`` does not touch
- ``pready``, ``pslverr`` and ``prdata`` are 0 while ``presetn`` is low and
  until its release has passed the ``pclk`` synchronizer
- a start or clear in flight is either completed or lost, and a start that
  answered ``pslverr`` or was cut short never starts a layer
- from release 1.1 on, a start that is still queued is lost, and one that the
  queue has already sent is a start in flight, which completes or is lost.
  After the release ``STATUS[2]`` reads 0, and ``STATUS[0]`` and
  ``STATUS[31:16]`` tell whether the layer runs
- the core runs on, so a running layer completes, its result words are
  delivered and it sets done pending

Both resets together abort the core and reset the registers, with the
effects of both lists.

The APB side sees the core in reset from the fall of ``rst_n`` until its
release has passed the ``pclk`` synchronizer. A core access whose access phase
begins after ``rst_n`` falls and before the second rising ``pclk`` edge after
``rst_n`` rises answers ``pslverr``. One that begins on that second edge may
answer either way, and one that begins on the third edge or later is served
normally, so the window ends at most three ``pclk`` cycles after ``rst_n``
rises. An access phase that spans the fall of ``rst_n`` may also answer either
way, and a start that it completes without ``pslverr`` is lost. An access that
``presetn`` holds is judged in the cycle in which it completes.

After any release, the first access or data transfer in the first cycle that
the interface shows ready is served normally:

- after ``presetn`` alone, the APB side already sees the core running, so a
  core access in the first ready cycle never answers ``pslverr`` because of
  the reset, and a write of 1 to ``START`` there starts a layer unless
  ``STATUS[0]`` would read 1 or the shape is out of range
- after ``rst_n`` alone, a beat or word offered in the first cycle with
  ``act_ready`` or ``wgt_ready`` high is accepted, and a write of 1 to
  ``START`` after the window above starts a layer
- after both, the APB side is ready from the release of ``presetn`` on and
  core accesses follow the window of ``rst_n``, so when both rise together a
  core access in the first ready cycle may still answer ``pslverr``

Contention and order
--------------------

Wherever two requests can meet on one address or resource, the outcome is
fixed, or the order is free, as listed here.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - a weight word written into the kernel buffer and a read into the
       weight chain in the same cycle
     - The read goes first and the write waits in the weight skid buffer. The
       host sees this only as ``wgt_ready`` timing.
   * - the output banks at a ping-pong swap
     - The collector fills one bank while the drain reads the other, and a
       bank returns once its last word has been read. Buffers at the result
       pins hold the words that the port has not yet accepted, so a swap
       loses no cycle at the port.
   * - a read and a write of one entry of an input-row bank
     - Cannot happen. A beat is read only after its write has landed, and an
       entry is written again only after its last read.
   * - a write-back and a clear, or a drain read and a write-back, on one
       register-file entry
     - Internal and avoided by the schedule. The outcome is defined in the
       Varna-DWC specification, section Accumulation and register file.
   * - an APB access and ``presetn``
     - The access is held with ``pready`` at 0 and completes in the first
       cycle after the release, against the reset values. After ``presetn``
       alone a core access there is served, a start included, and never
       answers ``pslverr`` because of the reset.
   * - an APB access and ``rst_n``
     - Core accesses answer ``pslverr`` in the window given under Resets.
       Every other access is served.
   * - a write of 1 to ``START`` while busy or while a start is in flight
     - ``pslverr``, and no effect (release 1.0). In release 1.1 the start is
       queued, unless one is queued already, which answers ``pslverr`` with no
       effect.
   * - a queued start and a write of 1 to ``START`` in the cycle in which the
       queue sends its start (release 1.1)
     - The write answers ``pslverr`` and has no effect.
   * - a queued start and a cancel whose access phase falls in the cycle in
       which the queue sends its start (release 1.3)
     - The send wins. The layer runs and the cancel answers ``pslverr``.
   * - a write with both ``START[0]`` and ``START[1]`` = 1 (release 1.3)
     - ``pslverr``, and no effect.
   * - a write of 1 to ``IRQ_STATUS`` while an earlier clear is in flight
     - A clear is in flight until it reaches the core, within six ``clk``
       cycles of the ``pclk`` edge that ends its write. Two writes end at
       least two ``pclk`` cycles apart, so while two ``pclk`` periods last
       longer than six ``clk`` periods, as at the nominal clocks, a clear
       never meets an earlier one in flight: every clear acts, without
       ``pslverr``, on the layers ended by the time it reaches the core
       (releases 1.3 and 2.1). Releases 1.0 to 1.2 and 2.0 drop, without
       ``pslverr``, a clear written up to about eight ``pclk`` cycles after
       an earlier clear, even once that clear has acted.
   * - a clear and the end of a layer in the same core cycle
     - Done pending stays set.
   * - a clear and the end of a queued layer before the clear reaches the
       core (release 1.1)
     - Done pending is cleared for both layers, and ``STATUS[31:16]`` counts
       both.
   * - writes to ``MODE``, ``PW_SHAPE`` or ``DW_SHAPE`` while a layer runs
     - Allowed. The layer runs with the copy taken at its start. In release
       1.1, while a start is queued, they answer ``pslverr`` and have no
       effect.
   * - the activation and weight streams, and the start of their layer
     - The order is free. Each stream is consumed in order.
