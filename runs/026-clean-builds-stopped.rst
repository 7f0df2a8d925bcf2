Run 026: two clean builds of all seven configurations, both stopped
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` in an empty build folder under
``/var/cache`` of a clean clone, with an empty HOME, twice: release 1.2's
two databases, release 2.0's (the 1.2 GHz grade's) two and release 1.3's
closed base, recovered base and metal ECO, three flows side by side. Neither
ran to the end, so neither is a release run, and no figure of this record
replaces run 025's in the README.

First build: commit 1d2a8ab
---------------------------

Release 1.2's and the grade's timing ECO route stopped at their second
attempt, after the first had ended on a pin without access (DRT-1231), as
in runs 019 and 023:

.. code-block:: text

   [ERROR DRT-1231] Pin u_outbuf/entry_data\[0\]\[112\]$_DFFE_PP_/SI does not have access point
   ECO route: 1 pins without access, their nets are added
   Error: eco_route.tcl, 51 Invalid method. Must be one of: ... getDX ... getDY ...

``flow/eco_route.tcl`` read the height of the blocked pin's cell with
``dy``, which odb's box does not have (its method is ``getDY``). The line came
with ``ECO_ACCESS_ROWS`` in 158635c and lies on the path of a pin without
access, which release 1.3's base never took, since its first ECO route
attempt passed; the path was not run once before this build. It is fixed in
64a8e3d. With ``ECO_ACCESS_ROWS`` unset, as for release 1.2 and the grade,
the band is 0 rows and the test is the same-row test of before. The ECO
stages of release 1.2 were run again in that folder with the fix, and the
second attempt listed 7,654 nets and removed 5,372 wires, run 023's figures;
that rehearsal was then stopped to leave the cores to the second build.

Second build: commit 64a8e3d
----------------------------

Started at 15:59. By 18:00 it had built, at the same thread counts as
runs 019, 023 and 025:

.. code-block:: text

   release 1.1's closed database   every stage, floorplan to final, and synth.v:
                                   DEF and netlist digests equal run 019's
   release 1.2's functional ECO    edit, edit_route, repair_shift, repair_func, eco, final:
                                   digests equal run 019's (ECO route: listed, access, all,
                                   as in runs 019 and 023)
   grade, closed and recovered     every stage, floorplan to port_hold, final and the
                                   recovered database: digests equal run 023's
   release 1.3, closed base        every stage, floorplan to slew_repair and final:
                                   digests equal run 025's
   release 1.3, recovered base     digests equal run 025's

The grade's ``synth.v`` differs from run 023's only in the file paths of its
``src`` attributes, which name the build folder; its netlist digests at
every stage are equal.

At about 18:05 the disk, which this machine's other work shares, filled
(``No space left on device``). Release 1.2's sign-off of the ECO'd database
and the grade's sign-off stopped on writes, and release 1.3's metal ECO
route could not write its log, so that ``flow/eco_route.sh`` took its
fallback of routing every net again. The build was stopped at 18:15.
About 69 GB of older build folders of this project under ``/var/cache``
were removed, which left 70 GB free.

Resumed in the same folder (not a release run)
----------------------------------------------

Every file written after 18:00 was deleted, and ``make signoff`` (without
``--record``) resumed in the same folder at 18:16, from the databases whose
digests are given above. It built release 1.2's recovered database (33,225
Vt swaps), with run 019's digests, and release 1.3's metal ECO again; the metal ECO's final database
has run 025's digests (63 nets listed, first attempt). Release 1.2's
and the grade's closed sign-off, which had stopped on files left in their
output folders, and the grade's recovered sign-off, whose process the
kernel ended when five sign-off runs beside each other filled the memory,
were run again each in an empty output folder. The lock is not applicable
in the clean clone.

.. code-block:: text

   SIGNOFF PASS lahore_sce:         29 passed; setup +17.7 ps, hold +10.3 ps
   SIGNOFF PASS lahore_sce_vt:      29 passed; setup +12.1 ps, hold +10.2 ps, leakage 35.8 uW
   SIGNOFF PASS lahore_sce_1200:    29 passed; setup +13.0 ps, hold +6.8 ps
   SIGNOFF PASS lahore_sce_1200_vt: 29 passed; setup +12.9 ps, hold +8.6 ps
   SIGNOFF PASS lahore_sce_13:      29 passed; setup +11.7 ps, hold +0.9 ps
   SIGNOFF PASS lahore_sce_13_vt:   29 passed; setup +11.7 ps, hold +8.6 ps, leakage 34.1 uW
   SIGNOFF PASS lahore_sce_metal:   29 passed; setup +11.7 ps, hold +6.5 ps

Our own checks passed on every database, release 1.3's spare report on its
three included. The slack and leakage figures equal those of runs 019, 023
and 025.

Two changes followed. ``flow/eco_route.sh`` routed every net again after any failed attempt, a full disk included, and a
metal ECO must not. An attempt that fails other than on a pin without
access now stops the stage (987fa49, tried on a stub router in five
cases), and ``make signoff`` stops first unless 40 GB are free under
``build/``.

What this run did not do: the one uninterrupted ``make signoff
SIGNOFF_FLAGS=--record`` in an empty folder of a clean clone that release
1.3 needs. That run comes first in the next session, on a disk with room.
