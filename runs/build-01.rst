build-01: layout stamps and the placement rerun
===============================================

The layout is built stage by stage (placement, clock tree, routing and
finishing), and each stage has a stamp that holds a hash of its inputs. A
stage is redone when the content of its stamp changes and never for a new
date. Three faults of that build are fixed here, and the layout is the same
as before.

Cause
-----

- A setting given to make (``make place PLACE_DENSITY=0.61``) reached the
  flow, since make passes it on to the flow's own make, but no stamp held
  it. The stamps hashed the configuration file and ``THREADS`` only, so a
  placement built with one value was kept for another.
- The placement recipe removed the whole layout folder, including the
  clock-tree, routed and final databases, which are targets of other rules.
  make reads a target's date once. When the new placement was the same as
  the old one, the clock-tree stamp kept its content, and make still took
  ``4_cts.odb`` for present and current. The routing stamp then hashed its
  inputs without the missing database, saw new content and ran routing,
  which stopped for want of a clock-tree database.
- The placement regions script wrote out the region, group, membership and
  report lines twice, once for each region.

Fix
---

- The layout stamps (placement, clock tree, routing, finishing) and the
  floorplan check's stamp now hold every variable that the flow
  configuration sets, with the value that the flow's own make prints for
  it. That value follows the command line and the environment exactly as
  the flow does. Paths below the checkout are written relative to it, so
  a build folder does not depend on where the checkout lies. The values are
  read once in a make call, which costs about 1.5 s.
- Placement removes only the files of the flow's steps 1 to 3. The later
  databases stay, and their own stamps redo them when the placed DEF or a
  setting changes.
- A stamp now fails when one of its inputs has gone, where it hashed the
  rest before.
- ``flow/regions.tcl`` has one procedure that creates a region from a box,
  a list of name patterns to keep and one to drop.

Every setting of the configuration is stamped in every layout stage,
because the flow exports all of them to each of its steps. A setting that
only a later step reads (``OR_SEED``, read by detailed routing) therefore
also redoes placement, which comes out the same and stops there.

Tests
-----

All runs are on one build folder, built from the RTL with these changes
and ``THREADS=4``. The full ``make gds`` took 3 min 52 s.

=====  ================================================  ==============================================
step   command                                           what make redid
=====  ================================================  ==============================================
1      ``make gds`` in an empty build folder             synthesis, placement, clock tree, routing,
                                                         finishing
2      ``make place``, ``make cts``, ``make route``,     nothing
       ``make gds``
3      ``make gds PLACE_DENSITY=0.61``                   placement, clock tree, routing, finishing
                                                         (3 min 40 s); placed DEF differs
4      ``make gds PLACE_DENSITY=0.61`` again             nothing
5      ``make gds`` (0.60 as committed)                  placement, clock tree, routing, finishing
                                                         (3 min 57 s); every file as in step 1
6      placement stamp overwritten, ``make gds``         placement only (1 min 14 s); placed DEF the
                                                         same, later databases kept and present
7      ``PLACE_DENSITY=0.61 make place``                 nothing, as the configuration's ``export``
                                                         overrides the environment in the flow too
8      ``OR_SEED=1 make gds``                            nothing
9      ``OR_SEED=2 make place``                          placement only; placed DEF the same
10     ``make gds``                                      placement only; later databases kept
11     ``make check-floorplan``, twice                   the check (57 passed), then nothing
12     ``4_cts.odb`` moved aside,                        fails: ``route: ...4_cts.odb is missing``
       ``make -o .../4_cts.odb build/stamps/route``
=====  ================================================  ==============================================

Steps 6 and 10 are the placement rerun with the same result. After each,
``4_cts.odb``, ``5_route.odb`` and the six final files kept their dates
from step 5 and matched the reference build (the GDS apart from its dates,
as below).

For the fault before the fix we ran a0d13dd on a copy of the routed build
of 169cb42, with the placement stamp overwritten as in step 6:

=====================================  =================================  ==============================
figure                                 before (a0d13dd)                   after (step 6)
=====================================  =================================  ==============================
stages redone by ``make gds``          placement, then routing, which     placement
                                       stopped
``make gds`` exit status               2                                  0
``4_cts.odb`` after the call           missing                            present, unchanged
``5_route.odb``, ``6_final.*``         missing                            present, unchanged
=====================================  =================================  ==============================

The log of the call before the fix, shortened:

.. code-block:: text

   place: new inputs
   rm -rf build/layout
   sha256sum: build/layout/results/ihp-sg13g2/nene_edch/base/4_cts.odb: No such file or directory
   route: new inputs
   rm -f build/layout/results/ihp-sg13g2/nene_edch/base/5_*
   make: *** [Makefile:153: build/layout/results/ihp-sg13g2/nene_edch/base/5_route.odb] Error 1

Layout against the reference
----------------------------

The reference is the routed build of 169cb42, whose layout is that of our
base. Both builds report the regions alike:

.. code-block:: text

   Regions: 393 pass-through cells in 960.7 1299.4 1440.7 1489.4
   Regions: 206 sample input cells in 1440.7 1299.4 1700.7 1489.4

========================================  ===============================================
file                                      against the reference
========================================  ===============================================
``6_final.def``                           identical, byte for byte
``placed.def``, ``placed.v``              identical
``3_place.odb``, ``4_cts.odb``            identical
``5_route.odb``, ``6_final.odb``          identical
``6_final.v``, ``6_final.spef``,          identical
``6_final.sdc``
``6_final.gds``                           differs in the date fields of the library
                                          header and of the 414 cell headers only;
                                          KLayout's ``strmcmp`` finds no difference
========================================  ===============================================

The final report gives the figures of skew-03: 1.126 ns setup slack,
0.091 ns hold slack, no routing violation and 742,282 um2 of cells.

Unchecked
---------

- CI as a whole, equivalence, the early sign-off run and scan were not run.
  Their inputs (the placed DEF and netlist) are byte for byte those of the
  reference, but the equivalence stamp holds the layout make include and
  will redo that job once.
- A variable that the configuration does not set but the flow reads
  (one of the flow's own defaults, given on the command line) is still not
  stamped.
- The metal-only ECO runs the flow with its settings but is built by date,
  so a setting given on the command line does not redo it.
- A change of the layout make include changes every stamp that lists it,
  synthesis included, so it redoes synthesis too.
