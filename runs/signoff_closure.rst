Sign-off from a clean build
===========================

These runs close the items that the top's whole run on the layout of
commit ``284ff7f`` left open (``top_closure.rst``), and end with one
``make signoff RECORD=--record`` from a fresh clone with an empty build
folder. No RTL changed apart from one comment in ``rex_top.sv``.

Outline goals
-------------

The locked limits now carry the outline at RTL freeze as a goal on
``die_area_um2``: at most 37,800 um2 for the tile (the 194.4 um bounding box
of the L) and 249,400 um2 for the top. The last runs on ``284ff7f`` measured
37,791 and 249,373 um2, and the clean run below measured the same.

Scan order at the top
---------------------

The top's ``equiv`` and ``rtl`` checks compare every input of a tile with
the RTL. With the top's own scan segment stitched ahead of tile 0, both
found 16 of 312 macro inputs changed:

.. code-block:: text

   equiv macros: 16 of 312 macro inputs differ from the synthesised netlist:
     u_tile0/scan_in[0], u_tile0/scan_in[1], u_tile0/scan_in[2], ...
   rtl macros: 16 of 312 macro inputs differ from the RTL: u_tile0/scan_in[0], ...

The RTL ties ``scan_out`` low and leaves tile 5's ``scan_out`` open, so the
only wiring that the layout can add without touching a tile input is behind
tile 5. Fix (``8f772b7``): the top's scan stage keeps tile 0's scan inputs
on the ports, walks each region from tile 5's ``scan_out[k]`` pin to the
``scan_out[k]`` port, and hands the chain to the buffer that held the port
low. Each chain now runs ``scan_in``, tiles 0 to 5, the top's segment,
``scan_out``. The rules of the chains stand: each synchronizer's second
stage follows its first (chain 15 now ends on the ring master's core reset
synchronizer's second stage), chain 15 holds the 94 ``ring_clk``
flip-flops, and chains 0 to 14 hold 798 to 800 top flip-flops each. The
top segments' Manhattan length is 989 to 2,364 um, against 978 to 2,024 um
before.

The project's equivalence copy no longer rewires tile 0's scan inputs. The
scan chain trace now expects the tiles ahead of the level's own segment;
given the old expectation it failed all 16 chains of the new netlist
(``runs through u_tile0, ..., u_tile5, the level in the wrong order``).

.. list-table::
   :header-rows: 1

   * - Check on the ``8f772b7`` layout
     - Before (``284ff7f``)
     - After
   * - sign-off ``equiv``
     - 5 of 6 items, ``macros`` failed
     - 6 of 6
   * - sign-off ``rtl``
     - 5 of 6 items, ``macros`` failed
     - 6 of 6
   * - ``make equivalence-top``
     - pass, with tile 0's scan inputs rewired in the copy
     - pass without it (14 s)
   * - ``make scan-shift-top``
     - 16 chains shift
     - 16 chains shift (5,934 to 5,941 flip-flops on ``clk``, 1,384 on
       ``ring_clk``); the self-test's cut chain fails
   * - routed slack in the flow, ``shift``
     - not kept
     - setup +169.2 ps (SS), hold +9.6 ps (FF)
   * - flat timing, ``shift``
     - setup +194.0 ps (SS), hold +7.2 ps (FF); worst hold across a tile
       boundary +24.6 ps (FF)
     - setup +169.2 ps (SS), hold +7.2 ps (FF), inside the tiles; worst
       hold across a tile boundary +25.5 ps (FF), so every crossing from
       tile 5's ``scan_out`` into the top's segment holds at least that

Both rows ``rex_top:equiv:macros`` and ``rex_top:rtl:macros`` left
``signoff/pending``.

An OVERLAP outline of the tile
------------------------------

One attempt was made to describe the tile to the placement checks as the L
that it is. The kit's technology LEF defines no layer of type OVERLAP. What
was seen:

* The router's Tcl has no call that creates a technology layer. A second
  technology LEF that holds only an OVERLAP layer is read with
  ``read_lef -tech`` and takes the L's two rectangles on the tile's master,
  but the floorplan stage then cannot save its database:
  ``[ERROR ODB-9100] the technology in the database cannot be read: it has
  several technologies``.
* OpenROAD's ``check_placement``, run on the finished top's DEF with the
  layer created and the L on the tile, reported no overlap (10,732 before)
  but still failed on the padding of the six tiles (DPL-0033).
* With the OVERLAP rectangles appended to the abstract, the sign-off
  command's export warned ``[WARNING ODB-0176] error: undefined layer
  (OVERLAP) referenced``, kept the tile's obstructions on M1 to M6 only, and
  reported ``placement`` (10,732 overlaps) and the ``macros`` overlap item
  (1,790,548 overlaps) exactly as before. Had the OVERLAP rectangles come
  first in the obstructions, every later one would have been lost as well.

No layout was made with the outline, so whether global placement and
legalization honour it in the notch was not seen. The two rows stay in
``signoff/pending``, reworded to what was seen, and the top floorplan check
stands in.

Review rows S2 and S3
---------------------

The reset run (``+test=reset``) now covers the core-reset half of the
loaded-image valid bit. Tiles 3 and 4 hold images 0 and 1, a core reset of
20 cycles follows, ``STATUS`` then reads no image, and documents that ask
for image 0 load it again, which ``STATUS`` and the records show. With each
tile's valid bit forced high from the reset to the next load, the run
failed on both ``STATUS`` reads and on tile 4's records.

Writing that test showed that the model kept the BIST result across a core
reset, where the RTL clears it. The model now clears it, the interface page
says so, and the reset run reads every tile's ``BIST_RESULT`` after a core
reset; with tile 2's done bit forced high it failed
(``ring command 4005 0000: data 0100, expected 0000``).

For S3, the specification and the interface page now state a condition on
the rule set under which every record is the leftmost match, and the model
checks it on every rule set that a bench document is scanned with. Three
bench rule sets do not meet it (``doc/design_review.rst``, row S3), and the
bench checks every record against the stated rule.

Continuous integration in lanes
-------------------------------

``make ci`` ran its 22 steps one after the other, each on four cores, and
the CI run of the last landing (commit ``523316f``) took 3,378 s, against
an aim of 30 minutes. About a third of that was the sign-off command's
bench and mutants, which wait for nothing, and another third the early
sign-off and simulations of each level, which wait only for that level.

``make ci`` now runs the same steps, none dropped and each at its own
thread count, in four lanes pinned to their own cores. A step waits for the
step before it in its lane and for the level whose results it reads.
``equivalence`` is split into its tile and top parts so that each runs when
its level is finished.

.. list-table::
   :header-rows: 1

   * - Lane
     - Cores
     - Steps
   * - layout
     - 0-3
     - ``tile``, ``tile-handoff``, ``top``, ``top-handoff``,
       ``route-check-top``, ``equivalence-top``, ``own-check-utilization``,
       ``own-check-channels``, ``own-check-slvt``
   * - function
     - 4-7
     - ``model-test``, ``bench-signoff-tile``, ``bench-signoff-top`` (with
       the mutants), ``route-check-selftest``
   * - check
     - 8-11
     - ``route-check-tile``, ``tile-check-selftest`` after the tile's
       routing, ``equivalence-tile``, ``scan-shift-tile`` after its views,
       ``bump-sources-check``, ``top-early`` after the top's placement,
       ``scan-shift-top`` after its views
   * - simulation
     - 12-14
     - ``tile-early`` after the tile's routing, ``gate-bench`` and
       ``gate-bench-selftest`` after the top's views

A rehearsal, ``bash .ci/run`` in a fresh clone of ``61cd17c`` with an empty
home folder, passed every step in 1,339 s, with the clean sign-off's tile
run sharing cores 8-11. The longest chain was the function lane (1,227 s,
of which ``bench-signoff-tile`` 95 s and ``bench-signoff-top`` 1,128 s);
the layout lane took 988 s to ``top-handoff`` and the check lane's
``top-early`` (589 s) ended at about the same time.

.. list-table::
   :header-rows: 1

   * - Run
     - Steps
     - Time
   * - CI of ``523316f``, one step at a time
     - 22
     - 3,378 s
   * - rehearsal of ``61cd17c``, four lanes, beside the tile's sign-off
     - 23 (``equivalence`` in two)
     - 1,339 s
   * - rehearsal of ``4bafbde``, four lanes, alone on the machine
     - 23
     - 1,203 s

Clean sign-off
--------------

``make signoff RECORD=--record`` ran once in a fresh clone of commit
``61cd17c`` with an empty build folder, on this machine's 15 cores. It laid
out the tile, ran the tile's whole sign-off on cores 8-11 beside the top's
layout, flat timing, the scan and reset simulations and the gate-level
bench, then the top's whole sign-off alone on cores 0-7, and the own checks
last. It ended with status 0 after 12,108 s: about 13 minutes for the
tile's layout and the own checks, 88 minutes for the tile's sign-off and
101 for the top's.

Every figure of the tile's run equals that of the run on the layout of
``364d72b`` with the GDS of ``ea5ee83``. The top's layout changed only at
the scan stage and after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Verdict
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF OPEN``, 26 passed, open ``placement`` and ``macros``
       (both pending ``tool:`` rows)
   * - Setup, worst mode and corner
     - +25.8 ps (SS)
     - +56.3 ps (SS)
   * - Hold, worst mode and corner
     - +7.1 ps (FF)
     - +6.7 ps (FF)
   * - Static IR drop, VDD and VSS
     - 0.22% and 0.22% (limit 0.4%)
     - 1.79% and 1.56% (limit 2.0%)
   * - Power at virus load (TT)
     - 53.0 mW
     - 328.6 mW
   * - DRC
     - 258 rules, no judged marker (80 of 400 windows)
     - 258 rules, no judged marker (509 of 2,542 windows)
   * - LVS
     - clean
     - 0 of 37,847 nets open
   * - Die area, goal
     - 37,791 um2, at most 37,800
     - 249,373 um2, at most 249,400
   * - Cells
     - 63,844 after synthesis
     - 24,301 after synthesis

The clone lay in a folder with no locked limits beside it, so both runs
gave ``lock`` as not applicable. ``signoff run --only lock`` on both
configurations in the project's own checkout passed (2 of 2 items each).

The own checks and simulations of the same run all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``own-check-flat``
     - setup +15.6 ps (SS), hold +7.2 ps (FF) in every mode; across a tile
       boundary +100.4 ps setup and +25.5 ps hold
   * - ``own-check-port-skew``
     - 32.6 ps at most on ``clk`` (budget 45.5 ps)
   * - ``own-check-ir``
     - 1.25 times the sum of both levels 2.51% on VDD and 2.22% on VSS
       (limit 3%)
   * - ``own-check-slvt``
     - tile 5.5%, top 1.2% of standard cells
   * - ``own-check-channels``, ``own-check-utilization``
     - channels 9.9 um, spine 11.6 um; the L 64.8% used after routing
   * - ``scan-sim``
     - every chain shifts on both final netlists; no control output is
       unknown after reset on the RTL or either final netlist
   * - ``gate-bench``
     - the ten bench runs pass on both final netlists in zero delay

The report excerpts are in ``signoff/rex_tile.txt``, ``signoff/rex_top.txt``
and ``signoff/own_checks.txt`` under ``runs/``, and the recorded figures in
``runs/signoff.csv``.
