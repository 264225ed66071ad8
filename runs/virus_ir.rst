Power virus and static drop
===========================

Both levels are signed off for static drop at the power of the virus run,
in mode ``func`` at the typical corner (TT). The tile's grid is fed at its
M6 supply pins and the top's at the M9 straps under the bumps, and the
budget is 0.4% inside a tile and 2.0% at the top, with 3% for both levels
at 1.25 times virus power. Every figure below comes from the clean
``make signoff RECORD=--record`` in a fresh clone of commit ``61cd17c``,
whose build is ``/var/cache/rex/release_build``. The sign-off results are
in ``signoff/rex_tile`` and ``signoff/rex_top`` there (``report.json``,
``ir/``, ``power/`` and ``activity/``).

The virus run
-------------

The power and drop checks integrate the activity of the bench run
``+test=virus`` (``model/gen_cases.py``, function ``virus``) over the window
that the bench reports. After BIST the program writes an all-ones word at
addresses 0x00, 0xFF, 0x55 and 0xAA of each class SRAM, and makes each of the
512 states of an image a start state and an accepting state on all 256 byte
values. States take the offset registers in turn (0 to 3 in the first half
of an engine and 4 to 7 in the second). Each tile then scans one document of
3,400 bytes drawn from those four byte values, fed on credits, and every
engine matches on every byte (27,200 records a document). The task
``virus_window`` in ``tb/rex_tb.sv`` waits for 200 cycles of transfers on
``m_axis`` and then watches 2,200 cycles. In the clean run the window ran
from ``virus_start_ns`` 51516 to ``virus_end_ns`` 53516, and the power
check annotated 100% of the 338,263 pins of the tile and 100% of the
148,840 pins of the top.

The bench compares each record that reaches the port with the model, and
each trailer checks that records received plus records dropped equal the
model's count. That count does not depend on which state or register a
record names. Every record names state 0 of its engine and its start from
register 0, because register 0 ranks first among registers loaded in the
same cycle and state 0 is the lowest state on it, so the records cannot show
the first four properties. Checkers bound into every engine and every class
SRAM (``tb/checks/rex_virus_checks.sv``) check those four in each cycle of
the window, in all six tiles. ``virus_window`` sets the testbench bit
``virus_open`` for the 2,200 cycles that it watches, and the checkers read it
and the design at the falling clock edge, so they check the same cycles as
the output check. The second column gives what each property means in the
RTL and what fails the run. The last column gives what the activity file of
each level (``activity/activity.tcl``) showed for the window of the clean
sign-off run, which had no such checkers.

.. list-table::
   :header-rows: 1

   * - Property
     - Checked by the testbench in every window cycle
     - Activity in the window
   * - every class bit asserted
     - the class register ``class_q`` of every engine reads all ones, 512
       bits a tile
     - all 512 ``class_q`` bits of the engines held at 1
   * - every state active
     - the state register ``active_q`` of every engine reads all ones, 512
       states a tile
     - all 512 ``active_q`` bits held at 1
   * - every offset register written
     - each of the eight start-offset registers of every engine loads a
       value, handed over or started (``load_any`` high), 64 registers a tile
     - bit 0 of all 64 registers (8 an engine) toggles every cycle
   * - every class SRAM read
     - each of the four class SRAM macros sees ``ce`` high and ``we`` low
       at its pins, after the BIST select
     - ``ce_in`` high and ``we_in`` low on all four class SRAMs, address
       bits toggling, ``rd_out`` held at 1
   * - a record on the output every cycle
     - at the port, where ``virus_window`` fails on any window cycle
       without ``m_axis_tvalid`` and ``m_axis_tready``
     - ``m_axis_tvalid`` and ``m_axis_tready`` held at 1, each tile's
       ``rec_valid`` at 1

A checker fails the run with ``$error`` in any window cycle where its
property does not hold, naming the tile, the engine or SRAM and the window
cycle. When the window closes, each checker prints one line, and it fails
the run unless every engine or class SRAM of all six tiles checked every
cycle of the window. A virus run that ends before the window opens or
closes fails as well. The ten bench runs
(``REX_BENCH_DIR=/var/cache/rex/h_virus/bench tools/run_bench.sh --jobs 3``,
which is ``make bench`` with three jobs, on ``14f18f8`` with these checks
added) all passed, and the virus run printed::

    virus class bits: 2200 cycles checked in 6 tiles (3072 class bits), 0 failures
    virus active states: 2200 cycles checked in 6 tiles (3072 states), 0 failures
    virus offset writes: 2200 cycles checked in 6 tiles (384 registers), 0 failures
    virus class SRAM reads: 2200 cycles checked in 6 tiles (24 class SRAMs), 0 failures

Its window ran from ``virus_start_ns`` 51516 to ``virus_end_ns`` 53516 in
Verilator, as in the clean run, and from 51520 to 53520 in the simulator.
In both, every run's log equals that of the same bench without the checks,
apart from the lines above and the simulator's own report lines.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Before
     - After
   * - ``virus``
     - pass, 4,206 records and 158,994 dropped, output checked
     - pass, the same records, all five properties checked
   * - the other nine runs
     - pass
     - pass, same logs
   * - ten runs in Verilator, three jobs
     - 28.8 s of runs, 10.7 s wall, after a build of 51 s
     - 31.3 s of runs, 11.3 s wall, after a build of 50 s
   * - ten runs in the simulator, three jobs
     - 90.4 s of runs with their compiles, 31.1 s wall
     - 108.6 s of runs with their compiles, 38.0 s wall

Self-test
~~~~~~~~~

``make bench-virus-selftest`` runs the clean virus run and then five
faulty ones with ``+virus_fault``, and passes only if each faulty run fails
with its check's error first. ``tb/checks/rex_virus_faults.sv`` forces, from
window cycle 100 for four cycles, one class bit (tile 1, engine 6, bit 37),
one state (tile 2, engine 3, state 50), the load of one offset register
(tile 4, engine 1, register 6) or the chip enable of one class SRAM (tile 5,
SRAM 2). The fifth run ends the simulation in window cycle 100 to show the
end check, and a run that never opens the window was not tried. In Verilator (``make bench-virus-selftest
BUILD=/var/cache/rex/h_virus``, 89 s with a build of 59 s) the first errors
were::

    [51608000] %Error: rex_virus_checks.sv:79: Assertion failed in rex_tb.dut.u_tile1.gen_engine[6].u_engine.u_checks: virus class bits: tile 1 engine 6 has class_q ffffffdfffffffff in window cycle 100
    [51608000] %Error: rex_virus_checks.sv:83: Assertion failed in rex_tb.dut.u_tile2.gen_engine[3].u_engine.u_checks: virus active states: tile 2 engine 3 has active_q fffbffffffffffff in window cycle 100
    [51608000] %Error: rex_virus_checks.sv:88: Assertion failed in rex_tb.dut.u_tile4.gen_engine[1].u_engine.u_checks: virus offset writes: tile 4 engine 1 loads registers 10111111 in window cycle 100
    [51608000] %Error: rex_virus_checks.sv:131: Assertion failed in rex_tb.dut.u_tile5.gen_class[2].u_sram.u_checks: virus class SRAM reads: tile 5 class SRAM 2 has ce 0 and we 0 in window cycle 100
    [51607000] %Error: rex_virus_checks.sv:216: Assertion failed in rex_tb.u_virus_window: virus checks: the run ended inside the window
    virus self-test: 0 of 5 faults missed

The same target in the simulator (``VIRUS_SELFTEST_SIM``, see
``tools/checks.mk``) passed in 32 s with the same first errors. There a run
goes on after an error, and each faulty run still ended with ``BENCH PASS``,
so the testbench without these checks would have missed all four faults. The
summaries counted four failing cycles for each fault, and the class bit also
held its state off for five cycles from the same one.

Weaknesses of the virus run:

* The four checks run only where ``tb/checks`` is bound, which
  ``tools/run_bench.sh`` does. The sign-off command's bench builds
  ``tb/rex_tb.sv`` without it, and the runs on the final netlists leave it
  out, because a flat netlist has no engines to bind to. Those runs check
  the output alone.
* The power and drop figures come from the clean sign-off run of
  ``61cd17c``, which had no checkers. The same program and window now pass
  the checks in the bench, but that run's activity was not checked itself.
* The checks test levels and enables, not switching. That the offset
  registers load new values and that the SRAM addresses change is seen only
  in the activity reading.
* ``tools/run_bench.sh`` judges a run in the simulator by its log, and the
  simulator's error lines are not among those that it looks for. A run
  there that fails only in a bound checker, of these or of the others, is
  counted as a pass, although the simulator exits with status 1. Verilator
  runs and the self-test, which reads the exit status, are not affected.
* The class words are all ones, so the class SRAM outputs and the engines'
  class registers do not switch in the window. A class pattern that toggles
  the 128-bit class buses was not tried, and whether it draws more is not
  known.

Power at virus load
-------------------

.. list-table::
   :header-rows: 1

   * - Part, TT, ``func``
     - Power
     - Source
   * - tile standard cells (clock 3.86, sequential 5.56, combinational 1.03 mW)
     - 10.46 mW
     - activity of the virus window
   * - tile SRAMs, kit's Liberty views
     - 21.50 mW
     - activity of the virus window
   * - tile SRAMs, ``power.macro_mw`` (4 x 4.0 + 2.5 + 2.5 mW)
     - 21.00 mW
     - ``signoff/rex_tile.limits.toml``
   * - tile total
     - 52.95 mW
     - tile ``report.json``
   * - top's own cells (clock 2.56, sequential 5.59, combinational 2.42 mW)
     - 10.57 mW
     - activity of the virus window
   * - six tiles at ``macro_mw.rex_tile`` = 53.0 mW
     - 318.0 mW
     - ``signoff/rex_top.toml``
   * - block total
     - 328.6 mW
     - top ``report.json``

The tile's ``macro_power_mw`` of 42.50 mW is the SRAMs' Liberty power from
the window's activity (21.50 mW) plus the requirement's figures, which
``[power]`` in the tile's locked limits sets as ``macro_mw`` and the power
check adds to the Liberty power. The tile's total is likewise the 31.95 mW
of the Liberty views plus 21.0 mW. Each memory therefore counts with both:

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Liberty
     - ``macro_mw``
     - Counted each
   * - ``fakeram_256x128`` (class SRAM)
     - 4
     - 3.09 mW
     - 4.0 mW
     - 7.09 mW
   * - ``fakeram_256x64`` (image store)
     - 1
     - 3.09 mW
     - 2.5 mW
     - 5.59 mW
   * - ``fakeregfile_128x64`` (queue)
     - 1
     - 6.06 mW
     - 2.5 mW
     - 8.56 mW

The specification gives 4.0, 2.5 and 2.5 mW as each memory's power for the
IR analysis, which is 21.0 mW a tile. The sign-off counts 42.5 mW, so the
tile and the top are judged at about 21.5 mW a tile more than the
requirement asks. With the SRAMs at the requirement's figures alone the
block would draw about 199 mW (6 x 31.46 + 10.57 mW). No run was made that
way.

The top's ``macro_power_mw`` of 318.0 mW is the six tiles at 53.0 mW each,
the tile's 52.95 mW rounded up, which ``rex_top.toml`` sets by hand because
the tile's timing views carry no power. The IR logs give the same totals
(``Total power: 5.29e-02 W`` for the tile, ``3.29e-01 W`` for the top).

Static drop
-----------

Each drop is static, with ideal supplies at the feed points. VDD drop is
0.7 V less the node voltage, and VSS drop is the node voltage.

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Drop
     - Worst instance, at (um)
     - Feed points
   * - tile VDD
     - 0.222%, 1.55 mV (limit 0.4%)
     - ``clkbuf_leaf_23_clk`` (BUFx24), (105.354, 163.89)
     - 36 M6 pin shapes
   * - tile VSS
     - 0.216%, 1.51 mV
     - ``clkbuf_leaf_23_clk``, (105.354, 164.16)
     - 36 M6 pin shapes
   * - top VDD
     - 1.787%, 12.5 mV (limit 2.0%)
     - ``u_tile3``, (281.376, 101.451)
     - 192 points of ``power.sources`` on M9
   * - top VSS
     - 1.560%, 10.9 mV
     - ``u_tile4``, (485.712, 305.613)
     - 192 points of ``power.sources`` on M9

The own check ``own-check-ir`` adds both levels and scales the sum by 1.25.
Run on the two reports of the clean run (``python3
scripts/check_ir_budget.py --tile-report R1 --top-report R2 --tile-limits
signoff/rex_tile.limits.toml --top-limits signoff/rex_top.limits.toml``,
exit status 0)::

    check_ir_budget: rail   tile %   top %  x1.25 %  limits 0.4, 2 and 3
    check_ir_budget: VDD     0.222   1.787    2.511  within
    check_ir_budget: VSS     0.216   1.560    2.220  within
    check_ir_budget: PASS, static drop at 1.25 times virus power within the budget on every rail

Drop maps
---------

``scripts/ir_maps.py`` draws one map a level and rail from
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, which hold one voltage
for each supply terminal of each instance. Each bin is coloured by the worst
drop of the terminals in it, from dark purple at the lowest bin to yellow at
the highest, on the bar below the map. Grey bins hold no instance. The red
cross marks the worst point, and north is up. The result file holds each
memory and each tile as one point, so a memory or a tile shows as grey
with a single coloured bin. The maps were drawn with ``python3
scripts/ir_maps.py --signoff /var/cache/rex/release_build/signoff --out
doc/images``, which ``make ir-maps BUILD=/var/cache/rex/release_build``
runs. Given the tile's VDD file cut short after 5 MB, the script
stopped with status 1 (``ends inside a line, so the file is cut short``),
and it also stops on a missing file, a line that cannot be read and a file
with no point.

.. figure:: ../doc/images/ir_tile_vdd.png
   :width: 420
   :alt: tile VDD drop map

   Tile, VDD. The L of 194.4 um with its notch at the south-east (grey)
   in bins of 1.61 um over 0 to 193.3 um by 0 to 194.9 um. Scale 0.00 mV
   (left) to 1.55 mV (right). Cross at ``clkbuf_leaf_23_clk``.

.. figure:: ../doc/images/ir_tile_vss.png
   :width: 420
   :alt: tile VSS drop map

   Tile, VSS, framed as the VDD map. Scale 0.00 mV to 1.51 mV. Cross at
   ``clkbuf_leaf_23_clk``.

.. figure:: ../doc/images/ir_top_vdd.png
   :width: 560
   :alt: top VDD drop map

   Top, VDD. The die of 610.8 x 408.2 um in bins of 5.08 um over 0 to
   609.7 um by 0 to 411.6 um. The six tiles' Ls are grey, each with its
   one point. The north row of tiles has its notches at the south-east
   and the south row at the north-east, with the hubs in them and the spine
   between the rows. Scale 0.32 mV to 12.51 mV. Cross at ``u_tile3``.

.. figure:: ../doc/images/ir_top_vss.png
   :width: 560
   :alt: top VSS drop map

   Top, VSS, framed as the VDD map. Scale 0.08 mV to 10.92 mV. Cross at
   ``u_tile4``.

Hot spots
---------

In the tile the worst points are single large clock buffers spread over the
L, with no cluster: ``clkbuf_leaf_23_clk`` (1.55 mV) in the north arm 32 um
above the queue, ``clkbuf_6_0__f_clk`` (1.45 mV) at (58.8, 86.7) and
``clkbuf_leaf_79_clk`` (1.23 mV) at (43.0, 158.5). The memories read at most
1.16 mV (queue). At the top, the six tile points read 11.5 to 12.5 mV on VDD
and 9.4 to 10.9 mV on VSS. Of the top's own cells, VSS is worst along the
west edge of the spine, 10.6 mV at the input buffer ``input9615``
(1.38, 206.28) and 10.4 mV at the clock root ``clkbuf_0_clk``
(27.0, 198.7). VDD reaches 9.0 mV in the rows along the die's south edge
near x = 100, 300 and 500 um and 7.6 mV at the spine's clock buffer
``clkbuf_leaf_133_clk`` (58.0, 203.3).

The records and the history show these changes against earlier hot spots.
Slack is setup at SS and hold at FF, from the flow (finish stage) unless a
sign-off run is named.

.. list-table::
   :header-rows: 1

   * - Hot spot, earlier
     - Change (commit)
     - Drop before and after
     - Timing before
     - Timing after
   * - tile, class SRAM 3's feed point: 228 mV (``tile_route.rst``)
     - M6 straps across the macros, an M5 grid of its own for each kind
       of memory (``a4d6309``)
     - 32.5% to 0.41% (VDD); now 0.55 mV at that point
     - sign-off +29.6, +11.3; flow +30.8 after routing
     - first layout: sign-off +22.4, +7.1; flow +10.0
   * - tile, ``clkbuf_sram_2`` 2.88 mV and a BUFx24 leaf buffer 2.3 mV
       (first layout)
     - cells' M5 pitch 5.4 to 2.7 um (``a4d6309``, final layout)
     - 0.41% to 0.22%; ``clkbuf_sram_2`` now 1.07 mV
     - as the row above
     - flow +15.6, +7.2; sign-off +25.8, +7.1
   * - top, the tiles' feed points and the spine: 35.2 mV at ``u_tile3``
       (``top_signoff.rst``)
     - M8 pitch 21.6 to 6.4 um, four M9 straps a bump, M7 pitch 10.8 to
       5.4 um (``c9585e6``)
     - 5.03% to 2.36% (M8 and M9), then 1.98% VDD and 2.01% VSS
     - +51.9, +7.3 (build ``b5``)
     - +47.8, +6.8 (trial with M8 and M9); +79.3, +8.2 (``c9585e6``)
   * - top, VSS at the west edge, 14.1 mV, and VDD at the tiles' pins
       under the VSS columns, 13.8 mV (``top_closure.rst``)
     - M8 straps 1.6 to 1.92 um (``2d1ac10``), four M9 straps of 1.92 um
       at 4.0 um a bump (``284ff7f``)
     - 1.98% and 2.01% to 1.79% and 1.57%; west edge now 10.6 mV (VSS)
     - ``f6a6009``: +53.9, +8.9; sign-off +52.6, +8.2
     - ``284ff7f``: +60.8, +8.4; sign-off +59.0, +6.1

The tile's grid was changed in the same commit as the scan stitching and its
hold repair (2,698 hold buffers in the final layout), so the records do not
separate the grid's effect on timing from that of the chains. The grid of
``2d1ac10`` alone was never measured, because its generator laid three of
the five M9 straps and the ``ir`` item stopped on the feed points, and
``f6a6009`` changed the hold repair before the next grid. The west edge is
lower than on ``c9585e6`` but is still the worst area of the top's own cells
on VSS, within 0.3 mV of the worst tile point. No record shows a clock
buffer moved or spread at either level. The top's spine clock buffer of
``top_route.rst`` (8.7 mV on the top's own power) got no change of its own,
and the tile's open point of moving the SRAM clock buffers onto an M5 pair
was not carried out. The hot rows along the die's south edge appear in no earlier
record.

After the BIST select fix
-------------------------

The BIST select fix (``bist_select.rst``) rebuilt both levels. Their
sign-off runs with ``--record`` on the working build of commit ``2457361``
give the figures below. The maps above stay those of ``61cd17c``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``61cd17c``
     - ``2457361``
   * - tile power, TT, ``func``
     - 52.95 mW
     - 52.74 mW
   * - block power
     - 328.6 mW
     - 329.0 mW
   * - tile drop, VDD
     - 0.222% at ``clkbuf_leaf_23_clk``
     - 0.286% (2.0 mV) at ``clkbuf_1_0_0_clk`` (67.9, 123.9)
   * - tile drop, VSS
     - 0.216% at ``clkbuf_leaf_23_clk``
     - 0.275% (1.93 mV) at ``clkbuf_sram_5`` (109.7, 130.1)
   * - top drop, VDD
     - 1.787% at ``u_tile3``
     - 1.787% (12.5 mV) at ``u_tile3`` (281.4, 101.5)
   * - top drop, VSS
     - 1.560% at ``u_tile4``
     - 1.660% (11.6 mV) at ``clkbuf_9_0__f_clk`` (33.9, 205.7)
   * - ``own-check-ir``, 1.25 times the sum, VDD and VSS
     - 2.511% and 2.220%
     - 2.592% and 2.418%

The worst VSS point of the top moved from a tile to a clock buffer of the
spine at its west end, the area that the records already named as the top's
own hot spot. The tile's worst points stay single clock buffers. Both
levels stay within their shares, and ``own-check-ir`` also confirms that the
top's 53.0 mW a tile covers the tile's 52.74 mW. No grid or placement change
was made for these points.

Estimates
---------

* The SRAM power is an estimate. The kit's fakeram views have one typical
  corner (0.7 V, 25 C) and model no real memory, and the sign-off adds the
  requirement's figures on top of them, so each tile's memories count
  42.5 mW against 21.0 mW. The image store draws 3.09 mW in its view
  although its ``ce_in`` stays low in the window.
* The top takes each tile as a fixed 53.0 mW, set by hand from the tile's
  sign-off, and the solver places that current by its own model of the
  tile rather than by the tile's activity. ``own-check-ir`` fails when
  the tile's report gives more power than this figure (its self-test
  plants a tile of 54.0 mW and sees it fail).
* The activity comes from a run without cell delays, so glitch power is
  left out at both levels.
* The drop is static with ideal supplies at the feed points, so bump,
  package and dynamic drop are not included. Adding the two levels' worst
  drops assumes that the worst points coincide.
* A voltage file cut exactly at a line end cannot be told from a whole one
  by ``scripts/ir_maps.py``.
