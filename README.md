# Varna-DWC

Varna-DWC is the depthwise and pointwise convolution engine of a phone NPU, built
as a two-level hard macro on ASAP7 for a 941 ps core clock (1.06 GHz at SS,
0.63 V, 100 C). The tile `dwc_tile` holds a 4 x 4 array of signed int8 MAC PEs
with int32 partial sums and a 24-entry partial-sum register file in flops. It is
hardened once and placed eight times in the top `varna_dwc`, which adds the
port skid buffers, the APB register block, the sequencer and seven SRAMs. In
pointwise mode the tiles chain into a 32 x 4 weight-stationary array (128 MACs
per cycle); in depthwise mode 32 channels each deliver one 3 x 3 output every
nine cycles.

![routed top](runs/top.png)

The picture shows the routed `varna_dwc` (513.4 x 144.5 um) of run
top-backend-8, with the eight tiles along the north edge.

## Targets and results

Figures come from the runs named in `runs/runs.rst`. The tile's come from
run tile-backend-E (files of commit 93a0dea), the top's from run
top-backend-8 (files of commit 15d1b0f), and the bench figures from
the top's sign-off run on the same files.

| target | specification | dwc_tile | varna_dwc |
|---|---|---|---|
| setup at SS, 941 ps | slack >= 0 | +36.5 ps | +90.3 ps |
| hold at FF | slack >= 0 | +10.4 ps | +10.0 ps |
| flat timing across both levels | slack >= 0 | | setup +42.7 ps, hold +8.5 ps |
| partial-sum hop between tiles (flat) | slack >= 0 | | setup +200.6 ps, hold +29.6 ps |
| pointwise throughput | 128 MACs per cycle | | 128.0 |
| depthwise cycles per output | at most 9 | | 8.93 |
| utilization | 54% tile, 52% top | 53.65% | 52.42% |
| channels between tiles | at most 10 um | | 7.99 to 8.03 um |
| SLVT share | at most 25% | 9.2% | 3.3% |
| static IR drop | 0.5% tile, 1.5% top | 0.27% | 1.13% |
| port-register skew | 5% or 30 ps of the mean | 22.4 ps | 16.3 ps |
| register-file box | at most a third of the tile | 32.4% | |
| south-edge pin order | scratchpad table, one for one | | 456 of 456 |
| sign-off command | SIGNOFF PASS | PASS | PASS |
| cells | about 26,000 a tile, 14,000 top | 10,523 | 15,093 (synthesized) |

## Status

Both levels are signed off: the sign-off command gives SIGNOFF PASS for
`dwc_tile` and for `varna_dwc` at 941 ps, and the project's own scripts pass.

Closed:

- The specification, interface, reference model, full-size RTL and the
  self-checking testbench. All ten bench runs pass, and the tile-level
  depthwise test passes at `RF_DEPTH` 12, 16, 20 and 24.
- Both levels through GDS, with the full sign-off run of each and the
  project's own scripts (`make signoff`).
- RTL freeze, declared below.

Open:

- `make signoff` ran in one go on the files of commit e11a395 and gave
  SIGNOFF PASS at both levels with every own script passing (10 of 10 steps).
  It reused the build folder's stages, whose content hashes were unchanged, so
  it has not yet run from a clean checkout.
- Known weaknesses are listed in `doc/verification.rst`. Flat hold at FF
  has only 8.5 ps in hand, and hold at each level 10 ps.
- The tile has 10,523 cells against the 26,000 of the plan, and the whole
  macro 121,759 placed cells against about 222,000. No logic is added to reach a
  size, so the top's outline is 513 x 144 um instead of about 624 x 178 um.

## RTL freeze

The RTL is frozen at commit 9a5914c (tile RTL of 8098103). After freeze an
RTL change needs a reason from a report, a review or a failing test. The
outlines were derived from the measured areas: the tile from 1,585.8 um2 of
synthesized cells, 179.2 um2 for the scan flops and 10% for tree and repair,
at 54%, gives a core of 47.95 x 75.06 um and a die of 49.03 x 76.14 um
(3,733 um2). The top from its cells, the scan and repair growth, 4,635 um2 of
SRAMs and 29,866 um2 of tiles at 52% gives a core of 512.3 x 143.4 um, set by
the row of tiles, and a die of 513.4 x 144.5 um (74,156 um2). Coverage runs in
the landing checks from freeze on.

## Use

The test command of the repository is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
of the top, the schedule check of the model, the APB and crossing unit test, the
tile-level test, the tile's flow through placement with its equivalence and
floorplan checks, and the early sign-off run of both levels. `.ci/run` calls
it.

`make signoff` rebuilds both levels to GDS from a clean checkout, runs the
sign-off command on each and then the project's own scripts; it runs outside
the landing checks. Other targets: `make tile-final` and `make top-final`
build each level, and `python3 model/gen_cases.py` regenerates the testbench
cases.

## Tools

The project needs the installed sign-off command `signoff` (its checks are the
project's sign-off), Verilator, OpenROAD, KLayout, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts. The synthesis, layout, simulation and
equivalence tools and their command lines are described in `tools/README.rst`.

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
| `runs/` | runs table and run records |
| `tools/` | the tool layer |
