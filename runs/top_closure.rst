Top closure runs after the freeze
=================================

These runs follow the top's whole sign-off run on the layouts of commit
``c9585e6`` (``top_signoff.rst``), which left three reported misses:
``drc`` (rule M4.W.3), ``electrical`` (``rst_n`` without a port buffer) and
``ir`` (2.01% on VSS). Each section gives the cause found, the fix and the
figures before and after. No RTL changed.

Pending tool rows tried again
-----------------------------

With sign-off 1.6d, ``signoff run --only placement,macros,equiv,rtl`` ran
on the ``c9585e6`` layouts. The four items failed as before: check_placement
reports 10,732 overlaps between the tiles and the cells in their notches,
the ``macros`` overlap item 1,793,909, and ``equiv`` and ``rtl`` 16 of 312
macro inputs (tile 0's ``scan_in``). The rows stay in ``signoff/pending``
with their ``tool:`` reasons.

M4.W.3 at the memories
----------------------

The 10,775 markers of the top's DRC lie inside the tiles, only where a tile
has a memory: along its west and east edges and over the memories of its
north-west quadrant. Each marker is a pair of 96 nm vertical edges of an M4
shape 216 nm wide, the M4 landing pad of the via between the memory's
supply pins and the tile's M5 straps over it. The memories are black boxes
with no layout, so in the GDS each pad stood alone, and a lone M4 shape 96
nm tall, four times the minimum width, breaks M4.W.3. Against a memory's
layout the pad lies on its 16.6 um supply pin.

The tile's own DRC found none of them, because its 80 windows (about 25 x
11 um each) covered no memory edge; the top's 2,542 windows did. KLayout
with the kit's deck on clipped parts of the tile (0-25 x 0-12 um and 45-70
x 105-117 um) gave 348 and 240 markers of M4.W.3 before and none after, with
every other rule's count unchanged.

Fix: the tile's GDS merge draws each memory's LEF pins into its otherwise
empty cell. The LEFs end the supply pins 24 nm from the signal pins on the
same edge, closer than M4's spacing, so supply pins are drawn 0.1 um short
of each end (a first cut drawn in full added M4.S.2 and M4.S.3 markers
there). A first try that drew only the supply pins failed the tile's
``lvs`` with 1,069 open nets, each a memory signal pin with no shape; with
every pin drawn, the tile's ``lvs`` passes.

``rst_n`` without a port buffer
-------------------------------

At placement ``rst_n`` drove one repair buffer (``rebuffer930``), so
``buffer_ports`` at the tree stage gave it none of its own, and timing
repair later removed that buffer: in the finished netlist ``rst_n`` drove
the reset synchronizer's first flip-flop directly. The tree stage now gives
a buffer to any port that meets anything but one buffer, and keeps every
port net (clock ports aside) from repair; the finish stage stops if a port
meets anything but one buffer. On the old tree stage's database the check
named ``rst_n``; on the new layout it finds none, and 297 port nets are kept.

Static drop at the west edge
----------------------------

A map of the ``c9585e6`` run's drop (worst point in each 25 um square)
showed VSS worst along the die's west edge (5 to 14.1 mV for x under
25 um), where the spine's ports and the clock root buffer stand. The bump
columns alternate from VDD at x = 30.4 um, so the first VSS column is at
80.4 um and the west edge draws its VSS current 80 um along M8; at the east
edge, next to a VSS column, VSS reads 1 mV. VDD was worst (13.8 mV) at the
tiles' supply pins under the VSS columns, 50 um from VDD bumps on either
side. Both paths run along M8 and into M9 at the bumps.

Fix: M8 straps 1.92 um wide instead of 1.6 at the same 6.4 um pitch (the
deck allows 2.0 um at most, and 1.0 um of spacing), and five M9 straps of
1.92 um at a 3.2 um pitch under each bump instead of four of 1.6 um, 14.7
um across. The feed points follow the straps (480 points, ``make
bump-sources``).

M9 straps dropped by the grid generator
---------------------------------------

The top's whole sign-off on the layout of ``f6a6009`` (run below) stopped
its ``ir`` item on the feed points:

::

   error drop/VDD: power.sources: ['M9', 27.224, 29.12] lies on no wire of VDD
   error drop/VSS: power.sources: ['M9', 77.224, 29.12] lies on no wire of VSS

The DEF held three M9 straps a bump, at -6.4, 0 and +6.4 um from its centre,
where the grid stage had asked for five at a 3.2 um pitch. The grid
generator left out every second strap without a message. Trials of the grid
stage alone, counting the straps in its DEF:

.. list-table::
   :header-rows: 1

   * - Straps a bump, width, pitch
     - Straps laid
   * - 5, 1.92 um, 3.2 um
     - 3 (the second and fourth dropped)
   * - 5, 1.6 um, 3.2 um
     - 3
   * - 5, 1.2 um, 3.2 um
     - 3
   * - 1, 1.92 um, at -3.2 um
     - 1
   * - 4, 1.92 um, 3.2 um
     - 2
   * - 3, 1.92 um, 4.8 um
     - 3
   * - 4, 1.92 um, 4.4 um
     - 4
   * - 4, 1.92 um, 4.0 um
     - 4

A strap alone at -3.2 um stands, and the drop does not depend on the width,
so the deck's spacing (1.0 um for wide M9) is not the cause. The grid of
``2d1ac10`` therefore had three straps of 1.92 um a bump, 5.76 um of M9
against the four of 1.6 um (6.4 um) on ``c9585e6``, and 192 of its 480
feed points stood on no wire. Its ``grid`` item and ``make
bump-sources-check`` passed, because neither reads the feed points against
the wires.

Fix (``284ff7f``): four straps of 1.92 um at a 4.0 um pitch, 13.9 um across
under each bump (7.68 um of M9), and 384 feed points. The power grid stage
now reads each net's M9 straps from the database and stops on a feed point
that none of them covers. With the old setting it stopped on the 192
points; with the new one it finds none. A ``--only power,ir`` run on the
rebuilt top then read:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - ``c9585e6``: M8 1.6 um, four M9 straps of 1.6 um
     - 1.98%
     - 2.01%
   * - ``284ff7f``: M8 1.92 um, four M9 straps of 1.92 um
     - 1.79%
     - 1.57%

Hold at the stream port in flat timing
--------------------------------------

``make own-check-flat`` on the layouts of ``2d1ac10`` and the next commit
failed hold at FF by 2.9 ps in every mode, on one path:

::

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_output.main_valid_q$_DFFE_PP_
      350.2 ^ u_tile5/u_ring.core_word_q[32]$_DFF_P_/CLK   (reference of the input delay)
      430.5   data arrival time
      433.4   data required time
       -2.9   slack (VIOLATED)

The port budgets take their reference from the register nearest the mean
arrival of the clock. Timed with the tiles' views, that register is a hub
register of this level; in flat timing the tiles' own registers count too,
and the mean lies 14.4 ps earlier at FF. The same path showed +11.5 ps of
hold in the top's sign-off timing. Inputs lose hold by this shift, and the
outputs gain it.

Fix: the routing stage repairs hold with every input's minimum delay 20 ps
below its budget (``input_hold_margin`` in the top's constraints, which is 0
everywhere else), both on the global routes and on the detailed ones. The
constraints that sign-off and the views read are unchanged. The top was
rebuilt from synthesis with ``make top-all`` on commit ``f6a6009``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - routed setup, SS (flow)
     - +66.0 ps
     - +53.9 ps
   * - routed hold, FF (flow)
     - +7.4 ps
     - +8.9 ps
   * - flat setup, SS, every mode
     - +15.6 ps
     - +15.6 ps
   * - flat hold, FF, every mode
     - -2.9 ps
     - +7.2 ps
   * - worst hold across a tile boundary, flat, FF
     - +7.2 ps
     - +16.1 ps
   * - top-to-tile clock skew at the port registers (budget 45.5 ps)
     - not run
     - 35.4 ps at most

The worst flat setup (+15.6 ps) and hold (+7.2 ps) now lie inside the tiles,
as on the layouts of ``c9585e6``. ``make equivalence-top``,
``scan-shift-top``, ``reset-x-top``, ``gate-bench`` (the ten bench runs on
both final netlists, ``gate_bench.rst``) and ``gate-bench-selftest`` passed
on the rebuilt top.

First runs on the new layouts
-----------------------------

``make tile-all top-all`` rebuilt the tile's GDS and the top from its
floorplan on commit ``2d1ac10`` and the next one (the build folder of the
earlier runs). The top routed with no overflow and no router violation,
+66.0 ps setup at SS and +7.4 ps hold at FF in every mode, and
``make route-check-top`` passed. Three sign-off runs then ran side by side,
four or seven threads each:

* the tile's whole run (``--record``): by landing, ``lvs`` (7 of 7),
  ``equiv``, ``rtl``, ``crossings``, ``coverage``, ``grid``, ``bench``,
  ``electrical``, ``parasitics``, ``slack`` (54 of 54), ``corners`` and
  ``power`` passed, and ``drc``, ``ir``, ``mutants``, ``macros``,
  ``routing``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` had
  not reported; the run was stopped at landing, so its record row in
  ``runs/signoff.csv`` is the earlier run's, on the GDS without the pins;
* the top's ``--only drc,lvs``, whose sign-off process grew to 30 GB and was
  killed by the kernel for want of memory after 14 of 2,542 DRC windows, so
  the top has no DRC or LVS figure on this layout;
* the top's ``--only`` run of ``ir``, ``electrical``, ``clocks``,
  ``routing``, ``sdc``, ``constrained``, ``exceptions``, ``slack``,
  ``corners``, ``parasitics``, ``power`` and ``grid``: ``power`` and ``ir``
  stopped with ``there is no file build/signoff/rex_tile/report.json``,
  because the tile's run empties its folder first. Of the rest, by landing:
  ``electrical`` passed its 19 items, ``port_buffers`` among them, and failed
  only on its pending row for ``rst_n``, which is now removed; ``slack`` (54
  of 54), ``corners`` (14 of 14), ``parasitics`` and ``grid`` passed.
  ``clocks``, ``routing``, ``sdc``, ``constrained`` and ``exceptions`` had
  not reported when the run was stopped at landing.

``make equivalence-top`` (the finished top netlist against the RTL) and
``make scan-shift-top`` (all 16 chains of the finished top netlist) passed on
the new layout.

The top's DRC needs about 30 GB for the sign-off process, so the later
whole runs ran one at a time, the tile's first, since the top's ``power``
and ``ir`` items read the tile's report.

Results
-------

The tile's whole run on the GDS of ``ea5ee83`` ended ``SIGNOFF PASS`` in
99 minutes: DRC (258 rules) and LVS clean with the memories' pins drawn,
+25.8 ps setup at SS, +7.1 ps hold at FF, and 0.22% static drop on both
nets.

The top's whole run on the layout of ``f6a6009`` ended ``SIGNOFF FAIL`` in
about 107 minutes. Its DRC found no marker in a judged rule, so the only
failure of ``drc`` was the pending row for M4.W.3, which the sign-off
command asks to remove; ``lvs`` passed (0 of 38,796 nets open), and so did
``electrical``, ``slack``, ``clocks``, ``routing``, ``sdc``,
``constrained`` and ``exceptions``. ``ir`` stopped on the feed points, as
told above. Both rows left the pending list with the grid fix.

The top's whole run on the layout of ``284ff7f`` ended ``SIGNOFF OPEN``:
every item failed is a ``tool:`` row of the pending list (``placement``,
the ``macros`` overlap, and the ``equiv`` and ``rtl`` macro items), and the
other 25 checks passed in about 100 minutes.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, SS
     - +59.0 ps
   * - hold, FF
     - +6.1 ps
   * - static drop
     - 1.79% VDD, 1.57% VSS (limit 2.0%)
   * - DRC
     - 258 rules, no marker in a judged rule
   * - LVS
     - 0 of 39,207 nets open
   * - power, virus run, TT
     - 328.8 mW

``make own-check-ir`` on the two reports gives 2.51% (VDD) and 2.24% (VSS)
at 1.25 times virus power, against 3%. On the same layouts flat timing
gives +15.6 ps setup at SS and +7.2 ps hold at FF in every mode, and
``make equivalence-top``, ``scan-shift-top``, ``reset-x-top``,
``gate-bench``, ``gate-bench-selftest``, ``own-check-slvt`` and
``own-check-channels`` passed.
