Design review
=============

The architecture plan was reviewed before any design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it and
reported the faults they could show. A second reading of the plan against the
requirements added the last three rows. Every fix below went into the plan or
the specification before the RTL was written, and no requirement was eased.

The last column names the testbench run (``+test=NAME`` in ``design.json``),
the tile-level test (``tests/tile/run.sh``), the schedule check or the flow run
that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A new weight set starting at pixel 100 reaches row 5 with the partial
       sum one cycle after the row multiplied pixel 100, so the first words of
       every later set use the old weights.
     - high
     - The swap runs in a chain of its own and enters row 0 with the set's
       first wavefront, so row ``r`` loads the new weights at the advance at
       which it loads the set's first pixel.
     - bench ``workload`` and ``backpressure`` (three and four sets back
       to back, every word checked), and the tile-level pointwise check
   * - DR-2
     - At ``RF_DEPTH`` 12 with the order kj = 0, 1, 2, an output is written
       back in the cycle that the next output on the same entry reads it, and
       three of four outputs are lost.
     - high
     - Order kj = 2, 1, 0, which leaves a drain window of 11 advances at
       ``RF_DEPTH`` 12 and 20 at 16.
     - tile-level depthwise test at ``RF_DEPTH`` 12, 16, 20 and 24,
       ``model/check_schedule.py`` (fails with the old order), and the bench
       at 24
   * - DR-3
     - A registered ``res_ready`` reaches the ``res_data`` flops of lane
       group 0 one cycle too late, and the host receives a torn word.
     - high
     - ``res_ready`` drives the hold select of ``res_valid`` and all result
       flops directly. A registered copy stops the drain, and the result
       slices cover the drain's round trip.
     - bench ``backpressure`` (random and long ``res_ready`` stalls, every
       refused word checked on the pins in the next cycle), and the placed
       slack of the ``res_ready`` paths
   * - DR-4
     - The words of one depthwise period hold different pixels for different
       tiles, since each tile's words take a different time to leave the
       chain.
     - medium
     - Each tile drains at the first slot after completion. The specification
       gives the lag of each tile and lane, the word layout, the flush and the
       bank swaps in whole periods.
     - bench ``backpressure`` and ``widths`` (``dw_wide`` spans bank swaps
       and a layer end, against the model's layout)
   * - DR-5
     - Each output row spends two idle columns at its start, so a 32-column
       row takes 9.6 cycles an output.
     - medium
     - The last two columns of a row share their periods with the first two
       of the next, whose cycles are complementary.
     - bench ``workload`` (``dw_cycles_per_output`` over a whole layer)
   * - DR-6
     - After an odd number of starts, a reset of one domain alone clears one
       end of the start toggle, and the core starts a layer with stale
       configuration.
     - high
     - Each domain synchronizes the other's reset, both ends of every
       handshake clear on either reset, the APB side answers core-touching
       accesses with PSLVERR while the core is in reset, and ``rst_n`` lasts
       at least 40 ns.
     - bench ``reset_start``, ``reset_clear`` and ``reset_core`` (each reset
       alone and both, in 0.9 ns steps through a start and a clear
       handshake, and APB access during core reset)
   * - DR-7
     - A one-cycle ``act_valid`` gap leaves an entry unread while the partial
       sums move on, and 31 sums in flight each miss a channel.
     - high
     - The wavefront valid reaches every tile through pipelines of equal
       length and freezes every array register of all tiles in the same cycle.
     - bench ``backpressure`` (input gaps, output-bank-full stalls in both
       modes)
   * - DR-8
     - A synchronously cleared ``act_ready`` is still 1 at the first edge of
       reset, so the host counts a beat that the skid then clears.
     - medium
     - ``act_ready``, ``wgt_ready`` and ``res_valid`` are cleared
       asynchronously by the core reset synchronizer and stay off the scan
       chains.
     - bench ``reset_core`` (reset asserted with valid and ready high)
   * - DR-9
     - A 150 ps ``psum_out`` budget cannot hold a scan flop, a port buffer and
       the spread from the mean at SS.
     - medium
     - 200 ps out and 270 ps in at the tile boundary.
     - tile constraints, and flat timing of the hop at SS and FF (run
       top-backend-8, the first full pass)
   * - DR-10
     - A nine-way tap mux in series with the depthwise multiply adds 120 to
       160 ps at SS and needs more SLVT cells than the 25% cap.
     - medium
     - The tag selects the tap into the multiplier's weight register at the
       same advance as the activation.
     - placed slack of the multiply stage, and the SLVT share per level
   * - DR-11
     - The first tile outline of 60 x 93 um fills to 58 to 67% after scan,
       tree and repair.
     - medium
     - A tile of about 64 x 100 um and a top of about 624 x 178 um, derived
       again from measured areas at RTL freeze.
     - tile and top placed utilization (``scripts/check_floorplan.py`` and
       the top's flow report)
   * - DR-12
     - Weight sets of 16 pixels run back to back. The next set must enter the
       single shadow chain while rows 17 to 31 still hold the previous set
       there, so the sequencer either overwrites it or waits forever.
     - high
     - A set may enter the chain only after the previous swap has left row
       31. ``PIXELS`` is at least 64, which also hides the 16-word load, and
       a start with fewer is refused with PSLVERR. A host pads a short set.
     - bench ``workload`` and ``backpressure`` (64-pixel sets back to back),
       and bench ``apb`` and ``widths`` (``PIXELS`` = 63 refused)
   * - DR-13
     - Depthwise rows of 64 pixels need 129 ring entries at once, so the
       banks fill, ``act_ready`` falls and the sequencer waits for a pixel
       that cannot arrive.
     - high
     - Each pixel is sent once and kept until its last read. ``W`` is at most
       62, which needs at most 128 entries, and a wider start is refused.
     - ``model/check_schedule.py`` (ring span for ``W`` = 3 to 62, fails at
       63), and bench ``widths`` (``W`` = 62 runs, ``W`` = 63 refused)
   * - DR-14
     - The lag of a drained word differs between the lanes of one tile, so a
       single lag per tile gives the host a wrong word layout.
     - medium
     - The Varna-DWC interface gives the lag ``L(k, d)`` of each tile and lane and
       derives the word layout, the flush and the bank swaps from it.
     - tile-level depthwise test (exit advance of every word);
       ``model/check_schedule.py`` (lag table), and the bench depthwise cases

Start queue (release 1.1)
-------------------------

The plan of the start queue (the Varna-DWC specification, section Start
queue) got the same review before its ECO was built. The reviewer had the
requirements, the plan, the interface and the patched RTL, and worked
back-to-back layers in each mode and mixed, a queue at each reset, the status
lag and the crossing through a simulation of the APB block, the crossing unit
and the sequencer. The command register, the refusals while a start is queued,
``rst_n`` and both resets around the send cycle and the idle bound showed no
fault. The rows below are what it found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - A long layer A and a short layer B queued behind it. The host clears
       A's interrupt some cycles after ``irq`` rises, the clear reaches the
       core after B has ended and clears B's done as well, so ``irq`` stays
       low for a finished layer.
     - medium
     - The interface states that a clear clears the done of every layer that
       has ended when it reaches the core, and that the host reads the layer
       count after a clear. A clear qualified by the layer count would have
       added a 16-bit word to the clear handshake, and was not taken.
     - bench ``queue`` (clear swept over the end of the queued layer)
   * - DR-16
     - ``WORD_COUNT`` of a layer with a queued layer behind it reads the
       queued layer's count from about 9 ``pclk`` periods after the layer
       ends, so a host that reads it late sees the wrong layer.
     - low
     - The interface gives the window and tells the host to count words at
       the result port where it needs every layer's count.
     - bench ``apb`` and ``queue`` (``WORD_COUNT`` read at the end of each
       layer)
   * - DR-17
     - The RTL patch alone made five of the eleven bench runs fail, since
       they expect release 1.0's refusal of a start while busy and its
       ``ID``, and no run printed the gap figure.
     - medium
     - The bench patch in ``eco/`` brings the runs to release 1.1 and adds
       the ``queue`` run with ``FIGURE layer_gap_cycles``.
     - all twelve runs of the ECO's sign-off configuration
   * - DR-18
     - ``presetn`` asserted just after the queue sends its start: the core
       has taken the start and runs the layer, where the Resets section said
       that a queued start is lost.
     - low
     - The Resets section separates a start still queued (lost) from one
       already sent (a start in flight, completed or lost), and names the
       status bits that tell which.
     - bench ``reset_apb`` (``presetn`` swept around the send)
   * - DR-19
     - The bound of 100 idle cycles is 100.6 rounded down, holds only at the
       nominal clocks, and concerns an internal signal, while the result
       port sees the pipeline latency on top of it.
     - low
     - The specification gives the bound as a formula of both periods, the
       interface gives it in periods, and the bench measures the idle time
       from the ports with a method that never reads low.
     - bench ``queue`` (``FIGURE layer_gap_cycles``, goal of the ECO's
       sign-off configuration)

Spare cells (release 1.2)
-------------------------

The plan of the spare groups (the Varna-DWC specification, section Spare
cells) got the same review on the routed release 1.2 tile and top, whose
layouts hold the groups. Five metal-only fixes were worked through it: a new
bit in an APB register, an off-by-one in a sequencer count, a ready
qualification in one lane's result slice, a register-file read or write select
and the sign of a PE product. Slacks come from the layout tool's timer at SS
on the routed databases with their extracted parasitics. The cost of a fix was
measured by putting the spare AND2 of a group in series behind the affected
register and taking the change of slack under the placement wire estimate.
These trial fixes were not routed or extracted. The APB bit (5 um from its
group, ``pclk`` flops without a gate), the sequencer counts, the result slices
of lanes 0 and 7, the write selects and the sign fix of the four diagonal PEs
fit in metal with the nearest group. The group's size, the counts and shares
of both levels, the coverage of every cell and the two 5th percentiles
(106.9 ps and 191.8 ps) were recomputed and agree with the plan. The rows below
are what the review found. They give the figures of the layouts that were
reviewed. The plan and both layouts were changed afterwards, as the fix
column says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - Clock leaves rerouted on M2 and M3 to far spare flops break the 60 ps
       clock-path slew limit. The top's groups in the north channels take
       leaves whose other registers stand 54 to 104 um away, and 42 clock
       pins exceed the limit at SS: 18 spare flops (up to 93.8 ps) and 24
       functional registers (the wave pipes of tiles 3 and 5 and the pipes of
       bank 1, up to 75.2 ps). The tile has one (``spare_05_SDFHx1_0``,
       60.6 ps). The release 1.1 top has none, and the stage stops only on a
       negative slack.
     - high
     - Fixed. Leaves are routed again on the clock layers, a leaf takes the
       flops of one group only, the stage takes the leaf with the fewest sinks
       near the group, and groups stand only where a register of their clock
       lies within 28 um. Worst clock-path slew at SS is now 54.4 ps in the
       tile and 58.8 ps at the top.
     - ``make signoff`` step eco2-clock-slew (``scripts/clock_slew.py`` on
       both release 1.2 levels)
   * - DR-21
     - The reach model underestimates a detour about twofold beyond 15 um.
       The read select ``u_rf.read_entry_q[5]`` (59.8 ps) may use
       ``spare_07`` at 13.5 um by the rule, which allows 14.0 um, but the
       spare costs 96 ps instead of 58, so the path fails by 36 ps. The sign
       fix of lane PE (3, 2), at 116.3 ps inside the 95%, costs 117 ps with
       ``spare_05`` at 15.0 um. At 20 to 28 um the measured costs are 112 to
       184 ps against 78 to 103 ps from the model, so a path at the 106.9 ps
       bound fails from about 20 um. The quotient (106.9 - 16) / 3.13 is
       also 29 um, not 28.
     - high
     - Measured with release 1.3 and restated. Fifteen trial connections a
       level through spares, inserted, routed and extracted as the ECO stages
       do, on ``clk`` paths: the tile costs 50.2 ps + 3.14 ps/um, a reach of
       6.3 um at its 70.1 ps budget (59.6% of its cells), and the top
       37.2 ps + 1.86 ps/um, a reach of 104.1 um at 231.2 ps (every cell).
       The model is too short in the tile's fixed cost and too long at the
       top's slope. The top's groups stand. The tile's cells beyond 6.3 um are
       an open item for the next all-layer build, since groups cannot be
       added in metal.

       In release 2.0 the 1.2 GHz grade places its groups with the cells, from
       this cost and its own budget at 833 ps (run grade-spares-0). The
       tile's 57.0 ps gives a reach of 2.2 um, which no sensible count of
       groups covers, so its ten groups come from the share floor and leave
       every cell within 16.4 um, where a fix costs 102 ps and 82% of the
       endpoints have that slack. The top's 167.0 ps gives 69.8 um, which 21
       groups cover. With the spares in place (run grade-1) trials on the
       grade's routed levels measured 51.4 ps + 4.35 ps/um in the tile and
       32.7 ps + 2.05 ps/um at the top, so 2.5% of the tile's cells lie within
       the 2.0 um that its 60.1 ps budget gives, and every cell of the top
       within the 66.6 um that its 169.2 ps gives. ``make grade-spares-tile``
       and ``make grade-spares-top`` give these figures (the Varna-DWC
       specification, section Spare cells of the 1.2 GHz grade).
     - ``make spare-reach``, the Varna-DWC specification, section Measured
       reach
   * - DR-22
     - Spare flops take the leaf of whatever register is nearest, so two PE
       groups get another unit's gate. The flops of ``spare_02`` (PE rows 0
       and 1, columns 0 and 1) and ``spare_08`` are behind the weight-chain
       gate and clock only with ``wgt_in_valid``. Those of ``spare_05`` (PE
       rows 2 and 3, columns 2 and 3) are behind the register-file gate,
       which is closed in pointwise layers. A pointwise PE fix there that
       needs a state bit has no flop on its row clock. Only ``spare_09`` has
       ungated flops. (The group numbers are those of the reviewed layout.
       On the signed-off release 1.2 tile the groups with flops on an
       ungated ``clk`` leaf are ``spare_02``, ``spare_04``, ``spare_06``,
       ``spare_13`` and ``spare_15``, 10 of 40 flops.)
     - medium
     - Not changed, and listed as a limit for the next all-layer build. Most
       of the tile's leaves are gated, and a leaf of the unit's own gate is
       not always near. The specification says that a spare flop runs on its
       leaf's gate, and the spare report lists the gate of every spare flop,
       so a fix can pick a group whose flops suit it. A free-running state
       bit is within the reach of 48.5% of the tile's cells at the model's
       14 um and of 19.1% at the measured 6.3 um (``make spare-reach``).

       In release 2.0 the 1.2 GHz grade joins every spare flop's clock pin to
       its clock port's net before the tree is built, so the tree gives all
       of them ungated leaves, the 20 of the tile and the 42 of the top (run
       grade-1). A state bit on a gated branch is held with the group's AO22
       and an inverter. Four flops of the tile have leaves of their own, since
       its free-running registers stand along the south edge only. 3.3% of
       the tile's cells and every cell of the top lie within the measured
       reach of an ungated spare flop. Clock slew and tree bounds hold on both
       levels (the Varna-DWC specification, section Spare cells of the 1.2 GHz
       grade).
     - ``make signoff`` step eco2-spare-report (clock table)
   * - DR-23
     - Legalization scatters groups, while coverage is measured to the mean
       of a group. The target of the top's ``spare_15`` lies in the 6 um east
       gap, and both of its flops stand at (481.6, 47 to 49) um, 50 um from
       its other cells at (508.4, 98) um. In the tile one flop of
       ``spare_05`` stands 18 um from its group inside the register-file
       fence and causes the tile's violation in DR-20. A fix that needs a
       flop and gates of such a group pays 50 um of detour between them.
     - medium
     - Fixed. The nearest fill and decap cells now give up six times the
       group's area, and the stage fails when a spare lies more than 5 um from
       its group's centre. The largest spread is 2.8 um.
     - the ECO stages of both levels
   * - DR-24
     - The 5th percentile counts the tile's 2,466 scan-enable pins, which no
       fix passes. Of its 5,127 functional endpoints 7.4% lie below
       106.9 ps, and their 5th percentile is 68.3 ps, a reach of 16.7 um by
       the plan's own model.
     - low
     - Fixed with DR-21. The specification states the population (data
       pins of registers and clock gates and the output ports, 2,669 in the
       tile) and takes its 10th percentile.
     - the Varna-DWC specification, section Spare cells
   * - DR-25
     - The plan says that no spare is marked dont_touch, but the stage marks
       the 15 gates of every group in the database and leaves the flops
       unmarked. A metal change made with the layout tool is refused until
       the mark is cleared.
     - low
     - Fixed in the specification, which states the mark on the gates, its
       reason, and that a metal-only change clears it on the spares it uses.
     - the Varna-DWC specification, section Spare cells

Cancel of a queued start (release 1.3)
--------------------------------------

The cancel (the Varna-DWC specification, section Cancel of a queued start)
got a review of its own on the routed release 1.3 top. The reviewer had the
requirements, the interface and the change plan with the spares it takes and
the nets it taps. It worked every case of the interface through the patched
RTL and through the routed netlist, evaluated the netlist cut at its flops on
65,536 random vectors against the RTL's equations (no mismatch, while release
1.2 mismatched), and timed the new paths at SS and FF in both modes. It found
no functional fault. The rows below are what it found in the verification,
the masks and the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-26
     - The release 1.3 bench read ``ID`` as 0x56440002 and had no cancel
       case, and its design file named a thirteenth run where the sign-off
       command allows twelve.
     - high
     - Fixed. The bench patch sets ``ID`` and adds the cancel cases, which
       run after the queue's in the ``queue`` run.
     - bench ``queue``, ``make eco3-cancel-mutants``
   * - DR-27
     - The make steps of the release 1.3 spare report and mask list had no
       recipe, so ``make signoff`` would have counted them as passed.
     - medium
     - Fixed. Both run their script on the release 1.3 top and on bad
       copies, on which they must fail.
     - ``make signoff`` steps eco3-spare-report and eco3-mask-list
   * - DR-28
     - The change needed ten masks (V1 to V5, M2 to M6), since every touched
       net lost its wiring and was routed again on M2 to M7.
     - medium
     - Fixed. Only nets that lose a pin lose their wiring, nets that only
       gain one keep it and get a branch, and the touched nets stay on M2 to
       M4. Eight masks remain (V1 to V4, M2 to M5), M5 for the wires that the
       change removes. The frozen check holds every layer from V5 up.
     - ``make signoff`` step eco3-mask-list, frozen check of
       ``varna_dwc_eco3``
   * - DR-29
     - The plan said that the spare flop's output reaches only ``pslverr``
       and the queue flop. Through ``write_done`` it reaches 98 flops, the
       configuration and command registers and both toggles, so it is a
       non-scan flop in their capture cones.
     - low
     - Fixed in the specification and the integration notes, which list the
       flop and its cone for the scan test. The project has no pattern
       generator, so regenerating the patterns is an open item.
     - none (open)
   * - DR-30
     - The hold slack of the spare flop's data input was quoted without its
       run, and the stage reported the new paths in functional mode only.
     - low
     - Fixed. The stage's timing step writes the paths through the change's
       nets in both modes at SS and FF, and the record quotes them with the
       run.
     - ``reports/eco_paths_func.txt`` and ``eco_paths_shift.txt`` of the
       release 1.3 build
   * - DR-31
     - A driver of release 1.1 that writes 0x3 or all ones to ``START`` gets
       ``pslverr`` and no start in release 1.3, and after a refused cancel
       ``STATUS[0]`` cannot tell a short layer that ran from one that never
       did.
     - low
     - Fixed in the interface, which has the driver write exactly 0x1 and
       0x2, check ``ID``, and compare ``STATUS[31:16]`` with a reading taken
       before the cancel.
     - bench ``apb`` (writes of 0x2, 0x3, 0xFFFFFFFE and all ones)
   * - DR-32
     - The stage checked that each tapped net had the loads it expected, but
       not that it had no others, so another start database could pass.
     - low
     - Fixed. The stage requires the exact set of loads. Started from the
       release 1.3 top itself, it stops at the first tap.
     - the stage, run once on a bad start (Release 1.3 in the run records)


Queued send of the 1.2 GHz grade (release 2.0)
----------------------------------------------

The grade's queued send (the Varna-DWC specification, section Queued send of
the 1.2 GHz grade) got a review of its own from a reviewer who had not seen
it. The reviewer had the requirements, the interface and the change, read the
patch, the proof, the mutants and the crossing entry, ran the proof with four
more assertions and with slower synchronizer models, simulated a late START
against the proof's harness at 833 ps and 10 ns, and recomputed the idle bound
at both clocks (48.5 and 54.0 cycles, as the specification gives). It found no
fault in the RTL: no case in which a queued start is lost, sent twice, sent to
a busy core or sent before the core took the start before it, and no outcome
that differs from the interface. The rows below are what it found in the
documents and the proof. It did not rerun the bench or the mutants' bench
runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-33
     - The interface gave the 54-cycle bound without its condition. A START
       written after the last result word, while ``STATUS[0]`` still reads 1,
       is queued and sent once the core has been seen idle, so its idle time
       follows the write: 70 and 82 cycles for writes 20 and 30 ns after the end, up to
       the 113 of release 1.3.
     - low
     - Fixed in the interface and the specification, which bound a start
       queued before the last word and state when a later one starts.
     - the proof's harness simulation of the review; the locked bench has
       no such case, so it stays a documented rule
   * - DR-34
     - The proof checked the state in the cycle of a send, not what the send
       does: that no start ever reaches a busy core, that the start
       synchronizer is empty at a send, and that each acknowledged start
       began exactly one layer.
     - low
     - Fixed. Four assertions were added (``start_to_busy_core``,
       ``send_pipe_empty``, ``ack_means_begun``, ``at_most_one_outstanding``).
       Each fails on one of the mutants without the three earlier ones. That
       a queued start is sent at all is argued, not proved.
     - ``make grade-send-proof``, tasks prove and ratio
   * - DR-35
     - The proof let a synchronizer pass a change one edge late, while the
       crossings' bound of one ``clk`` period lets a change into ``clk``
       arrive up to two edges late.
     - low
     - Fixed. The proof's synchronizer takes a number of late edges, and the
       task late gives the four synchronizers into ``clk`` two. The design
       passes.
     - ``make grade-send-proof``, task late
   * - DR-36
     - The specification said that the order of edges holds for any ratio of
       the clocks. With every synchronizer two edges late, as if a change
       into ``pclk`` took a whole ``pclk`` period, the proof fails: the idle
       level shows the layer before one cycle too long.
     - low
     - Fixed in the specification: the argument needs each crossing to settle
       within a ``pclk`` period, which the bound of one ``clk`` period gives
       at 10 ns against 833 ps. The idle bound notes the extra ``clk`` edge
       that a late toggle can take, which the count absorbs.
     - the review's run with every synchronizer late (failing as expected)
   * - DR-37
     - The reset length of the interface, 40 ns, was also given as 42 ``clk``
       cycles, which holds at 941 ps; at 833 ps it is 48.
     - low
     - Fixed in the interface's section on the grade.
     - the bench's reset runs, which hold each reset for 40 ns


Clock gates of the 1.2 GHz grade (release 2.1)
----------------------------------------------

The clock gates of release 2.1 (the Varna-DWC specification, section Power of
the 1.2 GHz grade) got a review of their own from a reviewer who had not seen
them. The reviewer had the requirements, the plan, the specification and the
change, read the patch against the grade's sources, and worked each enable
against the ungated code of release 2.0. The reviewer ran a co-simulation of
the release 2.0 and release 2.1 tiles, and of the three word queues of both
releases, on the same random inputs, the four-state reset check on the
release 2.1 sources, and a timing report of the gates' enable checks on the
routed tile at SS and FF. The reviewer also read the routed tile's and top's
clock and hold reports, traced the test enable of every gate in both routed
netlists, and read the tile's sign-off run. Neither the co-simulations nor
the reading found a case in which a gate changes what leaves the tile or the
top. The rows below are what the review found. It did not run the bench, the
mutants or the scan shift simulation on release 2.1, and the top's sign-off
run had not ended, so only its timing step was read.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-38
     - The specification times every enable like flop data, and the tile's
       ``rst_n`` against a 400 ps input budget. That holds for the release
       of ``rst_n`` only. Its assertion comes from the top's core reset
       synchronizer, which clears asynchronously, so the 28 new gates of each
       tile see their enable rise at any phase of ``clk``. Close to a rising
       edge the latch can clip the first pulse or settle late.
     - low
     - None needed in the RTL. Every flop behind these gates is written
       again at the following edges of the reset (the operands reload at
       each edge, and W4 clears each word), as behind the eight gates of
       release 2.0, and the minimum reset length of 40 ns gives 48 edges at
       833 ps. The specification says so in its section Power of the 1.2
       GHz grade (release 2.1), subsection Reset.
     - none (argued only, since no simulation models a clipped pulse)
   * - DR-39
     - The tile's sign-off run left two mutants of the operand gate alive:
       ``product_zero_q`` taking ``tap_zero_q`` without ``mode``, and
       ``product_zero_q`` inverted in ``operand_enable``. Both change
       ``psum_out_data`` of the tile, the first after a single pointwise
       advance between depthwise advances, the second with a pointwise
       product that the third depthwise advance loads and the chain then
       adds. The bench sends no such single advance, and no depthwise word
       is in the chain that early in a layer, so it cannot catch them.
     - low
     - Fixed in the tests. The gate proof's tile task compares the gated
       tile's control with release 2.0's and states the operand gate's
       enable in each mode; both mutants fail it (``operand_gate``, and
       ``product_zero`` for the first). The review's co-simulation of the
       two tiles on free inputs killed both as well (the first mismatch
       after 3,197 and 125 cycles).
     - ``make lp-gating-proof``, runs product_zero_without_mode and
       product_zero_inverted of the task tile
   * - DR-40
     - Each enable was worked against release 2.0. The operand gate shuts
       only when ``product_zero_q`` is set, which needs two depthwise
       advances in a row since the last pointwise advance or reset, and
       then ``wact_q`` and ``product`` hold zero, as release 2.0 would load.
       The stale ``act_q`` is multiplied by that zero at the next open
       advance, which is pointwise. A register-file word's enable is the old
       gate's enable and the old write condition, with the write-back ahead
       of the clear as before. A queue word's enable is the old write
       decoder.
     - none
     - None needed.
     - the review's co-simulation, 4 x 200,000 cycles of the two tiles with
       random mode changes, gaps and resets (no mismatch, 70,000 to 80,000
       advances a run with the operand gate shut) and 2 x 200,000 cycles of
       the three queues (no mismatch). Each comparison fails on a broken
       enable (three of the operand gate, one of the collector). The tile's
       sign-off run proves its netlist equal to the RTL.
   * - DR-41
     - The gated leaves are the latest of each level. In the routed tile the
       clock latency spread at SS grew from 39.1 ps (release 2.0) to 53.0 ps
       (``u_rf`` words at 205.1 ps), and at the top from 204.3 ps to
       226.5 ps (collector words at 463.6 ps). The operand gates sit early
       in the tree (86.6 ps against a mean of 194.6 ps), so their enable
       loses about 108 ps.
     - none
     - None needed. The worst enable check of a new gate in the tile has
       71.0 ps of setup slack at SS (an operand gate from ``rst_n``) and
       78.6 ps of hold slack at FF (a register-file word). The tile's
       sign-off run meets setup by 38.3 ps at SS and hold by 9.8 ps at FF,
       with a port skew of 17.5 ps against 41.65 ps. The top's timing step
       meets setup by 365.1 ps at SS and hold by 42.3 ps at FF. The
       project's tree bounds fail at SS, though (tile 26.8 ps against 25,
       top 50.6 ps against 40 on the final build), which stays open with
       the tries listed in the run record of release 2.1, section Clock
       tree.
     - the tile's sign-off run, the final clock and hold reports of both
       release 2.1 builds, the review's timing of the gates' enables, and
       ``make lp-clock-tree`` (failing)
   * - DR-42
     - A gate whose test enable is not ``scan_en`` would stop its flops in
       scan shift, and the equivalence check compares only with ``scan_en``
       at 0.
     - none
     - None needed. In both routed netlists the test enable of every gate
       (36 in the tile, 76 at the top) traces through buffers and inverter
       pairs to ``scan_en`` with its own polarity.
     - the review's trace of the routed netlists, and ``make lp-scan-sim``,
       which shifts every chain of both final netlists
   * - DR-43
     - The queue words and operand registers have no reset, and the top's
       word gates follow ``push``, which comes from pipes without a reset.
     - none
     - None needed. Their sources are cleared by the core reset, and the
       queue words carry data only, so they stay unknown until written, as
       in release 2.0. The tile's operand registers and register-file words
       see every reset edge.
     - the four-state reset check on the release 2.1 sources (7 of 7
       control outputs known after reset)
