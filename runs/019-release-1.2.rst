Run 019: release 1.2, the write channel registered by a functional ECO
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` in an empty folder of a clean clone
of commit 39f2593, started once and not touched until it ended (2 h 18 min
on this machine, four threads, routing on eight). It rebuilt the closed
database of release 1.1, applied the functional ECO to it, recovered leakage
on the ECO's result and judged both. Both verdicts are SIGNOFF PASS.

.. code-block:: text

   ECO route: 7646 nets listed, 5364 wires removed          (release 1.1's timing ECO, as in run 017)
   ECO route: routing every signal net on the kept global routes
   new registers: 43
   write_fire: u_regs/_6971_ drives u_regs/_3239_
   ECO: 87 cells added, 100 pins moved, 154 nets to route
   ECO route: 154 nets listed, 0 wires removed
   repair shift: 82 buffers added, 236 nets to route
   repair func: 43 buffers added, 279 nets to route
   ECO route: 279 nets listed, 95 wires removed
   PASS no input port reaches a clock gate enable            (ECO synthesis and final netlist)
   FAIL input ports reach clock gate enables                 (release 1.1's netlist, as it must)
   Vt swaps applied: 33225
   SIGNOFF PASS lahore_sce: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The base stages equal runs 016 and 017 (the DEF and netlist digests of
``final.odb`` are those of run 017's table), and the ECO's final database
equals that of run 018. ``lock`` is not applicable in the clean clone, and
``record`` wrote ``runs/signoff.csv``. ``signoff run --release`` was then
run on both configurations from the project's checkout, where the lock is
compared.

The ECO
-------

The edit added 43 SDFH registers with the names that synthesis gives them,
43 inverters behind their QN outputs and one AND2 on the ready register's
next state, and moved 100 pins: 86 loads of the 42 buffered write ports, the
load of the ``write_fire`` gate, four decode pins that read the handshake
signals, the ready register's D and eight SI pins where the chains were
opened.
The existing AND3 that formed ``write_fire`` became the D input of
``write_fire_q``. The repair added 82 hold buffers in shift and 43 in func,
all on the ECO's nets. Sign-off's ``frozen`` check counts 212 cells added
and none removed, moved or resized.

=============================================  ====================
Size of the ECO                                Run 019
=============================================  ====================
cells added (edit / repair)                    87 / 125
cell area added                                27.4 um2 (0.42%)
pins moved                                     100
nets routed again (sign-off's count)           362
wire of the nets routed again                  1,725.8 um
signal wire of the block                       275,466.4 to 276,630.3 um (+0.42%)
cells of the block (without fill and taps)     48,044 to 48,256 (+0.44%)
stage time: sources and synthesis              1.1 min
stage time: edit (placement, clocks, scan)     0.3 min
stage time: first route                        8.6 min
stage time: repair, both modes                 3.3 min
stage time: second route, final and GDS        8.2 min
=============================================  ====================

The new registers sit on four free ``reg_clk`` leaves of the register file,
27 of them on the leaf nearest the AXI pins, which now drives 38 sinks. Its
pins are the block's worst clock pins at 45.4 ps at TT and 53.9 ps at SS,
within the tree's budget of 50 and 65 ps, so no leaf buffer was added. Every
chain took five or six registers and all eight are 698 stages long. The
groups of chains 5 to 7 lie within 21 um of their hops, and those of chains
0 to 4 take 86 to 109 um to reach ``clk`` stages in the requantizers, the
loader and the array. ``make scan-sim`` shifts all eight on the ECO's and on
the recovered netlist.

Results
-------

Run 016's figures are release 1.1's sign-off, ``clock-report``,
``insertion`` and leakage reports. Run 019's are taken the same way from its
folder.

=============================================  ===================  ===================
Figure                                         Run 016              Run 019
=============================================  ===================  ===================
func SS setup WNS, closed / recovered          +17.7 / +12.1 ps     +17.7 / +12.1 ps
func FF hold WNS, closed / recovered           +10.3 / +10.2 ps     +10.3 / +10.2 ps
shift SS setup / FF hold, closed               +1,434.5 / +10.3 ps  +1,430.0 / +10.3 ps
shift SS setup / FF hold, recovered            +1,375.2 / +10.2 ps  +1,370.7 / +10.2 ps
clock-pin transition, sign-off (TT)            37.311 ps            47.34 ps
every clock pin TT / SS                        36.9 / 51.5 ps       45.4 / 53.9 ps
``clk`` insertion at SS, max / mean            337.6 / 279.0 ps     337.7 / 279.1 ps
``reg_clk`` insertion at SS, max / mean        324.5 / 311.1 ps     324.9 / 309.0 ps
port registers, ``clk`` / ``reg_clk``, SS      29.8 / 62.0 ps       29.6 / 58.8 ps
hold buffers (base 2,001, ECO 125)            2,001                2,126
cell area (sign-off)                           6,478.0 um2          6,505.4 um2
standard-cell leakage, closed / recovered      56.1 / 33.0 uW       56.3 / 33.1 uW
sign-off leakage goal figure (at most 38 uW)   35.6 uW              35.8 uW
RVT / SLVT, recovered                          77.4% / 1.0%         77.3% / 1.0%
power at TT, closed                            84.9 mW              84.9 mW
IR drop VDD / VSS                              1.27 / 1.05%         1.27 / 1.05%
synthesized cells                              43,187               43,028
=============================================  ===================  ===================

The closed timing is unchanged because every new path starts or ends at a
register on ``reg_clk``, whose period is 1,875 ps, or in a scan hop. The
port registers of ``reg_clk`` now include the 43 capture registers (84 in
all), and the worst of them is still an ``axi_rdata`` register. Figures that
rest on the SRAMs' typical views (timing, power, IR drop) are estimates.

Not run or left open: the ECO's hold repair leaves 12 ps of margin, as the
closing flow does, but no endpoint was checked for how much of the ECO's
own paths that margin covers. The timing of the ECO's routing was not
compared with its estimate before routing.

After the run, in its folder: ``signoff run --release`` on both
configurations from the project's checkout (30 passed each, the lock
compared), ``make views`` and ``make views-check`` (pass; every delivered SDC
within 0.0009 ps of the block's constraints), ``make views-check-bad`` (15 of
15 faults caught), ``make model-arcs RUN="run 019"``, ``make clock-report``,
``make eco-size``, ``make picture-eco`` and the floorplan check on the
placement (pass). The first ``views-check`` failed, because it read the
chain list of the base instead of the ECO's (every chain 5 or 6 stages
short, order differing from the first new register on), so
``flow/views.mk`` now names ``$(ECO)/scan_chains.txt``. The write-channel
pins now end at registers, so their setup arcs in the SS model went from
331.9 ps (run 016, shared with ``axi_arvalid``) to -61.3 ps at most.

.. image:: img/019-eco.png
   :width: 600
