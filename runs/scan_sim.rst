Scan shift and reset simulations
================================

The final netlists of the tile and the top are simulated in four states with
the kit's cell models and no delays. Two things are checked. Every scan chain
must shift a pattern from ``scan_in[k]`` to ``scan_out[k]`` in exactly its
length, and every control output must be known after a reset from an all-X
start. The figures below come from the tile in build ``h_tile`` and the top
in build ``h_top`` under ``/var/cache/rex``, both at their finish stage.

Running the checks
------------------

You run the checks from the repository root with ``tools/scan.mk``. Give
``BUILD``, or ``TILE`` and ``TOP`` for levels built in different folders.
``SCAN_CPUS`` pins the runs (default ``12-14``) and ``SCAN_WORK`` holds the
logs (default ``$(BUILD)/scan``). For example::

    make -f tools/scan.mk TILE=/var/cache/rex/h_tile/rex_tile \
        TOP=/var/cache/rex/h_top/rex_top scan-sim scan-sim-selftest

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``scan-shift-tile``
     - shift through the 16 chains of the tile's final netlist
   * - ``scan-shift-top``
     - the same on the top's final netlist with six copies of the tile's
   * - ``reset-x``
     - reset from all X on the RTL of both levels and on both final netlists
   * - ``*-selftest``
     - the same checks on broken inputs, which must fail
   * - ``scan-sim``, ``scan-sim-selftest``
     - all of the above

A missing netlist, a time-out, a crash or a bench without its own verdict
fails the check.

Scan shift
----------

Both shift clocks run at 100 MHz with ``ring_clk`` a quarter period behind
``clk``, and ``scan_en`` is held high. Each chain gets a walking one and a
walking zero of 16 bits each, then a pseudo-random run, 64 bits longer than
the chain in all. Its ``scan_out`` is compared from the cycle that equals the
chain's length, so a chain one flip-flop short or long fails, and an X
counts as a wrong bit. Every SDFH inverts, so the expected value is inverted
when the flip-flops and the inverters on the chain add up to an odd number.

The length comes from the stitcher's chain list where there is one
(``scan_order.txt`` in the tile's place folder and in the top's scan folder,
every flip-flop in order). A summary list with only the length, the two ends
and the clock (``scan_chains.txt``) is also read. The chain is also walked in the netlist from ``scan_out[k]`` back to
``scan_in[k]`` through SI pins, buffers and inverters, into each tile
instance. The walk must reach the port, agree with the list, pass through
the top's own segment and then tiles 0 to 5, and find every flip-flop
clocked from ``clk`` (chains 0 to 14) or ``ring_clk`` (chain 15).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flip-flops a chain
     - Walk
     - Simulation
     - Result
   * - tile
     - 856 or 857 on ``clk``, 215 on ``ring_clk``
     - 5.9 s
     - 4.4 s, 18 us shifted
     - pass
   * - top with six tiles
     - 5,934 to 5,941 on ``clk``, 1,384 on ``ring_clk``
     - 26.6 s
     - 23.9 s, 119 us shifted
     - pass

Chains 4 and 9 of the tile hold an inverter pair each, so the walk counts
two inversions more than flip-flops there, and twelve more through the six
tiles at the top. The top's own segments hold 798 or 799 flip-flops and 94
on ``ring_clk``. Run times include compiling the netlists. The top netlist has 2.28 million
instances, of which 2.23 million are fill, tap and decap cells, so one
simulation of all 16 chains is fast enough.

Reset from all X
----------------

Both resets are held low from time zero with both clocks running, for the
minimum that the interface page gives under Clocks and resets (20 cycles of
``clk`` at 909 ps and 4 of ``ring_clk`` at 4 ns). Then the inputs stay idle
for 32 ``ring_clk`` cycles, with every valid low and every ready high. No
random start state is used. Outputs are sampled at each falling edge of
their clock from the fourth rising edge on.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Check
     - Reason
   * - ``s_axis_tready``, ``s_axis_credit``, ``m_axis_tvalid``
     - known, and low while ``rst_n`` is low
     - the interface makes them low from the fourth ``clk`` edge of a reset
   * - ``ring_in_ready``, ``ring_out_valid``
     - known, and low while ``ring_rst_n`` is low
     - the same on ``ring_clk``
   * - ``m_axis_tdata``, ``m_axis_tid``, ``m_axis_tlast``
     - known while ``m_axis_tvalid`` is high
     - payload of the output register, which has no reset
   * - ``ring_out_data``
     - known while ``ring_out_valid`` is high
     - payload
   * - ``s_axis_tready``, ``ring_in_ready``
     - must rise after the release
     - a netlist held in reset would pass the other checks
   * - tile ``feed_ready``, ``rec_valid``, ``ring_out_valid``
     - known, low in reset, and ``feed_ready`` must rise
     - the tile's control outputs
   * - tile ``rec_data``, ``rec_last``, ``ring_out_data``
     - known while their valid is high
     - payload

``m_axis_tlast`` is judged with the data because AXI4-Stream gives TLAST a
meaning only with TVALID. In the top netlist it is still X at the fourth
edge and known from the fifth, and in the RTL it is known from the second.
``scan_out`` is not checked, because in functional use it shows a flip-flop
without reset.

.. list-table::
   :header-rows: 1

   * - Design
     - First known (edge)
     - Ready after release
     - Run time
     - Result
   * - top RTL
     - 4 for the ``clk`` outputs, 4 and 2 on ``ring_clk``
     - 4 ``clk``, 12 ``ring_clk``
     - 1.8 s
     - pass
   * - tile RTL
     - 3, and 1 for ``ring_out_valid``
     - 3 ``clk``
     - 1.7 s
     - pass
   * - tile netlist
     - 3
     - 3 ``clk``
     - 1.6 s
     - pass
   * - top netlist
     - 4
     - 4 ``clk``, 12 ``ring_clk``
     - 11.0 s
     - pass

Self-tests
----------

Each check was seen to fail on a broken input. The shift self-tests tie the
SI of the middle flip-flop of chain 3 low in a copy of the level's own
netlist, and pass only if the walk blames chain 3 and the simulation fails
chain 3 alone. The netlist reset self-tests cut ``ring_rst_n`` and drive a
core valid high through its output buffer in one copy, and pass only if both
the X and the low-in-reset checks fire.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What failed
   * - tile, SI of ``gen_engine[7].u_engine.gen_register[5].value_q[1]`` cut
     - The walk stops at the constant after 429 of 857 flip-flops. The
       simulation gets 483 of 921 bits wrong on chain 3 and passes the rest.
   * - top, SI of a hub FIFO flip-flop cut
     - The walk stops after 5,541 of 5,940 flip-flops. The simulation gets
       2,986 of 6,004 bits wrong on chain 3 and passes the rest.
   * - unstitched tile (build ``tile_be``)
     - Every ``scan_out`` walks back to the tie cell, and all 16 chains
       shift wrongly.
   * - top RTL, resets held for one cycle
     - ``m_axis_tvalid`` X on 139 of 141 samples
   * - tile netlist, ``ring_rst_n`` cut, ``rec_valid`` high
     - ``ring_out_valid`` never known, ``rec_valid`` high in reset,
       ``rec_data`` X while ``rec_valid`` is high
   * - top netlist, ``ring_rst_n`` cut, ``m_axis_tvalid`` high
     - ``ring_out_valid`` never known, ``ring_in_ready`` X on 24 samples,
       ``m_axis_tvalid`` high in reset

Cell models
-----------

The kit's Verilog holds only the RVT cells, while the netlists also use the
LVT and SLVT ones. ``tb/scan/cell_models.py`` writes a copy of the kit's
models for each threshold voltage into the work folder at every run, and
leaves out the cells that ``tb/models`` defines. Nothing of the kit is kept
in the repository.

The copy also gives every flip-flop a clock-to-output delay of 10 ps. The
kit's models have zero delays, so a flip-flop whose clock passes through
more buffers or a clock gate than the one before it in the chain could
sample the new value in the same time step. Icarus shows this race on a
two-flip-flop chain with four buffers in the second clock (the second stage
followed the first in the same cycle), and the delay removes it. The
simulator used here passes both final netlists with and without the delay,
so the delay only keeps the benches portable to other simulators.

Open points
-----------

* The runs have no delays. Shift and reset timing is left to static timing.
* Only a reset of both domains together from all X is simulated. A core or
  ring reset alone and a reset during traffic are not.
* With idle inputs no valid rises, so the payload checks were exercised only
  by the self-tests.
