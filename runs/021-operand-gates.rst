Run 021: the grade with the operand gates on the trunk
=======================================================

Run 020's flow with ``u_array/u_feature_gate`` and ``u_array/u_weight_gate``
named in ``CLOCK_GATES_EARLY``, built with ``make g1200-final`` in an empty
folder (``BUILD=/var/cache/lahore_t2``) from synthesis on, from the working
tree of commit 388ee18, and judged with
``make signoff-g1200-closed`` against release 1.2's database of run 019.

.. code-block:: text

   clock tree      u_array/u_feature_gate/u_icg: latest register at 327.9 ps, moved from
                   clknet_2_0_0_clock_gate_tap_net to clknet_2_2_0_clock_trunk_net (62.9 um)
                   u_array/u_weight_gate/u_icg: latest register at 330.7 ps, ... (56.2 um)
   repair (tree)   func SS setup -90.0 ps before (run 020: -161.1), -0.8 ps after (-20.4)
   global route    0 overflow; -37.7 ps before repair, -1.5 ps after (run 020: -28.0)
   detailed route  0 violations; func SS setup -2.0 ps on extracted wires
   ECO             shift 762 hold buffers, func 209; listed route stopped on DRT-1231
                   (u_regs/scale[114] SE), the second attempt routed
   Vt ECO          +4.3 ps to +13.0 ps, 1 swap
   SIGNOFF FAIL lahore_sce_1200: 28 passed; failed: slack, record

The operand registers now see the clock at 241 to 282 ps at SS (run 020:
354 to 384 ps), the product registers at 243 to 263 ps, and the operand
registers' inputs keep 271 ps (weights) and 290 ps (features). The multiply
is still the closest class, met by the repair at each stage. The
accumulate never came near: its accumulators hang below the bank and step
write gates, whose clock arrives about 60 ps after that of ``column_sum``,
so it met at +20.6 ps after the timing ECO without the RTL change that the
budgets (``doc/plan.rst``, Speed grade) had estimated it would need.

Sign-off passed every check but ``slack`` and ``record`` (no row yet in
``runs/signoff.csv``). The slack misses were three hold paths from scan-in
ports to the first register of a chain:

.. code-block:: text

   fail hold/func/SS: -0.000839 ns, scan_in[2] to u_array/accumulator[366]$_DFF_P_/SI
   fail hold/func/FF: -0.001249 ns, scan_in[1] to u_array/feature_stash[1]$_DFF_P_/SI
   fail hold/shift/FF: -0.00248 ns, scan_in[1] to u_array/feature_stash[1]$_DFF_P_/SI

The flow's sessions gave the same paths +12.6 ps and more. A port delay
refers to the register nearest the mean clock arrival, and with both
corners loaded, as the repair sessions have them, that register is the one
nearest the mean at both corners (``g_requant[1].u_requant/quotient[48]``).
Sign-off loads one corner a session and takes the register nearest that
corner's mean (``u_issue/pending_low[0]``), whose arrival at FF is 13.8 ps
earlier. A session with one corner's libraries and one scene gave sign-off's
figures to the 0.1 ps. The fix is a stage after the Vt ECO,
``flow/port_hold.tcl``, that times input-port hold that way, one mode and
corner a session, and puts a BUFx2 in front of every endpoint under 5 ps.
On this database it found the three endpoints and three more between 1.3
and 4.7 ps, added 3 buffers and routed their 6 nets, and ``signoff run
--only slack`` then passed (setup +13.0 ps, hold +6.8 ps).

``make clock-report`` failed on this database: the timer's name lookup took
the '/' and brackets in tree buffer names such as
``clkbuf_3_2__f_u_array/g_bank[0].g_step[2].write_clock`` for hierarchy.
The script now finds clock-path pins in the database by their names without
escapes, and reports 42.6 ps at TT and 54.9 ps at SS, within 50 and 65.

=============================================  ===================  ===================
Figure                                         Run 019 (937.5 ps)   Run 021 (833.3 ps)
=============================================  ===================  ===================
func SS setup WNS, closed                      +17.7 ps             +13.0 ps
hold WNS, closed, before the port-hold stage   +10.3 ps             -2.5 ps (shift FF)
hold WNS, after the port-hold stage                                 +6.8 ps
``clk`` / ``reg_clk`` insertion at SS          337.7 / 324.9 ps     332.1 / 322.4 ps
clock pins at TT / SS (``make clock-report``)  45.4 / 53.9 ps       42.6 / 54.9 ps
port registers off the ``clk`` mean at SS      29.6 ps (of 46.9)    37.7 ps (of 41.7)
LVT / RVT / SLVT, closed                       90.2 / 8.6 / 1.2%    88.1 / 9.9 / 2.0%
hold buffers, ECO shift / func                 947 / 92             762 / 209
cell area (sign-off)                           6,505.4 um2          6,561.5 um2
placed cells                                   48,256               48,714
power at TT (workload)                         84.9 mW              95.6 mW
IR drop, worst rail                            1.27%                1.44%
=============================================  ===================  ===================

Figures that rest on the SRAMs' typical views (timing through the macros,
power and IR drop) are estimates. The recovered database of this run was
not judged, since run 022 replaced it.
