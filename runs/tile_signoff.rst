Tile sign-off runs
==================

These runs take the routed tile ``rex_tile`` from the tile back end runs to
sign-off. They rebuild the power grid so that every macro is fed densely,
stitch the 16 scan chains by location, list the clock crossings, and write
the views that the top reads. The builds are under ``/var/cache/rex/h_tile``:
the first layout in ``h_tile`` itself and the final one in ``h_tile/b2``.
Slack and clock figures are in ps, at the corner named, with 5% OCV.

Power grid
----------

The last full sign-off failed ``ir`` at 32.5% on VDD against the locked
0.4%, with 228 mV lost at ``gen_class[3].u_sram.u_macro``. Sign-off feeds
the tile at its M6 supply pins only, and the old grid kept M6 off every
macro and off a 10.8 um strip beside each class SRAM's pin edge. Class
SRAM 3 hung on one M5 strap, the others on two or three.

The grid is sized from the current that each macro draws in the virus
window of that run. 0.4% of 0.7 V leaves 2.8 mV.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power
     - Current
     - Area
     - Current density
   * - class SRAM (``fakeram_256x128``)
     - 7.09 mW
     - 10.1 mA
     - 1,404 um2
     - 7.2 uA/um2
   * - image store (``fakeram_256x64``)
     - 5.59 mW
     - 8.0 mA
     - 702 um2
     - 11.4 uA/um2
   * - queue (``fakeregfile_128x64``)
     - 8.56 mW
     - 12.2 mA
     - 281 um2
     - 43.5 uA/um2
   * - standard cells, whole L
     - about 11 mW
     - 15.7 mA
     - 36,956 um2 of core
     - 0.42 uA/um2

Every M6 strap now runs across the whole L, macros included, since the
macros block only M1 to M4. Each M6 strap is a supply pin, so each one is a
feed point both for sign-off and for the top, which joins them from M7. Each
kind of macro has its own grid of M5 straps of 0.216 um, joined to its M4
pins and to the M6 straps above, at a pitch of 2.7 um over the SRAMs and
1.35 um over the queue. The macro grids have no halo, so the cells' straps
run up to the macro edges. A halo of 1.08 um had left the VSS rail above the
image store without a via (PDN-0257).

The pitches were chosen with a static estimate in OpenROAD that follows the
sign-off method (M6 pins as sources, the kit's sheet and via resistances,
and the instance powers of a sign-off run). On the first layout it gave the
same 2.88 mV as sign-off's ``ir``. The first rows were run on the power grid
stage with only the macros powered.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop
     - At
   * - old grid (sign-off)
     - 228 mV, 32.5%
     - class SRAM 3
   * - macro M5 0.12 um at 2.7 um
     - 2.97 mV, 0.42%
     - queue
   * - macro M5 0.12 um at 1.35 um
     - 1.84 mV, 0.26%
     - queue
   * - macro M5 0.216 um at 2.7 um
     - 1.70 mV, 0.24%
     - queue
   * - macro M5 0.216 um at 2.7 um, queue at 1.35 um, cells' M5 at 5.4 um
       (first layout, sign-off)
     - 2.88 mV, 0.41% (VDD); 2.75 mV, 0.39% (VSS)
     - ``clkbuf_sram_2``
   * - as above, cells' M5 at 2.7 um (final layout, estimate)
     - 1.40 mV, 0.20% (VDD); 1.37 mV, 0.20% (VSS)
     - clock leaf buffers

On the first layout the macros lost at most 1.2 mV. The worst drops were at
the large clock buffers, whose current runs along the 18 nm rails to the
nearest M5 pair. The SRAM clock buffer of class SRAM 2 stands 3 um beyond
the macro, where the nearest pair lies in the macro's halo, which has no
rails, so its rail was fed from one side over 3.5 um. A BUFx24 leaf buffer
between two pairs 5.4 um apart lost 2.3 mV in the same way. The cells' M5
pitch is therefore 2.7 um in the final layout. An M5 strap of 0.24 um is
refused by pdngen (PDN-0114), because the deck bars even multiples of the
minimum width (M5.W.3). At 0.216 um the V4 and V5 cuts come from the
technology's wide-power via rules, with 34 nm between cuts, and the deck
found no marker beyond the stock rules on the first layout.

The bus screens are gone. In the old routed tile the 10.8 um strips beside
the class SRAM pin edges used 15 to 24% of their M6 tracks, against 26 to 38%
over the engines, where the straps already stood. The final grid leaves the
router 12% fewer M5 tracks and 6.5% fewer M6 tracks than the old one.
Global routing still ends with no overflow, and detailed routing with no
violation but the 304 notch markers:

::

    [INFO GRT-9011] Tightest area (26.2, 133.4) (28.5, 135.7) um: 118% of what detailed routing can fill; 3.0% of the die is above 100%.
    route: 0 router violations and 304 where ports meet the notch, 0 antenna violations, 0 wiring faults

In the final layout the hold repair at global routing, and its
legalization, took one setup endpoint from +14 to -22, which stopped the
routing stage at its 2% gate. The routing stage now repairs setup once more
after the hold repair and routes globally again (+6.4 at the gate, +15.6
after detailed routing).

Scan chains
-----------

The place stage stitches the chains after the timing-driven global
placement, before repair and legalization. The clk flip-flops, gated ones
included, are cut into 15 regions of equal count by halving the longer side
of each group in turn. The regions are numbered around the inner corner from
the north-east arm, and chain 15 takes the 215 flip-flops on ``ring_clk``.
Each chain is ordered as a nearest-neighbour walk built backwards from its
``scan_out`` pin, then shortened by segment reversals, so that its last
flip-flop, which drives the scan output in every mode, lies nearest that
pin. No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Clock
   * - 0 to 14
     - 856 or 857 each, 12,843 in all
     - ``clk``
   * - 15
     - 215
     - ``ring_clk``

The chains take 17.7 mm of wire by the Manhattan estimate at placement. The
place stage writes ``scan_chains.txt`` (one line a chain) and
``scan_order.txt`` (every flip-flop in order). The scan shift simulation
traced and shifted all 16 chains on the finished netlist of both layouts
(``SCAN PASS: 16 chains``).

The back end now leaves ``scan_en`` free in its ``shift`` scenes. Held at 1,
it stops the clock at every clock gate's SE, and the timer then left the
gated flip-flops' scan paths untimed, so hold repair could not see them.
In the final layout the clock tree stage added 1,465 hold buffers and the
routing stage 1,233, most of them on scan paths.

Crossings
---------

The 281 crossings of each mode are listed under ``[[crossing]]``, and the
crossings check passed on the first layout:

.. list-table::
   :header-rows: 1

   * - Scheme
     - From
     - Crossings a mode
   * - synchroniser
     - BIST status and loaded-image flags into ``u_status_sync``
     - 9
   * - synchroniser
     - ``u_ring.request_q``, ``u_ring.core_ack_q``
     - 2
   * - qualified
     - ring command fields into ``core_*_q``, behind the synchronized request
     - 141
   * - qualified
     - ``u_ring.core_word_q`` into ``mem_data_q``, behind the synchronized
       acknowledge
     - 128
   * - reset
     - ``u_feed.core_ready_q`` into ``u_status_sync`` (``func``, and an entry
       of its own for ``bist``)
     - 1

The six record bits that the format holds at zero (63:61 and 59:57) are
listed as constant outputs. The 16 scan inputs are read and the 16 scan
outputs driven, so neither needs an entry.

Views
-----

On the routed tile, ``write_abstract_lef`` merges shapes that reach into the
notch. Dropping only the obstructions that lay wholly in the notch left 127
rectangles on M2 to M6 across it in the routed abstract of the tile back end
build. The abstract script now clips every obstruction to the L (244
rectangles in the final layout), and no obstruction of the new abstract
overlaps the notch. ``make tile-handoff`` puts the abstract, the Liberty
views and SPEF of the slow, typical and fast corners (one session a corner),
the GDS, the routed DEF and netlist, the SDC of each mode and the two chain
lists into ``$(BUILD)/rex_tile/views``. ``make tile-all`` runs the whole tile
flow up to that point.

Results
-------

The worst slack of each scene on extracted parasitics in the final layout
(finish stage, ``h_tile/b2``) is:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - ``func``
     - 15.6
     - 21.8
     - 157.5
     - 12.1
     - 206.9
     - 7.2
   * - ``bist``
     - 15.6
     - 21.8
     - 173.2
     - 12.1
     - 234.8
     - 7.2
   * - ``shift``
     - 566.1
     - 21.8
     - 681.8
     - 12.1
     - 745.3
     - 7.2

Total negative slack is 0 in every scene. The clk tree reaches its registers
between 301.7 and 325.6 at SS, with a worst clock pin slew of 48.7.

Partial sign-off runs (``--only``) on the first layout passed structure,
crossings, grid, placement, macros, routing, drc, lvs, slack, clocks,
electrical, sdc, constrained and exceptions. Their setup slack was 22.4
(SS) and their hold slack 7.1 (FF). Only ``ir`` failed, at 0.41%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile back end
     - First layout
     - Final layout
   * - IR drop, VDD
     - 32.5%
     - 0.41%
     - 0.20% (estimate)
   * - Cells, with fill, taps and macros aside
     - 70,048
     - 72,200
     - 72,652
   * - Utilization of the L, placed and routed
     - 62.7%
     - 62.7% and 64.4%
     - 62.7% and 64.8%
   * - Setup at SS after routing
     - 30.8
     - 10.0
     - 15.6
   * - Router violations besides the 304 notch markers
     - 0
     - 0
     - 0
   * - Crossings without an entry
     - 281
     - 0
     - 0
   * - Constant outputs and unread inputs without an entry
     - 22 and 16
     - 0 and 0
     - 0 and 0
   * - Abstract obstructions over the notch
     - 127
     - 0
     - 0

Run times
---------

Each stage of the final layout ran once beside other jobs and sign-off
runs on the same cores: synthesis 17 s, floorplan 1 s, power grid
1 s, placement with stitching 97 s, clock tree 281 s, routing 211 s, finish
88 s, abstract 3 s, and each timing view 8 to 11 s. On a quieter machine the
first layout took 45, 138, 148 and 94 s for the same four long stages.

Whole sign-off
--------------

The sign-off run rebuilt the tile with ``make tile-all`` in an empty build
folder from commit ``229d507``. Its DEF was the same, byte for byte, as the
final layout's above. ``signoff run`` then passed every check with
``SIGNOFF PASS`` in 44 minutes on eight cores. ``runs/signoff/rex_tile.txt``
has the excerpt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS (``func``)
     - +25.8 ps
   * - Hold at FF
     - +7.1 ps
   * - Static IR drop
     - 0.222% VDD, 0.216% VSS (limit 0.4%)
   * - Power under the virus
     - 52.95 mW at TT
   * - Mutants
     - 27 of 30, 19 of 20
   * - Coverage
     - 98.8% of lines, 97.8% of branches
   * - Router and deck violations
     - 0 and 0

Open points
-----------

- The SRAM clock buffers stand 3 um beyond their macros. Moving each onto an
  M5 pair would take the worst drop away from them.
