# Varna-DWC

Varna-DWC is the depthwise and pointwise convolution engine of a phone NPU, built
as a two-level hard macro on ASAP7 for a 941 ps core clock (1.06 GHz at SS,
0.63 V, 100 C), and since release 2.0 also as a 1.2 GHz grade (833 ps) that
drops into the same place. The tile `dwc_tile` holds a 4 x 4 array of signed int8 MAC PEs
with int32 partial sums and a 24-entry partial-sum register file in flops. It is
hardened once and placed eight times in the top `varna_dwc`, which adds the
port skid buffers, the APB register block, the sequencer and seven SRAMs. In
pointwise mode the tiles chain into a 32 x 4 weight-stationary array (128 MACs
per cycle). In depthwise mode 32 channels each deliver one 3 x 3 output every
nine cycles.

![routed top of release 2.1](runs/top_1200lp.png)

The picture is the routed `varna_dwc` of release 2.1, the 1.2 GHz grade with
clock gates and the clear mend (513.4 x 144.5 um, run clear-1), drawn
without the supply grid. It
shows the eight tiles along the north edge, the output banks in the west
column, the input-row banks and the kernel buffer above the south band, and
the lane fences along the south edge, with the gated result slices, the
output collector and the weight skid marked; `runs/tile_1200lp.png` marks the
tile's gated groups. The 941 ps grade has the same floorplan
(`runs/top_spares.png`), and `runs/eco3.png` shows its release 1.3 change
beside the APB block.

## Targets and results

Every figure is of release 2.1 with the clear mend and comes from run
clear-1 of the runs table in `runs/`, the working build of commit f494f94.
The mend moved one pin of the top routed in run lp-2 and left every other
wire, cell and layer from V5 up as it was, so the figures equal run lp-2's
but for the top's hold slack (+8.2 ps either way, 8.184 against 8.204 ps)
and its synthesized cells. A clean checkout of commit 95ac412 rebuilt all
ten configurations and signed them off in one `make signoff` run at the
release bars (run clean-8): SIGNOFF PASS for all ten, with routed DEFs
equal to the working build's byte for byte; 80 of 83 steps passed in 234
minutes, and the 3 that failed are open items listed below
(`grade-dropin`, `lp-dropin`, `lp-clock-tree`). A clean checkout of commit
8e4248d, which lays out release 2.0's top again, rebuilt every level with
the working build's routed DEFs, release 2.1's equal to run clean-8's, and
signed off all ten configurations at the release bars (run clean-9, in
Release 2.0 below): 90 of its 93 steps passed, and the same 3 failed. The figures of releases 1.0 to 2.0 are in their own
sections below.

| target | specification | dwc_tile_1200lp | varna_dwc_1200lp |
|---|---|---|---|
| power at TT, bench workload | tile at most 4.22 mW, top's own cells at most 14.85 mW | 3.85 mW (release 2.0: 5.28) | 13.88 mW (release 2.0: 17.28) |
| setup at SS, 833 ps | slack >= 0 | +26.1 ps | +11.5 ps |
| hold at FF | slack >= 0 | +10.0 ps | +8.2 ps |
| flat timing across both levels | slack >= 0 | | setup +22.2 ps, hold +8.4 ps |
| partial-sum hop between tiles (flat) | slack >= 0 | | setup +191.9 ps, hold +26.1 ps |
| pointwise throughput | 128 MACs per cycle | | 128.0 |
| depthwise cycles per output | at most 9 | | 8.93 |
| core idle cycles between queued layers | at most 100 | | 50 |
| utilization | 54% tile, 52% top, +/- 2 points | 54.33% | 52.08% |
| die area, the 941 ps outline | 3,734 um2 tile, 74,158 um2 top | 3,733.3 um2 | 74,157.5 um2 |
| drop-in: outline and pins of release 1.3 | one for one, inner wires covered | | outline and pins equal; 17 inner wires open (fails) |
| channels between tiles | at most 10 um | | 7.99 to 8.03 um |
| SLVT share | at most 25% | 9.5% | 5.8% |
| static IR drop, SRAM power scaled to 833 ps | 0.5% tile, 1.5% top | 0.42% | 1.28% |
| port-register skew | 5% or 30 ps of the mean | 17.4 ps | 14.8 ps |
| clock-path slew at SS | at most 60 ps | 48.1 ps | 52.3 ps |
| tree skew, all registers, SS / FF | 25 / 25 ps tile, 40 / 35 ps top | 26.8 / 18.8 ps (fails at SS) | 50.6 / 30.7 ps (fails at SS) |
| register-file box | at most a third of the tile | 30.0% | |
| south-edge pin order | scratchpad table, one for one | | 456 of 456 |
| spare cells, with the standard cells | at least 1.5% of synthesized cells | 170 (1.66%) | 357 (2.94%) |
| spare reach measured on the routed layouts | cells within a group's reach | none at the budget (open) | 79.9 um, every cell |
| top's power with the SRAMs at the specification's figures | recorded | | 77.4 mW (estimate; release 2.0: 92.2) |
| sign-off command | SIGNOFF PASS | PASS | PASS |
| cells | about 26,000 a tile, 14,000 top | 10,216 | 12,130 (synthesized) |

The top's total power counts each SRAM once, at the specification's figures
scaled to 833 ps (32.8 mW for the seven), which are the SRAM estimate. The
sign-off command's own figure, 114.0 mW (release 2.0: 128.8 mW), adds these
to the power of the stand-in SRAM models (36.6 mW), so it counts each SRAM
twice; with the models alone the top takes 81.2 mW (96.0 mW). For release
1.3 (run clean-5) the three counts give 81.1 mW with the specification's
figures, 84.7 mW with the models and 113.7 mW with both.

## Status

Release 2.0's top is laid out over a tile abstract that carries the
tile's own M4 in the bands around its edge pins, joined to the pins, and it
keeps the kit's end-to-end spacing (M4.S.2, 40 nm) from the pads of the
tile's vias there. Its spare groups are placed FIRM (run spacing-2, the
working build of commit 8e4248d). The project's full-die spacing check
(`make drc-spacing`) measures the spacing rules of M2 to M7 on the whole
die of every level, flat across the tiles, and finds no gap in any level.
It stands in for the sign-off command's drc check on those rules, since
that check reads a die of this size in a drawn share of its windows and
passed release 2.0's earlier top with three gaps of 32 nm (a tool row in
`tb/pending`). It runs in CI on every release's routed levels. The
freeze-point test holds the number of beats that a pointwise layer takes
while the host refuses every result word, exactly (681, then 937 once a
bank returns). The locked bench passes a sequencer with its warm-up count
inverted, which stops the array 32 wavefronts early with every result word
right, and the test catches it (`make bank-full-mutant`, in CI). The record
is Spacing at the tile's pins in release 2.0 in `runs/`, and the test is in
the Varna-DWC verification plan, section Output-bank freeze point.

Releases 1.3 and 2.1 now act on every write of 1 to `IRQ_STATUS`. Both
dropped, without `pslverr`, a clear written up to about eight `pclk`
cycles after an earlier clear that had already reached the core, so a
layer ended between the two kept done pending and `irq`. The clear no
longer waits for an acknowledgement that came back with the status copy
(the Varna-DWC specification, section Crossings and resets). Both releases
take the mend in the metal layers of their routed tops, one pin each, with
no cell added, removed, moved or resized: release 1.3 routes 20 nets on the
release 1.2 top (the cancel's 19 and one more) with the same eight masks,
and release 2.1 routes two nets on the top of run lp-2. The APB and crossing
unit test now writes a second clear 2 to 12 `pclk` cycles after the first
with a layer ended in between; it fails on the RTL before the mend (`make
irq-clear-before`, in CI) and passes after it. On the working build (run
clear-1) `varna_dwc_eco3` gave SIGNOFF PASS at the release bars with 31
checks and `varna_dwc_1200lp` with 30, its frozen check against the top
before the mend included. A clean checkout of commit 95ac412 rebuilt and signed off
all ten configurations at the release bars (run clean-8, SIGNOFF PASS for
all ten); the three steps that failed there are the open items below. Releases 1.0 to 1.2 and 2.0 keep the dropped
clear; they are not handed off now. The record is Clear mend of releases
1.3 and 2.1 in `runs/`.

Release 2.1 recovers power in the 1.2 GHz grade with the function, timing,
outline, pins and pin order of release 2.0: clock gates where the enable was
already known (the operand registers of the PEs off the diagonal in
depthwise layers, each register-file word, and each word of the result
slices, the output collector and the weight skid), and leakage recovery in
the tile's layout. The tile draws 3.85 mW against 5.28 mW and the top's own
cells 13.88 mW against 17.28 mW, under the goals of 4.22 and 14.85 mW. Both
new levels gave SIGNOFF PASS on the working build (run lp-2). A clean
checkout of commit 7ed3d86 ran `make signoff` at the release bars with all
ten configurations (run clean-7): SIGNOFF PASS for all ten, 79 of 83 steps
passed, and the four that failed are listed below and in Release 2.1.

Open in release 2.1:

- The project's tree bounds fail at SS: the tile's registers spread over
  26.8 ps against 25 and the top's over 50.6 ps against 40, since the words
  behind the new gates are the latest leaves. Leaves of 16, 24 and 40 pins,
  tighter bounds for the tree builder, evening out the built tree and
  delaying early leaves did not bring them under (runs/power.rst, section
  Clock tree). Setup, hold, port budgets and clock slew pass.
- The drop-in check now proves each differing inner pin wire covered by
  release 1.3's obstruction. It fails on 17 south-edge pins of release 2.1
  and 21 of release 2.0 (22 before its top was laid out again; `make
  lp-dropin`, `make grade-dropin`); the outline
  and every pin's shape on the outline are equal.
- The tile's abstract keeps its routing layers shape for shape (without the
  implant layers); a top built over a covered tile abstract missed setup by
  up to 36.6 ps (run lp-cover). The top's abstract is covered.
- Recovery is off at the top: its timing session read the top's setup
  -145.5 ps where the route stage read +44.8 ps. The SLVT list runs on the
  tile, where 1,159 of 1,160 SLVT cells would meet timing at LVT on their
  own and stay because the swaps share the slack (explained only as a
  group).
- The tile's spares no longer reach any cell at the budget of the tenth of
  endpoints with the least slack (release 2.0: 2.0 um, 2.5% of cells), since
  the gates and recovery lowered that slack.
- Five gate mutants pass the locked bench and fail only the gate proofs
  (`make lp-gating-mutants`); the proofs cover the tile's control and an
  off-diagonal PE separately, not the whole tile as one miter.

Closed:

- The three M4.S.2 gaps of release 2.0's top (full-die spacing check:
  3 markers before, 0 after) and the surviving mutant of the sequencer's
  warm-up count (freeze-point test: 681 beats, 649 with the mutant).
- The dropped second clear of `IRQ_STATUS` in releases 1.3 and 2.1 (run
  clear-1; the unit test's case fails before the mend and passes after it).
- The specification, interface, reference model, full-size RTL and the
  self-checking testbench. All twelve bench runs pass, with a simulation
  model of synchronizer metastability in the reset and APB runs. The
  tile-level test passes at `RF_DEPTH` 12, 16, 20 and 24.
- Releases 1.0, 1.1, 1.2, 1.3 and 2.0, each built and signed off from a
  clean checkout, below, and release 2.1 signed off on its working build.
- The power goals of release 2.1, with the power of both levels by mode,
  unit and class, the gating report and the review of the gates (DR-38 to
  DR-43, the surviving gate mutants of the sign-off caught by the gate
  proof).
- The two start-queue faults of release 1.1 that the bench did not catch
  (`make eco1-queue-proof`, the Varna-DWC verification plan, section Queue
  clear at reset).
- The reviews of the spare plan (DR-20 to DR-25), of the cancel (DR-26 to
  DR-32) and of the grade's queued send (DR-33 to DR-37). DR-21 is settled
  by measurement (`make spare-reach`).
- The surviving cancel mutant of release 1.3 is proved to differ from the
  design only in `pslverr` of a cancel whose access phase spans the fall of
  `rst_n` (`make eco3-cancel-proof`).

Open from earlier releases:

- DR-21 restated: measured on the routed layouts, a spare in the tile costs
  50.2 ps + 3.14 ps/um, a reach of 6.3 um at the tile's budget, and 40% of
  the tile's cells lie beyond it. Groups cannot be added in metal, so the next
  all-layer build must add tile groups. The top's groups reach every cell
  (104 um measured).
- DR-22: only 10 of the tile's 40 spare flops run on an ungated clock leaf,
  within the measured reach of 19.1% of the tile's cells (48.5% at the
  model's 14 um), so a tile fix that needs a free-running state bit has a
  flop near only a fifth of the tile. A limit for the next all-layer build.
- DR-29: the scan patterns of release 1.3 must be regenerated (its spare flop
  is off the chains, in the capture cones of 98 `pclk` flops). The project
  has no pattern generator, and none were made.
- The mutant `cancel_ignores_core_reset` survives the bench, since it changes
  only an outcome that the interface leaves free (proved, above). The
  grade's mutant `level_without_start` survives the locked bench too and
  fails the proof of the queued send.
- Release 2.0: in the grade's tile a spare reaches only about 2 um at the
  budget of the tenth of its endpoints with the least slack (2.5% of the
  cells, measured), so a metal-only fix on those paths needs its group right
  beside it. DR-21 and DR-22 are restated with the grade's figures.
- Release 2.0: the grade's SLVT cells (14.1% of the tile, 5.6% of the top)
  come from synthesis and repair on late paths; no leakage recovery ran
  (release 2.1 recovers the tile's).
- Release 2.0: the top's `scan_in` of chains 0 to 7 takes the test
  controller's flops beside the pins (200 ps, where the 941 ps grade allowed
  the data ports' 380 ps), which the integrator must provide.
- Scan patterns of both grades must be generated; the project has no pattern
  generator.
- The spare groups hold 3.2% of the tile's synthesized cells and 2.4% of
  the top's, above the 1.5% asked for, because every cell must lie within
  the reach of a group.
- Known weaknesses are listed in the Varna-DWC verification plan, section
  Weaknesses, and in the Varna-DWC integration notes. Hold is the thinnest
  margin, with 7.3 ps flat at FF and 10.3 ps in the tile of the 941 ps grade,
  and 5.7 ps flat at FF and 7.6 ps at the top of the 1.2 GHz grade.
- The sign-off drc check runs the deck on a drawn share of the windows of
  each large die, and passed three M4.S.2 gaps of release 2.0 (a tool row
  in `tb/pending`). The full-die spacing check stands in for the spacing
  rules of M2 to M7 on every level; the deck's other rules are checked only
  in the drawn windows.
- Release 2.1's tile abstract still leaves out the tile's own M4 in the
  bands around its edge pins. Its routed top passes the full-die spacing
  check, and taking the new abstract in would lay out anew the top that
  carries the clear mend in metal.
- The freeze-point test checks the freeze exactly for pointwise layers
  only, from an empty engine and after one bank returns; the depthwise
  freeze, later bank swaps and the weight ring's fill have no exact check.
- The tile has 10,523 cells against the 26,000 of the plan, and the whole
  macro 99,249 synthesized cells against about 222,000. No logic is added to
  reach a size, so the top's outline is 513 x 144 um instead of about
  624 x 178 um.
- Figures that involve the SRAMs (their timing, power and IR drop) rest on
  the kit's typical-only views and are estimates. The sign-off power figure
  of the top counts each SRAM twice, by its stand-in model and by the
  specification's figure (see Targets and results).

## Release 1.0

Release 1.0 is built from the files of commit fcfdca2. Run clean-2 built both
levels from a clean checkout of that commit, and `signoff run --release` on
that build gave SIGNOFF PASS for each, with nothing on a pending list. In a
clone the lock check has no locked copy to compare with and is not
applicable. In the working checkout `signoff lock` gives LOCK PASS.

- `dwc_tile` (27 checks pass) and `varna_dwc` (29 checks pass) are
  signed off for setup at SS and hold at FF in both modes, electrical,
  clocks, IR drop, DRC and routing, equivalence, bench, coverage and
  mutants.
- On the routed tile, `scripts/rf_report.py` passes every read and write
  port of the register file, with worst setup +72.4 ps at SS (R3) and worst
  hold +36.6 ps at FF (W2), and the file's 3,674 cells lie in 32.4% of the
  core.
- The 456 south-edge pins of the routed top stand in the order of the
  scratchpad's table (`doc/pin_order.csv`), one for one.
- `make handoff` packs GDS, LEF, Liberty at SS, TT and FF, the routed
  netlist, the SPEF and a stand-alone SDC of each mode for both levels, with
  a manifest of sizes, hashes and the commit, and reads the views once as
  the NPU would. The release views were packed on the build of run clean-2
  at commit 6bad903, which adds only the recorded figures and pictures to
  fcfdca2. The release record is Release 1.0 in `runs/`.
- Nothing in the sign-off command's verdicts is open at release. The
  weaknesses listed in the Varna-DWC verification plan stand.

## Release 1.1

Release 1.1 is release 1.0 with a one-deep start queue (the Varna-DWC
interface, section Start queue). `ID` reads 0x56440002. A start written
while a layer runs is queued and sent when the engine is free, and the core
is idle for at most 100 cycles between two queued layers (95 measured by the
bench's `queue` run). The change is an ECO on the routed release 1.0 top: 15
cells added, none removed, resized or moved, 38 nets routed again, with
ports, pins, outline, placement, the clock tree and the layers from V6 up
frozen. Release 1.1 is built from the files of commit e77e141. Run clean-3 built
all three configurations from a clean checkout of that commit and signed
them off in one `make signoff` run: `varna_dwc_eco1` SIGNOFF PASS with 30
checks (also at the release bars, `signoff run --release`, as were the tile
and the release 1.0 top), its goal met (95 of at most 100 idle cycles), the ECO top at
release 1.0's timing (setup +94.8 ps at SS, hold +10.3 ps at FF, flat
+46.2 / +7.2 ps), and the project's own checks on it passed. `make handoff`
packed and read the tile and the ECO top (25 of 25) on the working build at
commit 99d3435, to which e77e141 adds only the recorded figures. The record is Release 1.1
start queue ECO in `runs/`, with the picture `runs/eco1.png`.

## Release 1.2

Release 1.2 is release 1.1 with spare-cell groups at both levels (the
Varna-DWC specification, section Spare cells). Each group has 17 spare
cells (two scan flops on a clock leaf, inverters, buffers and the common
gates) and two tie cells. The tile gets 20 groups and the top 21, found from
the units' cells and placed so that every standard cell lies within the
group reach of 14 um in the tile and 65 um at the top. Two scripted stages
add them to the routed release 1.0 tile and to the routed release 1.1 top,
which takes the release 1.2 tile's views: 380 and 399 cells added, none
removed, resized or moved, 105 and 70 nets routed again, with ports, pins,
pin order, outline, placement, the clock tree and the logic frozen but for
the spares. Release 1.2 is built from the files of commit 770587b. Run
clean-4 built all five configurations from a clean checkout of that commit
and signed them off in one `make signoff` run: `dwc_tile_eco2` SIGNOFF PASS
with 28 checks and `varna_dwc_eco2` with 30, the spare report and every own
check passed on both levels. At the release bars (`signoff run --release`)
both gave SIGNOFF PASS on the working build, whose routed DEFs are those of
clean-4 byte for byte, with the lock check passing there (29 and 31 checks).
On the clean-4 build `dwc_tile`, `varna_dwc` and `varna_dwc_eco1` gave
SIGNOFF PASS at the release bars too (27, 29 and 30 checks), and the timing of release 1.1 held (flat
+43.6 / +7.3 ps). `make handoff` packed the release 1.2 tile and top (18
files) and read them as the NPU would (25 of 25 checks) on the working build
at commit 770587b, whose only uncommitted changes were documents. The
record is Release 1.2 spare cells in `runs/`, with the pictures
`runs/tile_spares.png` and `runs/top_spares.png`.

## Release 1.3

Release 1.3 is release 1.2 with the cancel of a queued start (the Varna-DWC
interface, section Cancel of a queued start). `ID` reads 0x56440003, and a
write of 0x2 to `START` removes a queued start, which is never sent to the
core, while the running layer goes on. It answers `pslverr` if nothing was
queued or the queue sent its start in the same cycle. The change is made in
the metal layers alone on the routed release 1.2 top, with seven spares of
its APB group (a flop for `pwdata[1]`, a buffer for its hold, and five gates),
mapped from the patched RTL and proved by the sign-off equivalence against
its synthesis. No cell is added, removed, moved or resized, 19 nets are
routed again on M2 to M4, and the mask list finds eight changed masks (V1 to
V4, M2 to M5) and no change under M1. The tile is the release 1.2 tile.

Before the clear mend, release 1.3 was built from the files of commit
2890eab. Run clean-5 built all
six configurations from a clean checkout of that commit and signed them off
in one `make signoff` run at the release bars: `varna_dwc_eco3` SIGNOFF PASS
with 30 checks, its goal met (95 of at most 100 idle cycles), setup +96.1 ps
at SS and hold +10.5 ps at FF, flat +43.6 / +7.3 ps, and the project's own
checks, the spare report against the change's list and the mask list passed
on it. Every configuration passed the release bars in that run: `dwc_tile`
(27 checks), `varna_dwc` (29), `varna_dwc_eco1` (30), `dwc_tile_eco2` (28),
`varna_dwc_eco2` (30) and `varna_dwc_eco3` (30), with the lock check not
applicable in the clone. Its routed DEFs equal the working build's byte for
byte, and there `signoff lock` gives LOCK PASS and `varna_dwc_eco3` SIGNOFF
PASS at the release bars with the lock included (31 checks). `make handoff`
packed the release 1.3 top with the release 1.2 tile (18 files) and read
them as the NPU would (25 of 25 checks) on the working build at commit
2890eab, whose only uncommitted changes were documents. The record is
Release 1.3 cancel in `runs/`, with the picture `runs/eco3.png`.

Release 1.3 now also carries the clear mend, made by the same stage in the
metal layers (`eco/irq_clear_rtl.patch`, `flow/varna_dwc/eco_cancel.tcl`):
pin B3 of the APB block's `OA33x2` that forms the clear request moves from
the gate that ORs `clear_busy` into it to the inverted bit 0 of the write.
No spare is used and no cell is added, removed, moved or resized; 20 nets
are routed again, all on M2 to M4, and the mask list finds the same eight
masks. Two flops of the old acknowledgement stay in place, read by no
logic. On the working build of commit b4c75b8 (run clear-1) `dwc_tile_eco2`
gave SIGNOFF PASS with 29 checks and `varna_dwc_eco3` with 31 at the release
bars, the lock included, with the figures below unchanged, and the project's
own checks, the spare report and the mask list passed on it. `make
handoff` packed the mended top with the release 1.2 tile and read them as
the NPU would (25 of 25 checks) on the working build of commit efa5f1b. The
stage without the mend is that of commit 7ed3d86 (run clean-7).

Figures of release 1.3, whose tile is release 1.2's, from run clean-5 (run
clear-1 gave the same with the clear mend):

| target | specification | dwc_tile | varna_dwc |
|---|---|---|---|
| setup at SS, 941 ps | slack >= 0 | +47.2 ps | +96.1 ps |
| hold at FF | slack >= 0 | +10.3 ps | +10.5 ps |
| flat timing across both levels | slack >= 0 | | setup +43.6 ps, hold +7.3 ps |
| partial-sum hop between tiles (flat) | slack >= 0 | | setup +214.9 ps, hold +30.5 ps |
| pointwise throughput | 128 MACs per cycle | | 128.0 |
| depthwise cycles per output | at most 9 | | 8.93 |
| core idle cycles between queued layers | at most 100 | | 95 |
| utilization | 54% tile, 52% top, +/- 2 points | 54.93% | 52.40% |
| die area, frozen outline | 3,734 um2 tile, 74,158 um2 top | 3,733.3 um2 | 74,157.5 um2 |
| channels between tiles | at most 10 um | | 7.99 to 8.03 um |
| SLVT share | at most 25% | 8.8% | 3.9% |
| static IR drop | 0.5% tile, 1.5% top | 0.22% | 1.13% |
| port-register skew | 5% or 30 ps of the mean | 6.0 ps | 10.1 ps |
| clock-path slew at SS | at most 60 ps | 54.4 ps | 58.8 ps |
| tree skew, all registers, SS / FF | 25 / 25 ps tile, 40 / 35 ps top | 9.6 / 9.8 ps | 27.7 / 19.1 ps |
| register-file box | at most a third of the tile | 32.4% | |
| south-edge pin order | scratchpad table, one for one | | 456 of 456 |
| spare groups, farthest cell from a group | within the reach, 14 um tile, 65 um top | 11.9 um | 59.6 um |
| spare reach measured on the routed layouts | the model's 14 um tile, 65 um top | 6.3 um, 59.6% of cells in reach (open) | 104.1 um, every cell |
| spare cells | at least 1.5% of synthesized cells | 340 (3.2%) | 357 (2.4%), 7 in use |
| release 1.3 change in metal | no cell added, removed, moved or resized | | 0 / 0 / 0 / 0, 8 masks (V1 to V4, M2 to M5), 20 nets with the clear mend |
| sign-off command | SIGNOFF PASS | PASS | PASS |
| cells | about 26,000 a tile, 14,000 top | 10,523 | 15,112 (synthesized) |

## Release 2.0

Release 2.0 is the 1.2 GHz grade of Varna-DWC: `clk` at 833 ps, `pclk` at 10
ns, the function of release 1.3 (`ID` 0x56440003, start queue and cancel),
and the outline, pins and pin order of release 1.3, so that it drops into the
same place (`make grade-dropin`: 561 of 561 pins equal on the outline). Its
levels `dwc_tile_1200` and `varna_dwc_1200` are new all-layer builds by the
same flow with the grade's constraints (`constraints/*_1200.*.sdc`) and a
settings file for each level (`flow/*/grade_1200.tcl`), each setting with
its reason. The releases 1.0 to 1.3 keep their RTL, constraints and results.

- Queued send: with release 1.3's RTL the core idled up to 102 cycles
  between queued layers at 833 ps. The grade sends a queued start on a
  synchronized idle level of the core (`grade/queue_send_rtl.patch`), which
  bounds the idle time at 54 cycles for a start queued before the last
  result word; the locked bench measured 50 in all twelve runs at 833 ps.
  An SBY proof (`make grade-send-proof`, in CI) shows that no start reaches a
  busy core and that a send never meets an accepted cancel, and a fresh
  review found no fault (DR-33 to DR-37 fixed in documents and the proof).
- Timing: synthesis at 833 ps builds the faster adders itself (the tile's
  row-to-row add went from -64.4 to +50.3 ps). The grade's tile keeps its
  wires off its chain edges but for the pins' tracks, and its abstract
  carries its own M4 beside the pins, so that the top keeps the kit's
  spacing there (since commit 8e4248d). The tile builds leaves of at
  most 32 clock pins, and the top aims repair at 15 ps, gives the SRAM clock
  pins a `BUFx12` and takes `scan_in` from the controller's flops beside the
  pins. The record Release 2.0, the 1.2 GHz grade in `runs/` gives the paths
  by class before and after, each fix with its cause, the settings that
  differ, and timing, power and area against release 1.3.
- Spares: ten groups in the tile and 21 at the top, placed with the cells,
  every spare flop on an ungated leaf; `make grade-spares-tile` and
  `grade-spares-top` run the budget, the spare report and the reach trials.
- Sign-off: on the working build of commit 3b3ffcd (run grade-1),
  `dwc_tile_1200` gave SIGNOFF PASS with 27 checks and `varna_dwc_1200` with
  29, with their figures recorded in `runs/signoff.csv`; the project's own
  checks (flat timing, register file, scan shift, four-state reset, targets,
  clock slew, tree bounds, pin order, spare report, reach trials, drop-in)
  pass on the grade. `make grade-handoff` packed both grade levels into
  `build/handoff_1200` and read them as the NPU would (25 of 25 checks, on
  the working build of commit 040b130, the build of run grade-1).
- The integration notes, section The 1.2 GHz grade, say what differs for
  the NPU between the two grades.

Release 2.0 is built from the files of commit 040b130. Run clean-6 built all
eight configurations from a clean checkout of that commit and signed them off
in one `make signoff` run at the release bars, 62 of 62 steps in 142 minutes:
`dwc_tile` (27 checks), `varna_dwc` (29), `varna_dwc_eco1` (30),
`dwc_tile_eco2` (28), `varna_dwc_eco2` (30), `varna_dwc_eco3` (30),
`dwc_tile_1200` (27) and `varna_dwc_1200` (29) gave SIGNOFF PASS, with the
lock check not applicable in the clone and the record check comparing the
grade's figures with `runs/signoff.csv`. The project's own checks passed on
the grade, with the drop-in comparison (561 of 561 pins), its bad inputs,
the spare reports and reach trials, the paths by class, the queued send's
proof and mutants. Its routed DEFs equal the working build's byte for byte,
and there `signoff lock` gives LOCK PASS. The record is Release 2.0, the 1.2
GHz grade in `runs/`, with the pictures `runs/tile_1200.png` and
`runs/top_1200.png`.

The top of release 2.0 has since been laid out again over a tile abstract
that carries the tile's own M4 beside its edge pins (commit 8e4248d; the
record Spacing at the tile's pins in release 2.0). A clean checkout of that
commit rebuilt every level with routed DEFs equal to the working build's
(run spacing-2), and `dwc_tile_1200` (27 checks) and `varna_dwc_1200` (29)
gave SIGNOFF PASS at the release bars (run clean-9, which signed off all
ten configurations). The figures of the top
below come from runs clean-9 and spacing-2, and those of the tile, whose
layout did not change, from run clean-6 (commit 040b130). The drop-in check
of release 2.1 proves each inner pin wire covered, and on release 2.0's
views it fails at 21 of them (open, below).

| target | specification | dwc_tile_1200 | varna_dwc_1200 |
|---|---|---|---|
| setup at SS, 833 ps | slack >= 0 | +45.9 ps | +20.4 ps |
| hold at FF | slack >= 0 | +11.3 ps | +9.3 ps |
| flat timing across both levels | slack >= 0 | | setup +39.3 ps, hold +4.5 ps |
| partial-sum hop between tiles (flat) | slack >= 0 | | setup +212.6 ps, hold +33.6 ps |
| pointwise throughput | 128 MACs per cycle | | 128.0 |
| depthwise cycles per output | at most 9 | | 8.93 |
| core idle cycles between queued layers | at most 100 | | 50 |
| utilization | 54% tile, 52% top, +/- 2 points | 55.74% | 52.44% |
| die area, the 941 ps outline | 3,734 um2 tile, 74,158 um2 top | 3,733.3 um2 | 74,157.5 um2 |
| drop-in: outline and pins of release 1.3 | one for one | | 561 of 561 pins equal on the outline, 21 inner wires open |
| channels between tiles | at most 10 um | | 7.99 to 8.03 um |
| SLVT share | at most 25% | 14.1% | 4.7% |
| static IR drop, SRAM power scaled to 833 ps | 0.5% tile, 1.5% top | 0.31% | 1.28% |
| port-register skew | 5% or 30 ps of the mean | 5.4 ps | 9.1 ps |
| clock-path slew at SS | at most 60 ps | 53.8 ps | 53.8 ps |
| tree skew, all registers, SS / FF | 25 / 25 ps tile, 40 / 35 ps top | 11.8 / 10.4 ps | 31.2 / 22.4 ps |
| register-file box | at most a third of the tile | 32.5% | |
| south-edge pin order | scratchpad table, one for one | | 456 of 456 |
| spare cells, with the standard cells | at least 1.5% of synthesized cells | 170 (1.57%) | 357 (2.36%) |
| spare reach measured on the routed layouts | cells within a group's reach | 2.0 um, 2.5% of cells (open) | 60.1 um, every cell |
| power at TT, bench workload, SRAMs at the specification's figures | recorded beside release 1.3's 81.1 mW | 5.28 mW | 92.2 mW (estimate) |
| sign-off command | SIGNOFF PASS | PASS | PASS |
| cells | about 26,000 a tile, 14,000 top | 10,837 | 15,105 (synthesized) |

The top's power in the table counts each SRAM once, at the specification's
figures scaled to 833 ps (32.8 mW for the seven), which are the SRAM
estimate. The sign-off command's own figure, 128.8 mW, adds these to the
power of the stand-in SRAM models (36.6 mW), so it counts each SRAM twice.
With the models alone the top takes 96.0 mW, but the models are not a power
model of the real SRAMs. For release 1.3 (run clean-5) the three counts
give 81.1 mW with the specification's figures, 84.7 mW with the models and
113.7 mW with both.

## Release 2.1

Release 2.1 is the power recovery of the 1.2 GHz grade: levels
`dwc_tile_1200lp` and `varna_dwc_1200lp`, built by the same flow with the
grade's constraints and a settings file each (`flow/*/grade_1200lp.tcl`,
which read the grade's first), around the RTL of release 2.0 with the clock
gates of `grade/power_gating_rtl.patch` (`make lp-src`). Nothing changes at
the ports: the locked bench passes all twelve runs at 833 ps on the RTL and
the netlists, with 50 idle cycles between queued layers.

- Where the power went and what moved, by unit, class and mode, with each
  saving's cause: `runs/power.rst` (from `make power-modes-LEVEL` and
  `make gating-report-LEVEL`). In depthwise layers the tile fell from 6.05
  to 3.88 mW: the PEs off the diagonal from 1.56 to 0.58 mW (their gate
  opens at 0.05% of the cycles), the register file from 1.78 to 1.01 mW
  (each word's gate at 15.9%, where `depthwise_clk` ran at 87.4%) and the
  clock tree from 1.17 to 0.78 mW. At the top the skid lanes fell from 4.21
  to 2.72 mW and the output collector from 1.60 to 0.60 mW.
- Tests of the gates: `make lp-gating-proof` proves each gated module equal
  to release 2.0's with each gate's enable stated in each mode (six design
  runs, 27 runs that must fail); `make lp-gating-mutants` runs 20 mutants
  through the locked bench, of which five that only waste power pass it and
  fail the proof. The sign-off's mutants of the new levels are drawn from
  their own RTL; its two surviving operand-gate mutants fail the proof.
- Review: DR-38 to DR-43 in `doc/design_review.rst`; the specification has a
  section Power of the 1.2 GHz grade (release 2.1).
- Layout: recovery after detailed routing in the tile (`power_recovery`;
  leakage 29.4 to 22.3 uW, SLVT cells 1,495 to 1,160), off at the top (see
  Status); `make lp-slvt-list` lists each SLVT cell that would meet timing at
  LVT. Every setting that differs from release 2.0 is in the settings files
  with the report that called for it.
- `make lp-handoff` packs both levels (GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, SDC per mode, manifest) into `build/handoff_1200lp` and reads
  them as the NPU would (25 of 25 checks on the build of run lp-2). The integration notes, section Power recovery of
  the 1.2 GHz grade, say what differs for the NPU.
- From the review of release 2.0: the drop-in check proves inner wires
  covered and fails otherwise (fails on releases 2.0 and 2.1, open); the
  power figures of every release state the SRAM counts; CI runs in 818 s
  (below); every picture is committed as the committed script draws it.

Before the clear mend, release 2.1 was built from the files of commit
7ed3d86. Later commits add
documents, the pictures, two mutant runs of the gate proof and the report of
the repair buffers by cause, each run on the working build. On the
working build of commit 7e004f2 (run lp-2) `dwc_tile_1200lp` gave SIGNOFF
PASS with 27 checks and `varna_dwc_1200lp` with 29, with their figures in
`runs/signoff.csv`. Run clean-7 built all ten configurations from a clean
checkout of commit 7ed3d86 and signed them off in one `make signoff` run at
the release bars in 188 minutes: `dwc_tile` (27 checks), `varna_dwc` (29),
`varna_dwc_eco1` (30), `dwc_tile_eco2` (28), `varna_dwc_eco2` (30),
`varna_dwc_eco3` (30), `dwc_tile_1200` (27), `varna_dwc_1200` (29),
`dwc_tile_1200lp` (27) and `varna_dwc_1200lp` (29) gave SIGNOFF PASS, the
power goals and the record check included, with the lock check not
applicable in the clone. Its routed DEFs of releases 1.0 to 2.0 equal run
clean-6's byte for byte, and those of release 2.1 equal the working build's
of run lp-2, so the figures above hold for it. Of its 83 steps 79 passed and
four failed: `grade-dropin` and `lp-dropin` (the inner wires, open),
`lp-clock-tree` (the tree bounds at SS, open), and `lp-gating-report`, whose
gate reports passed but whose truncated-dump bad input was cut inside a line
and met another error message than it expected. That test was mended in
commit 6dd098d, and the step passes on the working build. The record is
Release 2.1, power recovery of the 1.2 GHz grade in `runs/`, with the
pictures `runs/tile_1200lp.png` and `runs/top_1200lp.png`, which the clean
run drew byte for byte.

Release 2.1 now carries the clear mend in the metal layers of its top
(`grade/irq_clear_rtl.patch`, `flow/varna_dwc/eco_clear_lp.tcl`). `make
lp-top` lays the top out on all layers from the sources before the mend in
`build/varna_dwc_1200lp_base`, which gives run lp-2's routed DEF byte for
byte, and the stage moves the input of the inverter that turns `clear_busy`
OR the inverted bit 0 into the clear term, onto the inverted bit 0 itself.
Two nets are routed again, and the sign-off's frozen check holds ports,
pins, pin order, outline, placement, clock tree and the layers from V5 up
against the top before the mend. On the working build of commit f494f94
(run clear-1, with `--record`) `dwc_tile_1200lp` gave SIGNOFF PASS at the
release bars with 28 checks and `varna_dwc_1200lp` with 30, and its
figures equal run lp-2's (Targets and results). The project's own checks
of release 2.1 gave the results of run lp-2, the tree bounds at SS and the
drop-in inner wires failing as there, and `make lp-handoff` read both
levels as the NPU would (25 of 25 checks) on the working build of commit
efa5f1b. A new all-layer build of the
mended top was tried first: it met timing but spread the top's tree over
72.2 ps at SS and 38.4 ps at FF and left 23 inner pin wires open, so it was
not kept.

## Use

The test command of the repository is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
of the top, its lock, design and bench checks of the release 1.1 and 1.3 ECOs,
of the 1.2 GHz grade and of release 2.1 (on their patched copies), the
proofs of the start queue's clear at reset, of the cancel's surviving mutant,
of the grade's queued send and of release 2.1's gates on the queues and the
register file, the schedule check of the model, the APB and crossing unit
test of releases 1.0, 1.1, 1.3 and 2.1, the same test on the RTL of
releases 1.3 and 2.1 before the clear mend, where it must fail, the
output-bank freeze point of the top and of releases 1.3 and 2.1 and on a
mutant of the sequencer, where it must fail, the full-die spacing check on
its bad inputs and on the routed levels of every release, the tile-level
test, the tile's flow through placement with its equivalence and floorplan
checks, and the early sign-off run of both levels. It prints each step's
time; its 22 steps passed in 3,346 s on a fresh clone of commit 9086c8d
with an empty `HOME`, while a clean `make signoff` run shared the machine.
The spacing step lays out every release's levels and took 1,241 s of that. The cancel's mutants (six minutes)
and the coverage and mutant checks of the ECOs (four) moved to `make
signoff`, whose whole sign-off runs repeat the latter, and the gate proofs
of the tile and the PE run there too, to keep CI near 20 minutes with the
new level. `.ci/run` calls it.

`make signoff` builds both levels to GDS and views, the release 1.1 ECO top,
the release 1.2 tile and top, the release 1.3 top (cancel and clear mend in
metal), both levels of the 1.2 GHz grade and of release 2.1 (its top laid
out before the clear mend, then mended in metal), runs the sign-off command on each and then the project's own
checks on every top, the spare reports on releases 1.2 and 1.3 and on the
grade, the mask list of release 1.3, the spare reach trials, the grade's
drop-in comparison, paths by class, queued-send proof and mutants, the
cancel's mutants, and both levels of release 2.1 with their sign-off and
the same checks, power by mode, gating report, SLVT list, gate proofs and
mutants. The full-die spacing check (`make drc-spacing`) runs on both
levels of every release, and the freeze-point test on the RTL of the top and
of releases 1.3 and 2.1. It runs outside the landing checks (`SIGNOFF_OPTIONS=--release`
gives the release bars). `make handoff` builds the hand-off folder
`build/handoff` of the release 1.3 top with the release 1.2 tile
(`HANDOFF_TILE` and `HANDOFF_TOP` give an earlier release's) with its
manifest and reads the views as the NPU would, and `make grade-handoff`
does the same for the grade in `build/handoff_1200` and `make lp-handoff`
for release 2.1 in `build/handoff_1200lp`. Other targets: `make
grade-tile` and `make grade-top` build the grade's levels, `make lp-tile`
and `make lp-top` release 2.1's (`make lp-base-top` its top before the clear
mend), `make irq-clear-before` the unit test on the RTL before the clear
mend, `make bank-full`, `make bank-full-releases` and `make
bank-full-mutant` the freeze-point test, `make
tile-final` and `make top-final` build each level, `make eco2-tile`, `make
eco2-top` and `make eco3` the release 1.2 and 1.3 levels, `make spare-reach`
the reach trials, `make eco3-cancel-mutants` the cancel mutants, `make
pictures` draws the layout pictures, and `python3 model/gen_cases.py`
regenerates the testbench cases. `build/` may be a link to a folder
elsewhere. Every stage runs again when the content of its inputs changes.

## Tools

The project needs the installed sign-off command `signoff` (its checks are the
project's sign-off), Verilator, OpenROAD with its timer `sta`, KLayout, Yosys
with SBY (for the proofs of the queue clear, the cancel, the queued send and
the clock gates), Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts. The synthesis, layout, simulation and equivalence
tools and their command lines are described in the README of `tools/`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), verification plan, integration notes, design review, pin order |
| `model/` | reference model and schedule check |
| `rtl/` | `common/`, `tile/`, `top/` |
| `tb/`, `tests/` | testbench, case files, unit, tile and freeze-point tests, bad inputs of the project's checks |
| `constraints/` | SDC by level, grade and mode |
| `flow/` | Tcl flow library (with the spare groups in `flow/lib/spares`) and the scripts of each level |
| `signoff/` | sign-off configuration and the locked limits |
| `eco/` | release 1.1 and 1.3 patches, the release 1.1 ECO's gates, the release 1.3 change's list of spares and its mutants, the design descriptions, the proof of the queue clear and the proof of the surviving cancel mutant; the clear mend's RTL and unit-test patches of release 1.3 and the check on the RTL before it |
| `grade/` | the 1.2 GHz grade's RTL patch, its design description, the proof of its queued send and its mutants; release 2.1's clock-gate patch, design description, gate proofs and gate mutants, and its clear mend's RTL and unit-test patches |
| `designs/` | design descriptions of the tiles |
| `runs/` | runs table and run records |
| `tools/` | the tool layer |
