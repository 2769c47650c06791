Top placement
=============

The top was synthesized with the tiles and SRAMs as black boxes, given the
outline derived from measured areas, and placed.

The first placement (run top-first-placement), with views of the tile at
``RF_DEPTH`` 16, reached -340 ps after repair_design. The die-wide wires
(``scan_en``, ``res_ready`` and the lane-group pipelines) were the worst
paths. A timing repair after repair_design brought it to +1.6 ps. The worst
path was then ``scan_en`` to ``u_tile0``, about 530 um through 13 buffers,
arriving at 530 ps against the 381 ps of setup that the placed tile's view
asked for on ``scan_en``.

With the final top RTL and the views of the routed tile (run
top-placement-2) the top places with +27.3 ps of setup slack and 51.97%
utilization. It holds 3,379 um2 of cells, 288 um2 of taps, 4,635 um2 of SRAMs and
29,866 um2 of tiles over a core of 73,448 um2. The core is 512.3 x 143.4 um
(aspect 3.57), set by the row of eight tiles with 8 um channels.

The ``res_ready`` route to the result slices of lane groups 0 and 1 had +62 ps
in the first placement over 330 to 390 um. It is the path to watch in the
back end, since the requirements' outline would make it about 560 um long.
