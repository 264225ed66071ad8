Mutants of the first bench
==========================

The first mutant run of the top-level bench caught 17 of 30 mutants over all
modules and 14 of 20 in control logic, against 26 and 14 needed. Most
survivors sat in engines of tiles 1 to 5, which the bench then left idle:

::

   survivor (all): rtl/rex_engine.sv: '~cls_first' stuck at 0 in 'class_q & {N{~cls_first}}', in u_tile2.gen_engine[2]
   survivor (control): rtl/rex_engine.sv: 'cfg_word == {ENGINE, 4'(w)}' inverted, in u_tile1.gen_engine[2]
   survivor (control): rtl/rex_engine.sv: line0 stuck at 1, in u_tile5.gen_engine[0]

The ``images`` run now programs a full image in which every state of every
engine reports, on every tile: a walker steps through the engines and hands
over at every boundary, each register becomes the oldest in turn, both global
lines are flooded in every engine with listeners on the other line that must
stay idle, and documents end with live states that the next first byte must
clear. The ``ring`` run writes and reads back every tile's data registers,
and the ``stall`` run holds the output while every tile's lane is full. The
design was not changed.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - first bench
     - 17 of 30
     - 14 of 20
   * - dense image on every tile and engine
     - 28 of 30
     - 17 of 20

The remaining survivors were read one by one. One is a hub lane's ready
stuck at 1 where the stage is always empty when it matters, which no test can
see. Three need a register to be the oldest in one engine at the moment a
line-1 flood and its start meet, which the fixed image reaches only by
chance. One is a handed-over load into register 2 of engine 0, which the
image never gives a handover.

Mutants of the tile draw
========================

The tile's sign-off draw runs the top-level bench with ``rex_tile`` mutated,
and the first draw caught 19 of 30 mutants over all modules, against 26
needed, and 17 of 20 in control logic. Nine of the eleven survivors sat in the
engines' start-offset logic: the earlier-activation matrix, the handover
select and the keep rule. The dense image loads its registers in the order
that its walker gives, so a fault in one pair of registers of one engine, in
one handover source or in one listener often left every record unchanged.
One more survivor inverted an address bit in the functional port of a class
SRAM, which no functional access can see, because reads, writes and lookups
are all inverted alike.

Two tests were added, and the design was not changed:

* The ``match`` run programs image 1 of tile 0 with a register layout that is
  the same in all eight engines, and scans four documents with it once the
  other tiles are idle. Every ordered pair of registers is started in turn and
  reported in the cycle of the second start and in the cycle after. Each
  head state takes a handover from the engine before, and each tail takes
  one back from the next engine while a start of register 0 lands in the same
  cycle. A handover reloads a head register after another register has
  started, and again during the register's own live attempt. Each register
  is activated over each global line while its own start fires. Every case
  loads the registers that it reports, and the generator refuses a document
  that depends on earlier ones or that can drop a record.
* The ``bist`` run stops a march with a core reset, then reads words 239 and
  255 of each class SRAM and of the image store of tile 0. The stop falls on
  word 248 of the third element, so the lower word reads 0 and the upper one
  all ones, and an inverted address bit 4 swaps them. The reads stay right
  while the stop moves anywhere from word 240 to 255.

Each survivor was first checked against the draw's own mutated tile with the
``match`` and ``bist`` runs, and then in a new draw with the same seed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test
     - Result
   * - 8
     - class SRAM 2, functional address bit 4 inverted
     - abandoned words
     - caught
   * - 15
     - engine 3, register 0 ranked ahead of 5 unless 5 has just loaded
     - every ordered pair
     - caught
   * - 16
     - engine 0, handed-over register 4 not ranked ahead of a start of 0
     - backward handover beside a start
     - caught
   * - 17
     - engine 1, bit 19 of the value handed back from engine 2 cleared
     - backward handover beside a start
     - survived
   * - 18
     - engine 4, start of state 25 lost
     - every ordered pair
     - caught
   * - 20
     - engine 6, state 5 not counted as a taker of state 63 of engine 5
     - head handovers
     - caught
   * - 23
     - engine 5, handed-over load of register 1 left out of the order
     - reload after another start
     - caught
   * - 25
     - engine 4, register 2 takes a handover during its live attempt
     - reload during the attempt
     - caught
   * - 28
     - engine 0, order of registers 0 and 3 read the same both ways
     - every ordered pair
     - caught
   * - 96
     - engine 0, register 7 not kept by a line-1 activation
     - each register on each line
     - caught
   * - 105
     - engine 3, line 1 lost from the keep rule
     - each register on each line
     - caught
   * - 5, 21, 95
     - see below
     - none
     - survived

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - tile, first
     - 19 of 30
     - 17 of 20
   * - tile, with the register tests
     - 27 of 30
     - 19 of 20

::

   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

You cannot see the four remaining survivors at the ports of ``rex_top``
within the bench:

* 5 makes a ring node load its reply header into the output register in the
  cycle in which it requests the core. The register is loaded again before
  ``ring_out_valid`` rises, and neither the next node nor the ring master
  reads the word while valid is low.
* 95 makes a ring node load its data register in every ring cycle. The
  register is read in the cycle after the data word, when both versions hold
  that word, and in the reply to a command for all tiles, when the word
  before the node still holds the same data word.
* 21 takes one bit out of the BIST compare of class SRAM 3. The compare sees
  only a read that differs from what the march wrote, which a fault-free
  memory model never returns.
* 17 clears bit 19 of a value handed back into engine 1. A start offset sets
  bit 19 only after 524,288 bytes of one document, which takes about 480 us
  of simulated time, more than the whole bench.

The layout is written only after tile 0's last match case. A first version
wrote it before the ``ends`` section, which left tile 0's match cases fed at
full rate. In the top's draw that let mutant 92 survive (engine 4 of tile 0
updating its states in a cycle without a byte), which the match cases had
caught while their feed starved behind tile 5's long document. No test makes
such gaps on purpose.

The ``match`` run grew from 69 to 79 us of simulated time and the ``bist``
run from 24 to 27 us, which takes all ten runs from 382 to 395 us. Run one
after the other on one core, the old and the new cases took:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``match``
     - 5.82 s
     - 5.94 s
   * - ``bist``
     - 1.63 s
     - 1.80 s

The added time is small because the tiles are idle while the ring writes the
layout. The machine's load average stayed between 7 and 12 during this work,
and the draws' bench checks gave 36 to 43 s for all runs, twice with a note
that the total is over 40 s. The bench was not timed on an idle machine.

The top's draw with the same seed still catches 28 of 30 over all modules,
and now 18 of 20 in control logic, because the pair test also catches mutant
108 in engine 5 of tile 0:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - top, before
     - 28 of 30
     - 17 of 20
   * - top, with the register tests
     - 28 of 30
     - 18 of 20

The register tests run on tile 0 only, so the top's survivors in the engines
of tiles 2, 3 and 4 (26, 94 and 100) are not reached.

After the BIST select fix
-------------------------

The BIST select fix changed ``rtl/rex_bist.sv``, and with it the tile's
mutant draw. The tile's sign-off on the working build of commit
``2457361`` caught 27 of 30 over all modules (one more proved equivalent)
and 19 of 20 in control logic. The survivors, as the run prints them:

::

   survivor 5 (all): rtl/rex_ring_node.sv:154: '!core_command' stuck at 1, in the logic of u_ring.header_ready
   survivor 17 (all): rtl/rex_engine.sv:210: gen_engine[1].u_engine.handover_grant[6] stuck at 0 in '{24{handover_grant[i]}} & handover_source[i]'
   survivor 21 (all): rtl/rex_bist.sv:164: u_bist.cls_rdata[469] stuck at 0 in '|cls_rdata[128 * n +: 128]'
   survivor 95 (control): rtl/rex_ring_node.sv:240: 'state_q == DATA && ring_in_valid' stuck at 1 as the condition of 'data_q <= ring_in_data;'

Survivor 21 can show only when bit 85 of class SRAM 3 reads 1 where the
march expects 0, that is with a faulty SRAM. The gate bench's self-test
plants such a bit in its own copy of the SRAM model, but the sign-off's
bench runs use the fault-free models. A bench run with a planted SRAM
fault, and tests for the other three, were not written in this round, so
all four stay listed.
