Integration notes
=================

Bayburt-REX is delivered as one hardened block, ``rex_top``, with six copies
of the hardened tile ``rex_tile`` inside it. The chip carries four blocks. This
page tells you what the chip must provide around one block. The behaviour at
the ports is given in the interface page.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 1.1 GHz in functional use and BIST, 100 MHz in scan shift. Enters on
       the west edge at the spine.
   * - ``ring_clk``
     - 250 MHz in functional use, 100 MHz in scan shift. Asynchronous to
       ``clk``. Enters on the north edge.
   * - ``rst_n``
     - Active low, asynchronous. At least 20 ``clk`` cycles with both clocks
       running.
   * - ``ring_rst_n``
     - Active low, asynchronous. At least 4 ``ring_clk`` cycles with both
       clocks running.

Both resets are synchronized inside the block, so you can drive them from any
clock domain. Release ``rst_n`` and ``ring_rst_n`` in any order. The block is
ready for input when ``s_axis_tready`` and ``ring_in_ready`` rise.

Port timing
-----------

The block's port budgets are the specification's and are counted from the
mean arrival of the block's clock at its port registers. Every port goes
straight to or from a register, and every port is driven and loaded as a
``BUFx2_ASAP7_75t_L`` with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``s_axis_*``
     - ``clk``
     - 410 ps, both directions
   * - ``m_axis_*``
     - ``clk``
     - 455 ps, both directions
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1.6 ns
   * - ``scan_in*``, ``scan_out*``
     - shift clocks
     - 4.0 ns

``s_axis_credit[5:0]`` and ``ring_in_ready`` are outputs on ``clk`` and
``ring_clk`` with the budgets of their interfaces.

Using the input stream
----------------------

Keep one credit count for each tile and send a beat only when its tile's
count is above zero. The interface page, Input stream, gives the rule. A
source that ignores the credits still works, but one tile's image load then
stalls the beats for every tile.

Configuration
-------------

All configuration goes through the ring. A typical start-up is:

1. Release both resets and wait for ``ring_in_ready``.
2. Run BIST on all tiles (node 6, ``BIST_CTRL`` = 1) and poll
   ``BIST_RESULT`` until done. This also clears every SRAM.
3. Write the class table and the images with ``MEM_SEL``, ``MEM_ADDR``,
   ``MEM_DATA0`` to ``MEM_DATA7`` and ``MEM_CMD``. ``MEM_ADDR`` rises after
   every ``MEM_CMD``, so a run of words needs one address write.
4. Send documents.

A memory access waits until the tile's open document has ended. A command to
all tiles waits for every tile, so program a busy block one tile at a time.

Physical views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - GDS, LEF abstract, netlist, SPEF for each corner, SDC for each mode
     - the layout flow of each level (``make tile-handoff``,
       ``make top-handoff``), collected in ``views/`` of the level
   * - Liberty for the slow, typical and fast corners
     - one timing session a corner, from the constraints without driving
       cells
   * - SDC by mode (``func``, ``bist``, ``shift``) for sign-off
     - ``constraints/``

The tile is an L. Its abstract keeps the notch (the south-east quadrant of its
bounding box) free of obstructions, because the top places the hub of each
column in the two notches that face the spine. The tile's supply pins are its
M6 straps, which cross the whole L, SRAMs included, and the top joins them
from M7. The block's supply pins are its M9 straps, fed from bumps on a 50 um
pitch that alternate VDD and VSS. Signals use M1 to M7 and M8 and M9 carry
power only.

The memories (``fakeram_256x128``, ``fakeram_256x64`` and
``fakeregfile_128x64``) have no layout here. In the tile's GDS each memory
cell holds only its LEF pins on M4, the supply pins drawn 0.1 um short of
each end, so that the wires and via pads landing on them are checked and
traced; replace these cells with the memories' own layouts, under the same
names, when the chip is assembled.

RTL freeze
----------

The RTL is frozen at commit ``974d9c1``. The back-end runs of both levels
called for no RTL change after it. From the freeze on, an RTL change needs a
reason from a report, a review row or a failing test, and ``make ci`` measures
line and branch coverage at both levels.

The outline at freeze, as measured on the layouts built from it:

.. list-table::
   :header-rows: 1

   * - Outline
     - Size
     - Measured
   * - Tile bounding box
     - 194.4 x 194.4 um
     - floorplan check of the placed tile
   * - Tile L (bounding box less the 97.2 x 97.2 um notch)
     - 28,343 um\ :sup:`2`
     - utilization 62.7% at placement (quadrants 64.2, 61.3 and 62.6%),
       64.8% after routing
   * - Top die
     - 610.8 x 408.2 um
     - channels 9.9 um, spine 11.6 um

Scan
----

Scan shift runs at 100 MHz with ``scan_en`` high. Chains 0 to 14 are on
``clk`` and chain 15 on ``ring_clk``. Chain ``k`` runs from ``scan_in[k]``
through tiles 0 to 5 and then the top's own segment to ``scan_out[k]``. Hold
``scan_en`` low in functional use and in BIST.

The chains are stitched by location in the layout. The scan flip-flops have
only an inverted output, so every flip-flop inverts the shifted bit and a
chain of odd length delivers the complement of what went in. The layout flow
writes each chain's order to ``scan_order.txt`` in the level's ``views/``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in one tile
     - Flip-flops from ``scan_in`` to ``scan_out``
   * - 0 to 14
     - ``clk``
     - 856 or 857
     - 5,934 to 5,941
   * - 15
     - ``ring_clk``
     - 215
     - 1,384
