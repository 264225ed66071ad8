Top back end runs
=================

The top ``rex_top`` leaves placement with 31,117 cells of its own and 23,189
taps. The back end stitches the top's scan segments, builds both clock trees,
routes, fills, streams the GDS with the tiles merged and writes the hand-off
views. Every stage times ``func``, ``shift`` and ``bist`` at the slow and the
fast corner, with the tile's view of each corner. The tile is the stitched
tile in ``/var/cache/rex/h_tile/rex_tile/views``. Figures are in ps unless a
unit is given. They come from the final build ``/var/cache/rex/h_top/b5``
unless a row names another folder under ``/var/cache/rex/h_top``.

Routed result
-------------

Global routing ended with no overflow, and detailed routing with no router
violation::

    [INFO GRT-9038] Overflow of the first routes: 5543 tracks on 4123 gcell edges, 4123 edges short of tracks.
    [INFO GRT-9011] Tightest area (477.7, 208.6) (479.9, 210.9) um: 112% of what detailed routing can fill; 0.0% of the die is above 100%.
    Total         24546411        812399            3.31%             0 /  0 /  0
    [INFO RCX-0910] Routed: setup slack 51.910, total 0.000, hold slack 7.307, pins at or over limits 0.
    route: 0 router violations, 0 antenna violations, 0 wiring faults
    finish: 0 router violations, 0 wiring faults

The worst slack of each scene on extracted parasitics (finish stage) is:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - ``func``
     - 51.9
     - 19.8
     - 198.7
     - 13.6
     - 234.6
     - 7.3
   * - ``bist``
     - 51.9
     - 19.8
     - 198.7
     - 13.6
     - 234.6
     - 7.3
   * - ``shift``
     - 251.5
     - 19.8
     - 265.6
     - 13.6
     - 273.6
     - 7.3

Total negative slack is 0 in every scene. By stage, with setup of ``func``
at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Own cells
     - Run time
   * - placement (ideal clocks)
     - 121.9
     - not timed
     - 31,117
     - 22 s
   * - scan segments
     - 
     - 
     - 
     - 2 s
   * - clock tree, before repair
     - -191.2
     - -40.0
     - 
     - 
   * - clock tree, repaired
     - 39.1
     - 6.5
     - 33,828
     - 88 s
   * - global route, repaired
     - 42.6
     - 9.1
     - 
     - 
   * - detailed route
     - 51.9
     - 7.3
     - 36,669
     - 101 s
   * - finish
     - 51.9
     - 7.3
     - 36,669
     - 108 s

The abstract took 1 s and each timing view 10 to 11 s. Hold repair added
2,805 buffers after the tree and 2,816 on global routes, most of them to pad
ends that meet hold narrowly (RSZ-9495). SLVT cells are 319 of the 36,669
(0.9%). The finished layout also holds 2,239,112 one-site fillers, since the
top's rows outside the hubs are mostly empty.

Clock trees
-----------

The trees are built from LVT buffers against the tiles' own trees, which the
stitched tile's views give as ``max_clock_tree_path`` (315 to 360 ps for
``clk`` and 88 to 133 ps for ``ring_clk`` at SS, by input slew). A tile's
registers are clocked at its pin's arrival plus that delay. At SS on
extracted parasitics (finish stage):

.. list-table::
   :header-rows: 1

   * - Clock
     - Top registers, mean
     - Top registers, spread
     - Port registers from the mean
     - Tile clock pins
     - Tile registers from the top's mean
     - Worst slew at a register
   * - ``clk``
     - 617.4
     - 594.8 to 637.3
     - 22.7
     - 278.2 to 286.9
     - -11.2 to -5.2
     - 77.2
   * - ``ring_clk``
     - 374.1
     - 361.8 to 376.7
     - 12.2
     - 267.9 to 280.9
     - -12.1 to +1.6
     - 33.5

The tree of ``clk`` has 11,988 sinks and 872 buffers, that of ``ring_clk``
100 sinks and 36 buffers. The insertion of ``clk`` is long: the tree builder
holds the top's registers back to the tiles' registers, which sit behind
about 280 ps of top tree and 330 ps of tile tree. The trees differ from build
to build by up to 90 ps of insertion (617 to 705 ps in builds ``b5`` and
``b3``, whose inputs differ only in the tile's obstructions at the pins).

Decisions
---------

Tile abstract at the notch
~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract of the routed tile in ``/var/cache/rex/tile_be`` carried 127
obstructions that ran across the notch, and the floorplan stopped::

    Error: floorplan.tcl, 56 the tile's M2 obstruction covers its notch: its abstract must be an L

The routed tile's GDS holds no shape in the notch, so the top's copy of the
abstract cuts each such obstruction back to the L. The stitched tile's
abstract needs no cut.

The same abstract also blocks the band along each notch edge that holds the
pins, and corners of its merged shapes come within 0.033 um of a pin. The
router then marked the pin itself, in every tile::

    Violations left: 17 Metal Spacing on M5, 1 Short on M6.
      1 at ( 122.95 306.72 ) - ( 122.98 307.02 ): pins or wires hemmed in by obstructions or supply wires

Beside each notch pin (0.072 um to each side and 0.25 um past its inner end)
the obstructions are now replaced by the metal that the tile's GDS has there.
The first tile's GDS had a foreign wire 0.024 um from one pin
(``rec_data[8]``), so the band cannot simply be opened. The router's
markers went from 18 to 0.

The sign-off routing check, which runs OpenROAD's checker, then still found
132 markers in the build ``b3``, nearly all end-of-line keep-outs where a top
wire ends on a pin's inner end::

    violation type: Lef58EolKeepOut
        srcs: net:_12663_ inst:u_tile1
        bbox = (156.0960, 100.4050) - (156.0960, 100.4280) on Layer M5

The obstruction there was the pin's own via landing (0.023 um past the pin),
which the first version drew as an obstruction. Metal that touches a pin is
now left out, since it belongs to the pin's net. In build ``b5`` each of the
checker's three tilings found 6 to 12 markers, none at a tile pin and none in
two tilings.

Legalizing beside whole tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every legalization runs with the tiles shown as their west halves, as
placement does. The routed repair legalizes its own cells, and in the first
routing run it did so with the tiles whole::

    [INFO DPL-0008] Fixed instances area within core: 227581.82 um^2
    average displacement       32.2 u
    max displacement          365.6 u
    [WARNING GRT-9012] 15% of the die asks for more than detailed routing can fill, up to 561% near (473.1, 293.0) um.

The hubs' cells were pushed out of the notches. With the halves shown around
``repair_routed_timing`` too, the repair kept its cells in place. The hub
fences are dropped at the scan stage, so that new buffers need no group.

Tile master in every stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage reads the tile's master from the database before it, which the
stamped DEF does not show. After the switch to the stitched tile the power
grid and placement stages kept their databases, and the routed top still
carried the old tile's obstructions. The sign-off routing check, which reads
the new LEF, found 877 markers, among them 118 shorts of top wires with the
tile's M5 obstructions (``/var/cache/rex/h_top/signoff_layout``)::

    violation type: Short
        srcs: net:net9072 inst:u_tile0
        bbox = (5.6640, 210.6240) - (5.6760, 218.5400) on Layer M5

The top's copy of the tile LEF is now stamped with every stage, and made
from a stamp of its own, so a tile folder with older dates also counts.

Buffers against noise over the tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair on global routes buffered every net into or over a tile against
noise from its neighbours, which no limit asks for (build ``b2``)::

    [INFO RSZ-9972] Found 6902 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 9024 buffers in 7995 nets.

The make include turns that repair off for the back end. The top then kept
35,661 cells instead of 45,298, and setup at SS rose from +40.3 to +86.5
(build ``b3``). The scan enable pins of the tiles lost the buffers that the
repair had given them, and ``u_tile3/scan_en`` read a slew of 318.5 against
its limit of 319.7. The route stage now repairs the scan enable tree again
before global routing, and the worst pin on it reads 191.7 in ``b3`` and
250.9 in ``b5``, against 320.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Obstructions across the notch (old tile)
     - 127
     - 0
   * - Router markers at the notch pins (route stage)
     - 18
     - 0
   * - Largest legalizing move in the routed repair
     - 365.6 um
     - none out of a notch
   * - Sign-off routing markers
     - 877 (stale tile master)
     - see Sign-off
   * - Own cells after routing (``b2``, ``b3``)
     - 45,298
     - 35,661
   * - Setup ``func`` at SS, finish stage (``b2``, ``b3``)
     - 40.3
     - 86.5
   * - Worst scan enable slew at a tile pin (``b3``)
     - 318.5
     - under 191.7

Scan segments
-------------

The top's 12,076 flip-flops form the head of each chain. Chain 15 holds the
94 flip-flops on ``ring_clk`` and chains 0 to 14 the 11,982 on ``clk``, cut
into 15 regions of equal count by place (798 to 800 flip-flops each). Each
region is walked from its ``scan_in`` pin to tile 0's pin, with 935 to 2,010
um of wire by Manhattan distance, and a buffer drives tile 0's ``scan_in``.
Each synchronizer's second stage follows its first, so no chain ends on a
first stage. ``scan_out[k]`` is driven from tile 5's ``scan_out[k]`` through
the buffer that held it low. ``scan/scan_chains.txt`` gives each chain's
head, tail and length, and ``scan/scan_order.txt`` the whole order.

Sign-off
--------

Two partial runs of the sign-off command read the routed top, each with
the stitched tile's views and GDS. The first ran on build ``b3``
(``signoff_b3``, about 65 minutes beside other jobs), the second on the
final build ``b5`` (``signoff_b5_ir``).

.. list-table::
   :header-rows: 1

   * - Check
     - Build
     - Result
   * - slack
     - ``b3``
     - passed, 54 of 54 items
   * - clocks
     - ``b3``
     - passed, 24 of 24 items
   * - electrical
     - ``b3``
     - passed, 19 of 19 items
   * - grid
     - ``b3``
     - passed, 7 of 7 items
   * - macros
     - ``b3``
     - failed ``overlap``: 1,793,624 overlaps of the tiles' boxes with the
       notch cells, fillers and taps
   * - power, ir
     - ``b3``
     - could not run: the tile's ``report`` named a folder, not its
       ``report.json``
   * - routing
     - ``b3``
     - stopped by hand once 744 end-of-line markers at the pins were seen
       in the 21 um tiling (see above)
   * - routing
     - ``b5``
     - passed, 6 of 6 items, with 466,800 um of signal wire
   * - power
     - ``b5``
     - passed, 4 of 4 items. The top's own cells draw 10.4 mW in the
       virus window (clock 2.5 mW), and the tiles' views carry none.
   * - ir
     - ``b5``
     - passed on the top's own power: 1.25% (8.7 mV), worst at a clock
       buffer in the spine of column 1 (390.8, 203.9)
   * - ir, with the tiles
     - ``b5``
     - fails: with each tile at the 53.4 mW of the tile back end's run
       (``power.macro_mw``, 331 mW in all) VDD falls to 0.6648 V, 5.03%
       (35.2 mV), at the point where the solver feeds ``u_tile3``
       (281.4, 101.5), on M1. Read from ``ir/VDD.voltage.csv`` of
       ``signoff_b5_ir2`` before the run ended, so VSS is not known.

The tile's ``report`` must be the path of a ``report.json``, and the power
check takes a tile's power from it only as ``power.macro_mw``. Both are set
in the configuration now.

Open points
-----------

- ``clk`` reaches the top's registers after about 620 ps at SS. A tree that
  hangs the tile pins on the register tree early, as the tile does with its
  SRAMs, would shorten it and the hold repair with it.
- The chains are not flushed in simulation.
- Each legalization sees the tiles as west halves with a blockage over the
  other arm. OpenROAD's ``check_placement`` still counts the notch cells as
  overlaps, which the pending list covers for ``placement``. The ``macros``
  check fails on the same overlaps and has no pending row yet.
- Hold repair adds about 5,600 buffers, half of them padding for ends that
  meet hold narrowly.
- Slack, clocks and electrical were judged on build ``b3``, not on the final
  build ``b5``, whose flow figures are lower in setup (+51.9 against +86.5)
  and in the worst clock slew at SS (77.2 against 55.2).
- The IR drop with the tiles' power is 5.03% against 2.0%. The worst node
  is the single point on M1 at which the solver feeds a whole tile's
  current, so the figure may say more about that model than about the
  grid. The tiles' M6 supply pins are joined from the M7 straps (5,689 vias
  in the power grid stage), and that path has not been examined on its own.
- The tiles' power in the IR check is the earlier tile's, and the stitched
  tile has no whole sign-off run yet. DRC, LVS and the whole sign-off have
  not been run on the top.
