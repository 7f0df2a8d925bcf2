Run 015: clock tree trials, judged after the tree and after global routing
=========================================================================

Run 012's placed database was rebuilt without ``optimize_mirroring`` and
the tree was built again from it in steps, each judged with ``make
clock-report`` on the placement estimate (after the tree) or the global-route
estimate. The report counts every clock pin, the 37 clock gates and the 8
SRAMs included, which sign-off's clock check leaves out. None of these trials
was routed in detail. Figures are at TT for transition and at SS for
insertion.

Run 012's tree, measured the same way, read 146.4 ps worst (a clock gate) and
380.0 ps of ``clk`` insertion after the tree, and 133.6 ps and 347.5 ps
extracted (``doc/plan.rst``, Clock tree).

============================================  ===========  ============  ===============================
Trial                                         Worst pin    ``clk`` max   Decision
                                              (ps)         / mean (ps)
============================================  ===========  ============  ===============================
A: split to 38 ps, any tree buffer copied     205.8        508.2 / 396   trunk is not copied
B: as A, trunk not copied                     51.7         420.6 / 309   root buffer at the pin, taps
                                                                         not copied
C: root buffer, taps not copied, buffer       37.9         390.6 / 310   buffer inputs not judged
inputs held to 80 ps
D: as C, clock pins only                      37.9         381.0 / 298   carried on
E: D after global routing                     65.3         361.4 / 289   leaf buffers to their sinks,
                                                                         split again after routing
F: E's fixes, after global routing            44.1         362.3 / 289   late gates to the trunk
G: late gates, after the tree                 37.9         363.2 / 294   release run (016)
============================================  ===========  ============  ===============================

In A the trunk itself was copied, and its copies hung on the port net, whose
model driver is a BUFx4. The divider's lockup latch on that net read
205.8 ps. In B the gate tap's copies put 11 loads on the trunk's net and a
99 um wire into each copy (115.7 ps in one stage of the loader's path). The
taps keep one buffer each from C on, and a BUFx16f at the pin drives the wire
to the trunk, which took the port stage from 41.9 ps to 12.4 ps and the
latch off the slow net.

Holding the tree's own buffer inputs to a bound (C) copied buffers whose
loads were other buffers. The copies loaded the gates' outputs, and the
``u_array/feature_clock`` gate's net rose to 95 ps, so insertion was 9.6 ps
longer than with clock pins alone (D).

Trial E was routed globally with the double-width rule on 122 upper clock
nets (0 overflow, no ODB-0445). Seven pins of one ``u_array/feature_clock``
leaf read 65.3 ps. Its buffer stood 40 um from its registers (at 117, 61 um;
the registers at 75 to 78 um), and the router took that wire to M2 and M3,
where the placement estimate, at M5's resistance, had read 37.1 ps:

.. code-block:: text

   clknet_4_6__leaf_u_array/feature_clock  driver at (117.1, 60.9)
     guide M2 79.2 55.9 116.8 56.4    the leaf wire along M2
     7 registers at x 75.2 to 77.6

With the leaf buffers moved to their registers and a second split after
global routing (F), every pin was within 44.1 ps at TT, 0 over 50. Setup at
SS was 0.0 ps after the route stage's repair and hold +5.5 ps at FF.

The latest registers of F were the loader's, behind a gate that hung two
levels under the gate tap, and two of them are port registers at +44.4 ps
from the mean after ``flow/port_clock.tcl`` (sign-off's bar is 46.9 ps). In G
the loader's gate (latest register 387.8 ps) moves to the trunk's nearest
second-level buffer, 8.9 um away. The port registers then spread from -29.9
to +38.9 ps around the mean, the latest being two ``g_requant[0]`` registers,
and the latest register overall is under the ``u_array/feature_clock`` gate
at 363.2 ps.

The test-mode leg of the clock mux took four BUFx2 in every trial. The mean
``reg_clk`` arrival in test mode went from 74 ps early to 2.5 ps late at SS.
