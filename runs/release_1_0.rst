Release 1.0
===========

Release 1.0 is the repository at commit ``330429e``. Its design files (RTL,
constraints, layout scripts and sign-off configuration) are those of commit
``2457361``, from which every figure below comes. Later commits changed
documents, records and the pending list only.
The tile passes the whole sign-off (``SIGNOFF PASS``), also under the release
bars. The top is not signed off. Its sign-off ends ``SIGNOFF OPEN``, because
two of its items cannot be judged by the sign-off command on L-shaped tiles,
and the release bars fail every open item.

Contents and release runs
-------------------------

The release contains:

* the RTL, the testbench with its bound checks, the reference model and the
  generated cases;
* the constraints by mode, the synthesis, scan, floorplan, power grid,
  placement, clock tree, routing and finish scripts of both levels, and the
  sign-off configurations;
* the hand-off views that ``make handoff`` builds for each level (GDS, LEF,
  Liberty and SPEF at three corners, netlist, DEF and database, SDC by mode
  and the scan order), listed in ``doc/integration.rst``; the top's GDS of
  the release build has the SHA-256 ``245556bd17a50be3``;
* the virus and IR record with the drop maps (``runs/virus_ir.rst``), and
  the records of every run that decided something (``runs/``).

The sign-off command's release bars (``signoff run --release``) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Release run
     - Result
   * - ``rex_tile``
     - working build of ``2457361``
     - ``SIGNOFF PASS``, 29 checks passed, the record check among them, in
       3,040 s
   * - ``rex_top``
     - working build of ``61cd17c``, stopped after 20 minutes when the
       timed BIST fault was found; not run again on ``2457361``
     - not judged; its sign-off on ``2457361`` ends ``SIGNOFF OPEN`` with
       the ``placement`` and ``macros`` rows open, and the release bars fail
       every open item

The block is therefore not signed off. The tile meets every bar. The top
meets every item that the sign-off command can judge, and stays open on the
two items that it cannot judge for an L-shaped partition, with the
project's top floorplan check standing in. The project's own list adds the
timed ``bist`` target at SS and the SRAM power that the locked limits count
twice (Open items below).

Figures and their runs
----------------------

The figures come from one sign-off of each level, with ``--record``, and the
own checks and final-netlist runs, all on the working build of commit
``2457361``, in which both levels were rebuilt from the BIST select fix on
(``runs/bist_select.rst``). The last ``make signoff`` from a fresh clone ran
on commit ``61cd17c``, before that fix (``runs/signoff_closure.rst``). The
reports are excerpted in ``runs/signoff/``. Slack is at the slow corner (SS)
with 5% OCV and 27 ps of setup uncertainty unless a corner is named.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock, setup
     - 909 ps, WNS not below 0
     - tile +27.7 ps; top +29.6 ps; both in every mode and corner
     - sign-off runs
   * - Hold
     - not below 0 at every corner
     - tile +6.4 ps (FF); top +6.9 ps (FF)
     - sign-off runs
   * - Flat timing across the hierarchy
     - WNS not below 0 in every mode and corner
     - setup +16.4 ps at SS, hold +8.8 ps at FF, in every mode; worst
       path across a tile boundary +145.3 ps setup, +11.3 ps hold;
       top-to-tile clock skew at the port registers 8.7 ps at most (budget
       45.5 ps)
     - own checks ``own-check-flat`` and ``own-check-port-skew``
   * - Port budgets
     - 410, 455 and 1,600 ps
     - ``sdc`` and ``constrained`` pass at both levels
     - sign-off runs
   * - Throughput
     - 1 byte per cycle per tile
     - 1.0 (``bench_tile_bytes_per_cycle``, lowest tile)
     - sign-off runs, ``+test=workload``
   * - Tile input to record in queue
     - at most 7 cycles
     - 7 (byte register to queue write, no contention)
     - tile smoke bench
   * - Cells
     - 46,000 per tile, 25,000 top
     - 64,331 per tile after synthesis (40% over, with ``ENGINES`` = 8),
       71,998 placed with buffers and scan repair; 24,098 top after
       synthesis
     - sign-off runs
   * - Tile utilization over the L
     - 62%
     - 64.3% in the finished layout (quadrants 65.7, 62.0 and 65.3%), at
       a side of 194.4 um
     - own check ``own-check-utilization``
   * - Outline at RTL freeze
     - at most 37,800 um2 tile, 249,400 um2 top
     - 37,791 um2 (194.4 um L); 249,373 um2 (610.8 x 408.2 um)
     - sign-off runs, ``goals``
   * - Channels between tiles
     - at most 12 um
     - 9.9 um channels, 11.6 um spine
     - own check ``own-check-channels``
   * - SLVT share
     - at most 35% of cells
     - tile 7.0%, top 0.9% of standard cells
     - own check ``own-check-slvt``
   * - Static IR drop under the power virus
     - 0.4% tile and 2.0% top at virus power, 3% at 1.25 times
     - tile 0.29% (VDD) and 0.28% (VSS) on its 36 M6 pins; top 1.79% (VDD)
       and 1.66% (VSS) on 192 feed points a rail at the bumps; 1.25 times
       the sum of both levels 2.59% (VDD) and 2.42% (VSS), under 3%
     - sign-off runs, own check ``own-check-ir`` (``runs/virus_ir.rst``)
   * - Power at virus load, TT
     - none
     - tile 52.74 mW, block 329.0 mW (SRAMs counted twice, see Open)
     - sign-off runs
   * - Coverage
     - 90% of lines and branches
     - tile 98.8% and 97.8%, top 99.0% and 98.0%
     - sign-off runs
   * - Mutants
     - 85% of all, 70% of control
     - tile 27 of 30 and 19 of 20; top 28 of 30 and 18 of 20
     - sign-off runs
   * - Scan
     - 16 chains, each through tiles 0 to 5 and then the top's segment
     - every chain shifts on both final netlists
     - ``make scan-sim``
   * - Reset
     - no control output unknown after reset
     - none, on the RTL and on both final netlists
     - ``make scan-sim``
   * - BIST on the final netlists
     - passes
     - ``bist`` and the other nine runs pass without delays on both final
       netlists with seeds 1, 2 and 3; ``bist`` with delays passes at FF,
       and at SS its bench passes but 508 timing-check violations fail the
       target (Open); a stuck class SRAM bit fails ``bist``; the march
       takes 2,565 cycles, 2.33 us
     - ``make gate-bench``, ``gate-bench-timed``, ``gate-bench-selftest``
       (``runs/gate_bench.rst``, ``runs/bist_select.rst``)
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC, database
     - 17 views a level with manifests, rebuilt only on changed content
     - ``make handoff`` (``doc/integration.rst``, ``runs/handoff.rst``)

Status in detail
----------------

Closed items
~~~~~~~~~~~~

* Specification, interface page, integration notes and the design review
  table (``doc/``).
* Reference model, ten self-checking bench runs with bound checks, coverage
  and mutants at both levels.
* Constraints for ``func``, ``shift`` and ``bist`` at both levels.
* Both levels from synthesis to GDS and hand-off views: the tile's grid fed
  over its SRAMs, scan chains stitched by location at both levels, clock
  trees (the top's balanced against the tiles' views), detailed routing
  with no overflow and no router violation, and timing views one corner a
  session.
* The tile passes the whole sign-off with the memories' LEF pins drawn in
  its GDS.
* The top's sign-off passes every item outside the two pending rows below,
  ``equiv``, ``rtl``, ``drc``, ``lvs`` and ``ir`` among them. Each scan
  chain runs through tiles 0 to 5 before the top's own segment.
* Static drop under the power virus at both levels, and at 1.25 times virus
  power for both together, with drop maps and the hot spots
  (``runs/virus_ir.rst``). The bench checks all five properties of the
  virus, four of them by bound checks in every cycle of its window.
* The BIST select's paths, which no mode timed, now have two cycles that
  the RTL guarantees and a bound check asserts (design review S7).
* Hand-off views of both levels from ``make handoff``, with manifests,
  rebuilt only when their inputs' content changes (``doc/integration.rst``,
  ``runs/handoff.rst``).
* The outline goals at RTL freeze hold at both levels.
* Continuous integration runs in four lanes on their own cores.
* Own checks for what the sign-off command does not measure: flat timing,
  port skew across the tile boundary, SLVT share, channels, utilization of
  the L, clock slew, IR at 1.25 times virus power with the tile power that
  the top assumes, routed slack against the pending list, scan shift and
  four-state reset of the final netlists.

Open items
~~~~~~~~~~

* The top's ``placement`` item and its ``macros`` overlap item are pending
  as limits of the sign-off command (``signoff/pending``, rows that begin
  with ``tool:``). Each cell in a tile's notch counts as an overlap with
  the tile's rectangular LEF (10,731 and 1,789,491 overlaps in the run of
  the release). The kit's technology LEF has no OVERLAP layer to give the
  L, and one attempt with such a layer failed (``runs/signoff_closure.rst``).
  Sign-off 1.6d, the version on this machine, fails both as before. The
  project's top floorplan check stands in and finds no cell inside a tile's
  L.
* ``gate-bench-bist-ss``, ``bist`` on the final netlists with the slow
  corner's delays, fails on 508 timing-check violations, although its bench
  passes and every ``BIST_RESULT`` reads as expected. All 508 are on the
  SRAMs' write-data pins at the first edge after a BIST select change, with
  the SRAM not enabled, where the constraints allow two cycles. The SRAM
  models check those pins whether enabled or not (``runs/bist_select.rst``).
* The tile's locked limits set the SRAM power for the IR analysis
  (``macro_mw``) to the specification's figures, and the sign-off command
  adds that to the power of the kit's SRAM views, so each tile's memories
  count about 42.5 mW against the specification's 21.0 mW. The drop
  figures are therefore pessimistic and still within the limits. This
  item is pending on the locked limits (``runs/virus_ir.rst``).
* A start handed over from another engine is ranked by the cycle in which
  it arrives, so the leftmost match can be lost (row S3 of the design
  review). The interface page states a condition on the rule set under
  which every record is the leftmost match, and the model checks it. Three
  of the bench's rule sets do not meet it, and the check takes the register
  rule of the interface page as given.
* Four mutants of the tile's draw survive, three of 30 over all modules and
  one of 20 in control logic: the ring node's ``'!core_command'`` stuck at
  1 and its data register's load condition stuck at 1, one bit of an
  engine's handover value, and one read-data bit of class SRAM 3 in the
  BIST compare, which only a faulty SRAM can show. The sign-off's bench has
  no faulty SRAM run, and the gate bench's stuck-bit self-test is not part
  of it (``runs/mutants.rst``).
* The sign-off command's own bench runs do not bind ``tb/checks``, so the
  virus and BIST select checks run only in the project's bench (``make
  bench``, in ``make ci``).
* The tile router reports 304 markers where the tile's ports meet the notch
  edge. The sign-off command's routing and DRC checks find no violation
  there.
* The sign-off command calls the power and drop figures estimates, because
  the SRAMs have typical views only, the top takes each tile's power as a
  fixed figure, and the activity comes from a run without delays.
* ``make ci`` needs 15 cores for its four lanes.

Not run
~~~~~~~

* DRC over the whole die. The sign-off command draws windows (80 of 400 in
  the tile, 509 of 2,542 in the top) and judges no rule that stock blocks
  also break.
* Dynamic or package IR drop and electromigration limits (the kit has no
  current limits). The drop is static with ideal supplies at the feed
  points.
* A power virus that toggles the class buses; the virus holds every class
  word at all ones.
* Timed final-netlist runs of the other nine bench programs and at the
  typical corner; only ``bist`` ran with delays, at SS and FF.
* A ``make signoff`` from a fresh clone of the release commit. The levels
  were rebuilt stage by stage in the working build, where each stage runs
  again when the content of its inputs changes.
* ATPG. Scan shift is simulated through every chain, and no test patterns
  are generated.
