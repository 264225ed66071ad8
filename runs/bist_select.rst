BIST select timing
==================

The BIST controller of each tile owns a select register that switches the
inputs of all six SRAMs between the functional logic and the controller. The
first timed run of ``bist`` on the final netlists (``Timed runs`` in
``gate_bench.rst``, commit ``bf795cc``, build of ``61cd17c``) failed at the
slow corner, and every timing-check violation lay within a nanosecond of a
change of this register.

Cause
-----

Both ``func`` and ``bist`` held the select constant by case analysis, so no
path from it was timed at 909 ps, and ``shift`` timed it at 10 ns only. The
select and the controller's first access rose on the same edge, so the first
write of the march came one cycle after the select. A timing session of the
old tile at SS, without derates, gave these setup slacks from the select:

.. list-table::
   :header-rows: 1

   * - Memory
     - Slack from ``select_q``, one cycle
   * - queue (``wdata_in[23]``)
     - −334.5 ps
   * - class SRAM 1 (``addr_in[7]``)
     - −315.1 ps
   * - image store (``wd_in[51]``)
     - −27.9 ps

On the final netlists the first BIST read back X in the fail flags of every
tile (``data 01X0, expected 0100``), with 152 timing-check violations on the
SRAM pins.

Fix
---

The RTL keeps the select away from every SRAM access (commit ``c6520c9``):

* On a start, the select rises and the controller waits one arming cycle
  before its first access.
* After the march, the select falls three cycles after the last access, and
  BIST running, which holds the functional side off, stays set one cycle
  longer and falls as the done bit rises. Running is a register of its own
  (commit ``2457361``), because it crosses to the ring clock's status
  synchronizer. A first version took it as the OR of the select and a
  register behind it, and the tile sign-off's ``crossings`` check failed on
  that OR in front of the synchronizer (``u_bist.release_q`` and
  ``u_bist.select_q`` to ``u_ring.u_status_sync.stage1_q[3]``).

No SRAM is then enabled at the first edge after the select changes, so the
select's paths to the SRAMs get two cycles. ``bist`` mode leaves the select
free and gives those paths a multicycle allowance of two for setup, with the
hold check kept at the launch edge. The bound check ``rex_select_checks``
asserts the condition on every select change of every bench run, in every
SRAM wrapper, and counts the changes (250 in ``+test=bist``, 94 in each of
the other nine runs, none with an SRAM enabled). Its self-test
``bench-select-selftest`` forces tile 0's controller to access in the arming
cycle and sees the check fail::

    %Error: rex_select_checks.sv:24: ... u_tile0.u_record.u_queue.u_select_checks: BIST select:
    ... enabled at the first edge after the select changed to 1

BIST now takes 2,565 cycles from the start to the done bit (2.332 us at
1.1 GHz), two more than before, and the unit bench expects that count.

Results
-------

Both levels were rebuilt in the working build from the changed RTL on,
stage by stage, first at commit ``6ca7ba9`` and then at ``2457361``, whose
BIST running register mended the crossing above. The router's session of the
finished tile of ``6ca7ba9`` gives the select's paths to the queue in
``bist`` at SS 521 ps of setup slack within the two cycles and 180 ps of
hold slack, with propagated clocks. The sign-off runs of ``2457361`` end
``SIGNOFF PASS`` for the tile and ``SIGNOFF OPEN`` for the top, with only
its two ``tool:`` rows open, and every own check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``61cd17c``
     - ``6ca7ba9``
     - ``2457361``
   * - Tile, routed, setup at SS and hold at FF (flow)
     - +15.6 and +7.2 ps
     - +27.4 and +6.7 ps
     - +16.4 and +7.0 ps
   * - Top, routed, setup at SS and hold at FF (flow)
     - +50.1 and +9.6 ps
     - +39.6 and +6.3 ps
     - +29.4 and +9.2 ps
   * - Tile sign-off, setup and hold
     - +25.8 and +7.1 ps
     - +38.5 and +6.8 ps, ``crossings`` failed
     - +27.7 and +6.4 ps
   * - Top sign-off, setup and hold
     - +56.3 and +6.7 ps
     - not run
     - +29.6 and +6.9 ps
   * - Flat timing, every mode, setup at SS and hold at FF
     - +15.6 and +7.2 ps
     - +27.4 and +3.6 ps
     - +16.4 and +8.8 ps
   * - ``bist`` and the other nine runs without delays, final netlists
     - pass
     - pass
     - pass, with seeds 1, 2 and 3
   * - ``bist`` at FF with delays
     - pass
     - pass
     - pass
   * - ``bist`` at SS with delays
     - fail, X in every tile's ``BIST_RESULT``, 152 violations
     - bench passes, 505 violations
     - bench passes, 508 violations

The top's setup slack fell from +56.3 to +29.6 ps over the two rebuilds. The
top's RTL did not change, and its worst path was not studied in this round.

The timed SS run still counts timing-check violations on the SRAM models'
pins after 20 ns, and ``gate-bench-bist-ss`` fails on them: 505 on the
build of the first version of the fix and 508 on the final build
(``2457361``). The models check the data pins at every edge, enabled or
not, while the two-cycle allowance lets the multiplexers' outputs change up
to the second edge after a select change.

Each violation was matched to its pin and to the select changes of its tile
in a rerun of the same simulation, with a notifier for each check of the
SRAM models and a log of every select change. Each rerun's timing-check
table was byte for byte the bench run's. On both builds every violation
falls on the first SRAM edge after a select change in the same tile, 791 to
831 ps after the select register switched, on the write-data pins, and at
every one of these edges the SRAM was not enabled. None lies on an address
or enable pin or on the second edge after a change, and the image store has
none. On the final build:

.. list-table::
   :header-rows: 1

   * - SRAM and pin
     - Hold
     - Setup
     - Explained
   * - class SRAMs, ``wd_in``
     - 151
     - 186
     - 337
   * - queue, ``wdata_in``
     - 38
     - 133
     - 171
   * - all
     - 189
     - 319
     - 508 of 508

Each of the 38 select changes after 20 ns gives violations on the queue. The
class SRAMs see them only where the functional write data differs from the
BIST pattern (tile 2 at 12.4 and 14.8 us, tile 3 at 17.3, 18.3, 21.5 and
23.8 us, tile 0 at 21.4 and 23.7 us). The violations are what the two-cycle
allowance permits, but ``gate-bench-bist-ss`` stays a failing target and a
listed miss. A model that checks the data pins only while the SRAM is
enabled was not written. The fast corner has no violation after 20 ns and
was not classified.
