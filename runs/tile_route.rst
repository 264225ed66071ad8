Tile back end runs
==================

The tile ``rex_tile`` leaves placement with 68,603 cells and 3,649 taps on 62.7% of
the L, and a slow-corner setup slack of +34.8 ps in ``func`` and ``bist`` on
estimated wires (place stage, build ``/var/cache/rex/tile_be``). The back end
carries it through the clock tree, routing, fill and GDS, and writes the views
for the top. Every stage times ``func``, ``bist`` and ``shift`` at the slow and
the fast corner. All figures below are in ps unless a unit is given, and each
names the stage and the build folder under ``/var/cache/rex`` that made it.

Routed result
-------------

The final build (``tile_be``) routed with no global-route overflow and no
router violation besides the notch markers described below. Setup and hold
were met on extracted parasitics without an ECO round:
``repair_routed_timing`` found nothing to repair.

::

    [INFO GRT-9038] Overflow of the first routes: 6109 tracks on 1506 gcell edges, 1506 edges short of tracks.
    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 2 edges short of tracks.
    [INFO GRT-9011] Tightest area (25.1, 141.4) (27.4, 143.6) um: 118% of what detailed routing can fill; 2.4% of the die is above 100%.
    [INFO RCX-0910] Routed: setup slack 30.780, total 0.000, hold slack 9.476, pins at or over limits 0.
    route: 0 router violations and 304 where ports meet the notch, 0 antenna violations, 0 wiring faults

The extra global-route rounds ended with no overflow, so detailed routing
started on a clean global route. The worst slack of each scene on extracted
parasitics (finish stage, ``tile_be``) is:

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
     - 29.0
     - 28.7
     - 130.3
     - 16.7
     - 188.3
     - 9.4
   * - ``bist``
     - 32.3
     - 28.7
     - 164.1
     - 16.7
     - 227.2
     - 9.4
   * - ``shift``
     - 564.2
     - 28.7
     - 681.8
     - 16.7
     - 745.9
     - 9.4

Total negative slack is 0 in every scene. The clock tree gives the following
figures (finish stage for SS, view sessions for TT and FF, ``tile_be``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival
     - Register spread
     - Port registers from the mean
     - Worst clock pin slew
   * - ``clk``
     - SS
     - 287.9
     - 280.2 to 299.7
     - 11.9
     - 46.4
   * - ``clk``
     - TT
     - 222.3
     - 216.0 to 230.9
     - 8.6
     - 33.0
   * - ``clk``
     - FF
     - 185.1
     - 177.6 to 193.1
     - 8.0
     - 26.3
   * - ``ring_clk``
     - SS
     - 69.8
     - 68.4 to 72.0
     - 2.2
     - 30.9

The SRAM clock pins arrive between 296 and 323 at SS in the finish stage, within
21 of the register mean, with edges of 26 to 49.

Decisions
---------

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins are taken off ``clk`` before the tree is built and joined to
the register tree afterwards. In the first trial (cts stage, ``tile_be/x/cts1``)
each SRAM got a buffer of its leaf's size (BUFx4) at the leaf. Its 25 fF pins then
saw 130.6 of slew at SS (``u_record.u_queue.u_macro/rclk``), and the queue was
clocked at 370 against a register mean of 316. A BUFx12f placed by the pin,
fed from the same leaf input net, brought the edges to 26 to 50 and the
arrivals to 285 to 304 (cts stage, ``tile_be/x/cts2``).

Clock wire estimates
~~~~~~~~~~~~~~~~~~~~

``set_wire_rc -clock -layer M5`` puts all estimates, signal wires included, back
on ``set_wire_rc`` values (EST-0324). On the cts database with propagated clocks
the setup slack read -33.3 with those values and -16.6 with the extraction rules
(``tile_be/x``). The M5 values are therefore used for the tree alone, and the
extraction rules for every repair.

Scan enable tree and port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partial sign-off (``--only slack,clocks,electrical``) on the first finished
layout (``tile_be/signoff_timing``) failed electrical:

::

    fail slew/func/SS: 123 pins over; worst u_record.gen_place[0].gen_slot[1].place_q[50]$_DFF_P_/SE 0.5821 ns (at most 0.32)
    fail port_buffers: 21 ports meet logic with no buffer or pad between: feed_byte[0], feed_byte[1], ...

Every mode holds ``scan_en`` by case analysis, and the timer propagates no slew
behind it, so the SE pins read 0 ps and no repair saw the tree. The cts and
route stages now lift the case analysis for one ``repair_design`` with a 40%
slew margin, and the cts stage buffers the ports (33 inputs, 78 outputs). The
worst SE slew then read 191.4 on extracted parasitics (route stage,
``tile_be``), and electrical passed 19 of 19 items in the next sign-off.

Instance and net names
~~~~~~~~~~~~~~~~~~~~~~

The first full sign-off (``tile_be/signoff``, run 1) could not read the final
netlist, because each SRAM clock buffer and its net were both named
``clk_sram_N``::

    ERROR: Cannot add cell `\clk_sram_0' because a signal with the same name was already created

This stopped rtl, structure, crossings, equiv, power, ir, parasitics and the
gate-level simulation of the final netlist. The buffers are now
``clkbuf_sram_N`` on nets ``clknet_sram_N``, and the final netlist has no name
that is both a cell and a wire.

Markers at the notch
~~~~~~~~~~~~~~~~~~~~

The router's checker takes the notch, which lies outside the die's L, for an
obstruction. Each of the 152 ports, which must reach the die edge, gives one
short and one end-of-line spacing marker there (304 in all, route stage,
``tile_be``), and no wire can mend them. The stage scripts count them apart
and stop on any other marker. OpenROAD's checker on the same DEF, at tiles of
17, 21.3 and 13.1 um, found 168, 56 and 294 markers with none in common and
none at the ports (``tile_be/x``), and the sign-off routing check passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - SRAM clock slew at SS (cts stage)
     - 130.6
     - 49.3
   * - Worst SE pin slew at SS (sign-off, then route stage)
     - 582
     - 191.4
   * - Ports without a buffer (sign-off electrical)
     - 21
     - 0
   * - Checks stopped by the name clash (sign-off)
     - 8
     - 0

Sign-off
--------

The second full sign-off ran on the finished layout of the final build
(``tile_be/signoff``, run 2, 77 minutes beside other jobs). It passed 23 checks,
among them slack, clocks, electrical, parasitics, routing, drc, lvs, grid,
placement, equiv, rtl, gatesim and power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack (``func``, SS)
     - 29.6
   * - Worst hold slack (FF, every mode)
     - 11.3
   * - Clock pin slew at TT
     - 31.6 (limit 60)
   * - Port registers from the mean (``clk``, SS)
     - 5.5 (limit 45.5)
   * - Worst pin slew at SS
     - 255.6 (limit 320)
   * - Router violations, opens, shorts
     - 0, 0, 0
   * - DRC markers beyond the stock rules
     - 0
   * - Power in the virus window
     - 53.4 mW

Five checks failed, none of them in the routing or the timing:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - ir
     - 32.5% on VDD and 30.9% on VSS (limit 0.4%) at the point where the
       solver feeds ``gen_class[3].u_sram.u_macro`` (184.94, 151.2). Away from
       the macros the cells' rails fall to 0.589 V at (185.7, 107.7), 15.8%,
       and 1% of the cell pins lie below 0.673 V.
   * - structure
     - 22 constant outputs (``rec_data[57]`` and others) and 16 unread
       inputs (``scan_in[*]``) have no ``[[allow]]`` entry.
   * - crossings
     - 281 crossings in ``func`` and ``bist`` have no ``[[crossing]]`` entry.
   * - mutants
     - 19 of 30 caught, 63.3% against 85%.
   * - record
     - ``runs/signoff.csv`` has no row for ``rex_tile``.

Run times
---------

The final build ran each stage once on an otherwise quiet machine: synthesis
7 s, floorplan 0 s, power grid 1 s, placement 41 s, clock tree 129 s, routing
127 s, finish 55 s, abstract 4 s and each timing view 7 to 8 s. A second build
from an empty folder (``tile_be/repro``) gave the same finished DEF byte for
byte; with a sign-off running beside it, its clock tree stage took 430 s.

Open points
-----------

- The supply grid does not meet the tile's IR drop limit. The grid is fed at
  its M6 pins alone, and the drop is largest in the north-east quadrant, where
  the M6 straps stop short of class SRAM 3.
- The scan chains are not stitched yet. The SI pins hold only their own
  flip-flop's QN, so shift hold was timed on those loops alone. In ``shift`` the
  clock gates' SE is held at 1, so the timer leaves the gated registers
  untimed in that mode.
- The DRC deck ran on 80 of the 400 windows of 10 um.
