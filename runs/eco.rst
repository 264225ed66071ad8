Release 1.1 ECO
===============

Release 1.1 registers the BIST select at each SRAM. The release 1.0 tile
drove the input multiplexers of all six SRAMs from the controller's one select
register, through a tree of 20 buffers and about 800 ps at SS, and the timed
``bist`` run of the final netlists counted 508 timing-check violations on the
write-data pins of disabled SRAMs (``gate-bench-bist-ss``, runs/bist_select.rst).
The change is a functional ECO on the release 1.0 routed databases, rebuilt
from the checkout, with the RTL, constraint and bench changes as patches in
``eco/``. The figures below come from the ECO stages run on the working build
of commit ``7300b51``, whose release 1.0 layouts were rebuilt from the
release 1.0 sources. The release run of the same commit from a clean checkout
repeats them (see the sign-off section).

The tile
--------

``flow/tile/eco.tcl`` traces the controller's select tree from the select
register's QN through its buffers and inverters, and finds the 644 cells that
depend on the select up to the SRAM pins. Synthesis had shared many of them
between SRAMs: one multiplexer bit serves the write data of all four class
SRAMs and the image store, and one AND gate the BIST address of all six. The
stage keeps each cell for the SRAM nearest to it, or for the controller's
registers where it serves them too, and copies it for every other SRAM that
it reaches. Each wrapper then gets its register, clocked from its SRAM's own
clock leaf, with an inverter at its data input, since the scan flip-flop has
only QN.

::

   eco: select tree of 20 buffers and inverters, 267 leaf pins
   eco: 644 cells depend on the select, 407 of them serve more than one SRAM or a register
   eco: 1261 cells copied
   eco: 3005 pins rewired
   eco: after rewiring: every SRAM sees only its own wrapper's select register
   eco: 17 cells removed: rebuffer5867 rebuffer5865 ... rebuffer5850
   eco: gen_class\[0\].u_sram.select_q$_DFF_P_ stitched into chain 11 after gen_engine[1].u_engine.class_q[29]$_DFF_P_, 3.1 um away
   eco: 58 release 1.0 cells put back after repair
   eco: 294929 fillers given back, 7075 give way to new cells
   eco: after repair: every SRAM sees only its own wrapper's select register
   eco: 1986 cells added, 17 removed besides fillers, 2640 nets touched
   eco: after the routed repair: every SRAM sees only its own wrapper's select register
   eco: 0 router violations and 304 where ports meet the notch, 0 antenna violations, 0 wiring faults

Every release 1.0 cell is locked while the new cells are legalized, and the
stage puts back any cell that repair moved (58 cells, most of them beside the
new nets), so that no start cell moves. The fillers are set aside first and
every one that no new cell covers is given back under its own name; the
finish stage fills the 590 sites that are left. After routing, a round of
repair on extracted wires mends slew on the functional inputs that the copies
stretched across the tile (see Faults found on the way).

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - wrapper select registers
     - 6
   * - inverters at their data inputs and for the true select
     - 12
   * - copies of shared select logic, left after repair
     - 1,246
   * - buffers for slew and load, before and after routing
     - 437
   * - setup repair
     - 22
   * - hold delay cells, at FF
     - 263
   * - all
     - 1,986

The 17 buffers of the old tree drove nothing once the SRAMs took their own
selects, so they were taken out, with 7,075 fillers. The stage touched 2,640
nets; the sign-off's frozen check counts the nets whose wiring changed,
including those that the router moved to make room (see the sign-off
section).

.. image:: ../doc/images/rex_tile_eco_area.png
   :width: 480
   :alt: new cells, lit, along the pin edge of class SRAM 0, with its wrapper register in a colour of its own

The picture shows 40 by 40 um beside class SRAM 0's pin edge, with the ECO's
cells lit and the wrapper register in a colour of its own
(``doc/images/rex_tile_eco.png`` shows the whole tile; ``make eco-picture``
draws both).

The six registers were stitched after the nearest flip-flop on ``clk``, 2.8
to 4.0 um away, into chains 2, 3, 7 (two), 11 and 14, and the stage writes the
new scan order and chain list into the tile's hand-off. The scan shift
simulation of the ECO'd tile traced all 16 chains against the new list.

Timing before and after
-----------------------

Worst slack in ps, on extracted parasitics, from the finish stage of each
database (release 1.0: ``build/rex_tile/finish``; 1.1:
``build/eco/rex_tile/finish``).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - tile
     - func
     - SS
     - 16.4
     - 18.7
     - 20.6
     - 20.0
   * - tile
     - func
     - TT
     - 146.8
     - 148.6
     - 13.7
     - 13.3
   * - tile
     - func
     - FF
     - 210.6
     - 211.9
     - 7.1
     - 8.7
   * - tile
     - bist
     - SS
     - 16.4
     - 18.7
     - 20.6
     - 20.0
   * - tile
     - bist
     - TT
     - 146.1
     - 148.2
     - 13.7
     - 13.3
   * - tile
     - bist
     - FF
     - 210.1
     - 211.6
     - 7.1
     - 8.7
   * - tile
     - shift
     - SS
     - 570.3
     - 568.0
     - 20.6
     - 20.0
   * - tile
     - shift
     - TT
     - 687.8
     - 686.3
     - 13.7
     - 13.3
   * - tile
     - shift
     - FF
     - 749.2
     - 748.1
     - 7.1
     - 8.7
   * - top
     - func
     - SS
     - 29.3
     - 29.3
     - 29.6
     - 29.6
   * - top
     - func
     - TT
     - 152.2
     - 152.2
     - 19.0
     - 19.0
   * - top
     - func
     - FF
     - 202.4
     - 202.4
     - 9.2
     - 9.2
   * - top
     - bist
     - SS
     - 29.3
     - 29.3
     - 29.6
     - 29.6
   * - top
     - bist
     - TT
     - 152.2
     - 152.2
     - 19.0
     - 19.0
   * - top
     - bist
     - FF
     - 202.4
     - 202.4
     - 9.2
     - 9.2
   * - top
     - shift
     - SS
     - 121.5
     - 121.5
     - 29.6
     - 29.6
   * - top
     - shift
     - TT
     - 171.8
     - 171.8
     - 19.0
     - 19.0
   * - top
     - shift
     - FF
     - 202.4
     - 202.4
     - 9.2
     - 9.2

The tile's worst paths are the same functional paths in both releases. The
BIST select paths, which release 1.0 timed over two cycles, now take one
cycle from each wrapper register, with 70.8 ps to spare at SS (the queue's
``wdata_in[6]``). Hold at the SRAM pins, from the stage's report at FF on
extracted wires:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst hold slack at FF
     - Endpoint
   * - from the wrapper registers
     - +50.1 ps
     - ``u_record.u_queue.u_macro/waddr_in[2]``
   * - into any SRAM pin
     - +19.4 ps
     - ``gen_class[2].u_sram.u_macro/addr_in[6]``, a functional path
   * - wrapper register to the next flip-flop's scan input
     - +23.0 ps
     - ``gen_engine[1].u_engine.class_q[30]$_DFF_P_/SI``

The 263 hold delay cells went where the wrapper registers, clocked from their
SRAMs' own leaves, reached the SRAM pins and the next scan inputs too early.

The top
-------

``flow/top/eco.tcl`` reads the release 1.0 top with the changed tile's
timing views. The tile's abstract, cut back to its L, holds 1,979
obstructions that the release 1.0 master lacks, from the new wires inside the
tile. They are added to the master, and the router's check then finds one top
wire (``net9709``, on M6 over tile 5) against them. The stage routes that net
again on its own guides. No timing miss calls for a repair, so the top adds,
removes and moves no cell; it is timed, extracted and streamed again with the
changed tile's layout.

::

   eco: 1979 obstructions of the changed tile added to its master
   eco: 1 router violations against the changed tile, 0 wiring faults
   eco: 1 top nets routed again (net9709), 0 router violations left
   eco: 0 timing misses with the changed tile, ... cells unchanged, 1 nets routed again

Faults found on the way
-----------------------

Three runs of the ECO failed before the one above, and each fix is in the
stage:

* The first sign-off of the ECO'd tile failed ``electrical`` on 18 pins at SS
  (worst ``load_slew11552/A``, 413.5 ps against 320 ps), all on nets of class
  SRAM 2. The copies stand beside their SRAMs, so a functional input that
  one shared cell took now spans the tile, and repair on global routes
  underestimated those wires. A round of ``repair_routed_timing`` on
  extracted wires, with every release 1.0 cell locked, now follows detailed
  routing, and the stage's report shows no slew violator.
* After that round, one top wire met the tile's new metal; the top's stage
  now routes such nets again.
* The equivalence check of CI found class SRAM 0's ``wd_in[29]`` different
  from the patched RTL. The stage rewired each shared cell's inputs while
  reading them, so a cell kept for one SRAM handed its new select to the
  copies made after it, and class SRAMs 0 to 3 and the queue took the image
  store's or another class SRAM's register. The sign-off's ``equiv`` and
  ``rtl`` had passed that netlist, because the six wrapper registers load the
  same value and hold it from the first cycle on. The stage now reads every
  input first, and a check that each SRAM sees only its own wrapper's register
  runs after rewiring, after repair and after the routed repair. On the
  faulty database it failed (``make eco-select-check``)::

     select paths: 10 select path faults: gen_class\[0\].u_sram.u_macro sees u_config.u_image.select_q$_DFF_P_; ...

Sign-off and own checks
-----------------------

The release run of commit ``7300b51`` (``make signoff-eco RECORD=--record``
from a clean checkout with an empty build folder) rebuilt the release 1.0
layouts, both ECO stages and their sign-offs in 1 h 59 min on 15 cores, with
a peak of 42 GB of memory. The tile's ECO gave the same 1,986 cells as the
working build.

::

   SIGNOFF PASS rex_tile_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rex_top_eco (not signed off): 27 passed; open: placement, macros; not applicable: lock, antenna, rebuilt, faults, record

``lock`` had nothing to compare in that checkout's location; the release
bars' runs below compared it. ``record`` wrote the figures to
``runs/signoff.csv``. Excerpts are in ``runs/signoff/rex_tile_eco.txt`` and
``runs/signoff/rex_top_eco.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rex_tile_eco``
     - ``rex_top_eco``
   * - setup, hold
     - +26.5 ps, +8.6 ps (FF)
     - +29.6 ps, +6.9 ps (FF)
   * - ``frozen``
     - 5 of 5 (pins, pin order, outline, placement)
     - 9 of 9 (netlist, clock tree, logic, base layers and the rest)
   * - cells added, removed, moved, resized
     - 1,986, 17, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (goal)
     - 5,154 (at most 5,800)
     - 2 (at most 5)
   * - ``equiv`` and ``rtl``
     - 13,066 registers and 84 outputs proved equal to the patched synthesis and RTL
     - pass, the tiles compared at their pins
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - IR drop, VDD and VSS
     - 0.27%, 0.29%
     - 1.79%, 1.66%
   * - power at virus load
     - 52.8 mW
     - 329.0 mW

Under the release bars, ``signoff run --release`` of ``rex_tile_eco`` on
the same build gave ``SIGNOFF PASS rex_tile_eco: 30 passed``, with ``lock``
compared and every ``record`` figure within 2% (excerpt in
``runs/signoff/rex_tile_eco.release.txt``). The same run of ``rex_top_eco`` had not ended at landing, 61 minutes in. By then it had failed ``macros`` on its ``tool:`` row, since the release bars fail every open item, and passed the 24 other checks that it had finished (``lock``, ``lvs``, ``drc``, ``slack``, ``frozen`` and ``mutants`` among them); ``ir``, ``routing``, ``placement``, ``goals`` and ``record`` were still running or waiting.

The own checks of the same run on the ECO'd layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, tile and top
     - all 16 chains traced against the new lists and shifted
   * - four-state reset, RTL, tile and top
     - pass
   * - the eleven gate-level runs on both netlists
     - pass
   * - ``bist`` with SS delays
     - pass; 9,263 timing-check violations, none after 20 ns outside the
       synchronizers' first stages (release 1.0's netlists: 508)
   * - ``bist`` with FF delays, and its self-test with unshifted clocks
     - pass; the self-test fails the run as it must
   * - SLVT share, channels, utilization over the L
     - tile 7.0%, top 0.9%; channels 9.9 um, spine 11.6 um; 65.0%
   * - IR at 1.25 times virus power
     - 2.57% VDD, 2.43% VSS, within 3%
   * - flat timing, port skew, clock slew
     - pass after the fix below: setup +18.7 ps at SS, hold +8.7 ps at FF;
       skew at the tile ports at most 13.0 ps

Flat timing stopped in the release run with ``couldn't open
"scripts/rex_tile_common.tcl"``: the flat timing script reads a tile's
constraints as text, so ``info script`` named the script itself, and the
patched constraints, which source their common file from beside themselves,
looked in the wrong folder. The script now sets ``info script`` while a
constraints file runs (``cb6f774``), and the flat, port skew and clock slew
checks were run again on the release build. Their first rerun was killed for
memory while the tile's release-bar run was going, and the second ran alone.
