Top cells in the tile notches
=============================

The hubs must sit in the notches of the L-shaped tiles. The first trials on a
stand-in tile abstract showed what the placer does with a block whose LEF
size covers the notch while its obstructions do not:

* ``tapcell`` and ``cut_rows`` remove the top's rows under the whole bounding
  box of each tile.
* Global placement treats a fixed block as its whole box, so only about 0.5%
  of the cells landed in the notches.
* ``check_placement`` reports a cell inside a block's box as an overlap,
  whatever the obstructions say.

The recipe that works re-creates the notch rows after tap insertion, places
their taps by script, and shows each tile as its west half with a hard
placement blockage over the other arm while placement and the power grid run.
The tile's true size is restored before the database is saved. Each notch
then holds 357 or 358 rows.

The first placement on the real 194.4 um tile left hub cells a column away
from their notch, because repair buffers joined no hub group, and worst slack
read -565 ps. Each movable cell now joins the group of the hub that it sits
in after repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Notch cells (tiles 0 to 5)
     - WNS func
     - TNS func
   * - stand-in tile, before repair
     - not counted
     - -66.6 ps
     - not recorded
   * - stand-in tile, repair in placement
     - 2,389 to 3,779
     - +18.0 ps
     - 0
   * - 194.4 um tile, buffers not grouped
     - not counted
     - -565 ps
     - not recorded
   * - 194.4 um tile, buffers grouped
     - 4,753, 1,012, 5,326, 1,975, 5,120, 2,617
     - +99.2 ps
     - 0

The sign-off command's placement check still counts the notch cells as
overlaps, so that item stays in the pending list with a reason that starts
with ``tool:``, and the project's top floorplan check stands in for it.
