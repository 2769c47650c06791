Varna-DWC verification plan
===========================

We verify Varna-DWC against the reference model ``model/varna_dwc.py`` and
against the Varna-DWC specification and the Varna-DWC interface, which came
before the RTL. The top-level testbench checks every result word
and every register access at the ports. A tile-level test covers the
depthwise schedule at every accepted ``RF_DEPTH``, a unit test covers the APB
block and the clock crossings, and a script checks the schedule itself on the
model. The sign-off command then judges the RTL, the netlists and the layout
of each level.

Reference model and cases
-------------------------

The model computes every layer from its registers and streams, in the
layouts of the Varna-DWC interface. ``model/gen_cases.py`` writes six layers
from it into ``tests/cases/`` with fixed seeds, as described in the document
Testbench cases. They include the two workload layers, three weight sets at the
shortest set length, and a depthwise layer of ``W`` = 62 whose output spans
bank swaps and a layer end. The testbench carries its own reference
(``tb/varna_dwc_ref_pkg.sv``), computes every case again and fails when it
disagrees with a case file. Random layers are checked against the bench's
reference alone.

Top-level testbench
-------------------

The testbench (``tb/``) drives the ports of ``varna_dwc`` at the falling edge
of ``clk`` and checks at the next falling edge, so that no result depends on
the order of events at the rising edge. Each run prints ``BENCH PASS`` or
``BENCH FAIL`` with the first error. These checks hold in every run:

- every result word against the expected stream, lane by lane
- every refused result word, which must stay on the pins in the next cycle
- ``act_ready``, ``wgt_ready`` and ``res_valid`` low whenever ``rst_n`` is low
- ``pready``, ``pslverr`` and ``prdata`` at 0 during ``presetn``
- no APB wait state outside reset
- ``STATUS`` and ``WORD_COUNT`` after every layer, and the lag table typed
  into the bench against the formula of the lag

The runs are the ``plusargs`` of ``design.json``. Each run also passes
``+verilator+rand+reset+2`` and a ``+verilator+seed`` of its own, so that every
register starts at random, and the bench is built with the define
``DWC_SYNC_JITTER`` (see Reset release below).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - content
   * - ``+test=workload``
     - The two workload cases back to back without gaps or stalls. Prints
       ``FIGURE pw_macs_per_cycle`` and ``FIGURE dw_cycles_per_output`` and
       gives the activity for power.
   * - ``+test=backpressure +seed=1``, ``+seed=2``
     - Random input gaps and ``res_ready`` stalls, some of 100 to 600 cycles,
       over fixed and random layers of both modes. Long input gaps alone. Both
       output banks full while the port refuses results for 1,200 cycles, and
       a depthwise layer across bank swaps under a refusal of 900 cycles.
   * - ``+test=apb +seed=3``
     - Reset values at every ``paddr[1:0]``, read-write patterns and reserved
       bits, writes to read-only registers, 24 unmapped offsets, eleven
       refused shapes, ``IRQ_ENABLE`` and the W1C clear, two clears back to back,
       shape registers written right after START, a second START 0 to 14
       ``pclk`` cycles after the first, and a START while a layer waits for
       its beats. Ends with the release rounds of Reset release below.
   * - ``+test=widths +seed=4``
     - Depthwise 3 x 3, 3 x 62, 5 x 61, 40 x 3 and 4 x 62, pointwise sets of
       64 and 65 pixels, and starts refused for ``W`` = 63, ``H`` = 2 and
       ``PIXELS`` = 63.
   * - ``+test=mode_switch +seed=5``
     - Three fixed cases, then six layers alternating between the modes, each
       with its streams sent ahead of its start.
   * - ``+test=reset_core +seed=6``
     - ``rst_n`` in a pointwise and a depthwise layer, while a layer waits
       for beats and with both output banks full. ``rst_n``
       with each handshake pair high at three phases of the cycle. The first
       beat and access after the release, core accesses during a 500 ns
       reset, and four minimum-length resets from random states. Ends with
       the release rounds.
   * - ``+test=reset_apb +seed=7``
     - ``presetn`` in layers of both modes, once cutting an access
       short, and while idle with done pending. A write, a read and a START
       as the first access after the release. Both resets together from
       random states and with the next beat and START waiting. A ``STATUS``
       read in the first ready cycle after every reset of ``presetn`` alone,
       and the release rounds.
   * - ``+test=reset_start +seed=8``
     - Each reset alone and both together, asserted at steps of 0.9 ns over
       110 ns from the START write through its handshake, and the release
       rounds.
   * - ``+test=reset_clear +seed=9``
     - The same sweep through an ``IRQ_STATUS`` clear and its handshake, and
       the release rounds.
   * - ``+test=reset_tokens +seed=10``
     - ``rst_n`` at the minimum length with the swap of set 1 and with the
       last token halfway down a moving pointwise array, in a frozen array
       with the swap in its rows, in an array frozen on that swap while the
       weights of set 1 are held back, before a layer's first wavefront with
       no weights, and in a depthwise layer with drained words on the chain,
       moving and frozen. Each time the next layer's streams wait at the
       release, its START is written from the release on until it is
       accepted, and every word is checked.

Most resets in these runs last exactly the minimum length given in the
Varna-DWC interface, section Resets, and the others are longer. The bench runs
at ``RF_DEPTH`` = 24, the depth of the hardened tile. The Design review
document names the run that covers each of its findings. The tile's
sign-off runs ``workload`` and ``reset_tokens`` with the tile in place in the
top.

Reset release
-------------

The synchronizers have a simulation model, switched on by the define
``DWC_SYNC_JITTER`` in the bench and the unit test, that delays a release or a
change by one cycle at random, as a metastable first stage can in silicon.
Each instance draws from its own shift register without reset, which the
simulator starts at random, so two synchronizers of one edge can release a
cycle apart. Synthesis, the equivalence check and the gate-level runs never
see the define.

Runs ``apb``, ``reset_core``, ``reset_apb``, ``reset_start`` and
``reset_clear`` end with 24 release rounds. Each round resets ``presetn``
alone with a START or a ``STATUS`` read waiting through it, which must be
served without ``pslverr`` in the first ready cycle, and then ``rst_n`` alone
with a core access that ends on the second, third or fourth ``pclk`` edge
after the release, which must be refused, may go either way, or must be
served. Then 48 ``IRQ_ENABLE`` writes follow, with ``irq`` checked against its
bound of six ``clk`` cycles. Each run prints how often four synchronizers
passed a change with and without the extra cycle, and fails unless both
occurred. A netlist has no model, so there the counts are only printed.

On the RTL before the reset unit (``dwc_reset_ctrl``), in which ``presetn`` and
``rst_n`` each had two synchronizers in one domain, these runs failed with
``START in the first ready cycle answered PSLVERR`` and the unit test with
``core start without an accepted START``.

Tile-level test
---------------

``tests/tile/run.sh`` builds ``dwc_tile`` alone at ``RF_DEPTH`` 12, 16, 20 and
24 and runs ``tests/tile/dwc_tile_dw_tb.sv`` at each. The test plays the
tile's place in the chain. It drives wavefronts, tags and the east
neighbour's words, and checks the tile's row-3 words and tokens after every
advance, the empty slots of its own PEs included, and its weight chain
after every shift. It runs a depthwise layer at
each of the eight places in the chain, with and without random gaps, each
followed by a second layer. It also runs a reset in mid-layer followed by a
layer that needs zero entries, a layer of ``W`` = 62, and pointwise layers
through the tag (tile 0) and through ``psum_in_tok``.

APB and crossing unit test
--------------------------

``tests/unit/run_apb_cdc.sh`` lints the register block and the crossing unit
with every warning fatal, with and without ``DWC_SYNC_JITTER``, then
simulates them with the reset unit, the model of the synchronizers and a
model of the core at three seeds. The test covers reset values and
access types, ``IRQ_ENABLE`` reaching the core, refused starts, a START at
the very end of the previous handshake in many phases of the two clocks, the
lag of the status copy (checked against eight ``pclk`` cycles), each reset
alone with the first access after it, and each reset swept through every
phase of a start and a clear. In releases 1.0 and 1.1 it covers two clears
merged while the first is in flight. In releases 1.3 and 2.1 it checks that
every accepted clear reaches the core by the fifth ``clk`` edge after the
edge that ends its write, that two clears back to back both reach the core,
and, for a second clear written two to twelve ``pclk`` cycles after a first
that has reached the core, with a layer ended between the two, that done
pending and the model's ``irq`` are 0 six ``clk`` cycles after the second
write. On the RTL of releases 1.3 and 2.1 before the clear mend this case
must fail (``make irq-clear-before``, in CI). Release 2.1's run has its clock
at 833 ps and the core's idle level connected. It counts the draws of all nine
synchronizers and requires both outcomes of each. After ``rst_n`` alone it
checks the access on the third ``pclk`` edge exactly against the draw of the
``rst_n`` synchronizer of ``pclk``, and after ``presetn`` alone it runs 24
rounds with a START and a ``STATUS`` read waiting through the reset.

Output-bank freeze point
------------------------

``tests/bank_full/run.sh`` runs a testbench of its own on the whole top with
the locked bench's class, and holds ``res_ready`` low from the start of a
pointwise layer while the host offers every beat. The array must then stop
after exactly 681 beats: the 128 entries of the activation ring, the 33
wavefronts before the first result leaves row 31, and the 520 places of the
two output banks and the collector's queue (the Varna-DWC specification,
section Layer end and output banks). With ``res_ready`` then released until
256 words have been accepted and held low again, the returned bank gives
exactly 256 places, so the array must stop at 937 beats. The layers are the
case ``pw_workload``, a random layer of one set of 1,024 pixels and a random
layer of twelve sets of 64 pixels (799 beats, so only the first freeze), and
every result word is checked after each freeze. The test runs at two seeds
on the RTL of the checkout at 941 ps (``make bank-full``) and on that of
releases 1.3 and 2.1, the latter at 833 ps (``make bank-full-releases``).

The locked bench only checks that a layer does not take all its beats while
both banks are full. A sequencer that charges a place from the first
wavefront of a layer therefore passed it, since every result word stays
right: with the warm-up count inverted (``tests/bank_full/warm_mutant.patch``)
the array stops at 649 and 905 beats. ``make bank-full-mutant`` requires that
failure, and the top's sign-off configuration lists the patch as a fault
that the test must catch.

Schedule check
--------------

``model/check_schedule.py`` runs the depthwise schedule on the model at every
accepted depth and over five shapes. It checks the entry of every update, the
write-back bypass, the drain after the last update, the clear before reuse,
the exit slots of every lane, the lag table of the Varna-DWC interface against
its formula and against the measured exits, and the span of the activation
ring for ``W`` from 3 to 63. Run with ``--order 0,1,2`` it fails 18 of its
43 checks, and its ring check must see ``W`` = 63 overflow.

Sign-off
--------

The sign-off command judges each level (``signoff/dwc_tile.toml`` and
``signoff/varna_dwc.toml``) against the specification's locked limits. Its
checks are these.

==========  ===============================================================
group       checks
==========  ===============================================================
function    ``bench``, ``coverage``, ``mutants``, ``gatesim``
logic       ``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``frozen``
layout      ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``power``, ``ir``
decks       ``drc``, ``lvs``
timing      ``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``
project     ``lock``, ``design``, ``rebuilt``, ``levels``, ``goals``, ``faults``, ``record``
==========  ===============================================================

CI (``make ci``) runs the lock, design, bench and mutant checks of the top,
the schedule check, the unit test, the tile-level test, the freeze-point
test, the tile's flow through placement with its equivalence and floorplan
checks, the early sign-off run of both levels, and the full-die spacing
check on the routed levels of every release. The full sign-off of both
levels runs outside CI.

The project's own checks cover what the sign-off command does not measure.
They are run by ``make signoff`` after the sign-off command, and a check that
cannot run fails.

- ``scripts/flat_timing.tcl`` times the top with the routed tile netlist and
  parasitics in every instance, at SS and FF, which checks the split of the
  partial-sum hop and the other paths across the tile boundary.
- ``scripts/rf_report.py`` reports, on the routed tile, the worst slack
  through every register-file port and the placed box of the file's cells
  against a third of the tile.
- ``scripts/scan_sim.py`` simulates a shift through every chain of the final
  netlist at 10 ns.
- ``scripts/reset_x_sim.sh`` runs a short four-state simulation in which no
  control output may be unknown after both resets.
- ``scripts/check_targets.py`` holds each routed level to the targets that the
  command does not measure (SLVT share, utilization and the channels between
  tiles).
- ``scripts/clock_slew.py`` reads the slew at every pin of each clock tree
  (ports, buffers, clock gates, register, SRAM and tile clock pins) at SS, TT
  and FF in both modes, against the limit that the constraints set.
- ``scripts/clock_tree.py`` holds the trees to the bounds of the Varna-DWC
  specification, section Clock-tree bounds, at SS and FF: the skew over all
  registers of each level, the tile's insertion delay and the skew between
  neighbouring tiles' clock pins.

- ``scripts/drc_spacing.py`` measures the spacing rules of M2 to M7
  (M2.S.1 to M7.S.2 of the kit's deck) on the whole die of each level, flat
  across the tiles, and the end-to-end rules at every edge across the
  routing direction, however short. The drc check reads a large die in
  windows and passed three M4.S.2 gaps of 32 nm in release 2.0 (the run
  record Spacing at the tile's pins). Its bad inputs
  (``tests/drc_spacing/run_bad_input.py``, in CI) hold an M4 wire that ends
  32 nm from a wire of a placed block, an M4 pad 28 nm from a wire end, an
  M5 end 32 nm from another, an M2 side gap of 16 nm and a layout without
  M3, and each must fail.

The floorplan check (``scripts/check_floorplan.py``) runs after placement of
each level and holds the placed die to the frozen outline of its setup.

Results
-------

These are the figures of run clean-2 of the runs table, in which
``make signoff`` built both levels from a clean checkout and the sign-off
command gave SIGNOFF PASS for both, and again at the release bars. The tile's function
checks run the top bench with the tile in place in the top.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - check
     - result
     - run
   * - bench, eleven runs
     - all pass
     - top sign-off
   * - ``pw_macs_per_cycle``
     - 128.0 (goal at least 128)
     - bench ``workload``
   * - ``dw_cycles_per_output``
     - 8.9288 (goal at most 9)
     - bench ``workload``
   * - mutants, top
     - 30 of 30 caught (one more proved equivalent), 20 of 20 in control
     - top sign-off
   * - coverage, top
     - 99.7% of 612 lines, 99.6% of 285 branches (``rtl/top/dwc_seq.sv``
       lines 457 and 458 not reached)
     - top sign-off
   * - gate-level simulation, top
     - all eleven runs on the synthesized and the final netlist, from three
       random starts and from all ones
     - top sign-off
   * - power and IR drop, top
     - 80.6 mW with the SRAMs at the specification's figures (the
       estimate), 113.1 mW in the sign-off figure, which also adds the
       stand-in models' own power; 1.13% drop
     - top sign-off
   * - own scripts
     - flat timing, register-file report, scan shift, four-state reset,
       level targets, clock slew and clock-tree bounds all pass, with their
       figures in the run record Closure from a clean checkout
     - ``make signoff`` steps
   * - mutants, tile
     - 29 of 30 caught, 18 of 20 in control
     - tile sign-off
   * - coverage, tile
     - 100% of 114 lines and of 39 branches
     - tile sign-off
   * - gate-level simulation, tile
     - ``workload`` and ``reset_tokens`` pass on the synthesized and the
       final netlist from three random starts and from all ones
     - tile sign-off
   * - power and IR drop, tile
     - pass, figures in the Varna-DWC integration notes, section Supplies and
       power
     - tile sign-off
   * - tile-level test
     - pass at ``RF_DEPTH`` 12, 16, 20 and 24
     - ``tests/tile/run.sh``
   * - unit test
     - about 800,000 checks at each of three seeds, none failed
     - ``tests/unit/run_apb_cdc.sh``
   * - schedule check
     - 43 of 43 pass
     - ``model/check_schedule.py``

The tile's power and IR drop rest on the kit's cell models only. Figures of
the top that involve the SRAMs are estimates, since the SRAMs' Liberty files
are typical only.

Weaknesses
----------

Mutants that survive:

- The sign-off mutants pass the locked bench where a sequencer stops the
  array early under a refused result port, since every result word stays
  right. The freeze-point test catches the inverted warm-up count (above),
  but it checks the freeze point exactly only for pointwise layers from an
  empty engine and after one bank returns. The depthwise freeze, later bank
  swaps and the weight ring's fill have no exact check.

- Survivor 18 of the top inverts ``meta_q`` of ``u_cdc.u_status_req_sync``.
  Without the synchronizers' simulation model no run at 941 ps catches it,
  and none can within the interface. The clk side answers each request within
  about three core cycles and acknowledges with the inverted level, so the
  ``pclk`` side completes on two of every three ``pclk`` edges and renews the
  copy from a snapshot at most two ``pclk`` cycles old. The copy is then
  fresher than with the intact handshake (in run ``apb``, 1,347 renewals
  against 702 and a worst lag of 27 ns against 56 ns), and the interface
  bounds only the lag. Run ``apb``'s section with a 200 ns core clock catches
  it, since the ``pclk`` side then completes before the snapshot is taken.
  With ``DWC_SYNC_JITTER`` one extra synchronizer cycle stops the inverted
  handshake for good, the copy stays at busy, and every run fails at 941 ps.
- Survivor 101 of the top held ``u_apb_regs.start_req`` at 1 in the logic of
  ``start_width``, so the command register followed ``DW_SHAPE`` at all times.
  At 941 ps the core takes the command long before the next APB write, so the
  bench could not see it. Run ``apb`` now starts one depthwise layer with a
  200 ns core clock and rewrites ``DW_SHAPE`` at once. The mutant, planted by
  hand, then fails that run (the layer stalls on a wrong width).
- Survivor 3 of the tile holds ``scan_en`` at 1 at the SE pin of a row clock
  gate, which has no effect in functional mode.
- Survivors 103 and 106 of the tile remove the synchronous reset of
  ``swap_q`` and ``last_q`` in ``u_ctrl``. Run ``reset_tokens`` resets the core
  with a swap or last token in the array and sees no difference. A last bit
  counts only beside a valid bit of lane 0, when the collector closes a
  pointwise layer. Both shift down the rows at the same edges, so a stale
  last bit always travels beside a valid bit that the reset cleared. The
  array's clock gates are also open in reset, so the last chain shifts in the
  cleared ``tag_delay_q`` and is empty after 33 edges, within the 42 cycles of
  the shortest reset. A stale swap bit only loads a row's shadow weights into
  its active weights. It runs ahead of the first swap of the next pointwise
  layer, whose set 0 is in every shadow before the first wavefront, and a
  row's products before that swap belong to no pixel. Depthwise PEs take
  their taps whatever the swap, and the top does not use the swap bit that
  leaves ``u_tile7``. Survivors 17 and 109 (the resets of ``array_enable``
  and ``tag_delay_q``) are caught by run ``reset_tokens``.

Other gaps:

- int8 operands cannot reach the 32-bit wrap. The largest sum is 524,288 in
  pointwise mode and 147,456 in depthwise mode, so no test exercises the
  wrap of the accumulators.
- With Verilator, clocks or resets driven from class code through a virtual
  interface are not treated as clock or reset events of the design. The bench
  therefore makes both clocks in its module and copies every input from the
  interface to the pins in a module process. A new driver must keep to that,
  or the reset tests pass without testing the resets.
- The synchronizers' simulation model adds at most one cycle, with even
  odds, and exists only in RTL simulation.
- The top bench runs at one depth only. The other accepted depths rest on the
  tile-level test and the schedule check.
- The locked top bench has no clear written after an earlier clear has
  acted with a layer ended between the two; it writes two clears back to
  back only after the layers have ended, where a dropped clear does not show
  at the ports. The case rests on the unit test, which runs the register
  block and the crossing with a model of the core, and on the equivalence of
  each netlist with its RTL. Releases 1.0 to 1.2 and 2.0 keep the dropped
  clear.
- The sign-off command's deck runs on a drawn share of the windows of the
  die (156 of the top's 780 and 36 of the tile's 40). A second draw
  (``--seed 7``) on the layouts of run clean-1 found one V4 spacing
  violation in the top, where its router had dropped a via into
  ``wgt_in_data[23]`` of ``u_tile0`` beside the tile's own via. The tile's
  abstract now closes the layer above such pins, and the top of run clean-2
  passes the deck at both draws. Windows outside the two draws were not
  checked.
- OpenROAD's design-rule checker, run on the whole routed top with its
  default grid, reports shorts between the wire on ``psum_in_data[58]`` of
  each tile and the obstruction strip that the tile's abstract draws over
  its east pins. The sign-off routing check does not report them. The strip
  is an artefact of the abstract, and the merged GDS passes the deck, but
  the abstract still covers those pins with obstruction.
- Flat hold at FF has 7.2 ps in hand (``act_data[13]``), hold at the top's
  ports 10.3 ps and the tile's hold 10.6 ps (run clean-2).

Release 1.1 start queue
-----------------------

Release 1.1 adds the start queue of the Varna-DWC interface, section Start
queue (release 1.1). Its bench and unit test are release 1.0's with the patch
``eco/start_queue_bench.patch``, which is applied to a copy of the sources after
the RTL patch of the same folder. The runs of release 1.1 are the ``plusargs``
of ``eco/varna_dwc_eco1.json``, which names that copy. Every run reads ``ID`` as
0x56440002 and checks ``STATUS[2]`` at 0 after every layer and in every idle
check.

The earlier runs change where the queue changes the outcome or where a queued
start fits their subject:

- ``apb`` queues the second START of its sweep 0 to 14 ``pclk`` cycles after the
  first, refuses a third, and refuses a start with a bad shape while busy. A
  START while a layer waits for its beats is queued, and a further START and
  writes to ``MODE``, ``PW_SHAPE`` and ``DW_SHAPE`` are then refused and leave
  the registers unchanged.
- ``reset_core`` resets ``rst_n`` with a start queued in a pointwise and a
  depthwise layer under stalls, and at eight points from 0 to about 140 ns
  after the last word of the running layer, before and after the queue sends
  its start. The first-access test after ``rst_n`` starts with a start queued.
- ``reset_apb`` resets ``presetn`` with a start queued in mid-traffic, once with
  ``STATUS`` and once with START as the first access in the first ready cycle.
  The START queues a new start behind the running layer. The test of both resets
  with the next access waiting at the release starts with a start queued. The
  run also asserts ``presetn`` at 30 points from 40 ns before to 125 ns after
  the last word of a layer with a start queued behind it, and follows the
  outcome that the first ``STATUS`` read after the release shows. A queued layer
  that runs must deliver every word right and be counted, a lost one must
  deliver no word and leave the count, and the start must be lost when
  ``presetn`` comes before the last word and run when it comes more than nine
  ``pclk`` and five ``clk`` periods after it.
- The release rounds of ``apb`` and every reset run queue a start behind the
  layer of each round with ``STATUS`` waiting, which is every second round.
  Every fourth round runs both layers, and in the other rounds with a queued
  start ``rst_n`` cuts the running layer and drops that start.

After every reset with a start queued the runs check that ``STATUS`` reads 0
(``presetn`` alone: ``STATUS[2]`` at 0 in the first ready cycle), that no layer
runs from the lost start, and that the next layer is right in every word.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - content
   * - ``+test=queue +seed=11``
     - Refusals while a start waits behind a layer that waits for its beats.
       Pointwise, depthwise and mixed chains of four, four and seven layers,
       each queued while the one before runs, with every word checked,
       ``STATUS[0]`` at 1 in every read between the layers, and ``irq`` at the
       first layer's end. A chain of six layers under input gaps and result
       stalls. Twelve rounds of
       START writes back to back across the end of a layer with a start queued.
       Prints ``FIGURE layer_gap_cycles``.
       Then 31 pairs of a layer of three sets of 64 pixels and a short layer
       queued behind it, with the interrupt clear written 0 to 30 ``pclk``
       cycles after the first layer's ``irq``. After the second layer
       ``STATUS[31:16]`` must count both, done pending and ``irq`` must agree
       and follow the order of the clear and that layer's end wherever the end
       lies more than one cycle before or seven cycles after the write, and
       the ``WORD_COUNT`` read before the clear must show a count that one of
       the two layers held within 80 ns of the read.

The core's idle time between two queued layers is counted from the fall of
busy to its rise, as the Varna-DWC specification defines it, and the bench
cannot see busy. It takes the gap on the result port from the last word of a
layer to the first word of the queued one and subtracts the queued layer's
latency from busy to its first word. That latency is measured on a layer of
the same shape that the host starts from idle, with its streams taken as far
as the rings allow and ``res_ready`` high, as in the chains. Busy rises on the
fourth or fifth ``clk`` edge after the ``pclk`` edge that ends the START write,
and the bench assumes the fifth. The latency is therefore never overstated,
and the idle time never understated. Each of the six shapes is measured twice
after different layers, and the shorter latency is used. The run prints the
largest idle time of its 12 queued transitions and fails above 100 cycles.

We checked the method once on a copy of the bench that also read the
sequencer's busy inside the design, which the sign-off bench may not do. At
seeds 3, 8 and 11 every measured idle time equalled the true one or exceeded it
by one cycle.

In the rounds across the end of a layer, each START that ends before the
layer's last word must be refused, and the first one accepted must end within
140 ns of that word and queue a third layer. Which write meets the cycle that
sends the queued start cannot be seen at the ports. The run therefore holds
every accepted start to exactly one layer and every refused one to none.

The unit test follows release 1.1 too. A START at the end of the previous
start handshake is queued and a second one refused, a START in flight is
queued with its own snapshot, and a START waiting behind the layer that runs
on through ``presetn`` is queued. Its queue case runs 24 layers behind a
queued start with the refusals above and ``STATUS[0]`` at 1 in every read, and
measures the idle time on the core model's busy. It also writes START back to
back across the send and requires the write whose access phase meets the
queue's ``start_req`` to answer ``pslverr``. Then it resets ``rst_n``,
``presetn`` and both at 17 points from the queuing to the end of the queued
layer, with the first access after each reset checked.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

These figures come from the patched copy. The sign-off command ran only its
design and bench checks, on a scratch configuration that includes the locked
limits and names a copy of the ECO's design file pointing at that copy. The
ECO's own sign-off configuration was not run.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - check
     - result
     - run
   * - design, bench (twelve runs)
     - all pass, 10.1 s of RTL simulation
     - sign-off ``--only design,bench``
   * - ``layer_gap_cycles``
     - 95 (at most 100)
     - bench ``queue``
   * - ``layer_gap_cycles`` at seeds 1 to 10, 12 and 13
     - 85 to 97, every run passes
     - bench ``queue``, other seeds
   * - unit test
     - about 916,000 checks at each of three seeds, none failed, worst idle
       time 93 to 95 cycles, 12 to 15 START writes in a send cycle
     - ``tests/unit/run_apb_cdc.sh``

Coverage, mutants, the gate-level runs, the tile-level test and the schedule
check were not run for release 1.1. We planted eight changes in the queue
logic by hand and ran every run and the unit test on each. Six fail the bench
(a second queued start accepted, shape writes not held, ``STATUS[2]`` at 0,
``STATUS[0]`` without the queue, a send while a start is in flight, and a START
taken in the send cycle). The unit test catches five of them, and its lint
step the sixth, whose hold signal is then unused. The other two change only
the clear of the queue flop, and these runs did not catch them. The first keeps
the flop through ``rst_n`` and is now caught by the ``reset_core`` run. The
second leaves the clear on the APB side's view of the core in reset alone, and
is proved to give the same ports as the design. Queue clear at reset below
gives both.

The idle time rests on the queued layer having the latency of its host-started
twin. The runs vary the layer before each reference, but not the output bank
that the layer starts in, and a measure above 100 cycles could be one cycle
above the true idle time.

Queue clear at reset
~~~~~~~~~~~~~~~~~~~~

The queue flop is cleared by the APB block's own reset and while the APB side
sees the core in reset. Each of the two changes drops one of these terms, and
the patches that make them are kept in ``eco/queue_proof`` with two of the six
changes that the bench catches.

The flop kept through ``rst_n`` can be seen at the ports. When ``rst_n`` falls
with a start queued, the changed flop keeps the start until the status copy
shows the engine idle, one or two ``pclk`` cycles later, and only then sends it
into the start handshake that the reset holds cleared. Over those cycles a write
to ``MODE``, ``PW_SHAPE`` or ``DW_SHAPE`` answers ``pslverr`` and is dropped.
The Varna-DWC specification, section Start queue (release 1.1), clears the queue
while the APB side sees the core in reset. The Varna-DWC interface, section
Resets, starts that view at the fall of ``rst_n`` and has a reset of ``rst_n``
alone serve every access other than a core access. The ``reset_core`` run
therefore has three more rounds:

- a layer runs with a start queued behind it
- ``rst_n`` falls 0.5 to 4.5 ns into the setup phase of a write to ``MODE``,
  ``PW_SHAPE`` or ``DW_SHAPE`` (one register a round), so that the access phase
  is the first ``pclk`` cycle of the reset
- the write must answer without ``pslverr``, and after the reset the register
  must read the written value, ``STATUS`` must read 0 and no layer may run

The flop cleared only on the APB side's view of the core in reset cannot be
told from the design. That view is the inverse of the AND of the two ``pclk``
copies of the resets, so it is asserted whenever the APB block's own reset is,
and the two clear conditions are one function. We proved this with SBY and
``abc pdr`` on a miter of two copies of the APB block, the clock crossing and
the reset control, one of them with the change. The miter leaves every input
free, both clocks and both resets included, so edges of the two clocks come in
any order. Both copies start from one power-up state in which every flop is
free but equal in the two copies, so no reset is assumed either. Every output
of the block is compared at every step (``prdata``, ``pready``, ``pslverr``,
the core's two resets, the command, the start, the interrupt clear and the
interrupt enable). The rest of the top sees the block only through these
outputs, so equal outputs give equal ports. The synchronizers are the plain
two-flop stages, without the simulation's metastability model, and are the
same in both copies.

The same miter must fail on a change that the bench catches, and it fails on
``STATUS[2]`` at 0 and on a send while a start is in flight. With these two
patches the bench fails its ``apb``, ``queue`` and ``reset_core`` runs and some
of the other reset runs. The miter also fails on the flop kept through
``rst_n``. That counterexample starts from a power-up state with a start queued
while the APB side sees the core in reset, and shows ``prdata`` of ``STATUS``
differing outside an access, so the test above is the case that a host can see.
``make eco1-queue-proof`` runs all four and fails unless each ends as listed.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - check
     - result
     - run
   * - miter, flop cleared only on the core-in-reset view
     - proved (PASS), 13 s
     - ``make eco1-queue-proof``
   * - miter, flop kept through ``rst_n``
     - counterexample (FAIL), 2 s
     - ``make eco1-queue-proof``
   * - miter, ``STATUS[2]`` at 0, and a send while a start is in flight
     - counterexample (FAIL), 2 s each
     - ``make eco1-queue-proof``
   * - bench, design
     - all twelve runs pass, ``layer_gap_cycles`` 95
     - sign-off ``--only design,bench``
   * - bench, flop kept through ``rst_n``
     - ``reset_core`` fails, all three writes answer ``pslverr``, the other
       eleven runs pass
     - sign-off ``--only bench``
   * - ``reset_core`` at seeds 21 to 23
     - design and the core-in-reset change pass, the flop kept through
       ``rst_n`` fails
     - bench built by hand in Verilator
   * - unit test, design
     - 915,422 to 916,828 checks at seeds 1 to 3, none failed
     - ``tests/unit/run_apb_cdc.sh``

The unit test was not extended, and neither change was run in it again. The
proof covers the APB block, the clock crossing and the reset control at RTL,
and not the routed netlist.

Release 1.2 spare cells
-----------------------

Release 1.2 changes no RTL and no test. Its layouts add spare groups whose
outputs drive nothing, so the bench, coverage, mutants, equivalence and the
gate-level runs of the sign-off command run on them as on release 1.1, with
the spares in the routed netlists. The frozen check holds everything but the
spares to the release 1.0 tile and the release 1.1 top.

The spare report (``scripts/spare_report.py``) reads each level's routed DEF
and the group file of the flow library. It fails on a group short of a kind
or with one too many, on a spare input off its own group's tie net of the
right value, on a spare output with a load, on a spare flop whose clock net
is not a leaf of ``clk`` (or ``pclk`` at the top), and on a standard cell
beyond the reach of every group. ``tests/spares/run_bad_inputs.py`` makes ten
bad cases of a level (a missing, an extra and a misnamed spare, a loaded
output, an input on another group's tie, a tie from another group, a flop
clocked from a data net or from a clock not allowed, one group moved away and
all groups moved away) and requires the report to fail on each with its own
message and to pass on the level itself, twelve runs in all. ``make signoff`` runs both on both release 1.2 levels,
beside the project's other checks.

No change was made with the spares, so the kinds of a group, the clocks of
its flops and the reach were checked on paper and on the layouts (the
Varna-DWC design review, DR-20 to DR-25) but not by a metal-only change
that was routed, extracted and simulated.

Release 1.3 cancel
------------------

Release 1.3 adds the cancel of a queued start of the Varna-DWC interface,
section Cancel of a queued start (release 1.3). Its bench and unit test are
release 1.1's with the patch ``eco/cancel_bench.patch``, which is applied after
``eco/cancel_rtl.patch`` to the copy of the sources that ``make eco3-src``
builds. The runs of release 1.3 are the ``plusargs`` of
``eco/varna_dwc_eco3.json``, the twelve runs of release 1.1. The sign-off
command allows twelve runs, so the ``queue`` run goes on with the cancel
cases (``test_cancel``, which ``+test=cancel`` also runs alone) once its own
are done. Every run reads ``ID`` as 0x56440003.

The bench's reference package gives the outcome of a START write from the
written bits and the state that the APB side sees in the access phase (core in
reset, busy, queued, shape in range). The cancel cases and the changed lines of
the ``apb`` run take their expected ``pslverr`` from it. In the ``apb`` run the
writes to START while idle are now 0, the reserved bits alone, a cancel, a
cancel with the reserved bits, both bits and all ones, and the last four must
answer ``pslverr`` with no layer started. The first START of the odd rounds of
its busy sweep writes 0xFFFFFFFD instead of all ones, since all ones now sets
both bits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - content
   * - ``+test=queue +seed=11``, after the cases of release 1.1
     - ``ID``. Cancel, both bits and all ones while idle, with a start in
       flight and while a layer runs with nothing queued, each refused with
       nothing started or queued. Both bits, all ones, 0 and the reserved bits
       with a start queued, after which the start is still queued and the
       shape registers refuse writes. A cancel in mid-layer, with ``STATUS[2]``
       at 0 and ``STATUS[0]`` at 1 in the next access, shape writes accepted,
       and a second cancel refused. A cancel of a start queued behind a start
       in flight. A cancel with the queued layer's streams sent ahead, after
       which that layer delivers no word and is not counted until the host
       starts it from idle with the same streams. A START at once after a
       cancel, with the cancelled shape and with a new shape written between
       the two, which is queued and runs. A cancel, a cancel with the reserved
       bits and both bits with ``rst_n`` falling 0.5 to 4.5 ns into the setup
       phase, and three writes deep in a 200 ns reset, all refused. Six
       cancels and both-bit writes from the first access after ``rst_n``
       alone and after both resets, a cancel waiting through ``presetn`` alone
       and served in the first ready cycle, all refused with the queued start
       lost and the running layer right. Then 46 rounds of one cancel against
       the send of the queued start.

In each round against the send, a layer of one set of 64 to 96 pixels runs
with a start queued behind it and the queued layer's streams sent. One cancel
ends 40 words before the last word or at the second to thirteenth ``pclk``
edge after it, twice over that window and four more times over the fifth to
ninth edges, where the send falls. We check in every round:

- ``STATUS[2]`` at 0 in the access after the cancel, whatever it answered
- a refused cancel leaves the queued layer running, right in every word and
  counted
- an accepted cancel leaves it out of every word and of ``STATUS[31:16]``,
  ``WORD_COUNT`` keeps the running layer's count, and the layer then runs
  right from a host START
- a cancel that ends before the last word is accepted, and one that ends more
  than nine ``pclk`` and five ``clk`` periods after it is refused
- both outcomes occur over the rounds

Which cancel meets the cycle that sends the queued start cannot be seen at the
ports, so the bench holds every outcome to one of the two allowed. The unit
test sees ``start_req`` and checks that cycle itself.

The unit test reads ``ID`` as 0x56440003 and refuses a cancel and both bits
while idle with no start at the core. It cancels a start queued in mid-layer
after a refused write of both bits and a write of 0, with ``STATUS[2]`` at 0 in
the next access and no core start from it, and a start queued behind a start
in flight. Then 30 rounds write one cancel 0 to 9 ``pclk``
cycles after the core's busy falls. A cancel whose access phase meets
``start_req`` must answer ``pslverr``, a refused one must give exactly one core
start and an accepted one none, and both outcomes and at least one such meeting
must occur.

Mutants
~~~~~~~

We wrote ten changes of the cancel logic in ``dwc_apb_regs``, one patch each in
``eco/cancel_mutants``, applied on top of the release 1.3 sources. The bench ran
through the sign-off command's bench check on a scratch configuration that
includes the locked limits and names a copy of the ECO's design file pointing
at the changed copy. The unit test ran on each at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - bench runs that fail
     - unit test
   * - cancel accepted while busy with nothing queued
     - ``queue``
     - fails (rounds against the send)
   * - send loses to a cancel in the send cycle
     - ``queue``
     - fails (cancel in the send cycle)
   * - queue cleared by a refused cancel
     - ``queue``
     - fails (cancel in mid-layer)
   * - ``START[1]`` sampled from ``pwdata[0]``
     - all twelve
     - fails (cancel while idle)
   * - ``ID`` left at 0x56440002
     - ``apb``, ``reset_core``, ``reset_apb``, ``queue``
     - fails (``ID``)
   * - accepted cancel leaves the queue
     - ``queue``
     - lint fails, not simulated
   * - any START write without ``START[0]`` clears the queue
     - ``queue``
     - fails (cancel in mid-layer)
   * - cancel refused unless the status copy shows busy
     - ``queue``
     - fails (cancel behind a start in flight)
   * - ``STATUS[2]`` held at 1 after a cancel until the engine is idle
     - ``queue``
     - fails (cancel in mid-layer)
   * - cancel left out of the refusal while the core is in reset
     - none
     - passes

The last change alters only the answer to a cancel whose access phase spans
the fall of ``rst_n``. The queue is cleared at the first ``pclk`` edge that
sees the core in reset, so a cancel whose access phase begins later finds
nothing queued and is refused by the cancel's own term. The interface lets an
access phase that spans the fall answer either way, so no test can tell this
change from the design. Cancel at the fall of rst_n below proves that the two
differ nowhere else. ``make eco3-cancel-mutants`` (in CI) reruns every patch
and the unchanged sources and fails unless each ends as listed, this change
with a passing bench.

Cancel at the fall of rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We proved that the change that leaves the cancel out of the refusal while the
core is in reset differs from the design only in ``pslverr`` of that one
access. The miter is the one of the queue proof, built from the release 1.3
sources: two copies of the APB block, the clock crossing and the reset
control, one of them with the change. Every input is free, both clocks and
both resets included, and both copies start from one free power-up state that
is equal in the two. The reset control is part of the scope because the window
is defined on ``rst_n`` at the port and not on the APB side's view of it. SBY
with ``abc pdr`` proves three assertions in every step:

- every flop of the two copies is equal (all 56 registers of the three units)
- every output other than ``pslverr`` is equal (``prdata``, ``pready``, the
  core's two resets, the command, the start, the interrupt clear and the
  interrupt enable)
- ``pslverr`` is equal outside the window

A step lies in the window when the APB block holds a write to ``START`` with
bit 1 set in its access-phase flops (``access_q``, ``write_q``, ``word_q`` and
``bit1_q``) and ``rst_n`` has fallen since the ``pclk`` edge that began that
access phase. Fallen means that this edge sampled ``rst_n`` high and that
``rst_n`` has been low in some step since, so a pulse that ends before the
next edge counts too. This is a cancel, or a write of both bits, whose access
phase spans the fall of ``rst_n``. Power-up up to the second ``pclk`` edge
also counts, because a free start state can lie just after a fall that the
trace does not show. The ``pclk`` synchronizer of ``rst_n`` can start at 0
with ``rst_n`` high and a start queued, as after a short pulse of ``rst_n``.
It can also start with its first stage at 0 and its second at 1, which no
reset reaches, and its output then falls at the first ``pclk`` edge while a
start is queued.

The state never differs, because the changed block accepts the cancel and
empties the queue at the edge that ends the access phase, and the design
empties it at the same edge since it sees the core in reset. A host can
therefore see only the answer of that one access, which the Varna-DWC
interface, section Resets, leaves free.

Each run compares the release 1.3 APB block with a changed copy and must end
as listed. The second and third runs take one part of the window away, and
the last two use changes whose difference lies outside it.

.. list-table::
   :header-rows: 1
   :widths: 28 22 36 14

   * - change
     - window
     - result
     - time
   * - cancel left out of the refusal while the core is in reset
     - as above
     - proved (PASS)
     - 5 to 9 s
   * - the same
     - without the fall of ``rst_n``
     - counterexample (FAIL). ``rst_n`` falls in the step of the ``pclk``
       edge that begins a cancel's access phase, with a start queued behind
       a busy engine, and only the design answers ``pslverr``
     - 3 to 5 s
   * - the same
     - without power-up
     - counterexample (FAIL) before the first edge, from a start state with
       the ``pclk`` synchronizer of ``rst_n`` at 0, ``rst_n`` high and a
       start queued
     - 1 to 2 s
   * - every write to ``START`` left out of the refusal while the core is in
       reset (``eco/cancel_proof/start_ignores_core_reset.patch``)
     - as above
     - counterexample (FAIL), a write of 0 to ``START`` during ``rst_n``
     - 1 s
   * - cancel accepted while busy with nothing queued
     - as above
     - counterexample (FAIL), with both resets high
     - 5 to 6 s

``make eco3-cancel-proof`` runs all five and fails unless each ends as
listed. The times are the range over three runs of that target. The
synchronizers are the plain two-flop stages, without the simulation's
metastability model. The core is left out, and its busy, done pending and
counts are free inputs, which covers whatever it can do. The proof covers the
RTL and not the routed netlist, and it says nothing about which answer the
design gives in the window.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The sign-off command ran whole on the release 1.3 top (run eco3-1), so its
coverage, mutant and gate-level checks ran on release 1.3 too. Its own
mutants fall anywhere in the design, and the cancel's mutants above are the
ones aimed at the change.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - check
     - result
     - run
   * - bench, twelve runs
     - all pass, 8.4 s of RTL simulation, ``layer_gap_cycles`` 95
     - sign-off of ``varna_dwc_eco3``, run eco3-1
   * - coverage
     - 99.7% of 620 lines, 99.7% of 289 branches (``rtl/top/dwc_seq.sv``
       lines 457 and 458 not reached, as in release 1.0)
     - run eco3-1
   * - mutants, whole top
     - 30 of 30 caught (one more proved equivalent), 20 of 20 in control
     - run eco3-1
   * - gate-level simulation
     - all twelve runs on the synthesized and the final netlist, from three
       random starts and from all ones
     - run eco3-1
   * - equivalence of the routed top with the synthesis of the patched RTL
     - proved, every output and all 5,305 registers
     - run eco3-1
   * - cancel mutants
     - the design passes, nine changes fail (``queue``, and every run for
       ``START[1]`` taken from ``pwdata[0]``), the tenth passes as allowed
     - ``make eco3-cancel-mutants`` in CI at commit 29d963f
   * - unit test
     - 933,826 to 936,577 checks at seeds 1 to 3, none failed
     - ``make ci`` at commit 29d963f
   * - scan shift, four-state reset, flat timing, clock slew and tree
     - all pass on the release 1.3 top, with chains of the release 1.2
       lengths
     - ``make signoff`` steps eco3-*

The tile-level test and the schedule check do not change with release 1.3
and were not run for it.

With the clear mend in metal (run clear-1) the sign-off of ``varna_dwc_eco3``
ran whole again: all twelve bench runs pass, coverage 616 of 618 lines and
288 of 289 branches (the same two lines of ``dwc_seq.sv``), 30 of 30 mutants
caught, and the routed top is proved equal to the synthesis of the mended
RTL in all 166 outputs and all 5,303 of its registers. The routed top keeps
the two acknowledgement flops, which feed no compared point. The sign-off of
release 2.1's mended top gave the same counts (624 of 626 lines, 30 of 30
mutants, 5,306 registers). The unit test passes at three seeds on both
releases and fails before the mend (``make irq-clear-before``).

1.2 GHz grade queued send
-------------------------

The grade's RTL is release 1.3's with ``grade/queue_send_rtl.patch``, which
sends a queued start on a synchronized idle level of the core (the Varna-DWC
specification, section Queued send of the 1.2 GHz grade (release 2.0)).
``make grade-src`` builds the copy of the sources with the release 1.3 bench
unchanged. The runs are the twelve ``plusargs`` of release 1.3, each with
``+period_ns=0.833`` added, in ``grade/varna_dwc_1200.json``. The bench reads
``period_ns`` for ``clk`` and keeps ``pclk`` at 10 ns, and its limit of 100
idle cycles is the grade's.

Bench
~~~~~

The sign-off command ran only its design and bench checks, on scratch
configurations that include the grade's locked limits and the common
configuration and name a copy of the grade's design file that points at the
copy of the sources under test. The grade's own sign-off configuration then
ran the same bench in run grade-1 (all twelve runs pass, ``layer_gap_cycles``
50), and ``make ci`` runs it on every landing. The release 1.3 column runs the release 1.3 sources under the same twelve
runs, which is the case that the grade's change answers.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - check
     - release 1.3 RTL at 833 ps
     - grade RTL at 833 ps
     - runs
   * - design, bench (twelve runs)
     - ``queue`` fails, the other eleven pass
     - all pass
     - runs grade-bench-1.3 and grade-bench-1
   * - ``layer_gap_cycles``, ``queue`` at seed 11
     - 102
     - 50
     - the same
   * - idle time of the 12 queued transitions at seed 11
     - 57 to 102
     - 33 to 50
     - the same
   * - ``layer_gap_cycles``, ``queue`` at seeds 1 to 10, 12 and 13
     - 94 to 111, nine of twelve above 100
     - 46 to 54, all pass
     - runs grade-seeds-1.3 and grade-seeds-1
   * - the 46 cancels against the send, seed 11
     - 19 accepted, 27 refused
     - 6 accepted, up to 24.4 ns after the last word, and 40 refused, from
       36.7 ns
     - runs grade-bench-1.3 and grade-bench-1

The bound of the specification is 54 cycles at 833 ps. Seed 10 measured 54,
which the bound allows, since the bench's measure never understates the idle
time and can exceed it by one cycle. The figure therefore shows no margin
below the bound, while it lies 46 cycles below the limit.

Because the send comes earlier, the rounds of START writes across the end of a
layer see fewer writes refused after the last word (16 against 30 at seed 11),
and the clear against a queued layer's end still meets both orders (19 kept
and 12 cleared).

Proof
~~~~~

We proved with SBY and ``abc pdr`` that a queued send never reaches a core
that is busy with the layer sent before it, and never comes before the core
has taken that layer's start. The scope is the grade's APB block, clock
crossing and reset control at RTL (``grade/send_proof/send_check.sv``) and a
model of the sequencer's busy flop, which rises on ``core_start`` only while
low, as in the sequencer, and falls on a free input, so a layer may take any
number of cycles. The APB inputs, both clocks and both resets are free, and
every flop starts free.

Two models replace RTL units in the proof only. In ``dwc_sync2`` a change may
pass the first stage one edge late, chosen freely at every edge, which is the
simulation's metastability model with a free choice. In ``dwc_reset_sync`` a
release may take one edge more in the same way. The proof assumes one rule
about the resets: the proof starts with both resets low, and each reset, once
low, stays low over three ``clk`` edges and then two ``pclk`` edges. The
minimum length of the Varna-DWC interface, section Resets (40 ns, which is 42
``clk`` and four ``pclk`` cycles), holds every reset far longer.

Seven assertions are proved in every step:

- in a cycle in which the queue sends with the ``pclk`` handshake end out of
  reset, ``start_seen_q`` equals the start toggle (the core has taken the
  start before)
- in the same cycle the model's busy and ``core_start`` are both low
- ``start_send`` and an accepted cancel never meet (the send wins)
- after reset, ``core_start`` and the model's busy are never high together,
  so no start, written by the host or sent by the queue, reaches a busy core
- at a queued send both stages of the start synchronizer equal the toggle
- while both handshake ends are out of reset and no start is in flight, the
  starts sent equal the layers begun, and they never differ by more than one

The last four came from the review of the change (design review DR-34). That
a queued start is sent at all, once the layer ends, is argued and not proved:
the queue flop clears only on a send, an accepted cancel or a reset, and both
terms of the send condition come true once the layer ends, since the status
copy is renewed all the time.

The task ``reach`` covers a queued send after the model's busy has been high
after a reset, so the assumptions do not rule that case out. The task ``ratio``
adds that every ``pclk`` period spans at least three ``clk`` edges, which the
real ratio of 12 exceeds, to show that a variant does not fail only because
``pclk`` outruns ``clk``. The task ``late`` lets the four synchronizers into
``clk`` pass a change up to two edges late, which the crossings' bound of one
``clk`` period allows (DR-35). The variants are patches of
``grade/queue_send_mutants``. ``make grade-send-proof`` runs all twelve and
fails unless each ends as listed.

.. list-table::
   :header-rows: 1
   :widths: 40 12 34 14

   * - variant
     - task
     - result
     - time
   * - the grade's RTL
     - ``reach``
     - covered, in 27 steps
     - 2 to 3 s
   * - the grade's RTL
     - ``prove``
     - proved (PASS), seven assertions
     - 20 s
   * - the grade's RTL
     - ``late``
     - proved (PASS), seven assertions
     - 29 s
   * - send on the acknowledgement alone (``send_on_start_busy``)
     - both
     - counterexample (FAIL), a send into the running layer
     - 5 to 29 s
   * - send on the idle level alone (``send_without_ack``)
     - both
     - counterexample (FAIL), a send before the core took the start before
     - 1 to 7 s
   * - level without ``core_start`` (``level_without_start``)
     - both
     - counterexample (FAIL), a send into the layer just started
     - 5 to 32 s
   * - busy level, first proposed, reset to idle (``busy_level``)
     - both
     - counterexample (FAIL), a send into the running layer after
       ``presetn`` alone
     - 8 to 33 s
   * - cancel refused on ``engine_busy`` as in release 1.3
       (``cancel_on_engine_busy``)
     - ``prove``
     - counterexample (FAIL), an accepted cancel in the send cycle
     - 7 to 11 s

The times are the range over four runs of ``make grade-send-proof``, both
tasks together where a variant runs in both. The same variants fail under
``ratio`` as without it, so none of the failures rests on ``pclk`` outrunning
``clk``. The busy level of the first proposal fails after ``presetn`` alone:
its synchronizer reads idle for two ``pclk`` edges after the release, and a
START queued there is sent into the running layer.

Without the reset rule the grade's RTL fails too, on a ``rst_n`` pulse shorter
than one ``pclk`` period. The ``clk`` end leaves reset and takes the start
toggle before the ``pclk`` end has cleared it, so the start toggle pair, which
the grade does not change, starts a layer from a toggle that the ``pclk`` end
then clears. The interface rules that pulse out.

Mutants
~~~~~~~

We wrote eight changes of the new logic, one patch each in
``grade/queue_send_mutants``, applied on top of the grade's sources. The bench
ran through the sign-off command's bench check at 833 ps on a scratch
configuration as above, one change at a time, with
``make grade-send-mutants``, which also runs the unchanged sources and fails
unless each ends as listed.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - change
     - bench runs that fail
     - proof
   * - send on the acknowledgement alone (``send_on_start_busy``)
     - ``apb``, ``reset_core``, ``reset_apb``, ``reset_start``,
       ``reset_clear``, ``queue`` (a queued start is not seen queued)
     - fails
   * - send on the idle level alone (``send_without_ack``)
     - ``queue`` (a START across the send is sent at once instead of queued)
     - fails
   * - level without ``core_start`` (``level_without_start``)
     - none
     - fails
   * - level without ``core_busy`` (``level_without_busy``)
     - the same six runs as the first change
     - not run
   * - busy level reset to idle, as first proposed (``busy_level``)
     - ``reset_apb`` (a START as first access after ``presetn`` with a layer
       running is not queued)
     - fails
   * - send on the status copy, as in release 1.3 (``send_on_status_copy``)
     - ``queue`` (idle time of 102 cycles)
     - not run
   * - cancel refused on ``engine_busy``, as in release 1.3
       (``cancel_on_engine_busy``)
     - ``queue`` (a cancel against the send accepted, and its layer run and
       counted)
     - fails
   * - cancel refused on the acknowledgement alone (``cancel_on_ack_only``)
     - ``queue`` (a cancel in mid-layer refused)
     - not run

The change that leaves ``core_start`` out of the level survives the bench.
It errs only when the snapshot that acknowledges a start is taken at the edge
after the core took it, a ``pclk`` edge follows within that ``clk`` cycle, and
the idle synchronizer passes the level's fall one edge late. The queued send
then sees the idle of the previous layer and sends into the one just started.
No bench run lines up those three, and the bench is locked, so the proof is the
check that catches it, with and without the clock ratio.

Not run
~~~~~~~

Coverage, the sign-off command's own mutants, the gate-level runs and the
equivalence check were not run on the grade, nor were the tile-level test and
the schedule check, which the change does not touch. The crossing check needs
the routed top of the grade and was not run, and the grade's sign-off
configuration must list the new crossing (``u_cdc.idle_level_q``). The
unit test instantiates the APB block and the crossing directly and does not
connect ``core_idle_seen``, so it cannot run on the grade's sources as it
stands. With that port connected in a scratch copy, it passed at seeds 1 to 3
(937,700, 935,957 and 938,237 checks) with a worst idle time of 41 cycles at
its own ``clk`` of 941 ps, within the 48 of the specification's bound there.
The proof covers the RTL and not the synthesized or routed netlist, and its
core model is the busy flop alone.
