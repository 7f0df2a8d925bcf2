Run 003: first clock tree
=========================

The first clock tree, built on the placed database of run 002 with the
scripts of this commit (``flow/cts.tcl``, ``flow/cts_repair.tcl``). It did
not get as far as repair, so it gives the tree's shape and nothing more.

The divider, its inverter and the clock mux were moved next to the ``clk``
pin, and the eight SRAM clock pins were taken off the net before the tree and
hung afterwards on leaves that reach the port through buffers alone. The tree
used LVT BUFx4 to BUFx12 with a BUFx12 root.

Insertion delay at SS, with placement estimates of the wires and before any
repair (``flow/insertion_delay.tcl``, which exits non-zero here):

======== ============== ======== ======== ======== =======
Clock    Register sinks Max (ps) Mean     Min      Limit
======== ============== ======== ======== ======== =======
clk      5,357          672.5    594.5    452.6    350
reg_clk  825            629.5    557.1    535.3    420
======== ============== ======== ======== ======== =======

The tree builder put the 37 clock gates on a separate tree and added a chain
of 13 BUFx12 delay buffers ahead of the register tree to match them, which
costs about 180 ps at FF on its own. That chain, and a root that starts at
the north edge for sinks spread over the whole core, are the two causes to
remove: the next run builds the tree without the matching insertion delay
(``-no_insertion_delay``), or with a trunk placed by hand, and then checks the
skew between gated and free flops.

The repair after the tree could not reload the constraints with the tree
built. ``at_mean_arrival`` needs the scenes to exist when the SDC is read,
but the flow reads both modes before it defines the scenes, so the port
delays still counted from an ideal clock. A second ``read_sdc -mode`` in one
session crashed OpenROAD (signal 11 in ``enqueueRefPinInputDelays``). The
order of reading and defining in ``flow/platform.tcl`` has to change before
the post-tree repair means anything.

Timing before repair, with those port delays, was func SS WNS -622.8 ps and
hold -613 ps. Not run: post-tree repair, global route (``flow/global_route.tcl``
has not run yet), detailed route and everything after.
