Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty, in ps;
placement rows use ideal clocks. Each record named in the last column gives
the cause, the fix and the figures before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area or cells
     - Record
   * - first synthesis of the full tile
     - tile
     - synthesis
     - -181 (estimate)
     - -6,900 (estimate)
     - not run
     - not run
     - not run
     - 66,711 cells
     - ``tile_outline.rst``
   * - tile at 177.12 um
     - tile
     - placement
     - +30.2
     - 0
     - not run
     - not run
     - not run
     - 64,285 cells, L 75.8%
     - ``tile_outline.rst``
   * - tile at 194.4 um
     - tile
     - placement
     - +28.8
     - 0
     - not run
     - not run
     - not run
     - L 62.8%
     - ``tile_outline.rst``
   * - tile routed
     - tile
     - detailed routing
     - +23.0
     - 0
     - +5.8 (FF)
     - 0
     - 0, and 304 markers where ports meet the notch
     - 194.4 um
     - ``tile_route.rst``
   * - top on a stand-in tile
     - top
     - placement
     - +18.0
     - 0
     - -8.6
     - not run
     - not run
     - 24,109 cells of its own
     - ``top_notch.rst``
   * - top on the 194.4 um tile
     - top
     - placement
     - +99.2
     - 0
     - -6.0
     - not run
     - not run
     - 610.8 x 408.2 um die
     - ``top_notch.rst``
   * - mutants of the first bench
     - top
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17 of 30, 14 of 20 caught
     - ``mutants.rst``
   * - mutants with the dense image
     - top
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 30, 17 of 20 caught
     - ``mutants.rst``

The tile-routed row is the tile back end's run of the commit that added the
clock tree and routing stages. Hold before a clock tree is only indicative.
