# Varna-DWC

Varna-DWC is the depthwise and pointwise convolution engine of a phone NPU, built
as a two-level hard macro on ASAP7 for a 941 ps core clock (1.06 GHz at SS,
0.63 V, 100 C). The tile `dwc_tile` holds a 4 x 4 array of signed int8 MAC PEs
with int32 partial sums and a 24-entry partial-sum register file in flops. It is
hardened once and placed eight times in the top `varna_dwc`, which adds the
port skid buffers, the APB register block, the sequencer and seven SRAMs. In
pointwise mode the tiles chain into a 32 x 4 weight-stationary array (128 MACs
per cycle). In depthwise mode 32 channels each deliver one 3 x 3 output every
nine cycles.

![routed top](runs/top.png)

The picture is the routed `varna_dwc` (513.4 x 144.5 um) of run clean-2,
drawn without the supply grid. It shows the eight tiles along the north edge,
the output banks in the west column, the input-row banks and the kernel
buffer above the south band, and the lane fences (blue) along the south edge.

## Targets and results

Every figure comes from run clean-2 of the runs table in `runs/`, in which a
clean checkout of commit fcfdca2 was built and signed off in one
`make signoff` run. The release runs of the sign-off command on the same
build gave the same verdicts at the release bars.

| target | specification | dwc_tile | varna_dwc |
|---|---|---|---|
| setup at SS, 941 ps | slack >= 0 | +47.7 ps | +94.8 ps |
| hold at FF | slack >= 0 | +10.6 ps | +10.3 ps |
| flat timing across both levels | slack >= 0 | | setup +46.2 ps, hold +7.2 ps |
| partial-sum hop between tiles (flat) | slack >= 0 | | setup +214.9 ps, hold +30.7 ps |
| pointwise throughput | 128 MACs per cycle | | 128.0 |
| depthwise cycles per output | at most 9 | | 8.93 |
| utilization | 54% tile, 52% top | 53.69% | 52.33% |
| die area, frozen outline | 3,734 um2 tile, 74,158 um2 top | 3,733.3 um2 | 74,157.5 um2 |
| channels between tiles | at most 10 um | | 7.99 to 8.03 um |
| SLVT share | at most 25% | 9.1% | 3.9% |
| static IR drop | 0.5% tile, 1.5% top | 0.22% | 1.13% |
| port-register skew | 5% or 30 ps of the mean | 6.4 ps | 9.8 ps |
| clock-path slew at SS | at most 60 ps | 54.4 ps | 54.4 ps |
| tree skew, all registers, SS / FF | 25 / 25 ps tile, 40 / 35 ps top | 9.6 / 10.9 ps | 27.0 / 20.1 ps |
| register-file box | at most a third of the tile | 32.4% | |
| south-edge pin order | scratchpad table, one for one | | 456 of 456 |
| sign-off command | SIGNOFF PASS | PASS | PASS |
| cells | about 26,000 a tile, 14,000 top | 10,523 | 15,093 (synthesized) |

## Status

Release 1.1 adds a one-deep start queue to the APB block as a functional ECO
on the routed release 1.0 top (below). A clean checkout of commit e77e141
passed all 20 steps of `make signoff` in 48 minutes (run clean-3), with
SIGNOFF PASS for `dwc_tile`, `varna_dwc` and `varna_dwc_eco1` and every one
of the project's own checks on both tops.

Both levels are signed off from a clean checkout. `make signoff` passed all
11 steps on a clone of commit fcfdca2 with no build folder (run clean-2),
with SIGNOFF PASS for `dwc_tile` and `varna_dwc` and every one of the
project's own checks, and `signoff run --release` then gave SIGNOFF PASS at
both levels on that build. The record of these runs, with the points that
were closed before them, is Closure from a clean checkout in `runs/`.

Closed:

- The specification, interface, reference model, full-size RTL and the
  self-checking testbench. All eleven bench runs pass, with a simulation
  model of synchronizer metastability in the reset and APB runs. The
  tile-level test passes at `RF_DEPTH` 12, 16, 20 and 24.
- Both levels through GDS, views and hand-off, the full sign-off of each and
  the project's own checks, from a clean checkout.
- The V4 spacing violation that a second draw of the sign-off deck's windows
  found in the top of run clean-1. The deck passes the top of run clean-2 at
  both draws.
- Release 1.0, below.
- The release 1.1 start queue: specification, review (DR-15 to DR-19), RTL
  and bench patches in `eco/`, the ECO stage on the routed release 1.0 top,
  and `signoff/varna_dwc_eco1.toml`, which passed every check on the working
  build (runs eco1-1 and eco1-2 in `runs/`).

Open:


- Known weaknesses are listed in the Varna-DWC verification plan, section
  Weaknesses, and in the Varna-DWC integration notes. Hold is the thinnest
  margin, with 7.2 ps flat at FF and 10.3 ps at the top's ports.
- The deck runs on a drawn share of the windows of each die, so windows
  outside the two draws were not checked.
- The tile has 10,523 cells against the 26,000 of the plan, and the whole
  macro 99,277 synthesized cells against about 222,000. No logic is added to
  reach a size, so the top's outline is 513 x 144 um instead of about
  624 x 178 um.
- Figures that involve the SRAMs (their timing, power and IR drop) rest on
  the kit's typical-only views and are estimates.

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

## Use

The test command of the repository is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
of the top and of the release 1.1 ECO (on the patched copy), the schedule check
of the model, the APB and crossing unit test of both releases, the
tile-level test, the tile's flow through placement with its equivalence and
floorplan checks, and the early sign-off run of both levels. `.ci/run` calls
it.

`make signoff` builds both levels to GDS and views and the release 1.1 ECO
top, runs the sign-off command on each and then the project's own checks, on
the ECO top too. It runs outside the landing
checks (`SIGNOFF_OPTIONS=--release` gives the release bars). `make handoff`
builds the hand-off folder `build/handoff` of the tile and the release 1.1
top (`HANDOFF_TOP=build/varna_dwc` gives release 1.0's) with its manifest and reads the
views as the NPU would. Other targets: `make tile-final` and `make top-final`
build each level, `make pictures` draws the layout pictures, and
`python3 model/gen_cases.py` regenerates the testbench cases. `build/` may be
a link to a folder elsewhere. Every stage runs again when the content of its
inputs changes.

## Tools

The project needs the installed sign-off command `signoff` (its checks are the
project's sign-off), Verilator, OpenROAD, KLayout, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts. The synthesis, layout, simulation and
equivalence tools and their command lines are described in the README of
`tools/`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), verification plan, integration notes, design review, pin order |
| `model/` | reference model and schedule check |
| `rtl/` | `common/`, `tile/`, `top/` |
| `tb/`, `tests/` | testbench, case files, unit and tile tests |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and the scripts of each level |
| `signoff/` | sign-off configuration and the locked limits |
| `eco/` | release 1.1 patches, the ECO's gates and its design description |
| `runs/` | runs table and run records |
| `tools/` | the tool layer |
