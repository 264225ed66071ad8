Hand-off views
==============

``make handoff`` collects both levels' views in ``build/handoff`` through
``scripts/handoff.py``, which copies a file only when its SHA-256 differs
from the folder's manifest and fails on a missing or empty view. The
integration notes list the views. This record shows that a view is rebuilt
when the content of its inputs changes, and only then.

The check ran in a clone of commit ``628918f`` whose ``build`` linked to the
working build ``/var/cache/rex/build``, which held both levels finished from
the design files of commit ``61cd17c``. Its top GDS, LEF and Liberty views
had the same SHA-256 as those of the clean sign-off run. Each step was one
``make handoff``. The script and the two flow scripts were restored at the
end.

.. list-table::
   :header-rows: 1

   * - Step
     - Change before ``make handoff``
     - Stages run
     - Views copied
   * - 0
     - ``scripts/handoff.py`` given a view that does not exist
     - none
     - none, exit 1 (``missing or empty view``)
   * - 1
     - nothing (the first run had copied all 34 views)
     - none, every stamp ``inputs unchanged``
     - 0 of 34
   * - 2
     - new dates only on ``flow/tile/views.tcl``, ``flow/top/views.tcl``,
       ``constraints/rex_top_func.sdc`` and ``constraints/rex_tile_common.tcl``
     - none, every stamp ``inputs unchanged``
     - 0 of 34
   * - 3
     - a comment line added to ``flow/tile/views.tcl``
     - the tile's abstract and its three timing views (18 to 23 s each);
       the top's views stayed, as the tile's new views had the same content
     - 0 of 34, the new views equal the old
   * - 4
     - a comment line added to ``flow/top/views.tcl``
     - the top's abstract and its three timing views (2 to 15 s each)
     - 0 of 34, the new views equal the old
   * - 5
     - a line added to the hand-off copy of ``rex_top.lef``
     - none
     - 1 (``rex_top.lef changed, copied``)
   * - 6
     - both flow scripts restored
     - both levels' abstracts and timing views
     - 0 of 34

The stamp lines read, for step 3::

    stage_stamp: finish inputs unchanged
    stage_stamp: views inputs changed: flow/tile/views.tcl
    abstract: done in 18 s
    view_slow: done in 22 s

A rerun of a view in its own session gives the same file, so the views are
reproducible at a fixed thread count. A change that alters a view's content
(for example a new routed database) was not made here; the manifest step 5
shows that such a file is copied again.
