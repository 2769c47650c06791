Tile size and register-file depth
=================================

The first synthesis of ``dwc_tile`` (run tile-first-synthesis) counted the
cells at each accepted register-file depth, with the SS libraries and the
941 ps constraints.

========  =========  ===========  =========  ============  =====
RF_DEPTH  all cells  logic cells  registers  area (um2)    SLVT
========  =========  ===========  =========  ============  =====
12        9,098      9,093        2,056      1,357.7       12.3%
16        9,439      9,434        2,189      1,434.8       13.4%
20        9,960      9,955        2,322      1,513.2       11.2%
24        10,333     10,328       2,455      1,584.5       11.6%
========  =========  ===========  =========  ============  =====

Every depth lies far below the planned 26,000 cells a tile. The estimate
assumed more logic per PE than the design needs. The 16 multipliers, the
adders and the register file come to about 10,000 cells at this library. We
set ``RF_DEPTH`` to 24, the depth nearest the plan, and added no logic to
reach a size. The tile synthesized again at 24 entries with the final RTL has
10,523 cells, 2,458 of them registers.

The outline was derived again from the measured area. Here 1,585.8 um2 of
cells, 179.2 um2 for the scan flops and 10% for tree, repair and hold buffers
give 1,941.5 um2, which at 54% and the plan's aspect is a core of
47.95 x 75.06 um (die 49.03 x 76.14 um). The top's row of tiles shrinks with
it, so the top's outline is 513.4 x 144.5 um instead of about 624 x 178 um.

The placed tile at 24 entries (run tile-depth-24) met 941 ps with +17.1 ps
of setup slack at 51.0% utilization before the tree.
