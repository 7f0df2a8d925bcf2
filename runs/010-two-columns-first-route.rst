Run 010: first route at two columns
===================================

The first layout of the RTL after the freeze (commit c40925e: COLUMNS = 2,
registered load port, D2 fix, packed arrays) with the flow of commit 9a67ca3
(ECO that routes only the changed nets, on a SPEF from its own session). The
scan stage was still the one of run 008: a scan enable repaired by placement
repair, and chains stitched by location across both clock branches. The run
was stopped inside its ECO and never reached sign-off; its databases were not
kept. It decided two changes, below.

What it gave
------------

.. code-block:: text

   floorplan              core 194.886 x 149.850 um, die 199.206 x 154.170 um
   early sign-off         passed on global_place.odb (signoff run --early)
   detailed route         0 overflow, 0 violations
   before ECO             func SS setup WNS +6.4 ps, shift FF hold WNS -6.8 ps
   ECO, shift session     1,241 hold buffers and 68 slew buffers added
   ECO, func session      163 cells changed
   ECO route (listed)     stopped: [ERROR DRT-1231] Pin u_array/accumulator\[153\]$_DFF_P_/SI
                          does not have access point

Causes
------

1. The shift repair added 1,241 hold buffers on a routed database, more than
   the 921 of run 008. Chains stitched by location hop between the ``clk``
   and ``reg_clk`` branches, whose arrivals differ, and every such hop and
   every chain end needs delay. These buffers then crowd the func paths that
   they share pins with.
2. The listed ECO route destroys only the wires of the nets whose pins
   changed or moved. Hold buffers placed beside unchanged flops take the
   access points of their neighbours' pins, so the router stopped on a scan
   input (``SI``) whose net had not been touched.
3. The scan enable was still the placement repair's buffer chain, which run
   008 showed at 537 ps on routed SE nets. A routed net cannot be split by a
   later repair.

Fixes, in the next run
----------------------

- Scan (commit 9acb0b7): a designed scan-enable tree from the south pin
  (root, a trunk per region, leaves of at most 24 pins), chains built per
  clock group in a Hilbert order, the ``reg_clk`` flops at the tails of the
  last two chains behind DLLx1 lockup latches, and the shift hold repair kept
  off the nets of func paths with less than 100 ps of slack. Hold buffers at
  the tree stage fell from 4,138 to 1,181 on the same netlist.
- ECO route (commit ccb334b): the nets of cells within 1 um of a changed cell
  in the same row are routed again too; a DRT-1231 stop names its pins, whose
  nets are then added with those of cells within 2 um, and the last attempt
  destroys every wire and keeps the guides.
