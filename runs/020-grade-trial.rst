Run 020: first trial of the 1.2 GHz grade
=========================================

Release 1.2's RTL (``rtl/`` with ``eco/rtl.patch``) through the closing flow
at 833.3 ps, with the grade's constraints (``constraints/g1200``), scan,
clock gates, OCV and uncertainty in from the start, on release 1.2's core of
194.886 x 149.850 um. It ran ``make g1200-global_route`` in the folder of
run 019 (``build/g1200``), on four threads, from the working tree that was
committed as 388ee18 (which adds settings that this run left unset). Detailed routing was started
and stopped once the cause of the miss was clear.

.. code-block:: text

   synthesis       43,036 cells, 5,324.0 um2 (release 1.2's ECO synthesis: 43,028)
   placement       func SS setup -0.2 ps, hold +5.3 ps at FF; LVT 93.5%, RVT 4.7%, SLVT 1.7%
   clock tree      no gate late enough to move (360 ps); 16 nets split
   repair (tree)   func SS setup -161.1 ps before, -20.4 ps after (TNS -83.6 ps)
   global route    0 overflow; func SS setup -44.6 ps before repair, -28.0 ps after
                   (TNS -174.1 ps, 14 endpoints, all u_array -> u_array); SLVT 4.9%

Synthesis at 833.3 ps gave the same netlist size as at 937.5 ps, and
placement repair met the clock with ideal clocks and 1.7% SLVT. Every miss
after the tree is the multiply, from a feature or weight operand register
to a product register:

.. code-block:: text

   Startpoint: u_array/feature_operand[34]$_DFF_P_
   Endpoint: u_array/g_column[1].product[78]$_DFF_P_
     160.8 ^ clock_gate_tap/Y (BUFx16f_ASAP7_75t_L)
     263.9 ^ clkbuf_2_0_0_clock_gate_tap_net/Y (BUFx12_ASAP7_75t_L)
     305.7 ^ u_array/u_feature_gate/u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
     375.6 ^ u_array/feature_operand[34]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    1019.7 v u_array/g_column[1].product[78]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    capture clock 1036.0 - 833.3 = 202.7 ps, on the trunk's free tree
     -20.4   slack (VIOLATED)

The multiply's 644 ps of data were already SLVT from end to end. What it
lacked was the clock: its operand registers hang below the array's operand
gates on the gate tap's tree and were clocked 354 to 384 ps after the edge,
while the product registers on the free tree were clocked 235 to 254 ps
after it. The operand registers' own inputs, from the SRAMs, had 356 ps
(weights) and 378 ps (features) to spare. Their slack by register class on
the repaired tree (placement estimate at SS):

================  =====  ===========  ============  ==============
Registers         Count  Inputs (ps)  Outputs (ps)  Clock (ps)
================  =====  ===========  ============  ==============
feature operands  64     +378.4       -20.4         353.7 to 382.5
weight operands   128    +356.3       -14.2         372.2 to 384.1
products          256    -20.4        +4.5          234.8 to 253.8
column sums       38     +4.5         +182.2        234.5 to 289.1
accumulators      1,024  +24.4        +44.1         328.9 to 340.8
================  =====  ===========  ============  ==============

The fix is at the clock. The two operand gates move onto the trunk's second
level, as a gate that arrives late already does, which takes two stages off
their registers' clock. Their inputs lose the same time and keep over 250
ps. A threshold would not serve, because the accumulators' gates, at 329 to
341 ps, must stay where they are, and they give the accumulate its time.
The grade names the two gates (``G1200_EARLY_GATES`` in
``flow/grade.mk``), and ``flow/clock_split.tcl`` moves a gate so named
whatever its arrival. Run 021 is the next trial. No class needed an RTL
change.

Not done: the routed timing of this placement, since detailed routing was
stopped. The ``reg_clk`` paths and the load port met after repair, and the
shift mode had +1,425.9 ps of setup and +5.0 ps of hold after the tree.

.. image:: img/020-placement.png
   :width: 500
