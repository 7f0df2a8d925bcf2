Run 024: release 1.3's base, first build, and the metal ECO on it
=================================================================

The first build of release 1.2's RTL with spare cells, in ``build/r13`` of
the project's checkout at commits a6b5016 to 158635c (``make r13-layout``).
It stopped once at global placement: ``flow/scan.tcl`` creates every flop
again, which detaches a spare flop's D pin from its tie net, and the tie
net was already dont_touch (ODB-0372). The spares are made dont_touch after
the scan swap since (``hold_spares``), and the build was restarted from
global placement, and once more from the tree's repair, when
``ECO_ACCESS_ROWS`` was added to its settings. The route used double spacing
on the upper clock nets and the slew repair after the port-hold stage. The
metal ECO of ``eco/metal.tcl`` ran on its recovered database.

.. code-block:: text

   global place   spares: 558 cells in 22 clusters, every free point within 26.9 um
                  scan: 5636 flops in 8 chains, 874 on reg_clk, 3 lockup latches
   global route   clock nets at double spacing: 173; 0 overflow; func SS setup -1.0 ps
   detailed route 0 violations, 18.7 min on eight threads
   timing ECO     shift 890 cells, func 245; ECO route: 8011 nets listed, first attempt
   port hold      17 buffers (u_regs write data, address and strobe registers in
                  shift, -6.5 to +4.3 ps one corner a session)
   slew repair    tile_nodes[4]: u_loader/_2893_ INVx1 -> INVx2 (306.4 to 309.1 ps at SS)
   recovery       Vt swaps applied: 32623; RVT 75.7%, SLVT 1.0%
   SIGNOFF FAIL lahore_sce_13: 28 passed; failed: clocks, record
     fail port_skew/func/SS/clk: 0.050185 ns (at most 0.046875),
     u_array/feature_stash[33]$_DFF_P_/CLK at 0.3063, mean 0.2561; 2 of 550 port registers over
   SIGNOFF FAIL lahore_sce_13_vt: 28 passed; failed: clocks, record (the same item)

Every other check passed on both databases, ``frozen`` against release
1.2's outline, pins, pin order and ports, ``equiv`` and ``rtl`` included.
``record`` fails in a working folder until the configuration has a row in
``runs/signoff.csv``. The port registers of ``u_array`` hang behind the
feature and weight gates, which the tree builder left on its gate tap, so
the latest ``clk`` register (``u_array/weight_operand[67]``) arrived at
344.1 ps at SS and two feature registers 50.2 ps after the port registers'
mean. The grade moved the same two gates onto the trunk's second level for
timing (run 021), and release 1.3 takes them too (run 025).

================================================  ==================  ==================
Figure                                            Run 019 (rel. 1.2)  Run 024
================================================  ==================  ==================
func SS setup, closed / recovered (sign-off)      +17.7 / +12.1 ps    +17.7 / +17.4 ps
hold at FF, closed / recovered                    +10.3 / +10.2 ps    +5.8 / +8.8 ps
``clk`` insertion at SS, max / mean               337.7 / 279.1 ps    344.1 / 278.1 ps
``reg_clk`` insertion at SS, max / mean           324.9 / 309.0 ps    336.0 / 322.6 ps
clock pins at TT / SS (``make clock-report``)     45.4 / 53.9 ps      40.9 / 50.2 ps
port registers off the mean at SS                 29.6 ps             50.2 ps (fail)
lockup latches                                    3                   3
standard-cell leakage at TT, closed / recovered   56.3 / 33.1 uW      57.2 / 34.5 uW
sign-off leakage goal figure (at most 38 uW)      35.8 uW             37.5 uW
power at TT                                       84.9 mW             85.0 mW
================================================  ==================  ==================

Double spacing on the upper clock nets did not bring ``clk`` under the
tree's own 330 ps here, because its latest registers sit behind the
operand gates, below the nets that the rule covers. The slew repair found
one net of five pins at 306 to 309 ps, within its 20 ps margin of the
limit, and sized its driver up. Neither the timing ECO nor the two later
stages needed a second route attempt.

The metal ECO took 38 spares in six clusters (x1y3 11, x0y0 8, x2y3 8,
x0y1 5, x1y0 3, x2y2 3), routed 63 listed nets and moved two others (a
wire of ``u_wgt0/_00_`` and of the clock leaf net
``clknet_leaf_144_clock_trunk_net``), and added 2,115 um of wire. Every
touched endpoint kept at least 247.5 ps of setup at SS and 38.2 ps of hold
at FF. Sign-off with ``--only frozen,equiv,timing`` on a synthesis of the
new RTL made outside ``make`` passed every item but the base's port skew.
That ECO was not judged in full, since its base is not release 1.3's.
