Run 017: release 1.1 rebuilt from an empty folder
==================================================

Release 1.2 starts from the closed database of release 1.1, which ``make``
rebuilds from the frozen RTL and scripts. This run rebuilt it with ``make
leakage-recovery`` in an empty folder of a clean clone of commit b060eaa
(release 1.1's sources, four threads, routing on eight), and compared every
stage with run 016's folder. Run 014 had compared release 1.0 only up to
the shift repair, so routing, the timing ECO and the recovery had never been
repeated from empty.

Each stage's database was compared by the digests of the DEF and the Verilog
netlist that it writes (``make digests``, ``flow/digests.tcl``), since two
database files of the same design differ in bytes that carry no design data.
The synthesized netlist was compared as a file.

.. code-block:: text

   stage           run 016 and run 017 (sha256 of the DEF, first 12 digits)
   synth.v         9f40ccca1cd0 (the file)                      equal
   floorplan       948e78251218                                 equal
   place           0a44017b0ec4                                 equal
   clock_tree      c0c06eab46fe                                 equal
   cts             ee218cb2bd56                                 equal
   global_route    bdd7847cf4f9                                 equal
   route           89fec1c4a3da                                 equal
   eco_shift       5f51b086610f                                 equal
   eco_func        6b73f1a44932                                 equal
   eco             bf9b0b126499                                 equal
   final           bf9b0b126499                                 equal
   recovered       380903ceab61                                 equal

All thirteen stages, the recovered database and every netlist are equal, so
the closed and the recovered databases of release 1.1 repeat exactly from an
empty folder at the pinned thread counts. Run 016's folder had been moved
forward twice from the clock tree on, and it equals a build without those
steps. The ECO routing took the same three attempts as in run 016 (DRT-1231
on one pin, then every signal net on the kept global routes).

.. code-block:: text

   ECO route: 7646 nets listed, 5364 wires removed
   ECO route: 1 pins without access, their nets are added
   ECO route: routing every signal net on the kept global routes
   standard cells                48036       32.981        (leakage after recovery, uW)

Stage times, from the file times of the folder:

=====================  =========
Stage                  Minutes
=====================  =========
synthesis              1.1
floorplan to placement 3.6
clock tree and repair  5.4
global route           7.0
detailed route         14.9
timing ECO             40.2
Vt ECO and final       1.7
leakage recovery       7.7
=====================  =========

The GDS and sign-off were not run here, because the databases equal those
that run 016 signed off. Stages were compared on this machine only.
