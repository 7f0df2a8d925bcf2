Run 029: the derivative's second pass, with the flow's four-column fixes
========================================================================

The derivative's RTL as frozen, built in a second folder from synthesis by
``make c4-layout`` with the settings that run 028 and the review of its
placement asked for (735bed1): the 6 x 5 spare grid, the ``reg_clk`` mux
back at the clock pin with a BUFx16f root (``CLOCK_REGISTER_ROOT``), the
port registers balanced again on the global routes
(``PORT_CLOCK_ROUTED``), and the slew repair's buffer at an unbuffered
input port. Two starts were stopped and restarted before this one: the
first on the mux's root buffer, which a later step of the tree stage
expects to find as the tree builder's own, and the second because a
6 x 4 grid gave 22 clusters, fewer than the 5 x 4 grid's 25.

.. code-block:: text

   spares         683 cells in 27 clusters, every free point within 24.1 um
   placement      func SS setup +0.7 ps on placement estimates, ideal clocks
   port clock     after the tree: -78.4 to +46.2 ps, then -31.5 to +44.2 ps around the
                  mean of clk (placement estimate, SS)
   global route   0 overflow; func SS setup +0.1 ps, hold +15.3 / +5.0 ps (SS / FF)
   port clock     on the global routes: -47.6 to +41.8 ps, then -23.0 to +40.8 ps
   timing ECO     shift 835 hold buffers (run 028: 1,108), func 101 (195); func SS setup
                  +20.5 ps, hold +12.0 ps at FF in the flow's sessions; ECO route: first
                  attempt stopped on DRT-1231, the second with the neighbour rows routed
                  with 0 unrouted nets
   Vt ECO         0 swaps
   port hold      6 buffers in front of u_regs/write_data_q registers from axi_wdata
                  (one corner a session); no RESETN under the margin

The mux's root buffer took ``reg_clk`` from 404.4 to 351.8 ps at SS on the
global routes (run 028 against this run, ``make clock-report``), and the
second balance brought the load port's registers from 47.6 to 23.0 ps early
on the mean, where run 028 went into routing with its skid registers 57 ps
early. ``clk`` is unchanged at 381.6 ps on the global routes (379.9 ps in
run 028), now on an accumulator register.

The root buffer also moves the register file's clock about 50 ps earlier
against ``clk``, so the input-port hold of the AXI write data into
``u_regs/write_data_q``, captured on ``reg_clk``, fell under the port-hold
margin for six bits, which the stage buffered. The timing ECO needed fewer
hold buffers than run 028 (936 against 1,303).

.. code-block:: text

   slew repair    0 pins within 20 ps of the limit in either mode
   final          64,378 standard cells, 8,595.4 um2; GDS
   insertion      clk 343.4 ps, reg_clk 328.6 ps at SS (make insertion)
   spare report   683 of 64,378 standard cells (1.06%), reach 24.2 um: pass
   SIGNOFF PASS lahore_sce_c4 (run 029, closed): 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   IR drop 1.27% VDD, 1.05% VSS; power 90.4 mW at TT (estimates)

Sign-off ran on the closed database without ``--record``, in the second
folder, so ``runs/signoff.csv`` keeps run 028's figures, and the leakage
recovery was not run on this build.

================================================  ====================  ====================
Figure                                            Run 028               Run 029
================================================  ====================  ====================
func SS setup (sign-off)                          +15.3 ps              +19.8 ps
hold, worst of both modes (sign-off)              +7.5 ps (func FF)     +1.7 ps (func FF)
``clk`` insertion at SS, max / mean               335.1 / 286.6 ps      343.4 / 285.8 ps
``reg_clk`` insertion at SS, max / mean           370.7 / 352.6 ps      328.6 / 315.2 ps
port registers off the ``clk`` mean at SS         44.2 ps               35.6 ps
``reg_clk`` port registers off their mean at SS   60.2 ps               65.2 ps
clock pins at TT / SS (``make clock-report``)     38.6 / 52.2 ps        42.1 / 54.8 ps
hold buffers                                      3,245                 3,093
spares                                            633 (0.98%)           683 (1.06%)
standard cells / cell area                        64,449 / 8,599.7 um2  64,378 / 8,595.4 um2
================================================  ====================  ====================

The two fixes did what they were for: ``reg_clk`` lost 42.1 ps and the
port registers came 8.6 ps nearer the mean, and the spare report passes.
``clk`` came out 8.3 ps later, on the accumulator gates (336.1 to 343.4 ps
for four of the eight), so this build misses the tree's own budget of
330 ps by 13.4 ps, within the 350 ps limit. The worst hold is an
accumulate path at FF, +1.7 ps, where run 028 had +7.5 ps. The earlier
register clock was not isolated from the other changes, so which of them
moved the accumulator gates was not measured.
