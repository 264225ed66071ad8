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
