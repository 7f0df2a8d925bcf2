Run 022: double spacing on the grade's upper clock nets
=======================================================

Run 021's placement and tree (its databases up to ``cts.odb``, copied into
``/var/cache/lahore_t3``) routed again with ``CLOCK_NDR=spacing``, which
gives the 117 nets above the leaves double spacing on M4 to M7 at the
default width. Run 016 had tried double width and spacing together, which
left RECTONLY faults on M4 and M5 that the router could not clear. Then the
port-hold stage of run 021, and ``signoff run`` on the closed and the
recovered database.

.. code-block:: text

   global route    clock nets at double spacing: 117; 0 overflow; func SS setup +0.1 ps
                   after repair (run 021: -1.5 ps)
   detailed route  0 violations, 23.6 min (run 021: 12.4 min on the same eight threads)
   ECO             shift 723 hold buffers, func 210; the listed route finished at its
                   first attempt, with no pin without access
   Vt ECO          +0.8 ps to +10.8 ps, 2 swaps
   port hold       3 buffers (scan_in to u_issue/list[1].stored_q[14], feature_stash[1],
                   u_lane1/node_bits[8], 1.8 to 4.7 ps at FF)
   signoff --only slack: setup +10.8 ps, hold +5.4 ps
   signoff, closed: FAIL electrical
     fail slew/func/SS: 4 pins over; worst u_wgt1/_23_/B 0.339 ns (at most 0.32),
     load_slew905/A 0.335 ns (at most 0.32)

=============================================  ===================  ===================
Figure (``make clock-report``, extracted)      Run 021              Run 022
=============================================  ===================  ===================
``clk`` insertion at SS, max / mean            332.1 / 284.2 ps     316.5 / 274.1 ps
``reg_clk`` insertion at SS, max / mean        322.4 / 306.1 ps     314.0 / 300.2 ps
clock pins at TT / SS                          42.6 / 54.9 ps       43.1 / 54.9 ps
clock pins over 50 ps at SS                    19                   30
signal wire                                    378,449 um           379,539 um
=============================================  ===================  ===================

The spacing lowers the coupling of the trunk and second-level nets, which
carry the long wires, so the insertion fell by 15.6 ps and ``clk`` met the
tree's own budget of 330 ps, which release 1.2 misses by 7.7 ps. The leaf
nets keep the default rule, so the clock-pin transition did not move. The
rule doubled the detailed routing time and routed without a fault.

Sign-off of the closed database then found four signal pins over the
libraries' 320 ps transition at SS, in the loader and at the weight SRAM
``u_wgt1``'s wrapper (0.328 to 0.339 ns), where run 021, the same placement
and tree routed without the rule, had none. The flow's own check saw the
same four pins after the timing ECO, which does not repair slew in func.
Every other check passed, ``slack`` included. We did not trace which of
those nets the rule had pushed onto longer routes. The grade therefore
routes without the rule, and its ``clk`` insertion stays at about 332 ps,
within the 350 ps limit and 2 ps over the tree's own budget. The rule stays
in ``flow/global_route.tcl`` for a later attempt with a slew repair after
routing.
