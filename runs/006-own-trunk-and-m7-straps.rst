Run 006: own clock trunk, M7 straps, SPEF-based ECO
===================================================

This run rebuilt the layout from the power grid on, with the scripts of
commit ``3941b09``. It brings the clock tree that meets its insertion budget,
the grid that reaches M8 through M7 straps, the extraction that the timer
actually reads, and the ECO that routes every net again.

Clock tree
----------

Free registers and clk gates hang on two BUFx16f taps of our own near the
clock pin, the tree builder builds one tree below each tap, and the taps and
gates then take over the tree builder's root buffers, which saves a stage on
every path. Every gate is an ICGx8DC, and gates far from the tap move onto
the nearest second-level trunk buffer. Leaf clusters of 14 sinks within 35 um
replaced clusters of 20 within 50 um, which had let one leaf reach 132 ps of
clock-pin transition at SS.

Insertion at SS on placement estimates (``make insertion
INSERTION_STAGE=clock_tree``, ps):

============  ======================  ======================  =====
Clock         Run 004 max/mean/min    Run 006 max/mean/min    Limit
============  ======================  ======================  =====
clk           405.4 / 320.6 / 276.2   337.9 / 290.4 / 224.2   350
reg_clk       443.0 / 419.8 / 310.1   375.2 / 355.2 / 281.1   420
============  ======================  ======================  =====

After the tree repair, func at SS was -2.6 ps of setup and FF hold -0.5 ps.
Sign-off's port skew now passes for both clocks (run 005: 52.1 and 102.0 ps
over 46.9 and 93.8), and one clock pin is left over the 60 ps transition
limit at TT (61.5 ps, ``u_array/g_column[0].product[0][40]``).

Route, recovery and ECO
-----------------------

Global routing had no overflow (575,747 um) and ended at -24.0 ps of setup
after repair. The detailed router finished with no violation. The leakage
recovery swapped 21,583 cells to RVT (more than 320 ps of setup slack),
moving setup from -20.7 to -26.3 ps on extracted parasitics. Standard-cell
leakage at TT fell from 69.7 to 49.0 uW. The SRAMs' 1.03 mW, from their
typical views, is unchanged.

Sign-off on the final database and GDS (own output folder, ``-j 6``):

.. code-block:: text

   slack       setup func SS -37.7 ps (88 endpoints), hold FF -4.0 ps, shift SS -7.0 ps
   electrical  slew at SE pins 0.56 ns against 0.32 ns (500 pins at SS)
   clocks      transition at TT 61.5 ps against 60 (1 pin)
   ir          passes (run 005: 4.03% on VDD and 3.22% on VSS against 3%)

The ECO repaired setup to +0.5 ps on extracted parasitics in run 005, but
routing every net again moved it back by up to 23 ps, and the scan enable
tree, repaired on placement estimates, kept its slew. Run 007 puts margins
into the ECO and repairs both modes on extracted parasitics.
