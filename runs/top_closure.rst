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

Results
-------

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

Next: run the top's whole sign-off alone after the tile's run, with the
tile's report in place (about 75 minutes and 30 GB for its DRC).
