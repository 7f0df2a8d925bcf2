Run 001: first placement
========================

The first run of the whole flow, from the full RTL (commit e168404, flow of
commit 3ee6b5f) through synthesis, floorplan, power grid, global placement
with scan stitching, and placement repair at SS and FF in both modes.

Synthesis mapped 56,660 cells, against about 48,000 planned. The four
requantizers take 4,150 cells each, twice the plan's figure, because the
33 x 16-bit scale product is a radix-4 Booth tree split over two stages.
The array takes 22,433. COLUMNS stays at 4: at 2 the throughput would halve
and the block would still be near 45,000 cells.

Placed timing in ``func`` at SS missed the 5% target (WNS -47 ps):

.. code-block:: text

   func  ss setup WNS     -91.5 ps  TNS   -220373.8 ps
   func  ss hold  WNS      27.1 ps  TNS         0.0 ps
   func  ff setup WNS      23.9 ps  TNS         0.0 ps
   shift ss setup WNS    1476.5 ps  TNS         0.0 ps

   start unit -> end unit       paths  worst ps
   port -> u_requant              280     -91.5
   port -> u_outbuf               125     -91.1
   port -> u_array                 82     -88.2
   u_array -> u_array               8     -83.6
   port -> u_regs                 500     -83.6

Almost every failing path starts at ``scan_en``. With 470 ps of the cycle
spent outside, the scan enable has about 390 ps to reach the SE pins of
6,179 scan flops across the core, through a buffer tree of 40 to 120 ps a
level. In functional operation ``scan_en`` is held at 0 (interface
specification, Ports), and its paths are timed in the ``shift`` mode, where
it is left free and has 40% of the 10 ns period. So the ``func`` constraints
now hold it with case analysis.

Below that, the array's operand-to-product paths miss by up to 84 ps. The
8 x 8 signed product runs through about 22 gate levels, and synthesis mapped
a third of the cells in LVT and the rest in RVT. Repair used SLVT for only
0.9% of the cells. The next run synthesizes in LVT alone and leaves SLVT to
repair, which is what the requirements ask for at this stage: timing is
closed under the SLVT cap first, and RVT is brought to its 30% floor by the
leakage recovery on the routed database.

The floorplan and scan check passed on both databases: core 204.98 x 157.68
um (1.300:1), 54.0% at floorplan and 57% after placement, eight chains of
772 and 773 flops with one crossing between clock branches. The check was
seen to fail on a copy of the database with ``u_wgt2`` mirrored, and the
constraint checks on an SDC naming a port that does not exist, on one
without the ``out_*`` delays, and on a cell with its VDD pin disconnected.

Not run: clock tree, routing and everything after them.
