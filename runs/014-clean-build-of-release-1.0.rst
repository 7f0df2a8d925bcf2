Run 014: release 1.0 built again from an empty folder
=====================================================

Release 1.0 (run 012) was built stage by stage on the databases of earlier
runs. A ``make signoff`` of its checkout in an empty folder gave the same
verdict but other figures: clock pin 60.794 ps (run 012: 60.683), func setup
WNS +11.2 ps (+10.9), hold WNS +10.0 ps (+10.6), cell area 6,526.3 um2
(6,525.4). This run looked for the stage where the two builds part.

A clean clone of commit 7bb3ff5 (the release's flow with the new lock) ran
``make final`` in an empty folder, and each stage's database was compared
byte for byte with run 012's. The run was stopped in detailed routing once
the stage was found.

=====================  ==============================================
Stage                  Against run 012
=====================  ==============================================
synthesis              ``synth.v`` and key identical
floorplan, power grid  databases and keys identical
global placement       database, key and scan chains identical
placement              database and key identical
clock tree             ``cts`` key identical, ``cts_func.odb`` identical
shift repair           ``cts.odb`` differs
=====================  ==============================================

The two ``cts.odb`` differ in the orientation of two cells and nothing else
(DEF of each, compared line by line):

.. code-block:: text

   u_issue/_6008_                        INVx1    N   (run 012: FN)
   u_issue/list[1].voxel_q[72]$_DFFE_PP_ SDFHx1   FN  (run 012: N)

The shift session's log differs in one line only, the HPWL after
``optimize_mirroring`` (327,396.7 um against 327,396.6 um). Its inputs were
the same (``cts_func.odb``, the func-critical net list, the constraints and
the scripts). The session was then run three more times on those inputs, twice
outside make and once under make in a fresh clone, and each gave run 012's
database exactly. So no stage reads anything outside its key here, and no
database was carried over: ``optimize_mirroring`` breaks ties differently
from one session to the next. The two flipped cells change the routing, and
every later figure moves with it.

Fix
---

``optimize_mirroring`` is taken out of ``flow/place.tcl`` and
``flow/cts_repair.tcl``. It shortened the wire by 1% of HPWL. The thread
counts were already pinned (4 for the flow, 8 for detailed routing and
sign-off), and the flow has no other seed. The figures of release 1.1 come
from a build in an empty folder of a clean checkout (run 016).

Not checked
-----------

Only the stages up to the shift repair were compared. Whether detailed
routing, the ECO or the recovery also vary between identical sessions was not
tested here.
