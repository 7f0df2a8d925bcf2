Run 004: clock tree without matching delay
==========================================

Run 003's tree spent most of its insertion in a chain of 13 BUFx12 buffers
that the tree builder added to match the clock gates' own tree. This run
(the scripts of the commit that adds this record) builds the tree with
``-no_insertion_delay`` and sink clusters of 20 within 50 um, then moves each
clock gate up its branch by its surplus buffer stages, drives the moved
gates from BUFx12 buffers on the root net, and upsizes the divider flop, its
output inverter and the root-side buffer of the ``reg_clk`` branch.

The repair after the tree now runs one mode per OpenROAD session, each
defining its own scenes before it reads its SDC, so ``at_mean_arrival`` sees
the built tree (``load_valid``, for example, now counts from a register
clock pin at 315.8 ps). Reading the second mode's SDC in the same session
crashed the timer whenever the first mode already had port delays with a
reference pin.

Insertion delay at SS, placement wire estimates, before repair
(``make insertion INSERTION_STAGE=clock_tree``):

============  ======================  ======================  =======
Clock         Run 003 max/mean/min    Run 004 max/mean/min    Limit
============  ======================  ======================  =======
clk           672.5 / 594.5 / 452.6   405.4 / 320.6 / 276.2   350
reg_clk       629.5 / 557.1 / 535.3   443.0 / 419.8 / 310.1   420
============  ======================  ======================  =======

Latency of gated against free registers (min / mean / max, ps):

==================  =====================  =====================
Group               Run 003                Run 004
==================  =====================  =====================
clk gated (3,449)   452.6 / 581.2 / 672.5  281.5 / 331.0 / 405.4
clk free (1,908)    596.7 / 618.7 / 664.8  276.2 / 301.8 / 339.8
reg_clk gated       535.3 / 552.0 / 574.6  411.2 / 427.6 / 443.0
reg_clk free        624.4 / 626.7 / 629.5  310.1 / 314.7 / 317.7
==================  =====================  =====================

Timing after the post-tree repair (func, then shift):

.. code-block:: text

   func  ss setup WNS   -12.7 ps  TNS  -14.7 ps   (u_loader/weight_position_q[8])
   func  ss hold  WNS    +6.5 ps
   func  ff setup WNS  +127.7 ps
   func  ff hold  WNS   -36.1 ps  TNS  -50.7 ps
   shift ss / ff       setup +1437.1 / +1703.0 ps, hold +6.5 / +5.0 ps

Both maxima are still over their limits, so ``flow/insertion_delay.tcl``
exits non-zero. The ``reg_clk`` gated branches come about 110 ps after its
free registers, and the divider path ahead of the ``reg_clk`` tree is still
its largest part. The divider is clocked from the root at about 70 ps while
the leaves sit near 307 ps, which leaves 245 ps of hold skew on its path
into the scan input of a requantizer flop. The FF hold misses come from
that skew, and the shift repair added its hold buffers after the func
repair, so the two modes were not repaired together.

Next: a trunk from the pin to the centre of the sinks, so that the gated
branches and the ``reg_clk`` branch start closer to their registers, and a
repair that sees both modes. Not run: global route (``flow/global_route.tcl``
still reads both modes before it defines the scenes), detailed route and
everything after.
