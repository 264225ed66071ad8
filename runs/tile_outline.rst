Tile outline for the first full netlist
=======================================

The first synthesis of the complete tile gave 64,285 cells (13,058
flip-flops, 146 clock gates, 6 SRAMs) against the planned 46,000. The eight
engines account for about 58,000 of them, 7,070 to 7,450 each, because the
start-offset register cases, the neighbour offset multiplexers and the match
select cost more than the plan allowed. ``ENGINES`` stays at 8. Nothing was
cut or added to move the count.

Placed at the planned bounding box of 177.12 um, the floorplan check read:

::

   FAIL  utilization: L 75.8%, south-west 77.2%, north-west 73.0%, north-east 77.2% (target 62%, limit 72%)

The side was raised to 194.4 um, the nearest multiple of 2.16 um (so that
rows, sites and the M4 and M5 tracks meet the notch edges) that brings the L
to the 62% target. Timing did not move.

.. list-table::
   :header-rows: 1

   * - Side
     - L
     - South-west
     - North-west
     - North-east
     - WNS func / bist
   * - 177.12 um
     - 75.8%
     - 77.2%
     - 73.0%
     - 77.2%
     - +30.2 / +30.2 ps
   * - 194.4 um
     - 62.8%
     - 64.2%
     - 61.7%
     - 62.5%
     - +28.8 / +28.8 ps

The die of the top grows with the tile, from 559.0 x 373.7 um to
610.8 x 408.2 um. Channels and spine stay at 9.9 and 11.6 um.

Both runs are placement runs of the tile flow at the state of the commit that
added the layout scripts, with ideal clocks at the slow corner.
