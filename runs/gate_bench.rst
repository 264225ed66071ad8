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

* The runs have no delays, and timing is left to static timing.
* Each run used seed 1 only.
* ``make ci`` runs ``gate-bench`` and ``gate-bench-selftest`` after the scan
  shift, and ``make signoff`` runs ``gate-bench``.
* Only the class SRAM has a faulty copy. A fault in the image store or the
  queue has not been shown to fail on the netlists.
* The netlists were not run in Verilator.
