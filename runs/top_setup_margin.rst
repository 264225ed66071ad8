Top setup margin at m_axis_tready
=================================

Over the rebuilds of release 1.0, the top's setup slack at sign-off fell
from +56.3 ps (``61cd17c``) to +29.6 ps (``2457361``), and the top's RTL
did not change. The worst path at SS runs from the input port
``m_axis_tready`` to ``u_output.spare_valid_q``. This record reads the path
in the finished top of a fresh build of release 1.0 from commit ``330429e``
(``build/rex_top/finish/rex_top.odb``, in ``/var/cache/rex/build``). The
database was read as the finish stage reads it, with the make include's
settings, the three modes' constraints and parasitics extracted again for
timing. Nothing in the build was written. Figures are in ps.

Between ``61cd17c`` and ``2457361`` no file changed that the top's layout
reads, except for the tile's views. The top's constraints, its flow scripts
and ``tools/flow_top.mk`` are the same in both. The BIST fix changed the
tile's RTL and its constraints, so each top stage from synthesis on ran
again on new tile views.

Cause
-----

The path is short in the layout, and its pin and port buffer are where they
belong. The pin is on the east edge at (610.70, 203.96) on M4. The input
buffer ``input9525`` (BUFx3) is at (609.34, 204.12), and the first gate
``_24780_`` (OR2x6) is at (609.01, 203.85). One net of 26.1 um then runs
west to ``u_output``. The capturing register is at (592.38, 203.04), 18 um
from the pin. The port's own net is 1.7 um long and costs 2.2 ps.

Most of the time on the path goes to hold buffers, and to a clock
difference that the sign-off timing cannot credit back:

* The port's budget is an input delay of 455 ps (the record budget), taken
  from the clock pin of the register nearest the mean clock arrival. Here
  that register is
  ``gen_hub[2].u_hub.gen_row[0].u_fifo.gen_entry[9].data_q[132]`` at
  (510.73, 228.15). It shares the clock tree with the capturing register
  down to ``clkbuf_leaf_76_clk``. The launch is therefore taken at the
  late latency of that register and the capture at the early latency of
  ``u_output.spare_valid_q``, with no reconvergence credit
  (``clock reconvergence pessimism 0.0``). At SS the 5% derates on the
  common part of the tree alone are worth 71.6 ps against setup. At FF the
  same derates are worth 48.2 ps against hold.
* To meet hold against that pessimism, and against the further 20 ps that
  the routing stage gives every input during repair (``input_hold_margin``,
  from the flat-timing hold fix of ``f6a6009``), the repair put six hold
  buffers on the port's paths. The clock tree stage added three
  (``hold10976``, ``hold10977``, ``hold10978``) between the input buffer
  and the OR2, on the part that every endpoint shares. The routing stage
  added ``hold15862`` on the branch to ``_24930_/A3``, which carries the
  setup path, and ``hold15860`` and ``hold15861`` on the branch to
  ``_36427_/B``. The setup path passes four of them, for 149.8 ps at SS.

The path in ``func_slow``::

    Fanout    Cap   Slew  Delay   Time   Description
                          655.2  655.2   clock network delay (propagated)
                          455.0 1110.2 v input external delay
         1    0.8    9.8    2.2 1112.4 v m_axis_tready (in)
         1    0.6    7.8   16.1 1128.5 v input9525/Y (BUFx3_ASAP7_75t_SL)
         1    0.6   10.9   27.3 1155.9 v hold10976/Y (BUFx2_ASAP7_75t_R)
         1    0.6   15.0   39.1 1195.0 v hold10977/Y (BUFx4_ASAP7_75t_R)
         1    1.1   16.2   41.6 1236.7 v hold10978/Y (BUFx4_ASAP7_75t_R)
         3    4.4   18.5   27.9 1264.7 v _24780_/Y (OR2x6_ASAP7_75t_SL)
         1    0.5   14.8   41.8 1307.7 v hold15862/Y (BUFx4_ASAP7_75t_R)
         2    1.6   25.2   42.6 1350.4 v _24930_/Y (AO32x1_ASAP7_75t_L)
         1    0.6   32.6   23.1 1373.6 ^ _36427_/Y (AOI211x1_ASAP7_75t_R)
                               1373.6   data arrival time
                          909.0  909.0   clock clk (rise edge)
                          562.2 1471.2   clock network delay (propagated)
                          -27.0 1444.2   clock uncertainty
                            0.0 1444.2   clock reconvergence pessimism
                          -40.9 1403.3   library setup time
                                 29.7   slack (MET)

Sign-off gave +29.57 ps on the same path. Its budget adds up as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - SS setup
     - Of which
   * - Period
     - 909.0
     -
   * - Uncertainty and setup time
     - -67.9
     - 27.0 and 40.9
   * - Input delay (record budget)
     - -455.0
     -
   * - Launch late less capture early latency
     - -93.0
     - 655.2 against 562.2, 71.6 of it derate on the common tree
   * - Hold buffers
     - -149.8
     - three from the clock tree stage (108.0), one from routing (41.8)
   * - Port net, input buffer, logic and wires
     - -113.6
     - port net 2.2, input buffer 16.1, OR2, AO32 and AOI211 93.6
   * - Slack
     - +29.7
     -

At FF the hold slack on the same path is +35.1 under the sign-off
constraints and +15.1 under the repair's 20 ps margin. Without its five
hold buffers (68.2 ps at FF) the path would miss the sign-off hold by
about 33 ps, so some hold buffering is needed there in any case.

A trial in the same session removed ``hold15862`` and timed the port's
endpoints on placement estimates. The extracted parasitics give the same
slacks within 0.5 ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - SS setup, as built
     - SS setup, without ``hold15862``
     - FF hold (sign-off), without
     - FF hold (repair margin), without
   * - ``u_output.spare_valid_q``
     - +30.1
     - +45.7
     - +24.9
     - +8.0
   * - ``u_output.main_valid_q``
     - +43.2
     - +84.6
     - +21.2
     - +4.4
   * - ``u_output.u_main_gate.u_icg/ENA``
     - +35.4
     - +35.5
     - +60.8
     - +44.0

``hold15862`` keeps the repair's hold target on ``main_valid_q`` (+4.4
without it, against 5 ps). Sign-off does not need it, since +21.2 would be
left. It costs the worst setup path 15.6 ps. ``spare_valid_q`` would then
be held to +45.7 by its other branch, through ``hold15860`` and
``hold15861``.

Against the earlier build
-------------------------

The records of ``61cd17c`` keep only each corner's worst path, and the
earlier database is no longer in the build folder. On that build,
``m_axis_tready`` was the worst setup start at every corner, to
``u_output.main_valid_q``:

.. list-table::
   :header-rows: 1

   * - Endpoint, corner
     - ``61cd17c``
     - ``330429e`` (this build)
   * - ``main_valid_q``, SS
     - +56.3
     - +43.5
   * - ``main_valid_q``, TT
     - +166.8
     - +161.7
   * - ``main_valid_q``, FF
     - +228.4
     - +225.8
   * - ``spare_valid_q``, SS
     - not the worst
     - +29.7
   * - ``spare_valid_q``, TT and FF
     - not the worst
     - +153.8 and +218.2
   * - Port registers, largest distance from the mean arrival of ``clk`` (sign-off)
     - 36.0
     - 26.5

The loss is 12.8 ps at SS, 5.1 at TT and 2.6 at FF on ``main_valid_q``.
A budget change would cost the same at every corner, and a clock shift
about 1.5 times as much at SS as at FF, as the tree's latency does (612 and
409 ps mean). The port registers also sit closer to the mean than before.
Delay added on the data path costs about twice as much at SS as at FF, and
fits the figures best. On this build
the routing stage's buffer ``hold15862`` alone accounts for 15.6 ps of the
worst path at SS. The split of the earlier path into hold buffers and clock
is not known, so the claim that the earlier build had fewer hold buffers on
these paths rests on this pattern and was not checked directly.

The cause is thus in none of floorplan, pin placement or port buffering.
The slack on this port depends on how many hold buffers the repair puts on
its paths, and that count moves from one rebuild to the next. Each buffer
costs about 40 ps at SS, and the port's budget leaves no reconvergence
credit to absorb it.

Next full build
---------------

The floorplan, the pin order on the east edge and the port buffer need no
change. For the hold repair of the back end, the next full build should:

* bring the routing stage's input margin (``hold_margin_on_inputs``, now
  20 ps, with a repair target of 5 ps more) down to what the flat timing
  shift calls for (14.4 ps), so that together with the target it does not
  exceed 20 ps. On this build that would have left out ``hold15862``,
  which sign-off does not need, and given back about 15 ps of setup;
* check the placed and routed repair logs for hold buffers on the
  ``m_axis_tready`` paths, and the routed setup slack of
  ``main_valid_q`` and ``spare_valid_q``, against this record before the
  sign-off run.

The budget of 455 ps itself and the way sign-off takes the reference of the
input delay stay as they are. Both belong to the interface and to the
sign-off, not to the layout.

Not checked
-----------

* The earlier build's path (``61cd17c``) was not read. A rebuild of that
  commit's tile and top in a scratch folder was started and stopped in the
  tile's routing stage for lack of time, so the before column above comes
  from the records only.
* The lower input margin was not tried in a build. Its effect is estimated
  from removing ``hold15862`` in one session. The repair could place its
  buffers differently under the new margin, and the flat-timing hold check
  must then be run again (it had failed by 2.9 ps before the margin).
* Only ``func`` was read. ``bist`` gave the same worst slack at sign-off.
