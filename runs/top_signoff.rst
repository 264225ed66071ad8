Top sign-off runs
=================

The first whole sign-off of the routed top ran on the build made by
``make tile-all top-all`` from commit ``364d72b``, with the tile's views and
its passing sign-off report from the same build. It was stopped during DRC,
once the faults below were known, and every other check had reported.

First whole run
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - ``lvs``
     - fail: 3 tiles not at their place in the GDS
     - the merge placed the mirrored south tiles a whole tile height low
   * - ``crossings``
     - fail: 39 unlisted in ``func`` and in ``bist``
     - the top's configuration listed no crossing yet
   * - ``equiv``, ``rtl``
     - fail on ``macros``: 16 of 312 macro inputs differ
     - tile 0's ``scan_in`` pins take the top's own segment
   * - ``placement``
     - open (pending ``tool:`` row)
     - notch cells inside the tile's rectangular LEF
   * - slack, ``gatesim``, ``mutants``, ``coverage``, ``grid``, ``power``
     - pass
     -

The excerpt of the LVS failure::

    fail gds/cells: 6 cells differ between the GDS and the database: u_tile1 (rex_tile) is not at
    its place in the GDS, u_tile3 (rex_tile) is not at its place in the GDS, u_tile5 (rex_tile) ...,
    only the GDS has a rex_tile at 208.224 3.528 um

KLayout's DEF reader places a component whose cell is still empty as if it
had no size, so a tile in ``FS`` went to the DEF point instead of one tile
height above it. The merge now deletes the reader's placements of each
hardened block and places it again from the DEF's point, orientation and the
LEF's size. A check on the merged GDS gave each tile's drawn box 1.08 um
inside its outline on every side, in both orientations.

The crossings are the two reset pins into their two-stage synchronizers,
the core reset into the ring master's synchronizer, and the tiles' record
port into the hubs. The last one is no real crossing: the tile takes both
clocks, so the search cannot tell which clock launches ``rec_data``. It is
listed as ``other`` with that reason.

The ``macros`` item of ``equiv`` and ``rtl`` stays pending as a tool
limit, because ``[[inserted]]`` names only ports and the chains pass the top's
segment before tile 0 as planned. The tile's own ``equiv`` and ``rtl`` checks
prove its outputs and registers with ``scan_in`` free and ``scan_en`` held at
0, and the project's equivalence check of the top wires tile 0's scan inputs
back to the port in its copy of the netlist and passes.

Static IR drop with the tiles' power
------------------------------------

Each tile draws the power of its own sign-off run (52.95 mW under the
virus). With that, the first grid (M7 straps at a 10.8 um pitch, M8 at 21.6
um, three M9 straps under each bump) dropped 5.03% on VDD, against 2.0% for
the top. The worst nodes were the tiles' own feed points and the spine
between them. Current from a VDD bump column reaches the tiles along M8 for
up to 50 um, so M8 carries most of the drop.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop
     - Run
   * - M7 10.8 um, M8 21.6 um, 3 M9 straps a bump
     - 5.03% (35.2 mV)
     - top back end, build ``b5``
   * - M8 6.4 um, 4 M9 straps a bump
     - 2.36% (16.5 mV)
     - trial build ``pdn_try``
   * - and M7 5.4 um
     - 1.98% VDD, 2.01% VSS
     - sign-off run (same layout as trial build ``pdn_try2``)

The trial with M8 at 6.4 um routed with no overflow and no router violation,
and so did the one with M7 at 5.4 um (setup +79.3 ps at SS, hold +8.2 ps at
FF). In the first trial the spine and the tiles' feed points carried the
largest drop::

    (0.683498, 'u_tile3', 281.376, 101.451)
    (0.687571, 'clkbuf_7_1__f_clk', 464.4, 208.71)

Sign-off run
------------

The last whole run judged the layout of commit ``c9585e6``. It was stopped
at landing after these checks had reported; ``ir`` had written its solver
logs (1.98% on VDD, 2.01% on VSS) but not its item, and ``clocks``,
``routing``, ``sdc``, ``constrained`` and ``exceptions`` had not reported.
``runs/signoff/rex_top.txt`` holds the lines of its log.

- pass: lock, design, size, structure, bench, coverage, gatesim, grid,
  crossings, mutants, lvs, power, parasitics, slack, corners
- open (pending ``tool:`` rows): equiv, rtl, placement
- fail: macros (the overlap item, now a pending ``tool:`` row), drc (10,775
  markers of M4.W.3), electrical (``rst_n`` has no port buffer)
