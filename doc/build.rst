Building and testing
====================

You need the machine's EDA installation: the sign-off command ``signoff``,
which is the project's sign-off and is not part of this repository,
OpenROAD, Verilator, KLayout, Python 3 with pytest and NumPy, and the
synthesis, layout, simulation and equivalence tools that ``tools/README.rst``
lists with their versions and the steps each one runs.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - the test command: model tests, the bench with its bound checks and
       the self-tests of the virus and BIST select checks, the sign-off
       command's ``lock``, ``design``, ``bench``, ``coverage`` and
       ``mutants`` checks, both levels through detailed routing and hand-off
       views with their floorplan checks, the hand-off folder, the routed
       slack gate, the early sign-off of each placed level, equivalence of
       each finished netlist with the RTL, and the SLVT check, scan shift and
       the bench runs on both final netlists, in four lanes on cores 0-3,
       4-7, 8-11 and 12-14 (it needs 15 cores)
   * - ``make test``
     - model tests, unit benches and the ten top-level bench runs in the
       simulator
   * - ``make tile-all``, ``make top-all``
     - the layout of one level through its views, stage by stage under
       ``build/``
   * - ``make handoff``
     - both levels' hand-off views in ``build/handoff/``
   * - ``make signoff``
     - release 1.0: both levels from an empty build, the sign-off command on
       each, the own checks (``own-checks``, ``scan-sim``, ``gate-bench``) and
       the hand-off folder. The tile's sign-off takes ten cores beside the
       top's layout and checks on the other five, and the top's sign-off then
       takes every core. Give ``RECORD=--record`` to write
       ``runs/signoff.csv``
   * - ``make signoff-eco``
     - release 1.1: the release 1.0 layouts, the patched copy
       (``eco-source``), both ECO stages, the two ECO sign-offs, the own
       checks on the ECO'd layouts (``eco-scan-sim``, ``eco-gate-bench``,
       ``eco-gate-bench-timed``, ``eco-own-checks``), with the cores shared
       as in ``make signoff``
   * - ``make eco-all``
     - both ECO stages through their hand-off views in ``build/eco/``
   * - ``make eco-bench``, ``eco-unit``, ``eco-bench-select-selftest``
     - the bench, the unit benches and the wrapper select checks' self-test
       on the patched copy
   * - ``make eco-select-check``
     - that each SRAM of a tile database sees only its own wrapper's select
       register (``SELECT_CHECK_DB``)
   * - ``make -f tools/scan.mk gate-bench-timed``
     - ``bist`` on the final netlists with delays at SS and FF
       (``runs/gate_bench.rst``)
   * - ``make ir-maps``
     - the four drop maps from the sign-off results

Every stage is redone when the content of its inputs changes. Keep ``build``
as a link to a folder outside the checkout if you want results to survive a
fresh clone.

Repository
----------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``doc/``
     - specification, interface, integration notes and the design review
   * - ``rtl/``
     - SystemVerilog, one module a file
   * - ``tb/``
     - top-level testbench, bound checks, unit benches, SRAM and clock gate
       models, timed models for gate-level runs
   * - ``model/``
     - reference model and the generator of ``tests/cases/``
   * - ``constraints/``
     - SDC by level and mode
   * - ``flow/``
     - layout scripts by level and stage
   * - ``signoff/``
     - sign-off configurations, the locked limits and the pending list
   * - ``scripts/``
     - stage stamps, the floorplan checks, the own sign-off checks, the
       hand-off collection, delay files and drop maps
   * - ``runs/``
     - the table of runs and a record of each run that decided something
   * - ``tools/``
     - everything that names a particular tool, and its versions
