Run 002: LVT synthesis, scan enable held in func
================================================

Two changes from run 001, both from its paths (commit db524a1):

* ``constraints/func.sdc`` holds ``scan_en`` at 0 by case analysis. The
  scan enable is 0 in functional operation, and the ``shift`` mode, where it
  is left free, times its paths to the SE pins and the capture paths.
* Synthesis maps in LVT alone, so the 8 x 8 products and the adder trees no
  longer sit in RVT. RVT cells that the RTL instantiates by name (clock gates,
  clock mux) are still read. Repair may add SLVT up to the 35% cap.

.. image:: img/002-placement.png

Results after placement repair:

.. code-block:: text

   func  ss setup WNS       0.7 ps  TNS         0.0 ps
   func  ss hold  WNS      29.4 ps  TNS         0.0 ps
   func  ff setup WNS     172.8 ps  TNS         0.0 ps
   func  ff hold  WNS       4.9 ps  TNS         0.0 ps
   shift ss setup WNS    1452.0 ps  TNS         0.0 ps
   shift ff hold  WNS       4.9 ps  TNS         0.0 ps

   LVT     56378  96.9%
   RVT      1506   2.6%
   SLVT      274   0.5%

==========================  =========  =========
Figure                      Run 001    Run 002
==========================  =========  =========
func SS WNS                 -91.5 ps   +0.7 ps
func SS TNS                 -220.4 ns  0
synthesized cells           56,660     56,687
placed instances            62,304     62,041
cell area                   7,998 um2  7,896 um2
utilization after placing   57%        57%
==========================  =========  =========

Placed timing is met with ideal clocks. The margin is thin, and the clock
tree's skew and the extracted wires will take some of it, so the array's
product and accumulate stages are where to look first after the tree is
built.

The Vt mix is far from the product's: RVT must reach 30% of the instances.
That is the job of the leakage recovery on the routed database, which swaps
cells with slack back to RVT. The SLVT cap holds with room to spare.

The floorplan and scan check passed on the placed database with the same
figures as run 001. Not run: clock tree, routing, and sign-off of the
layout.
