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
