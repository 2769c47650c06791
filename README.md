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

![routed tile](runs/tile.png)

The picture shows the routed `dwc_tile` (49.0 x 76.1 um) from run
tile-backend-E.

## Targets and results

Figures come from the runs named in `runs/runs.rst`; the commit is the one
whose files made the run.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 941 ps, slack >= 0 | tile +36.5 ps (sign-off); top +27.3 ps (placed, ideal clocks) | tile-backend-E 93a0dea; top-placement-2 9a5914c |
| hold at FF | slack >= 0 | tile +10.4 ps (sign-off); top not routed yet | tile-backend-E |
| pointwise throughput | 128 MACs per cycle | 128.0 | bench `workload`, 9a5914c |
| depthwise cycles per output | at most 9 | 8.93 | bench `workload`, 9a5914c |
| tile utilization | 54% | 53.65% (routed) | tile-backend-E |
| top utilization | 52% | 51.97% (placed) | top-placement-2 |
| channels between tiles | at most 10 um | 8.0 um | top-placement-2 |
| SLVT share | at most 25% a level | tile 8.7%, top 1.6% (placed) | tile-backend-E, top-placement-2 |
| static IR drop | 2% a rail (0.5% tile, 1.5% top) | tile 0.27% | tile sign-off |
| port-register skew | 5% or 30 ps of the mean | tile 22.4 ps | tile sign-off |
| tile cells | about 26,000 planned | 10,523 at RF_DEPTH 24 | tile_depth |
| south-edge pin order | scratchpad table, one for one | 456 of 456 match | top-placement-2 |

## Status

Closed:

- The specification, reference model, full-size RTL and the self-checking
  testbench. All ten bench runs pass; the tile-level depthwise test passes at
  `RF_DEPTH` 12, 16, 20 and 24.
- `dwc_tile` through GDS with the full sign-off run of the sign-off command.
- `varna_dwc` through placement at 941 ps.

Open:

- The top's clock tree, routing, GDS and sign-off run.
- The project's own sign-off scripts (flat timing, register-file report, scan
  shift simulation, four-state reset simulation, level targets).
- Mutant survivors and other known weaknesses, listed in `doc/verification.rst`.
- The tile has 10,523 cells against the 26,000 of the plan, and the top about
  15,000 against 14,000. No logic is added to reach a size, so the whole macro
  holds about 110,000 placed cells instead of 222,000, and the top's outline is
  513 x 144 um instead of about 624 x 178 um.

The design is not signed off until `make signoff` gives SIGNOFF PASS at both
levels.

## Use

The test command of the repository is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks of the
top, the schedule check of the model, the APB and crossing unit test, the
tile-level test, the tile's flow through placement with its equivalence and
floorplan checks, and the early sign-off run of both levels. `.ci/run` calls
it.

Other targets: `make tile` and `make top` build each level, `make tile-signoff`
runs the sign-off command on the tile, and `python3 model/gen_cases.py`
regenerates the testbench cases.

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
