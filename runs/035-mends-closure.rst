Run 035: sign-off of run 034's databases, and the four layouts again
=====================================================================

Run 034's release 1.2, release 1.3 and derivative flows had reached their
closed and recovered databases. This run judged them with sign-off and our
own checks, found the faults below, mended the flow, and built the layouts
again from the stage that each fault changed, in the working checkout's
folder under ``/var/cache``, four flows side by side, four threads a stage
and eight for routing.

Sign-off of run 034's databases
-------------------------------

``make signoff-closed``, ``signoff-r13`` and ``signoff-c4`` ran on the
closed databases (``SIGNOFF_FLAGS=--record``; the recorded figures of these
failed runs were not kept). None passed:

.. code-block:: text

   release 1.2 (signoff/lahore_sce.toml)
     electrical  slew/func/SS: u_loader/_5369_/C 345.9 ps (at most 320)
     slack       setup/func/SS: -6.9 ps, load_dest[1] to u_loader/ready_q
     clocks      port_skew/func/SS/clk: 73.1 ps (at most 46.9),
                 u_loader/head_data_q[85] at 317.4, mean 244.3; 262 of 550 over
   release 1.3 (signoff/lahore_sce_13.toml)
     clocks      port_skew/func/SS/clk: 83.6 ps, u_loader/skid_dest_q[0] at
                 342.8, mean 259.1; 263 of 550 over
     own checks  insertion: clk 374.7 ps at SS (limit 350);
                 clock-report: 91.1 ps at SS on u_loader/u_skid_gate/u_icg/CLK
                 (budget 65), 86.5 ps at TT (budget 50)
   derivative (signoff/lahore_sce_c4.toml)
     slack       setup/func/SS: -3.7 ps, load_dest[1] to u_loader/ready_q
     goals       die_area_um2: 34,270 (at most 34,126)

Every other check passed on the derivative (26 passed, among them drc,
lvs, gatesim, mutants, bench and power), and our own checks passed on it,
the reset check and the odd-image test on its final netlist among them.
The runs of release 1.2 and release 1.3 were stopped once the faults were
known. On the grade's routed database (``vt_eco.odb``) the insertion check
read 370.4 ps for ``clk`` at SS, latest at ``u_loader/head_data_q[85]``.

Causes
------

.. image:: img/035-r13-clock.png
   :alt: Routed clock nets of release 1.3's closed database of run 034 by
         class (upper tree, gated trees, leaves), over the macros

Release 1.3's closed database of run 034 (``make picture-clock`` on a copy
of it). From its DEF: the gate tap at (116.4, 88.3 um), the gate tap's
second-level buffer at (148.8, 61.6 um), the repeater ``wire1508`` at
(77.8, 62.6 um), and the loader's skid and head gates at (13.4, 64.8) and
(15.4, 64.3 um), ``u_lane1``'s gate at (26.0, 31.9 um).

- Loader gates behind a repeater. On release 1.2's core the gate tap's
  second-level buffer stood at the east (148.8, 61.6 um) and the tree
  builder's long-wire repeater ``wire1508`` at the centre (77.8, 62.6 um),
  so the loader's head and skid gates and ``u_lane1``'s gate at the west
  edge were reached over about 140 um and two stages (release 1.3: GCLK
  at 319.9 ps, its three clock pins at 80 to 91 ps of transition). The
  cts script's far-gate rule weighs only the distance to the repeater.
  The head and skid registers are the load port's registers: late, they
  set the port skew and the insertion, and their hold from the port took
  hold buffers that slowed the port's other paths.
- Hold buffers after the input buffer. ``load_dest[1]`` reached the loader's
  ready register through the hold buffers that its direct captures needed;
  on the derivative two of them stood after ``input183``. Moving the ready
  path's first gate onto ``input183``'s output gave +25.3 ps of setup at SS
  in sign-off's timing, and the moved paths kept at least +33.1 ps of hold
  at FF in func and +35.8 ps in shift (a probe on sign-off's parasitics).
- A pin that the slew repair did not see. ``u_loader/_5369_/C`` (an OR3x1 at
  117.4 um driving an OA211x2 at 25.9 um, 91 um of wire) was not in the
  repair's list on ``port_hold.odb``, and read 345.9 ps at sign-off.
- The derivative's outline is sized by utilization, and the mend's cells
  grew it past the limits' die area.

Mends
-----

- ``flow/clock_gate_repeaters.tcl`` (``CLOCK_GATES_REPEATERS=1`` for release
  1.2, the grade and release 1.3): a gate driven by a repeater counts the
  wire back to the first tree buffer and moves onto the nearest second-level
  buffer of the trunk when that is more than 20 um nearer; a repeater left
  without loads goes. On each of the three it moved the head, skid, loader
  and ``u_lane1`` gates (134 to 161 um behind the repeater, 12 to 97 um from
  the trunk's buffer) and removed the repeater.
- A second slew repair round on the repaired wires (``slew_check``) and the
  input-port setup stage (``flow/port_setup.tcl``) after it, in all four
  flows (``doc/plan.rst``, Last stages on the routed database).
- The derivative's core is fixed at release 3.0's 205.632 x 158.220 um.
- The grade takes the slew repair, and its tree's hold census stops at
  40 ps: with the skid registers earlier, three shift-repair buffers sat on
  func paths with 40.7 to 47.2 ps at SS at the tree, which the later stages
  time.

Rebuild
-------

Global routing, second build (0 overflow in all):

.. code-block:: text

   layout          func SS setup  hold SS / FF
   release 1.2     -2.0 ps        +13.1 / +5.0
   1.2 GHz grade    0.0 ps        +10.3 / +3.7
   release 1.3     +0.2 ps        +7.0 / +5.0
   derivative     -10.2 ps        +11.7 / +4.9

Stages after routing and sign-off
---------------------------------

The build went on in the same folder (stages keyed by content), four flows
and up to three sign-off runs side by side, four cores a sign-off run
(``SIGNOFF_FLAGS=--record``).

Release 1.2. Sign-off of its closed database failed on ``drc`` alone (27
passed): one V1.S.2 marker at (158.27, 144.55 um), the clock's V1 dropped
onto the clock pin of an ICGx8DC 20.6 nm from the cell's own V1 (23 nm
asked). The drc-fix stage (``flow/drc_fix.tcl``, marker list
``flow/drc_markers/lahore_sce.txt``) routed ``clock_split_10_net`` again
with a V1 obstruction over that cut; the router reached the pin by a V2
onto the cell's M2, with 0 violations, and the stage found no routed cut at
the marker. ``make drc-fix-bad`` refuses the four bad lists of
``tests/drc_fix/`` and a marked database that was not routed again. Then:

.. code-block:: text

   signoff/lahore_sce.toml     SIGNOFF PASS, 28 passed   setup +18.1 ps, hold +8.7 ps
   signoff/lahore_sce_vt.toml  SIGNOFF PASS, 29 passed   setup +14.1 ps, hold +10.1 ps,
                                                         84.70 mW, RVT 75.4%, SLVT 0.8%

Our own checks passed on both (scan-sim, reset-sim, insertion, clock-report,
vt-mix, utilization, reset-assert-check, weight-tail-netlist, and the
gate-enable check and its bad case on the closed one). ``clk`` 327.2 ps and
``reg_clk`` 319.9 ps at SS. Reset assertion at SS, from the pin's fall to
the output on the extracted wires (bound in brackets):

.. code-block:: text

                  rst_n to load_ready   rst_n to out_valid   reg_rst_n, worst AXI
   closed         393.8 (467.5)         404.3 (562.5)        615.3 axi_wready (1,030)
   recovered      393.8 (467.5)         404.3 (562.5)        773.0 axi_wready (1,030)

1.2 GHz grade. Sign-off of its closed database failed on ``clocks`` alone
(28 passed): ``u_issue/list[1].stored_q[24]`` (the head of scan chain 5)
and ``u_issue/list[1].voxel_q[222]`` on ``clknet_leaf_12_clock_trunk_net``,
whose buffer stood about 90 um from its parent, 50.2 ps after the port
registers' mean at SS (limit 41.7). The late-port stage
(``flow/port_late.tcl``, window 30 ps) read both at +56.0 ps in its own
timing and moved them to ``clknet_leaf_6_clock_trunk_net`` (about +24 ps).
On that database, sign-off (closed) passed ``clocks``, ``slack`` (+16.6
ps), ``drc`` and 25 more checks, and failed ``rtl``:

.. code-block:: text

   rtl  fail outputs: 128 of 173 outputs differ from the RTL (out_data[0] ...)
        fail registers: 170 of 5590 registers' next states differ
             (u_sequencer.wgt_read_enable, u_control.hits[0] ...)
        fail macros: u_wgt0..3.u_macro/ce_in
        note: 22 registers of the RTL and 31 of the final netlist have no partner
             (u_sequencer.count[2:1], offset[2:0], wgt_read_enable[3:0],
             feat_read_enable[1:0], voxels_held[1:0], u_loader.split_node_q[9:2];
             u_lane1.count_node_q[7:0], walk_byte[7:0], three scan lockups ...)

``equiv`` (final netlist against the synthesized one) passed, and so did
``gatesim`` (the locked bench and the odd-image bench on the final netlist)
and our ``weight-tail-netlist``. The synthesized netlist was made from the
same patched sources (``synth.key`` digests equal the sources'). Release
1.2's closed and recovered databases, from the same sources and patches,
pass ``rtl`` (7 of 7). The cause was not found in this run.

Release 1.3. Sign-off of its closed database (of the second build) failed
on ``slack``: ``load_dest[1]`` to ``u_loader/ready_q`` -5.3 ps at SS, where
the port-setup stage had listed the path and moved nothing, since it took
``u_loader/hold1828`` (a hold buffer inside the loader) for logic. The
stage now matches a hold buffer by its name in any module; it moved
``u_loader/_4524_/A`` onto ``input178/Y``. The same run failed ``rtl`` as
the grade did (same points), with ``equiv`` and ``gatesim`` passing.

Derivative. Its timing ECO, vt ECO and port-hold stage ran; the slew
repair's routing (996 pin-corner entries, 36 nets) needed its second
attempt after a pin without access, and that attempt was ended by the
out-of-memory killer with three sign-off runs and CI on the machine. It
was started again.

.. image:: img/035-g1200-clock.png
   :alt: Routed clock nets of the grade's closed database of run 035 by
         class (upper tree, gated trees, leaves), over the macros

The grade's closed database after the late-port stage (``make
g1200-picture-clock``).

Where the first part stopped
----------------------------

The derivative's first detailed routing in this build was ended by the
kernel's out-of-memory killer at 80% of its first pass, with four flows and
CI on the machine, and started again. When this record was written:

- Release 1.2 reached its closed database (``final.odb``, GDS). The second
  slew round found no pin and the port-setup stage no endpoint under 10 ps.
  On the extracted wires, in the recovery's own timing, func SS setup is
  +16.7 ps, hold +29.4 ps at SS and +9.1 ps at FF (func), +7.2 ps at FF
  (shift). ``make insertion``: ``clk`` 327.2 ps at SS (run 034: 345.8),
  ``reg_clk`` 319.9 ps. Our own checks of ``make signoff-closed`` all
  passed on it (scan-sim, reset-sim, insertion, clock-report, vt-mix,
  utilization, reset-assert-check, weight-tail-netlist). Its leakage
  recovery was running, and so was the sign-off run
  (``signoff/lahore_sce.toml``, eight cores), where lock, placement, size,
  structure, grid, design, equiv, electrical, parasitics, slack, corners,
  crossings, lvs, macros and bench had passed and the rest (clocks with the
  port skew, routing, drc, gatesim and others) had not reported. The reset
  check on its extracted wires:

  .. code-block:: text

     corner pin       output          delay  input    bound    slack
     SS     rst_n     load_ready      393.8    1.7    467.5     72.0
     SS     rst_n     out_valid       404.3    1.7    562.5    156.5
     SS     reg_rst_n axi_wready      615.3    1.6   1030.0    413.1  (worst AXI)
     FF     rst_n     load_ready      237.5    0.9    467.5    229.1
     FF     reg_rst_n axi_wready      316.2    0.8   1030.0    713.0  (worst AXI)
- The grade was in its slew repair, release 1.3 in its port-hold stage, and
  the derivative in detailed routing.

Later in the run: sign-off of the grade's recovered database and of
release 1.3's rebuilt closed and recovered databases (port-setup mend in)
gave SIGNOFF PASS, 29 passed each, ``rtl`` among them, recorded.

Not judged in this run: the views of any of the four; the derivative's
closure.
