Run 005: first route to GDS
===========================

This run took the run 004 clock tree through global routing, detailed
routing, leakage recovery, a timing ECO and GDS, with the scripts of commit
``dd34c4f`` up to the route and of ``3941b09`` for the recovery and the ECO. It was
the first layout that sign-off could read, and most of what it found was
fixed in the scripts of run 006.

Routing
-------

Global routing ended without overflow (20.7% of the resources used,
575,970 um of wire). Its repair at SS and FF in ``func`` brought setup from
-43.0 ps to -1.4 ps with 46 buffers and 726 resized cells, and added 410 hold
buffers, leaving one scan input at -44.3 ps of FF hold. Fill and decap cells
went in ahead of the detailed router, which ended after 26 minutes on eight
threads with no violation and no unrouted net. ASAP7's technology LEF has no
antenna rules, so the antenna check found nothing.

What sign-off found on the routed database
------------------------------------------

A first sign-off run read the routed database before any ECO (final views
written from ``route.odb``). It found these classes of miss:

.. code-block:: text

   rtl, structure, crossings, equiv, power, ir, gatesim  stopped: nets named like their buffers
   parasitics   5 nets without parasitics (the same nets)
   slack        setup func SS -23.3 ps (64 endpoints), hold FF -36.5 ps (91)
   electrical   slew 0.565 ns at SE pins against 0.32 ns (934 SE pins, 10 buffers)
   clocks       port skew 52.1 ps (clk) and 102.0 ps (reg_clk) against 46.9 and 93.8,
                clock-pin slew at TT 87.5 ps against 60
   drc          M6.W.2, 84 markers in 72 of 357 windows

Placement, macros, grid, routing, antenna, corners and LVS passed. A second
run with the nets renamed passed equiv, crossings, parasitics and gatesim on
the final netlist. Structure then asked for reasons for the constant response
bit 0 and the ignored address bits 1:0, which are now listed. The rtl check
still fails, because synthesis names the flops of the unpacked ``product``
array in ``lahore_array`` as ``product[0..1][0..63]`` where the RTL has
``product[0..7][0..15]``, so 167 registers pair with the wrong RTL register
and 102 have no partner. The synthesized and final netlists are equivalent.

Causes and fixes
----------------

* ``insert_buffer`` in the tree stage had given five clock nets their buffer's
  name. The final stage now renames any net that shares an instance's name,
  and the tree stage gives its nets names of their own.
* The flow's routed timing read +70 ps of setup where sign-off read -23 ps on
  the same database. RCX's result reaches the timer only through a SPEF, and
  without it every net kept its pin capacitance alone. ``flow/extract.tcl``
  now writes and reads the SPEF and sets the platform's via resistances as
  sign-off does. The flow's setup then equalled sign-off's (-23.28 ps).
* The scan enable tree is held at 0 in ``func``, so the global-route repair,
  which sees only ``func``, left its slew alone. The ECO now runs
  ``repair_design`` in the ``shift`` session too.
* The M5-to-M8 via stacks left M6 landing pads as tall as the M8 straps.
  The grid now steps up through M7 straps (run 006).
* Clock-pin slew and port skew belong to the tree, which run 006 rebuilds.
* The leakage recovery first swapped cells and read slacks in the same
  session, and OpenSTA's slacks after a swap were wrong (one OR2 moved the
  worst slack from -3 to -408 ps). It now reads the slacks once and checks
  the result in a fresh session.
* The first ECO's detailed route stopped on a net whose pins the repair had
  changed while its wire was kept (``checkConnectivity``, ``load_data[112]``).
  With every changed net found by its pins, the next attempt began with about
  two million markers and stopped with a segmentation fault. The ECO now
  repairs ``func`` on extracted parasitics and ``shift`` on the result, and
  ``flow/eco_route.tcl`` routes every signal net again from new global
  routes.

After the ECO
-------------

Sign-off on the final database of this run (its own output folder) found
setup at func SS -22.8 ps on 14 endpoints, hold -9.4 ps at SS, -3.2 ps at TT
and -7.6 ps at FF, the scan enable slew (619 pins, 0.52 ns), port skew on
``reg_clk``, 36 clock pins over 60 ps at TT, and static IR drop of 4.03% on
VDD and 3.22% on VSS against 3%, and the 84 M6.W.2 markers again.
Routing and LVS passed.
