Top bench on the final netlists
===============================

The top bench runs its ``bist`` and ``workload`` programs on the final
netlists of both levels, in four states and without delays. The design is
the top's netlist with its six ``rex_tile`` instances taken from the tile's
netlist. The SRAMs and the clock gate use the project's models in
``tb/macros`` and ``tb/models``, and the standard cells use the kit's models
as ``tb/scan/cell_models.py`` writes them, with the same 10 ps clock-to-output
delay as in the scan benches. Every register without a reset starts at X. The
whole top ran in gates, so the fallback of the top's RTL around the tile
netlists was not needed.

The figures below come from the netlists in the stage folders
``rex_top/finish`` and ``rex_tile/finish`` of build ``/var/cache/rex/build``
(SHA-256 beginning ``829a498bcfbba901`` and ``5ce2ef5959f4eae9``). The top
netlist holds 37,717 standard cells of its own and 2.26 million fill, tap
and decap cells. Each tile holds 72,652 standard cells and six SRAMs.

Running the runs
----------------

You run them from the repository root with ``tools/scan.mk``, with the same
``BUILD``, ``TILE``, ``TOP``, ``SCAN_CPUS`` and ``SCAN_TIMEOUT`` as the scan
checks. ``GATE_WORK`` holds the logs (default ``$(BUILD)/gate_bench``). For
example::

    make -f tools/scan.mk TILE=/var/cache/rex/build/rex_tile \
        TOP=/var/cache/rex/build/rex_top GATE_WORK=/var/cache/rex/h_gate/make \
        gate-bench-bist gate-bench-workload gate-bench-selftest

.. list-table::
   :header-rows: 1

   * - Target
     - Run
   * - ``gate-bench-bist``
     - ``+test=bist`` on both final netlists
   * - ``gate-bench-workload``
     - ``+test=workload`` on both final netlists
   * - ``gate-bench-selftest``
     - ``+test=bist`` with a stuck bit in one class SRAM, which must fail
   * - ``gate-bench``
     - the ten runs of ``tb/bench_runs.txt``, one after the other

Each run waits until 4 GB of memory is free, looking once a minute, and
fails after two hours of waiting (the runs below were made with 12 GB as the
bar, while two sign-off runs shared the machine). It uses at most three threads on the cores
of ``SCAN_CPUS``. A missing netlist or program, a time-out, a crash, or a log
whose last line is not ``BENCH PASS`` fails the run.

Checks left out
---------------

The RTL bench binds ten assertions into modules of the RTL through
``tb/checks/rex_checks_bind.sv``. A flat netlist has none of these modules,
so the gate runs leave ``tb/checks`` out of their file list. Nothing else is
switched off. ``tb/rex_tb.sv`` reads only the ports of ``rex_top``, and the
RTL bench keeps its own file list and is unchanged.

.. list-table::
   :header-rows: 1

   * - Checker
     - Bound into
     - Assertions left out
   * - ``rex_fifo_checks``
     - ``rex_feed_fifo``
     - no write into an occupied entry, no pop without a head
   * - ``rex_input_checks``
     - ``rex_input_stage``
     - at most two beats held
   * - ``rex_output_checks``
     - ``rex_output_stage``
     - ``m_axis`` held stable until taken
   * - ``rex_feed_checks``
     - ``rex_feed_input``
     - no first transfer while a document is open, no transfer while the
       skid buffer is full
   * - ``rex_record_checks``
     - ``rex_record_path``
     - no read pending with the skid buffer full and no free output, free
       count at most 128 and at most two reservations, no trailer without a
       reservation
   * - ``rex_loader_checks``
     - ``rex_config_loader``
     - no load while the image is valid

The hold rule of ``m_axis`` is still checked, because the bench checks it at
the ports.

Results
-------

Wall times include compiling the netlists, on cores 12 to 14 with three
threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
     - Peak memory
     - Result
   * - ``bist``
     - 26.7 us
     - 19.7 s
     - 2.3 GB
     - pass
   * - ``workload``
     - 29.7 us
     - 18.6 s
     - 2.3 GB
     - pass, 23 documents and 228 records, 1.0000 bytes a cycle on every
       tile

The ``bist`` program starts BIST on all six tiles and reads every
``BIST_RESULT`` as 0x0100 (done, no fail flag). It then reads zeros back,
runs BIST on tile 2 alone with tile 3's words kept, stops a BIST with a core
reset and reads tile 0's words on both sides of the stop, and runs BIST on
all tiles again. The ``workload`` program clears the memories with BIST,
writes the rule sets and scans 23 documents. On the RTL in the same
simulator the two runs take 3.1 s and 2.7 s, and ``bist`` peaks at 0.5 GB.

Self-test
---------

``tb/gate/fakeram_256x128.sv`` is a copy of the class SRAM model that holds
one read bit at 1 in the instance whose path contains the text of the
``+stuck_sram`` plusarg. The self-test puts bit 37 of word 90 of class SRAM 1
in tile 2 at 1 and passes only if the bench fails, tile 2's ``BIST_RESULT``
shows exactly that SRAM's flag, and no other tile's result is wrong.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What failed
   * - tile 2, class SRAM 1, bit 37 of word 90 stuck at 1
     - ``BIST_RESULT`` of tile 2 read 0x0102 after each of the three BIST
       runs that finished on tile 2, and the other five tiles passed
       (``BENCH FAIL: 3 errors``, 18.6 s)

The bench's lines for it read::

    ERROR 3543.4 ns: ring command 4005 0000: data 0102, expected 0100 under ffff
    ERROR 15179.4 ns: ring command 4005 0000: data 0102, expected 0100 under ffff
    ERROR 24571.4 ns: ring command 4005 0000: data 0102, expected 0100 under ffff

Header 0x4005 is a read of ``BIST_RESULT`` on node 2.

Other bench runs
----------------

The other eight runs were first tried once on the same netlists with
``tools/gate_bench.sh --test NAME``. ``make gate-bench gate-bench-selftest``
then ran all ten and the self-test on the same netlists and passed every one
in 4 min 35 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Result
   * - ``virus``
     - 30.1 s
     - pass, 4,206 records and 158,994 dropped
   * - ``match``
     - 44.2 s
     - pass, 47 documents
   * - ``images``
     - 38.0 s
     - pass, 73 documents
   * - ``stall``
     - 11.1 s
     - pass, 126 documents
   * - ``b2b``
     - 14.4 s
     - pass, 21 documents
   * - ``ring``
     - 16.3 s
     - pass
   * - ``reset``
     - 14.0 s
     - pass
   * - ``sweep``
     - 21.2 s
     - pass

The RTL bench was run afterwards with ``tools/run_bench.sh --only bist``
and passed in 3.22 s, after a build of 63 s.

Open points
-----------

* These runs have no delays. ``bist`` also runs with delays (Timed runs).
* Each run in ``make ci`` and ``make signoff`` uses seed 1. All ten runs also
  passed with seeds 2 and 3 on the netlists of the clean sign-off of
  ``61cd17c`` and on the working build's netlists of ``2457361``, after the
  BIST select fix (``tools/gate_bench.sh --seed``, cores 12 to 14).
* ``make ci`` runs ``gate-bench`` and ``gate-bench-selftest`` after the scan
  shift, and ``make signoff`` runs ``gate-bench``.
* Only the class SRAM has a faulty copy. A fault in the image store or the
  queue has not been shown to fail on the netlists.
* The netlists were not run in Verilator.

Timed runs
----------

The ``bist`` program also runs on the final top netlist, with the tiles'
final netlists inside it, annotated with the delays of the slow (SS) and the
fast (FF) sign-off corner. On the netlists of ``61cd17c`` the fast run
passed and the slow run failed, because the BIST select register reached
the memories' input multiplexers more than a cycle late (The slow corner,
below). The fix and the runs after it are in ``bist_select.rst``. The
tables of this section describe the first runs. The clocks are moved so that they reach the port
registers where a chip would align them, as described under Clock alignment.

.. list-table::
   :header-rows: 1

   * - Run
     - Make target
     - Wall time
     - Peak memory
     - Result
   * - delay files, SS
     - ``sdf-slow``
     - 8.7 s
     - 1.5 GB tile, 3.0 GB top
     - written, 327 MB tile and 126 MB top
   * - delay files, FF
     - ``sdf-fast``
     - 8.3 s
     - 1.5 GB tile, 3.0 GB top
     - written
   * - ``bist`` at SS
     - ``gate-bench-bist-ss``
     - 64.2 s
     - 4.9 GB
     - fail: 152 timing-check violations on the memories' pins, 13
       ``BIST_RESULT`` reads with X in the fail flags
   * - ``bist`` at FF
     - ``gate-bench-bist-ff``
     - 65.2 s
     - 4.9 GB
     - pass, 26.7 us simulated, no timing-check violation outside the
       synchronizers' first stages
   * - ``bist`` at FF with the clocks unshifted, which must fail
     - ``gate-bench-bist-ff-selftest``
     - 54.4 s
     - 4.9 GB
     - pass: the run fails with 20 bench errors and one setup violation

Every figure comes from these targets on cores 8 to 14, one after the other,
on the clean sign-off build of commit ``61cd17c``::

    make -f tools/scan.mk BUILD=/var/cache/rex/release_build \
        SDF_DIR=/var/cache/rex/h_timed/sdf GATE_WORK=/var/cache/rex/h_timed/make \
        SCAN_CPUS=8-14 sdf-slow sdf-fast gate-bench-bist-ss gate-bench-bist-ff \
        gate-bench-bist-ff-selftest

You run them with the same variables as the zero-delay runs, and
``SDF_DIR`` names the folder of the delay files (default ``$(BUILD)/sdf``).
``tools/gate_bench.sh --corner slow|fast --sdf-dir DIR`` takes any program,
though only ``bist`` has run with delays. A run's wall time includes joining the delay files (12 s) and
compiling the netlists. Each run waits for ``TIMED_MEMORY`` (6 GB) of free memory, and a
missing delay file fails it before it simulates. ``make gate-bench-bist``
still passes in zero delay on the same build, in 12 s and 2.3 GB.

Inputs
~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 begins
   * - ``rex_top/finish/rex_top.v``
     - ``5e65359151d9e800``
   * - ``rex_tile/finish/rex_tile.v``
     - ``5ce2ef5959f4eae9``
   * - ``rex_tile/views/rex_tile_slow.spef``
     - ``fd1fc0e0fa79470b``
   * - ``rex_tile/views/rex_tile_fast.spef``
     - ``68d0abb244075245``
   * - ``rex_top/views/rex_top_slow.spef`` and ``rex_top_fast.spef``
     - ``aed3fb42ed5d0637`` (one extraction, the same file for every corner)
   * - ``rex_tile/views/rex_tile_slow.lib``
     - ``3b5bbab62d75c998``
   * - ``rex_tile/views/rex_tile_fast.lib``
     - ``4586a79ceb5a4757``
   * - delay files ``rex_tile_slow.sdf``, ``rex_top_slow.sdf``
     - ``8c8437d712922b01``, ``5789edfa926c053a``
   * - delay files ``rex_tile_fast.sdf``, ``rex_top_fast.sdf``
     - ``04bc72f781867547``, ``b291ee73986daef7``

Delay files
~~~~~~~~~~~

``scripts/write_sdf.tcl`` runs in the router, one level and one corner a
session. It reads the kit's SS or FF libraries of the three threshold
voltages, as the layout flow loads them for its slow and fast corners, links
the final netlist, reads the level's extracted parasitics and writes the
delays of every arc. The tile's session also reads the memories' views, and
the top's session reads the tile's timing view of the same corner in place
of the tile. The ports are driven by ``BUFx2_ASAP7_75t_L`` and loaded with
5 fF, as in the constraints, and no case analysis is set, so the arcs of
every mode are written.

A flat session of both levels needs about 22 GB, which the machine could not
spare, so the tile's file is annotated onto each of the six tile instances
by its scope and the top's file onto the top. This keeps each level's
parasitics exactly as extracted. Three things differ from a flat session:

* The tile's first cells see the slew of the constraints' driver, not that
  of the top's own driver, and the tile's last cells see 5 fF, not the top's
  wire and pins. Only the delays of the cells on the tile's port nets
  change.
* The simulator places a wire delay only on a cell pin, so the top's wire
  into a tile input cannot stand alone. ``tb/gate/sdf_edit.py`` joins each
  of the 312 top wires that end at a tile input with the tile's wires from
  that port, sums their delays, and leaves the tile's port wires out of the
  tile's file. The tiles' output wires need no join.
* The top's file has an entry for each tile instance, from the tile's
  timing view, and these six are left out, because the tiles run as
  netlists.

The files hold the libraries' delays without the sign-off derates (5% on
cells, 10% on the memories) and without clock uncertainty. Every delay has a
minimum and a maximum, from the session's early and late analysis. The SS
run takes the maxima and the FF run the minima. The memories have a typical
view only, so their 218 ps read delay and 50 ps setup and hold are the same
at both corners.

.. list-table::
   :header-rows: 1

   * - File
     - Cell entries
     - Path delays
     - Wire delays
     - Timing checks
   * - tile, each of six scopes
     - 72,594 of 72,594 matched
     - 2,196,258 applied
     - 265,001 of 265,002 applied
     - 553,049 applied
   * - top
     - 37,057 of 37,057 matched
     - 625,175 applied
     - 111,272 of 111,294 applied
     - 508,494 applied

The counts are from the SS run. The FF files hold 28 more path delays in the
tile and 30 more in the top, and apply all of them. The simulator counts 22
wire entries of the top and one of the tile as neither applied nor
unresolved, and does not name them. Cells without a timing arc, such as the
tie cells, have no entry. The sessions warn about the following, and nothing
else:

* 27 drivers in the tile and 18 in the top have no parasitics. All of them
  drive no load: the top's 18 are ``rec_data[63:61]`` of each tile, which
  the top leaves open.
* 119 arcs of the tile's full adders that start at an output pin (``CON``
  to ``SN``) are left out, because a Verilog path cannot start at an output.
* The tile's timing view has no arc through ``rec_data[63:61]``.
* Filler and tap cells have no library cell and are linked as empty boxes.

Models
~~~~~~

The standard cells use the kit's models with their specify blocks, written
by ``tb/scan/cell_models.py`` with no added clock-to-output delay, and every
module runs at a 1 ps precision, because the kit's files declare 10 ps, which
would round the annotated delays. Negative timing-check limits are honoured,
as the kit's models are written for them. The memories use the timed copies
in ``tb/gate/timed/``, which add a specify block with the read delay and the
setup, hold and period checks to the project's models. The final netlists
contain no ``ICGx1_ASAP7_75t_L``, for which the project keeps its own
untimed model. Every clock gate in them is a larger kit cell, so the timed
runs take the kit's models of all clock gates. The zero-delay runs keep
their own files unchanged.

Clock alignment
~~~~~~~~~~~~~~~

The bench drives the ports and samples them at the edges of its own clock,
while inside the netlist the clock reaches the port registers only after the
tree's latency. The port budgets of the specification count from the mean
arrival at the port registers, so a chip would place its interface clock
edge there. ``tb/gate/rex_top_shifted.sv`` takes the place of ``rex_top``
around the netlist, whose module is renamed in the work copy, and delays
each clock by

   shift = T − A − 5 ps

where T is the clock's period and A the mean arrival at the port registers,
taken from the top's session of the same corner (late for SS, early for FF,
as the run takes the maxima or minima). The mean arrival then falls 5 ps
ahead of the bench's next edge. The bench's inputs change 5 ps after the
mean register has taken its edge, and the outputs launched at that edge are
sampled by the bench one period and 5 ps later. A shift can exceed the clock's high
time (496 ps at FF against 455 ps), so it is a transport delay.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Port registers
     - Mean arrival, early and late
     - Shift
   * - ``clk``
     - SS
     - 243
     - 620.6 and 642.1 ps
     - 909 − 642.1 − 5 = 261.9 ps
   * - ``clk``
     - FF
     - 243
     - 407.6 and 419.9 ps
     - 909 − 407.6 − 5 = 496.4 ps
   * - ``ring_clk``
     - SS
     - 51
     - 318.9 and 331.3 ps
     - 4,000 − 331.3 − 5 = 3,663.7 ps
   * - ``ring_clk``
     - FF
     - 51
     - 204.9 and 211.7 ps
     - 4,000 − 204.9 − 5 = 3,790.1 ps

The port registers are those in the fan-out of an input and the fan-in of an
output, with the clocks, ``scan_en`` and the resets left out. The sign-off
figures (0.664 ns at SS and 0.440 ns at FF for ``clk``, 0.338 ns for
``ring_clk`` at SS) count 241 and 49 port registers and carry the sign-off
derates, which the delay files do not. The shift therefore uses the session's
own figures, which match the delays that the simulator applies.

What fails a run
~~~~~~~~~~~~~~~~

A timed run fails on a missing delay file, a delay file that is not read in
full (unmatched cells, unresolved entries or a parse error), a timing-check
violation, an X read where the bench expects a value, a time-out, a crash,
or the bench's own verdict. The simulator reports the timing checks in a
table (``timing_checks.tsv`` in the run's folder) and leaves the registers'
values alone, so a violation counts through that table. Two kinds of
violation are left out:

* Those in the first 20 ns, while both resets are held. At SS, 10,807
  violations fall in the first 2.25 ns, on scan flip-flops and clock gates,
  where the first clock edges meet inputs still settling from the all-X
  start. At FF there are 10.
* Those at the first stage of a two-flop synchronizer (``stage1_q``), whose
  input is asynchronous to its clock by design: three at SS and two at FF,
  all in the ring nodes' request and status synchronizers.

The self-test runs the FF corner with both clocks unshifted. The port
registers then take their edge 408 ps after the bench's, so they take the
inputs that the bench changed at that same edge. The ring interface breaks at
once:

.. code-block:: text

    ERROR 87.4 ns: ring_in_ready high before the response left
    ERROR 91.4 ns: ring_in_ready high before the response left

and the bench stops after 20 errors at 0.16 us, with one setup violation at
``u_ring_master.ready_q``, short by 2 ps.

The slow corner
~~~~~~~~~~~~~~~

Every one of the 152 violations at SS lies within a nanosecond of an edge at
which ``u_bist.select_q`` changes in some tile: the start of each BIST, its
end, and the core reset that stops one. They are setup and hold checks on
the memories' pins (69 hold on the class SRAMs, 38 setup and 38 hold on the
queue, 7 setup on the image store and class SRAMs). The first BIST on all
tiles reads back::

    ERROR 3159.4 ns: ring command 0005 0000: data 01X0, expected 0100 under ffff

for every tile, with X in the fail flags of the image store and the queue.
Tile 2's run alone and the last run on all tiles also set the flags of class
SRAMs 1 to 3, in tile 2 and in tiles 0 and 3.

``select_q`` switches every memory's inputs between the functional logic
and the BIST controller (``rex_sram_*``). Both ``func`` and ``bist`` hold it
constant by case analysis, so static timing never times a path from it at
909 ps, and ``shift`` times it at 10 ns only. At the start of a BIST,
``select_q`` and ``active_q`` rise on the same edge, and the first write of
the march comes at the next one. The first word is then written while its
data still settle, and the read of the next element returns X. A timing
session of the tile with the delay script's settings (SS, no derate, no
uncertainty) and ``report_checks -from`` the register's clock pin gives:

.. list-table::
   :header-rows: 1

   * - Memory
     - Worst setup slack from ``select_q``
     - Pin
   * - queue
     - −334.5 ps
     - ``wdata_in[23]``
   * - class SRAM 1
     - −315.1 ps
     - ``addr_in[7]``
   * - class SRAM 3
     - −243.8 ps
     - ``addr_in[1]``
   * - class SRAM 2
     - −237.5 ps
     - ``addr_in[4]``
   * - class SRAM 0
     - −71.3 ps
     - ``wd_in[53]``
   * - image store
     - −27.9 ps
     - ``wd_in[51]``

The queue's path arrives at 1,496 ps against 1,161.5 ps required, through
16 inverters and buffers, hold buffers among them, after the register's
86 ps. The same run with a 1.3 ns core clock (``tools/gate_bench.sh --test
bist --corner slow --period 1.3``, shift 652.9 ps) has no violation after
20 ns and no X (56.4 s, 4.9 GB). It ends with five reads of tile 0's
``MEM_DATA0`` as ``ffff`` where the program expects ``0000``. The RTL gives
the same five at 1.3 ns in the same simulator, because the program's expected
words assume the 909 ps period.

The RTL now gives the select register a cycle of its own before the first
access and after the last, and the constraints give its paths two cycles
(``bist_select.rst``).

BIST march
~~~~~~~~~~

The march (March C-) runs the same on every tile, and the queue, with half
the words, sits out the upper half of each element without changing the
count. The counts are from ``rtl/rex_bist.sv`` and agree with the RTL bench
in the simulator (``+test=bist``), where all six tiles took the same count.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - W0, ascending
     - 256
   * - R0 W1, ascending
     - 512
   * - R1 W0, ascending
     - 512
   * - R0 W1, descending
     - 512
   * - R1 W0, descending
     - 512
   * - R0
     - 256
   * - drain to ``done``
     - 3
   * - start edge to ``done``, before the select fix
     - 2,563, which is 2.330 us at 1.1 GHz
   * - start edge to ``done``, with the arming cycle and the release
       cycle of the select fix
     - 2,565, which is 2.332 us at 1.1 GHz
   * - ``BIST_CTRL`` taken by the ring node to ``done``, with the fix
     - 2,574 (the 2,572 before, plus the two cycles), which is 2.340 us
       at 1.1 GHz

The nine extra cycles carry the command from the ring node into the core
through the node's request synchronizer.

Open points of the timed runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``gate-bench-bist-ss`` failed on the untimed select path above. After the
  fix its bench passes, and the target still fails on timing-check
  violations at the SRAM pins (``bist_select.rst``). It stays a listed
  miss.
* Only ``bist`` ran, with seed 1, at SS and FF. The typical corner and the
  other programs have not run with delays.
* The delay files carry no derate or uncertainty, and the memories keep
  their typical delays at both corners.
* The tile's ports see the constraints' driver and load in the tile's
  session, not the top's.
* 22 wire entries of the top's file and one of the tile's are neither
  applied nor reported as unresolved, and are not named.
* Violations at the synchronizers' first stages and in the first 20 ns are
  not judged.
* The timed runs are in neither ``make ci`` nor ``make signoff``.
