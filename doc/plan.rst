Lahore-SCE plan
===============

Lahore-SCE computes one submanifold sparse 3-D convolution layer over a lidar
tile. For every occupied voxel it finds which of its 27 neighbours (itself
included) are occupied, multiplies each occupied neighbour's 16 input channels
by that offset's 16 x 16 weight matrix, sums the products exactly and
requantizes the 16 sums into one row of INT8 outputs. The block is one flat
ASAP7 hard macro, ``lahore_sce``, closed at 937.5 ps (1.067 GHz). What is seen
at its ports and registers is defined in the interface specification
(Lahore-SCE interface).

Function
--------

A tile is a cube of 32 voxels a side with at most 448 occupied voxels. Its
occupancy arrives as a breadth-first octree of five levels, at most 1,024 node
bytes, and its features as one 16-channel INT8 row per voxel in Morton order.
The weights hold 27 x 16 x 16 INT8 values, one 16 x 16 matrix per neighbour
offset. The DMA fills the stores through the load port, software sets up the
layer and writes CTRL.START, and the block sends one 128-bit row per voxel on
the output port in Morton order. The exact arithmetic is given in the
Computation section of the interface specification.

Take a voxel with eight occupied neighbours. The block looks up all 26
neighbour offsets in the octree, finds eight hits and adds the voxel itself,
and then runs nine 16 x 16 matrix-vector products into the same 16
accumulators. Only after the ninth does the requantizer turn the sums into
the voxel's output row.

Units and data flow
-------------------

.. code-block:: text

   load_*  -> loader -> occupancy x2, features x2, weights x4
   walker  -> issue -> lane 0 / lane 1 -> hit lists -> sequencer
           -> feature row + weight word -> multiplier array (8 in x COLUMNS out)
           -> accumulators -> requantizers -> output buffer -> out_*
   axi_*  <-> register file (reg_clk) <-> run control (clk)

==============================  ===========  =====================================================
Module                          Rough cells  Function
==============================  ===========  =====================================================
``lahore_regs``                 6,000        AXI4-Lite slave and register file on ``reg_clk``
``lahore_control``              600          run control on ``clk``: start handshake and held
                                             start, busy, done and parity events, the HITS and
                                             CYCLES counters
``lahore_loader``               2,500        load port, store writes, child count and parity
                                             generation, weight beat pairing
``lahore_walker``               1,000        depth-first octree walk that yields each output voxel
``lahore_issue``                2,500        neighbour coordinates, lane assignment, ping-pong
                                             hit lists, voxel completion
``lahore_lane`` (x2)            1,500 each   three-slot descent pipeline over its own occupancy
                                             copy
``lahore_sequencer``            1,500        the one sequencer for all multiplier lanes, feature
                                             and weight addressing
``lahore_array``                20,000       COLUMNS columns of 8 signed INT8 multipliers, adder
                                             trees, two banks of 16 accumulators
``lahore_requant`` (x COLUMNS)  2,000 each   bias add, scale multiply, rounding shift, ReLU,
                                             INT8 saturation
``lahore_outbuf``               800          row assembly, two-entry skid buffer, ``out_last``
``lahore_clkgen``               100          ``reg_phase`` port flop, ``reg_clk`` divider, test
                                             clock mux, reset synchronizers
wrappers                                     ``lahore_sram_occ``, ``lahore_sram_feat``,
                                             ``lahore_sram_wgt``, ``lahore_clock_gate``,
                                             ``lahore_clock_mux``, ``lahore_reset_sync``;
                                             ``lahore_sync`` is a two-flop synchronizer
                                             without reset that no unit uses
==============================  ===========  =====================================================

The rough figures add up to 46,000 cells at COLUMNS = 4, and the plan
estimated 48,000. The first synthesis (run 001 and run 002) counted 56,687
cells at COLUMNS = 4. The trial netlist sets COLUMNS to the value whose count
lies nearest 48,000, and at COLUMNS = 2 synthesis counted 42,686 (run 009),
so COLUMNS is 2. With the registered load port the count is 43,195.

======================  ==========  =========================================
Unit                    Cells       Note
======================  ==========  =========================================
``lahore_array``        15,637      products, column trees, two banks
``lahore_requant`` x2   4,561 each  radix-4 Booth 33 x 16 product in two stages
``lahore_regs``         5,238
``lahore_issue``        5,005       two 27-entry hit lists
``lahore_loader``       3,323       two-entry skid buffer at the load pins
``lahore_outbuf``       1,344
``lahore_walker``       967
``lahore_lane`` x2      821 each
``lahore_control``      422
``lahore_sequencer``    325
clocks and wrappers     about 200
======================  ==========  =========================================

The requantizers are twice the rough figure because a 33 x 16-bit product
does not fit one cycle at SS, so each is a Booth carry-save tree over two
stages. The issue unit holds two full hit lists of 27 entries. At
COLUMNS = 2 the array does 16 products a cycle, and every tile takes twice
the cycles of COLUMNS = 4, which the throughput goal allows because it is
normalized to the array bound per column.

The walker enumerates the occupied voxels in Morton order. For each one the
issue unit sends its 26 neighbour lookups to the two lanes (neighbours outside
the cube are misses without a read) and adds the self entry. The hits pass to
the sequencer as a stream of (offset, voxel index) pairs closed by one end
token per output voxel. A walk stopped by a parity error sends a closing token
that asks for a row of zeros. One sequencer drives every multiplier lane, as
in Baranov, "Design of high-performance digital signal processing systems",
chapter 1. For each hit it reads the neighbour's feature row once, then steps
through the 16/COLUMNS output groups and the two input halves, reading one
weight word per cycle. After a voxel's last hit the accumulator banks swap,
and the requantizers drain the full bank into one output row while the array
fills the other.

Pipeline and numerics
---------------------

Each word is the narrowest that stays bit-exact, following Plotnikov,
"Automated design of digital filtering systems in FPGA and ASIC bases",
chapter 2. The ranges follow from signed INT8 operands.

=====================================  ===============================================  ===================
Value                                  Range                                            Width
=====================================  ===============================================  ===================
product of two INT8                    -128 x 127 = -16,256 to -128 x -128 = 16,384     16 bits signed
column sum of 8 products               -130,048 to 131,072 (2^17)                       19 bits signed
accumulator, 27 x 16 = 432 products    -7,022,592 to 7,077,888, below 2^23 = 8,388,608  24 bits, 32 kept
accumulator + BIAS                     two 32-bit signed values                         33 bits signed
times SCALE (unsigned 16 bits)         magnitude below 2^32 x 2^16 = 2^48               49 bits signed
=====================================  ===============================================  ===================

The accumulators are 32 bits because the requirements name that width, even
though 24 bits hold every sum. The scaled value p is shifted right by SHIFT
(0 to 63) with round-half-to-even. Since every p is smaller than 2^48 in
magnitude, any SHIFT of 49 or more gives 0, so the shifter spans 0 to 49 and
larger values are clamped to 49. Rounding adds 2^(SHIFT-1) - 1 plus bit SHIFT
of p before the arithmetic shift. For example, with SHIFT = 1 the value 5
(2.5) rounds to 2, 7 (3.5) rounds to 4 and -5 rounds to -2. ReLU and the INT8
saturation follow.

The output group is the inner loop of the sequencer, so a given accumulator is
written only every 16/COLUMNS cycles and the accumulate may be pipelined. Each
requantizer drains 16/COLUMNS channels per voxel, which fits within the 32/COLUMNS
cycles that even a voxel with only its self hit takes in the array.

Descent pipeline
~~~~~~~~~~~~~~~~

A lane walks one lookup down five levels. Each level takes three cycles,
fixed:

=====  ===============================================  ==============================
Cycle  Work                                             Budget at SS
=====  ===============================================  ==============================
1      occupancy SRAM read into a register              218 ps clock to output, 240 ps
                                                        with the 10% derate
2      masked popcount of the word's node bits below    a 31-bit popcount and a mux
       the octant bit, and the bit test, into a
       register
3      add of the word's child count and the popcount,  55 ps of derated SRAM setup at
       which is the SRAM's next address                 the end
=====  ===============================================  ==============================

A clear octant bit ends the lookup as a miss. Three lookups share the loop in
its three slots, so a lane reads its SRAM every cycle. A full lookup takes
5 x 3 = 15 cycles. The last child index minus NODES is the neighbour's voxel
index, and writing it to the hit list and the sequencer taking it add three
cycles, so a hit reaches the array within 18 cycles of issue when there is no
contention. The front end carries an assertion of this bound. The walker uses
lane 0's read slot when no lookup waits, and it wins when the next voxel is
needed. It reads each internal node once per tile, so at most 1,024 of lane
0's slots go to the walk. This loop is where the RVT floor of the Vt plan
costs most.

Memories
--------

========================  ===============  ============  ============  ========================================
Instances                 Macro            Size (um)     Area (um2)    Contents
========================  ===============  ============  ============  ========================================
``u_occ0``, ``u_occ1``    fakeram_256x64   16.72 x 42.0  702.2 each    identical occupancy copies, one per lane
``u_feat0``, ``u_feat1``  fakeram_256x128  16.72 x 84.0  1,404.5 each  feature rows, voxel index bit 8 selects
``u_wgt0`` to ``u_wgt3``  fakeram7_64x256  33.25 x 46.8  1,556.1 each  weight words, address bits 7:6 select
========================  ===============  ============  ============  ========================================

The eight macros take 10,438 um2. The occupancy, weight and feature word
formats are given in the interface specification (Occupancy image, Weights
and Features). Each store holds its largest image with room to spare, since
1,024 nodes fill 256 occupancy words, 27 x 8 = 216 weight words fit in
4 x 64, and 448 voxels fit in 512 feature rows. All eight macros are single-port with registered read data and
50 ps setup and hold. Their views are typical only, so they take a 10% derate,
and every figure that rests on them is an estimate. Their pins sit on the left
edge in M4. The fakeram model ORs a write into the array, so each wrapper
simulates a plain write, and fakeram7_64x256 ships only a stub, so its wrapper
carries its own behavioural model.

A macro's chip enable is high only in the cycles in which the loader writes
it or reads back a weight word, or a lane or the sequencer reads it, so an
idle block draws macro leakage alone. The bench checks this rule in every run.

Throughput and latency
----------------------

The array does 8 x COLUMNS products per cycle, and a neighbour needs
16 x 16 = 256, so each occupied neighbour takes 8 cycles at COLUMNS = 4 and 16
at COLUMNS = 2. A 448-voxel tile averaging nine occupied neighbours has 4,032
of them and takes about 32,000 cycles (30 us). The workload run holds the
engine to within 6% of that array bound. The bound is the workload tile's;
a tile with many sparse voxels can exceed it:

.. code-block:: text

   tile_rate = tile_cycles * columns / (32 * tile_neighbors)  <=  1.06

=======  ====================  ==============================  ==================
COLUMNS  Cycles per neighbour  Array bound, 4,032 neighbours   Most cycles allowed
=======  ====================  ==============================  ==================
4        8                     32,256                          34,191
2        16                    64,512                          68,382
=======  ====================  ==============================  ==================

The lanes only just keep pace. Two lanes read one node each per cycle, which
is about 60 cycles of lookups for a voxel with nine hits against 72 cycles of
array work, and voxels with few hits fall behind. Two ping-pong hit lists let
the lanes work on voxel v+1 while the array computes voxel v. The sequencer
takes hits from a list while the lanes are still filling it, and the lists
swap once the voxel's 26 lookups are complete and its list is empty. Waiting
for a complete list would leave the array idle for the lookup time of every
sparse voxel. The design review (finding R7) puts that at 1.04 to 1.11 of the
array bound on plane and shell tiles, over the goal, against 1.00 to 1.01
when hits are taken as they arrive.

Clocks
------

``clk`` enters at the middle of the north edge. Its balanced tree reaches
every flop, port flops included. The fabric's ``reg_phase`` is captured by a
port flop in that tree, and the port flop feeds the divider, a single flop
whose output is ``reg_clk``. The divider and the test clock mux behind it sit
at the clock pin and are clocked from the root buffer, outside the balanced
tree. The path from the port flop to the divider therefore sees a capture
clock about 300 ps early, which this one-stage path absorbs easily. The
generated clock ``reg_clk`` (divide by 2) is declared on the mux output, and
its own tree is built from there to end near the ``clk`` sinks. How the phase
of ``reg_phase`` is defined is in the interface specification (Clocks), and
that definition counts both flops.

============  ========  ===============  ================================================
Clock         Period    Insertion at SS  Made of
============  ========  ===============  ================================================
``clk``       937.5 ps  at most 350 ps   balanced tree from the north pin
``reg_clk``   1,875 ps  at most 420 ps   about 30 ps to the divider, 115 ps through divider
                                         and mux, at most 250 ps of its own tree, so
                                         about 395 ps
``scan_clk``  10 ns                      the ``clk`` port in shift mode
============  ========  ===============  ================================================

Paths between ``reg_clk`` and ``clk`` are synchronous and timed without
exceptions. A ``reg_clk`` pulse lasts two core cycles, so the core edge-detects
commands from the register side, and core events are held as levels until the
register side clears them.

Port budgets count from the mean clock arrival at the registers, because the
neighbouring blocks share the clock at a matching insertion. Every port flop
must therefore sit within 5% of the period of that mean (47 ps for ``clk``,
94 ps for ``reg_clk``). Most registers hang below clock gates, whose trees are
a stage deeper than that of the free registers, so the output port's
registers came out about 55 ps early at SS (run 011). After the tree is built,
every port register more than 30 ps early on the placement estimate gets one
or two BUFx4 on its clock (``flow/port_clock.tcl``). The setup uncertainty is 28 ps and the hold
uncertainty 8 ps. The time left inside the block follows from the external
delays:

=====================================================  ============  ==============  ===========
Ports                                                  Clock         External delay  Left inside
=====================================================  ============  ==============  ===========
``load_*``, ``reg_phase``, test ports (func)           ``clk``       470 ps          439.5 ps
``out_*``                                              ``clk``       375 ps          534.5 ps
``axi_*``, ``irq``                                     ``reg_clk``   845 ps          1,002 ps
every port in shift                                    ``scan_clk``  4 ns (40%)      5,972 ps
=====================================================  ============  ==============  ===========

The block is hardened as one level, so a flat timing check across a
hierarchy does not apply. Sign-off already times it flat.

Clock tree
----------

The tree starts at a BUFx16f beside the ``clk`` pin, which drives one wire to
the trunk, a BUFx16f at the centre of the registers. The trunk feeds the tree
builder's tree of the free registers and a second BUFx16f, the gate tap, whose
own tree reaches the clock gates. Each gate stands at the centre of its sinks
and drives the first level of its own tree. Gates far from the centre hang
on the trunk's second level instead. The divider and the test mux sit at the
pin on a buffer of their own, and ``reg_clk`` gets its own tree from the mux
output. The leaves are BUFx12 with at most 12 sinks within 30 um.

The budget holds on routed, extracted parasitics at every clock pin, the
clock gates' and the SRAMs' included. Sign-off itself judges the register
and latch pins at 60 ps.

=================================  =============  ============================================
Figure                             Budget         Limit it keeps a margin to
=================================  =============  ============================================
clock-pin transition at TT         50 ps          60 ps (sign-off, ASAP7)
clock-pin transition at SS         65 ps          the libraries' 320 ps
``clk`` insertion at SS            330 ps         350 ps (Clocks)
``reg_clk`` insertion at SS        400 ps         420 ps (Clocks)
port registers from the mean, SS   40 ps          46.9 ps (5% of the period, sign-off)
=================================  =============  ============================================

The SS figure follows from TT, since the slowest leaves of run 012 read 1.12
to 1.4 times their TT transition at SS.

Run 012 missed 60 ps at TT on one register pin, and its clock gates, which
sign-off does not count, reached 133.6 ps. Its extracted tree showed where
the time goes:

* 58% of the clock wire lay on M2 and M3, at 30.5 and 32.0 ohm/um. These are
  the leaf nets, which the global router takes to the signal layers whatever
  the clock layers are. M4 and M5 gave 18 to 19 ohm/um and M6 11.9 ohm/um.
* Vias were 48% of the clock nets' resistance (24,147 vias). All clock wire
  together came to 49.5 ohm/um against the 19.3 ohm/um that the flow's
  estimate assumes (M5). The capacitance agreed (0.164 against 0.172 fF/um).
* The clock gates hung on second-level nets where one BUFx12 drove 4 to 12
  gates over 46 to 107 um. The SRAM ``u_wgt1`` (25 fF of clock pin) shared a
  leaf with 13 registers, 34 um from the buffer, and read 83.8 ps. That leaf
  set the register miss.
* Of the 347.5 ps of ``clk`` insertion, 41.9 ps was the port driving 86 um of
  wire to the trunk, and 37.3 ps the wire of one 155 um leaf net in the
  loader's gated tree.

Because the leaves are short and loaded by their pins, the placement
estimate still matched the routed transition on average, at 1.02 times (sd
0.09) over 556 register leaves. On the leaves over 30 ps it read up to 1.28
times low. The global-route estimate was pessimistic, with the routed
figure at 0.92 of it (sd 0.05) and never above 1.02 times on those leaves.
The flow therefore aims at 38 ps on the placement estimate and at most
49 ps on the global-route estimate for 50 ps routed.

The tree is held to that budget as follows (``flow/cts.tcl`` and
``flow/clock_split.tcl``):

* Each leaf buffer moves to the centre of its clock pins. The tree builder
  had left some at a branch point up to 40 um from their registers, and such
  a leaf wire was routed on M2 and M3 (a ``u_array/feature_clock`` leaf read
  65 ps at TT on the global routes where the placement estimate gave 37 ps).
  The long wire is then the leaf buffer's input, which the router keeps on
  M4 and above.
* A clock gate whose latest register arrives after 360 ps on the placement
  estimate at SS moves onto the net of the trunk's second-level buffer
  nearest to it, two stages nearer the root than the gate tap's tree. The
  estimate read about 1.09 times the routed insertion of run 012, so 360 ps
  stands for 330 ps routed. In run 012 this was the loader's gate, the latest
  of all at 381 ps, whose registers include port registers.
* A clock gate that the tree builder's long-wire repair left behind a
  repeater counts the wire back through the repeater to the gate tap's
  buffer, and moves onto the nearest second-level buffer of the trunk when
  that is more than 20 um nearer (``flow/clock_gate_repeaters.tcl``,
  ``CLOCK_GATES_REPEATERS``, on the 194.886 x 149.850 um core of release 1.2,
  the grade and release 1.3). On that core the gate tap's second-level buffer
  stood at the east and its repeater at the centre, so the loader's head and
  skid gates at the west edge were reached over about 140 um and two stages.
  Their registers, port registers of the load port, came 73 to 84 ps after
  the port's mean at SS, and release 1.3's at 374.7 ps against the 350 ps
  limit (run 034).
* Every clock net whose slowest clock pin is over 38 ps on the placement
  estimate at TT gets a copy of its driver, fed from the same net, for one
  of two groups of its sinks by location. Both buffers move to the centre of
  their own sinks. A copy adds no stage, so the insertion delay falls as the
  wires shorten. An SRAM whose register leaf is over the bound ends up on a
  copy placed at its clock pin, as four of the eight did in run 016. Clock
  gates, the trunk and the gate tap are not copied, since
  copies of the taps hung long wires on the nets above them and made the
  insertion longer. After global routing the same split runs once more at
  49 ps on the global-route estimate, and the copies are routed
  incrementally.
* The root buffer at the pin takes the long wire off the port and off the
  divider's lockup latch.
* In test mode the mux passes ``clk`` and bypasses the divider, so ``reg_clk``
  reached its registers about 74 ps early at SS and capture paths between
  the two trees took hold buffers. BUFx2 delay buffers ahead of the mux's
  ``clk`` input are added one at a time while they bring the test-mode
  arrival closer to the functional one. Four of them leave 2.5 ps.

A non-default rule of double width and spacing on the nets above the leaves
(M4 to M7), set at global routing so that the repair after the tree would not
stop on it (ODB-0445), was tried in run 016 and left out. The detailed router
could not clear the RECTONLY faults that the wide wires made on M4 and M5
(270 after 15 iterations, where run 012 reached 0 after 4), and the budget
holds on the global-route estimate without it.

The leaf clusters were left at 12 sinks within 30 um. Of run 012's 556
register leaves only 17 were over 30 ps routed, and the split takes those
apart where they are.

Speed grade
-----------

The 1.2 GHz grade is release 1.2's block at 833.3 ps, with ``reg_clk`` at
1,666.6 ps and the same RTL, function, cycle count, outline and pins. Its
constraints keep the uncertainty, the derates and the ports' absolute
external delays, so a ``clk`` path and a path between the two clocks (one
core cycle apart) lose 104.2 ps and a ``reg_clk`` path 208.4 ps. The clock
tree keeps the budgets of the previous section, which do not scale with the
period, but the port-register window (5% of the period) shrinks to 41.7 ps,
only 1.7 ps over the tree's 40 ps.

The figures below were measured on run 019's closed database (the ECO's,
before leakage recovery, 90% LVT) with its sign-off parasitics and the
flow's libraries, setup at SS (0.63 V, 100 C) and hold at FF. With the
grade's constraints every ``clk`` path shows run 019's slack less exactly
104.2 ps (worst -86.5 against +17.7 ps). Figures that pass through an SRAM
rest on its typical view and are estimates.

=============================  ========  ========
Per cycle at SS (ps)           937.5 ps  833.3 ps
=============================  ========  ========
period                         937.5     833.3
setup uncertainty              28        28
clock skew allowance           50        50
flop setup (SDFHx1)            25        25
clock to output (SDFHx1, LVT)  81        81
left for logic                 753.5     649.3
=============================  ========  ========

The skew allowance covers the up to 51 ps that run 019's worst paths show
between registers on different branches of the tree, and two classes that
see much more are treated below. The setup is the largest that those paths
show for SDFHx1, and its clock to output is taken at the tree's 65 ps clock
transition at SS and 2.88 fF (77.5 ps at 40 ps). At the load port the DMA's 470 ps leaves 833.3 - 470 = 363.3 ps
before the next edge, and the setup uncertainty takes 28 ps of that, as in
the table of the Clocks section:

=====================================================  ============  ==============  ===========
Ports                                                  Clock         External delay  Left inside
=====================================================  ============  ==============  ===========
``load_*``, ``reg_phase``, test ports (func)           ``clk``       470 ps          335.3 ps
``out_*``                                              ``clk``       375 ps          430.3 ps
``axi_*``, ``irq``                                     ``reg_clk``   845 ps          793.6 ps
=====================================================  ============  ==============  ===========

The table gives each class's worst setup slack in ps. "SLVT gain" estimates
what SLVT twins of the cells on run 019's worst path would save, at 0.815 of
the LVT delay and 0.625 of the RVT delay. For the trial every cell with less
than 30 ps of slack at 833.3 ps, the clock network apart, got its SLVT twin
in run 019's database (7,502 cells, a change of master only), and sizing was
then tried with the flow's setup repair limited to sizing and pin swaps.
Between the SRAMs and the operand registers, where the 16 multipliers start,
lie only a 4-to-1 multiplexer on ``weight_macro`` or a 2-to-1 one on
``feature_macro`` and the choice against the stash.

==================================  =======  ========  =========  ==========  ========================
Class                               Run 019  833.3 ps  SLVT gain  SLVT trial  Closed by
==================================  =======  ========  =========  ==========  ========================
operand fan-out, weight SRAMs       454.3    350.1                            nothing (estimate)
operand fan-out, feature SRAMs      404.9    300.7                            nothing (estimate)
multiply                            25.5     -78.7     97.5       -1.3        SLVT and sizing (+2.5)
column sum                          34.4     -69.8     150.3      79.6        SLVT
accumulate                          18.8     -85.4     80.5       -36.8       RTL change (sizing -1.2)
accumulator clock-gate enables      57.5     -46.7     53.0       -10.5       SLVT and sizing (+28.3)
requantizer carry-save product      211.9    107.7                            nothing
requantizer carry propagation       245.0    140.8                            nothing
loader child count                  17.7     -86.5     179.3      91.3        SLVT
walker                              57.6     -46.6     141.9      107.0       SLVT
lane slot to the issue unit         98.7     -5.5      129.0      97.6        SLVT
``load_*`` into the loader          55.6     -48.6     66.0       18.4        SLVT
``load_ready``                      44.1     -60.1     56.0       1.7         SLVT and a reset buffer
``out_ready`` into the run control  27.0     -77.2     89.9       21.5        SLVT
``out_*``                           109.5    5.3                  108.6       SLVT on the reset net
``axi_*`` into the register file    358.4    150.0                            nothing
register file on ``reg_clk``        1,328.5  1,120.1                          nothing
``clk`` to ``reg_clk``              272.7    168.5                            nothing
==================================  =======  ========  =========  ==========  ========================

At 833.3 ps a few more paths pass with little margin, from the core reset
into the loader's clock gate (16.2 ps) and the issue unit (22.6 ps), to
``scan_out`` in func (20.6 ps) and from the loader's tile size into the
lanes (27.1 ps). Every other class keeps at least 79.6 ps (the drain into
the requantizers).

At SS an SLVT cell takes 0.81 to 0.83 of its LVT twin's delay (NAND2, INV,
XOR2, FA, MAJ, AO22, OA211, AND4 and BUF at 40 ps and 2.88 fF, every arc
averaged), so we use 0.815. SDFHx1's clock to output goes from 77.3 to
61.0 ps, and RVT takes 1.30 times the LVT delay. The failing classes' fan-in
cones hold 11,437 cells, of which 6,660 have negative slack at 833.3 ps.
That is about two thirds of the multiply's 5,304 cells and of the
accumulate's 3,676, half of the loader's 765, 30% of the column sums' 1,249
and 6 to 71 cells in each other class. The trial brings SLVT to 8,070 of
48,248 cells (16.7%), well within the 35% cap of 16,886. After the leakage
recovery RVT must still make up 30% (14,475 cells). In the trial 27,276
cells keep more than 200 ps of slack, enough for 630 ps of cells to go RVT
above the recovery's 10 ps margin, so the floor looks reachable (estimate).

The accumulate cannot close by sizing and Vt. Its worst path reads the held
sum through a 16-to-1 multiplexer (two banks of eight channels) selected by
``sum_bank`` and ``sum_step``, about 240 ps before the 32-bit add starts.
Seven of its 18 cells are already SLVT, so the others can give back 80.5 ps
of the 85.4 ps it lacks, and with sizing it stops at -1.2 ps, where the
closing flow repairs to a 20 ps margin. Each token's bank, step and clear
are known a stage earlier (``product_bank``, ``product_step``,
``product_clear``), so the RTL change moves the multiplexer and the clear
into the column-sum cycle, into one 32-bit register per column beside
``column_sum``, and leaves the add alone in the accumulate cycle. The output
group is the sequencer's inner loop, so an accumulator is written at most
once every eight cycles and is never read a cycle early while it is being
written, which an assertion should hold. Every accumulator takes the same
value in the same cycle as before, at the cost of 64 registers, and we
expect about 130 ps of slack at 833.3 ps without SLVT (estimate from
run 019's path).

Most of the multiply's shortfall is skew. Its operand registers hang below
``u_weight_gate`` and ``u_feature_gate`` and see the clock at 332 ps at SS,
the product registers on the free tree at 182 ps, which after CRPR is 137 ps
against the multiply. Within the 50 ps allowance it would gain about 87 ps
(estimate), more than from SLVT, and hanging both gates on the trunk's
second level, as the tree does for late gates, takes two stages off their
branch. ``load_ready`` and ``out_valid`` are ANDed with the internal core
reset, whose net leaves the synchronizer with 18.7 fF at 160 ps transition,
and a buffer of their own on it should give ``load_ready`` more than the
trial's 1.7 ps (not tried).

The descent stays at three cycles a level and closes as it is. Its popcount
cycle is where the RVT floor bites, since its 13 cells going RVT would add
about 158 ps, so the recovery can take only part of the loop:

=====  =============================================  ==========================================
Cycle  Work                                           At 833.3 ps, SS
=====  =============================================  ==========================================
1      occupancy SRAM read into a register            240 ps clock to output with the derate,
                                                      497.2 ps slack (estimate)
2      masked popcount of the node bits below the     99 ps clock to output, 528 ps of logic in
       octant bit, and the bit test, into a register  13 LVT cells, 157.0 ps slack
3      add of the child count and the popcount,       76 ps clock to output, 447 ps of logic in
       which is the SRAM's next address               12 cells, 181.3 ps slack, 176.3 ps against
                                                      55 ps of derated setup (estimate)
=====  =============================================  ==========================================

Hold does not depend on the period, but SLVT speeds up both the launching
flop and the path. At FF an SLVT cell takes about 0.86 of the LVT delay
(SDFHx1's clock to output goes from 33.5 to 28.5 ps at 20 ps and 1.44 fF),
so short paths out of swapped registers lose 4 to 12 ps:

================================================  =======  ==========
Worst hold at FF (ps)                             Run 019  SLVT trial
================================================  =======  ==========
``clk`` to ``reg_clk``, run control to registers  9.2      9.2
loader into the feature SRAMs' write data         10.8     -1.2
scan hops in the array                            11.2     6.0
endpoints under the repair's 12 ps margin         35       233
================================================  =======  ==========

The hold repair after the swaps covers these with buffers, which keep RVT.
The flow's libraries put run 019's worst hold at 9.2 ps where sign-off reads
10.3 ps, and both agree on setup. Every figure here is run 019's netlist,
synthesized and placed for 937.5 ps. The grade's own synthesis and placement
were not timed, buffering and cloning were left out of the sizing trial, and
the trial's hold was not repaired.

Closing the grade
~~~~~~~~~~~~~~~~~

The grade's own layout (runs 020 to 022) closed without the accumulate
change, so its RTL is release 1.2's, unchanged, and the bench runs on it at
833.3 ps. In that layout the accumulators hang below the bank and step write
gates, whose clock arrives about 60 ps after that of ``column_sum``, which
gives the accumulate time that run 019's numbers do not show. After the
timing ECO it kept +20.6 ps (run 021). The change described above stays
the fix should a later layout need it.

What the grade needed instead was in the tree and in the flow:

* The two operand gates hang on the trunk's second level, as a late gate
  does (``G1200_EARLY_GATES`` in ``flow/grade.mk``). Their registers went
  from 354 to 384 ps at SS to 241 to 282 ps, beside the product registers at
  243 to 263 ps, and the multiply's miss after the tree went from -161.1 to
  -90.0 ps before repair. The operand registers' inputs keep 271 ps.
* Double spacing on M4 to M7 for the nets above the leaves
  (``CLOCK_NDR=spacing``) took the ``clk`` insertion from 332.1 to 316.5 ps
  and routed clean, but left four signal pins over the 320 ps slew limit at
  SS (run 022), so the grade routes without it and misses the tree's own
  330 ps by about 2 ps, within the 350 ps limit.
* The repair sessions load both corners, and a port delay then refers to the
  register nearest the mean arrival at both. At FF that register lay 13.8 ps
  later than the one nearest the FF mean, which sign-off takes with one
  corner loaded, so the flow saw scan-in hold paths 13.8 ps better than
  sign-off did and left three of them 0.8 to 2.5 ps short (run 021). A last
  stage (``flow/port_hold.tcl``) times the input ports' hold paths one mode
  and corner a session and puts a BUFx2 in front of each endpoint under
  5 ps.

The closed grade used far less SLVT than the budgets allowed for, 2.0% of
its cells (run 021), because the repair sized and buffered before it swapped
and the skew was gone.

The leakage recovery runs on the grade's closed database with release 1.2's
script and margins (``eco/recovery.mk``). A swap may take an endpoint's
setup slack down to 10 ps and its hold slack down to 5 ps, and no lower
than the closed database had. Sign-off's bar is 0 for both. The 10 ps
cover the difference between the recovery's timing and sign-off's, which
for setup was 0.02 ps in run 021, and the difference at the ports, where the
recovery's sessions hold both corners (see above). A swap only slows a
cell, so hold gets better except through the clock network, which is not
swapped, and the 5 ps hold floor only keeps a swap from being taken back in
the next round. On run 022's closed database the recovery reached 71.0% RVT
and 1.6% SLVT with every endpoint above its floor, and sign-off's ``slack``
passed on the result. Its port registers sit at most 37.7 ps from the
``clk`` mean at SS (41.7 allowed), and the worst static drop was 1.44% with
the SRAM power scaled to the clock (run 021, an estimate).

Last stages on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every layout ends with the same scripted stages after the timing and Vt
ECOs, each timed on the extracted wires one mode and corner a session, as
sign-off times them, and each routing only the nets that it touched
(``flow/release13.mk``):

* The port-hold stage puts a BUFx2 in front of each endpoint that an input
  port reaches with under 5 ps of hold.
* The slew repair sizes up the driver of each pin within 20 ps of the
  libraries' 320 ps limit, or copies it. It runs twice, the second time on
  the first round's wires (``slew_check``): rerouting the repaired nets and
  their neighbours lengthened another net of the loader's weight merge on
  release 1.2 to 345.9 ps at SS at sign-off, where the first round had found
  it under 300 ps (run 034).
* The port-setup stage (``flow/port_setup.tcl``) lists each input-port
  endpoint under 10 ps of setup at func SS whose path runs from the input
  buffer through hold buffers alone into its first logic cell, and moves
  that cell's pin onto the input buffer's output; a hold buffer counts by
  its name in any module. The hold buffers keep the
  direct captures that needed them. On the derivative ``load_dest[1]``
  passed two hold buffers on its way to the loader's ready register, whose
  setup missed by 3.7 ps at SS at sign-off, while its hold at FF had 86.7 ps
  (run 034).
* The derivative then runs a third slew round and a second port-setup round
  (``slew_check_2``, ``port_setup_2``). Its second slew round had sized the
  driver of a net of 89 loads up to the largest inverter, which left 18
  pins at up to 334 ps at FF, and its first port-setup move loaded the
  input buffer that ``load_dest[0]`` shares with the loader's ready
  register, whose path through two hold buffers then missed setup by
  1.5 ps at SS at sign-off (run 036).
* Where a configuration sets ``PORT_LATE_WINDOW`` (the grade, 30 ps), the
  late-port stage (``flow/port_late.tcl``) times func at SS and moves each
  port register later than the port registers' mean by more than that onto
  the nearby leaf net of its tree that brings it nearest the mean; both
  leaf nets are routed again. The early ones take delay buffers before
  routing (``flow/port_clock.tcl``).
* Where a configuration lists markers of sign-off's drc check in
  ``flow/drc_markers/`` (``DRC_FIX_MARKERS``), the drc-fix stage
  (``flow/drc_fix.tcl``) puts an obstruction over each routed cut that makes
  a listed cut-spacing marker, routes its net again, removes the
  obstructions, and stops if a routed cut still lies at a marker or if a
  marker finds none. The detailed router does not model the corner spacing
  of two V1 cuts with M2 end caps (V1.S.2): on release 1.2 it dropped the
  clock's V1 onto an ICGx8DC's clock pin 20.6 nm from the cell's own V1,
  against 23 nm (run 035).

Resets
------

Each reset pin feeds a synchronizer of two flops on its own clock, and the
pin clears both at once. The internal reset therefore asserts with the pin
and is released two edges after the pin rises. These are the block's only
flops with an asynchronous reset. Everything else uses the internal reset
synchronously, because ASAP7 scan flops have no asynchronous reset. Every
ready and valid output is ANDed with the inverted internal reset, so no
transfer completes from the assertion on. A pin's release reaches the logic
only through the second stage, which is timed like any other flop. Its
assertion reaches the ready and valid outputs through the stages' clear
arcs, which OpenSTA leaves out unless ``sta::set_preset_clr_arcs_enabled``
is set. The flow's repair sessions set it, so that the constraints' bound
from the pin (one period of the reset's clock, less the output's budget at
the port) is repaired like any other path, and ``flow/reset_assert.tcl``
(``make reset-assert-check``) times the paths on each signed-off database at
SS and FF, since sign-off's timing leaves the arcs out.

A core reset alone aborts the tile, clears the run control and the loader,
and leaves the registers. The register side sees the core's reset only
through a core-domain flop. It shows it in STATUS.CORE_RESET and refuses a
start with SLVERR, and the response to a CTRL write that sets START is held
until the core has taken or refused the start, so an OKAY always means that
the tile runs. A register reset alone returns the registers to their reset
values while a running tile finishes with those values. The full list of
what each reset clears is in the interface specification (Resets).

The minimum lengths are 4 core cycles for ``rst_n`` and 4 register cycles
(8 core cycles, with ``reg_phase`` toggling) for ``reg_rst_n``. They count
the edges of the reset's own clock while the pin is low:

====  ========================================================================
Edge  Needed for
====  ========================================================================
1     nothing that is counted. The pin clears the synchronizer's stages at
      once, but the fall reaches the logic untimed, so this edge may clear
      some flops and miss others
2     every flop with a reset. Gated flops are cleared at the same edge,
      because each clock gate's enable is ORed with the reset and was latched
      open in the low phase before it
3     the pipelines behind them. Registers without a reset of their own (SRAM
      read data, operand and datapath stages, and in the register domain the
      response and ``irq`` flops) take values under the cleared control
4     the other domain. The flop that reports a core reset is set at edge 2,
      and the register side samples it at its next edge, which is core edge
      3 or 4, so a held start is refused. After a register reset the core
      reads the cleared register values and command levels within the same
      register cycle
====  ========================================================================

When the pin rises, the synchronizer's two stages keep the reset for two more
edges, so the release is timed and reaches every flop at the same edge. Those
two edges are not counted above. They leave margin for a pin that rises close
to an edge, whose first stage may take the release one edge late.

Scan and clock gating
---------------------

Full scan uses eight balanced chains of SDFH mux-D flops. Their QN output
inverts the chain at every flop, and the chain definitions record the
polarity. Chains are stitched after global placement, each clock group in a
Hilbert order over the core. The register-file flops form the tails of the
last two chains, so each chain crosses between the ``clk`` and ``reg_clk``
branches at most once, and a DLLx1 lockup latch on the launching flop's clock
holds that hop in both modes. The divider is clocked at the root, about 190 ps
ahead of the other flops at SS. It sits one stage from the end of its chain,
behind a lockup latch of its own, so that no port register is clocked that
early. The first stage of a reset synchronizer ends no chain.

The functional ECO of release 1.2 adds 43 ``reg_clk`` registers, five or six
to each chain so that the chains stay balanced (Functional ECO). In chains 6
and 7 they join the register-file tails. In chains 0 to 5 each group sits
between two ``clk`` stages, so those chains cross the branches twice more.
These hops have no lockup latch. The ECO's hold repair buffers them instead,
at FF in both modes, since the ``clk`` to ``reg_clk`` hop is short of hold in
func and the way back in shift, and each has setup to spare in the other
mode.

The scan enable is a designed buffer tree from its south pin: a BUFx12f root,
a trunk into each of six regions, and BUFx8 leaves of at most 24 pins. The
shift hold repair leaves alone the nets of func paths with less than 100 ps of
setup slack, so that no shift or capture hold buffer lands on a func-critical
path.

In shift mode ``test_mode`` is 1. The test mux gives the register file
``clk`` in place of the divider, clock gates pass through their test enable
(``scan_en``), and the reset synchronizers are bypassed so that the pins
control the reset directly. The shift-mode constraints hold only
``test_mode`` and leave ``scan_en`` free. The shift paths (``scan_en`` = 1) and
the capture paths (``scan_en`` = 0) are therefore both timed and repaired at
both corners. This matters because the test mux moves the ``reg_clk`` branch.

Clock gates sit behind ``lahore_clock_gate`` (ICG cells) on the accumulator
banks, the operand registers, each lane, the requantizers, the loader, and the
register file's bias and scale groups. Each gate's enable is ORed with its
domain's reset.

Spare cells
-----------

Release 1.3's base carries spare cells, so that a late fix can be made in
metal alone. They are placed by ``flow/spares.tcl`` after global placement and
before scan stitching, in clusters spread over the standard-cell area. A fix
then takes the spares of the nearest clusters and changes only wires and vias.

The core is cut into a grid of 5 x 4 cells of 39.0 x 37.5 um. Every grid cell
that holds standard-cell area (the core outside the macros and their 2 um
halos) gets a cluster at its free point nearest the middle. Where a free point
still lies more than 27 um from every cluster in a straight line, the
farthest such point gets a cluster of its own. On release 1.3's floorplan that added two, beside the
feature stores. With 22 clusters every point of the standard-cell area lies
within 26.9 um of a cluster, which leaves 3 um under the 30 um bar for
legalization.

Each cluster holds 25 cells. The four clusters nearest the register file's
flops hold two more flops, on ``reg_clk``.

=============================  =======  ============================================
Cell (LVT)                     Count    Use
=============================  =======  ============================================
DFFHQNx1, scanned as SDFHx1    2        state of a fix, on ``clk``
DFFHQNx1, scanned as SDFHx1    2        register-file fields, on ``reg_clk``, in the
                                        four clusters nearest the register file
INVx2                          3        polarity, the select of a mux, a flop's QN
BUFx2, BUFx4                   2, 1     hold delay, drive for a long new net
NAND2x1, NOR2x1                2, 2     enables and decodes
NAND3x1, AND3x1, NOR3x1        1 each   three-input decodes
AND2x2, OR2x2                  1 each   non-inverting enables
XOR2x1, XNOR2x1                1 each   parity, controlled inversion
AOI21x1, OAI21x1               1 each   set and clear terms
AO22x1, AOI22x1                1 each   2:1 mux, true and inverting
TIELOx1, TIEHIx1               1 each   the cluster's constant sources
=============================  =======  ============================================

The kit has no mux cell, so AO22 with an inverter on the select is the mux,
and AOI22 stores a flop's next state inverted, which the flop's QN output
undoes. That is the usual register-file field: one AOI22 per bit and one
inverter for the write enable. In all there are 558 spares, about 1.1% of the
instances, so the cells and the area they take stay within the 54% starting
utilization of the floorplan.

The spares are LVT, as are the flops and most logic of the closed database.
No Vt can be swapped in metal, so a fix must meet timing with them as they
are. Gates and tie cells are dont_touch, so that no repair sizes, buffers or
removes them and the leakage recovery leaves them LVT. The flops are not,
since the tree builder stops on a dont_touch sink. They are scanned and
stitched with every other flop, so the chains stay balanced, and the tree
clocks them as free sinks where they stand. The recovery keeps every
register at its flavour, so the spare flops stay LVT as well.

An unused spare has every input on its cluster's TIELO net and its output
open, except a flop's QN, which drives the next scan stage. A metal-only fix
moves spare inputs from the tie net onto its own nets and moves existing
pins onto spare outputs. A taken flop keeps its SI, SE and CLK, so it stays
in its chain and on its leaf, and no wire joins the tree's trunk. Only the
changed nets are routed again. No cell is added, removed, moved or resized,
and the fill stays, so the base layers of the masks are unchanged. The fix's
hold margin comes from the spares it takes and their wires, and a spare
buffer or an inverter pair serves as a delay where it falls short.

Metal-only ECO
--------------

Release 1.3 adds LAYER.PERR_LANE (Lahore-SCE interface, Registers) to
release 1.2's RTL, and makes the change on the recovered base with spare
cells and metal alone. Its stage, ``eco/metal.tcl`` with ``eco/metal.mk``,
is the pattern for any later fix of this kind.
The flow at commit fb16a1e runs it. Release 1.3 is now laid out from its
own RTL with the spare cells (``flow/release13.mk``), so the stage is no
longer part of the build.

A fix starts as an RTL patch and a bench patch on the released sources
(``eco/rtl_1.3.patch``, ``eco/bench_1.3.patch``). The new RTL's synthesis
(``make metal-synth``) places nothing. It is the reference against which
``equiv`` proves the edited layout, and ``rtl`` then compares the layout
with the new RTL itself.

The edit script reads the recovered base, whose Vt mix is final. It finds
each net it needs by tracing from registers, whose names synthesis keeps,
and stops with an error wherever the logic is not as it expects, so that a
rebuilt base is never edited blindly. For PERR_LANE these are the write
enable and reset terms of ``perr_inject``'s next state, the LAYER read
select and the read-data load of the register file, and the XOR of parity
bit 48 at the loader's write stage. Each gate of the fix then takes the
nearest free spare of its kind. The script lifts dont_touch from the tie
nets and the taken gates for the edit and sets it again afterwards, moves
spare inputs off the tie nets and moves existing pins onto spare outputs.
The nets it touched are routed again by the flow's ECO routing
(``flow/eco_route.sh``) after an incremental global route. Every site is
already taken, by a cell or by fill, so the fill step adds nothing, and the
record compares every cell with the base.

=================  ============================================  ==================================
Part of the fix    Spares                                        Paths
=================  ============================================  ==================================
PERR_LANE[2:0]     three ``reg_clk`` flops, each with an AO22    write data and enable to the
                   or AOI22 as the hold mux, a NOR2 or AND2 for  flops, one ``reg_clk`` period
                   the reset and an INV, with a NOR2 and an INV
                   for the write enable
read-back          INV and NAND2 for the select and the load,    flops to ``axi_rdata[19:17]``,
                   a NOR2 and an OR2 per bit into the next       one ``reg_clk`` period
                   state of ``axi_rdata[19:17]``
parity select      three INV for the lane's complement, NOR3     flops to
                   and NAND3 or AND3 for each lane's decode, an  ``occ_write_data[53:48]``, one
                   XOR2 or XNOR2 into bits 49 to 53, and bit     core period
                   48's XOR moved onto lane 0's term
=================  ============================================  ==================================

No hold buffer can be added and no Vt swapped in metal, so the budget of the
fix is that of the flow's ECO stages with the spares as they are: at least
10 ps of setup at SS and 5 ps of hold at FF on every endpoint the new logic
reaches, in both modes, timed one corner a session on extracted wires. The
lane register launches on ``reg_clk`` into the loader's ``clk`` registers,
the same crossing that ``perr_inject`` takes. The lane flops stand in the
register file's clusters, so each lane bit crosses about 150 um of the core
to the decode beside the loader, and an INVx2 beside its flop drives that
wire rather than the flop's QN. In run 025 the parity-select paths kept at
least 277.8 ps of setup at SS, the read-back 227.7 ps, and every touched
endpoint at least 39.1 ps of hold at FF. ``make metal-report`` gives the
slack of every touched endpoint before and after, and fails under either
margin.

Floorplan
---------

Synthesis at COLUMNS = 2 maps 43,195 cells into 5,337 um2 (run 010). With
the 10,438 um2 of macros and 54% starting utilization the core needs
(5,337 + 10,438) / 0.54 = 29,213 um2, which at 1.3:1 gives 194.9 x 149.9 um.
The die adds 2.16 um on each side for 199.2 x 154.2 um. The region
coordinates below are given for a 205 x 158 um core, as first planned, and
the flow scales them to the core it builds. Two things do not scale: each
weight stack keeps a 51 um pitch, so the channel between its macros stays
clear of both halos, and the output pins start above the halo of
``u_wgt3``.

The data flow sets the order from west to east: load pins, occupancy and
lanes, features, weights around the array spine, requantizers and output
pins. The macros are kept off the north band, so the clock trunk reaches the
register file, the lanes and the spine without passing a macro. The spine
lies between the weight macros' halos, 45.4 x 101.6 um or about 4,610 um2 on
the core of run 010. The array and sequencer (15,962 cells, about 1,918 um2)
fill it to 42% at synthesis. The other regions start between 20% and 40%.

=========================  =============  ======================  ========================================
Region                     x (um)         y (um)                  Contents and orientation
=========================  =============  ======================  ========================================
``u_occ0``                 0 to 16.72     110 to 152              flipped, pins east into the lane channel
``u_occ1``                 0 to 16.72     6 to 48                 flipped, pins east into the lane channel
loader                     0 to 16.72     50 to 108               load port flops at the west pins
lane 0 and walker          16.72 to 36    110 to 152              beside ``u_occ0``
issue and hit lists        16.72 to 36    50 to 108               between the lanes
lane 1                     16.72 to 36    6 to 48                 beside ``u_occ1``
``u_feat0``                36 to 52.72    40 to 124               pins west into the lane channel
``u_feat1``                54 to 70.72    40 to 124               flipped, pins east, back to back with
                                                                  ``u_feat0`` and 1.28 um from it, so
                                                                  their halos overlap
``u_wgt0``, ``u_wgt1``     83 to 116.25   4 to 50.8, 55 to 101.8  flipped, pins east into the spine
array spine                118.25 to      0 to 102                weight mux, operand registers, columns,
                           169.75                                 adder trees, accumulators, sequencer at
                                                                  the north end
``u_wgt2``, ``u_wgt3``     171.75 to 205  4 to 50.8, 55 to 101.8  pins west into the spine, backs on the
                                                                  east edge
requantizers and output    116.25 to 205  102 to 158              output buffer at the east pins
register file and control  36 to 116      128 to 158              ``lahore_clkgen`` at the clock pin
=========================  =============  ======================  ========================================

Every macro has a 2 um halo and at least 10 um of channel in front of each
pin edge. The lane channel is 19.3 um wide, the channel east of ``u_feat1``
is 12.3 um, and the spine is 55.5 um between the weight macros' pin edges.

=====  ===================================================  ====  =====================================
Edge   Ports                                                Pins  Span
=====  ===================================================  ====  =====================================
north  ``clk`` (at x 102.5), ``reg_phase``, ``rst_n``,      103   x 36 to 116
       ``reg_rst_n``, ``axi_*``, ``irq``
west   ``load_*``                                           133   y 50 to 108, between the occupancy
                                                                  macros
east   ``out_*``                                            131   y 104 to 158, above ``u_wgt3``
south  ``test_mode``, ``scan_en``, ``scan_in``,             18
       ``scan_out``
=====  ===================================================  ====  =====================================

The west edge is the tightest at 58 um for 133 pins, a pitch of 0.44 um,
which is nine M4 tracks per pin. Signals route on M2 to M7 and clocks on M4
to M7, with M1 left to the cells' pins.

Power grid
----------

The standard cells take their supply from M1 and M2 rails on every row. M5
and M6 straps cross the core at a 5.4 um pitch, and M5 continues over the
macros to reach their M4 supply pins. M7 straps (0.544 um at 10.8 um) join
M6 to the M8 and M9 straps, which carry the supply in from above and are the
block's supply pins. A via stack from M5 straight to M8 would leave M6 pads
as tall as the M8 strap, over the M6 width limit. Static IR drop must stay within 3% per rail. The macros
count with 5 mW per fakeram_256x64, 7 mW per fakeram_256x128 and 6 mW per
fakeram7_64x256, 48 mW in all (about 69 mA at the nominal 0.7 V), and the
standard cells with the activity of the workload run. The spine holds the
array between two columns of weight macros and draws the most current per
area, so its straps are checked first.

Threshold voltages
------------------

Synthesis and timing closure use SLVT on at most 35% of the instances, and
the closed database is the routed one after the timing ECO. Leakage recovery
is an ECO on that database, kept out of the closing flow, so that ``make``
rebuilds the closed database as it was signed off. The ECO (``eco/``) only
changes masters between Vt twins, which differ only in the implant, so no
cell moves and no wire changes. It brings RVT to at least 30% of the
instances and swaps further wherever timing allows. The clock network and the
clock generator keep their flavour, because RVT clock buffers would add about
100 ps of insertion and break the budgets above.

The swaps are chosen on the closed database's extracted parasitics. Each
candidate is modelled as an instance derate on its delay rather than swapped
in the session, because OpenSTA's slacks after an in-session swap did not
match those of a fresh session. The swaps are then applied in a fresh session
and both modes are timed again in fresh sessions. An endpoint's slack may
fall only while it stays above the recovery margin (20 ps setup, 5 ps hold),
and an endpoint already under the margin may lose nothing. The recovered
database has its own sign-off configuration, ``signoff/lahore_sce_vt.toml``,
whose [frozen] table allows a change of master and nothing else. Leakage is
reported at TT, 25 C, before and after, with the SRAMs apart as estimates
from their typical views.

RTL freeze
----------

The RTL was frozen at commit ``e168404``. At the freeze the bench covered
100% of its lines and 99.5% of its branches (408 of 410) with no exclusion.
Any later RTL change needs a reason from a report, a review row or a failing
test, and is listed in ``runs/runs.rst`` with that reason. These are the
changes made since the freeze. The 1.2 GHz grade uses release 1.2's RTL without
change (Speed grade).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - ``COLUMNS`` is 2 by default at the top and in every unit that takes
       it, so HWCFG reads 2.
     - The specification sizes the block at about 48,000 cells and accepts 2
       to 4 columns. Synthesis counted 56,687 cells at 4 and 42,686 at 2
       (run 009), and 2 lies nearer.
   * - The load pins end in a two-entry skid buffer of port flops at the
       front of ``lahore_loader``. ``load_ready`` is a flop output, gated
       only by the core reset like every ready output, and the loader's
       clock gate and store write enables are driven from flops alone. A
       beat reaches its store one core cycle later than before.
     - Run 008 missed setup at SS by 33.4 ps on paths from ``load_valid``
       and ``load_last`` into the loader. Those pins drove the loader's
       clock-gate enable and the enable of the 128-bit beat register, and
       the shift-mode hold repair had put buffers on their input side. Each
       load pin now passes at most a few gates before its port flop.
   * - In test mode ``lahore_clkgen`` holds ``reg_clk_rising`` at 0, so the
       run control answers a start and updates STATUS at every core edge.
     - Row D2 of the design review. With the register file on ``clk`` a start
       request lasts one core cycle, and pacing by ``reg_phase`` could skip
       that cycle and leave the START write unanswered.
   * - The product registers of ``lahore_array`` (``product``) and the
       hit-list voxel registers of ``lahore_issue`` (``voxel_q``) are packed
       arrays.
     - The ``rtl`` check of run 008 failed, because synthesis names the
       flops of an unpacked array inside a generate block differently from
       the RTL (``product[0..1][0..63]`` for ``product[0..7][0..15]``), so
       registers paired with the wrong RTL register or with none. Packed
       arrays keep the same names in both.

   * - Release 1.2: the register file captures ``axi_awaddr[7:2]``,
       ``axi_wdata`` and ``axi_wstrb`` in plain registers at every
       ``reg_clk`` edge and registers the write handshake
       (``write_fire_q``). The decode, both clock-gate enables, the register
       updates, the start request, the STATUS clear and the write response
       read these registers, one register cycle after the handshake. The
       ready signals also wait for ``write_fire_q``, so no second write is
       taken before the first one's response. ``axi_bvalid`` comes one
       register cycle later than in release 1.1. The change is
       ``eco/rtl.patch`` on the frozen RTL (Functional ECO below).
     - ``axi_awvalid``, ``axi_wvalid`` and ``axi_awaddr[7:5]`` reached the
       enables of ``u_regs/u_bias_gate`` and ``u_regs/u_scale_gate``
       through the write decode with no register between pin and gate. A
       clock gate is clocked at its tap, ahead of its registers, so its
       enable got less of the 845 ps input budget than any register, and
       the register file's writes depended on the chip's AXI wiring. The
       flow's gate-enable check (``make gate-enable-check``) finds every
       such pin, and it found these alone on release 1.1's netlist.

With the changes up to release 1.1 synthesis counts 43,195 cells at COLUMNS = 2, of which
the loader takes 3,323 (2,639 before). The bench covers 100% of the lines
(1,041 of 1,041) and 100% of the branches (420 of 420) with no exclusion.

Of the mutants that the sign-off draws, one survives, and it is equivalent
at the ports. It keeps ``start_taken`` in ``lahore_control`` through a core
reset (``~rst`` stuck at 1 in ``~rst & start_request``). ``start_taken``
rises only at a publish edge with the request at 1. With ``reg_phase``
toggling as the interface requires, the next core edge is a register edge
that drops the request, so both versions load 0 at the following publish
edge. In test mode every edge is both kinds, and the one cycle in which they
differ is hidden by the pending write response and the dropped request. A
differential simulation of the two versions over 6 million cycles in
functional mode and 4 million in test mode, with random AXI traffic and
resets, found no difference at any port. They differ only when the register
clock pauses, which the interface does not allow.

Functional ECO
--------------

Release 1.2 changed the register file after sign-off, so it was made as an
ECO on the routed layout of release 1.1 rather than as a new implementation.
The flow at commit fb16a1e builds it so. Release 1.2 is now laid out from
its own RTL by release 1.3's closing flow without the spare cells
(``flow/release12.mk``), and ``eco/functional.mk`` with its scripts is no
longer part of the build. The rest of this section describes that ECO.
The frozen RTL and bench stay in ``rtl/`` and ``tb/``, and ``make`` still
rebuilds release 1.1's closed database from them. ``eco/rtl.patch`` and
``eco/bench.patch`` are applied to a copy (``make eco-sources``), which is
synthesized with release 1.1's settings. ``eco/functional.tcl`` then edits
the closed database, and the result is routed, repaired, recovered and
signed off like the closed database before it.

The RTL's shape was chosen so that the edit is a set of new registers and
moved pins. Each capture register has no enable and no reset, so its D pin
is the port's input buffer and its output, through an inverter after the
SDFH's QN, takes every load that the buffer had. The decode read the
handshake only as the conjunction ``write_fire``. Its gate already existed
(an AND3 of both valid signals and the ready output), so it becomes the D
input of ``write_fire_q``, and every other decode pin that read a valid
signal, the ready output or the ready register reads ``write_fire_q`` in the
same sense. The substitution leaves ``reg_rst`` in some of those terms, which
changes nothing because the reset wins in every register that the decode
feeds. The ready register's next state takes one AND2 with the inverted
``write_fire_q``. Registering the valid signals and addressing the decode
from them instead would have needed a new decode, and a register on the
clock-gate enables alone would have moved the gated registers a cycle away
from their data.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Rule
   * - new registers
     - every register of ``lahore_regs`` in the new netlist that the base
       lacks, named as synthesis names it, so that ``equiv`` pairs them
   * - placement
     - each new cell starts at the centre of the loads that it takes over
       and is legalized with every base cell locked
   * - clocks
     - each new register joins the nearest free ``reg_clk`` leaf of the
       register file, never one behind a clock gate
   * - scan
     - the new registers form eight groups by position, one per chain, each
       stitched between the two consecutive stages of its chain that lie
       nearest, so every chain grows by five or six stages
   * - repair
     - hold and slew only, with buffers on the ECO's own nets; every other
       net, and every base cell that loads none of the ECO's nets, is
       ``dont_touch`` during the repair
   * - routing
     - only the new and changed nets and the repair's nets are routed again,
       by the closing flow's ECO routing (``flow/eco_route.sh``), which adds
       the nets of a pin without access only if the router stops on one

In run 019 the edit added 87 cells and moved 100 pins, and the repair added
125 hold buffers, so the ECO added 212 cells (0.44% of the block) and moved,
removed or resized none. Release 1.2's synthesis counts 43,028 cells, which
the layout does not use except as the reference of ``equiv``. The closed
timing, insertion and leakage stayed within 1% of release 1.1's, and the
worst clock pins are now the new capture registers on the leaf nearest the
AXI pins (45.4 ps at TT against the budget of 50 ps).


Four-column derivative
----------------------

The derivative is release 1.3's RTL with ``COLUMNS`` set to 4 at the top
(``eco/rtl_c4.patch`` on release 1.3's patched copy), implemented at
937.5 ps as a macro of its own for a chip that gives the engine the area for
the planned rate. It keeps the port names, pin sides, clocks, modes, port
budgets, the eight SRAMs and the targets of the signed-off macro, and
``signoff/lahore_sce_c4.limits.toml`` adds a cell ceiling of 96,000 and
``bench_columns`` of 4. ``flow/c4.mk`` builds it in ``build/c4`` with
release 1.3's closing flow (spare cells, the early operand gates, double
spacing on the upper clock nets, the input-port hold stage and the slew
repair), and ``signoff/lahore_sce_c4.toml`` and
``signoff/lahore_sce_c4_vt.toml`` judge its closed and recovered databases.
HWCFG reads 4. The ports, store formats, registers and the output byte order
do not change.

Units at four columns
~~~~~~~~~~~~~~~~~~~~~

Synthesis of the derivative (run 028) against run 009, which counted the RTL
of its day at both widths, and release 1.3's base at two columns:

======================  ==============  ==================  ==============
Unit                    Run 009, 4      Release 1.3, 2      Derivative, 4
======================  ==============  ==================  ==============
``u_array``             22,449          15,602              22,504
``lahore_requant``      4 x 4,151       2 x 4,561           4 x 4,177
``u_regs``              5,268           5,259               5,202
``u_issue``             4,870           4,864               4,733
``u_loader``            2,639           3,319               3,398
``u_outbuf``            1,313           1,344               1,312
``u_walker``            1,018           967                 960
two lanes               2 x 821         2 x 821             2 x 821
``u_control``           422             422                 422
``u_sequencer``         293             325                 293
clock unit, wrappers    220             170                 170
total (synthesis)       56,687          43,036              57,344
cell area               -               5,324.0 um2         7,116.6 um2
======================  ==============  ==================  ==============

Run 009's units are as it listed them, and its total is the synthesized
count. The array grows by 6,902 cells and the requantizers by 7,586. A
requantizer at four columns drains four channels instead of eight, so its
bias and scale selection is smaller. The count lies under the ceiling, and
sign-off's ``size`` counts 52,541 logic cells against its bar of 144,000.

Four columns
~~~~~~~~~~~~

=========================================  ======================  =====================
Item                                       COLUMNS = 2             COLUMNS = 4
=========================================  ======================  =====================
products per cycle, 8 x COLUMNS            16                      32
column adder trees, 8 products to 19 bits  2                       4
weight operand register                    128 bits and a 128-bit  256 bits
                                           stash
steps per hit, 2 x 16 / COLUMNS            16                      8
weight words read per hit                  8, one per two steps    8, one per step
accumulator write gates, 2 x 16 / COLUMNS  16                      8
registers per write gate, 32 x COLUMNS     64                      128
requantizers                               2                       4
channels of requantizer j                  8j to 8j+7              4j to 4j+3
cycles per occupied neighbour              16                      8
=========================================  ======================  =====================

The weight word address is 8k + 4h + g at both widths, with k the
neighbour offset, h the input half and g the output group. At four columns
the step counter gives h in bit 2 and g in bits 1:0, so each step reads a
full 256-bit word and column j takes the 64 bits of output channel 4g + j.
The feature row is still read once per hit, and its upper eight channels
move from the stash into the operand register after 4 steps instead of 8.
Both widths keep two banks of sixteen 32-bit accumulators. At step s column
j writes channel 4s + j, so an accumulator is written at most once every
four cycles, and the multiplexer in front of each column's add picks one of
eight accumulators instead of one of sixteen. Requantizer j drains channels
4j to 4j+3, one a cycle, and the output buffer still writes channel c into
byte c of ``out_data``.

The workload tile (448 voxels, 4,214 occupied neighbours) has an array
bound of 8 x 4,214 = 33,712 cycles, and the testbench measures 33,797
(``tile_rate`` 1.0025). A monitor bound into a simulation of the workload
run counted where the other 85 cycles go: 2 from the START write until the
start is taken, 38 until the first step (the start handshake, the walk to
the first voxel and the first hit's way to the array), 29 waiting for the
first voxel's lookups, and 16 after the last step for the accumulate, the
drain, the requantizer and the output row. After the first voxel the lanes
never leave the array idle, and no cycle waits for a full bank or for the
output port. At two columns the same tile takes 67,505 cycles, 81 over its
bound. ``make c4-cycle-check`` holds the count at exactly 33,797, because
the hit bypass of the issue unit saves a cycle that no functional check
sees.

The list_overlap tile was added to the test cases for the derivative. At
four columns the lanes seldom get a whole voxel ahead of the array, so no
run of the bench left the next voxel's hit list filled while the current
one was read, and a mutant that drops list 1's entry for offset 8 in that
state survived a second draw. The derivative's design description runs the
corners test on that tile as a thirteenth run.

Outline
~~~~~~~

The outline follows the rule of the specification, as release 1.0's did.
Synthesis maps 7,127.5 um2 of standard cells (the floorplan's count, clock
gates and ties included) beside 10,437.8 um2 of macros, so at 54% starting
utilization the core needs (7,127.5 + 10,437.8) / 0.54 = 32,528 um2. At
1.3:1 on the site and row grid this is 3,808 sites by 586 rows, a core of
205.632 x 158.220 um (1.300:1, 32,535.1 um2). With the same 2.16 um margin
the die is 209.952 x 162.540 um, 34,125.6 um2. The outline is 11% larger
than the signed-off macro's 30,711.6 um2 and within 0.5% of the plan's
first four-column estimate of 205 x 158 um.

Floorplan
~~~~~~~~~

The plan's region coordinates were first given for a four-column core of
205 x 158 um, and the flow scales them to the core it builds, so on the
derivative's core (scale 1.003 and 1.001) the macros stand where the plan
first put them. The order of units from west to east is unchanged: load
pins, occupancy and lanes, features, weights around the array spine,
requantizers and output pins. Coordinates are in um from the core's lower
left corner.

=========================  =====================  =====================  ===========================================
Region                     x                      y                      Contents and orientation
=========================  =====================  =====================  ===========================================
``u_occ0``, ``u_occ1``     0 to 16.72             110.2 to 152.2,        flipped, pins east into the lane channel
                                                  6.0 to 48.0
loader                     0 to 16.72             50 to 108              load port flops at the west pins
lanes, walker, issue       16.72 to 36.11         0 to 158               the lane channel, 19.4 um
``u_feat0``, ``u_feat1``   36.11 to 70.83         40.1 to 124.1          back to back, pins west and east
``u_wgt0``, ``u_wgt1``     83.26 to 116.51        4.0 to 50.8,           flipped, pins east into the spine
                                                  55.0 to 101.8
array spine                118.51 to 170.38       0 to 103.8             weight and feature operands, 32
                                                                         multipliers, four column trees,
                                                                         sequencer
accumulators and drain     118.5 to 170.4         about 95 to 120        the spine's north end and the band above
``u_wgt2``, ``u_wgt3``     172.38 to 205.63       4.0 to 50.8,           pins west into the spine, backs on the
                                                  55.0 to 101.8          east edge
requantizers and output    118.51 to 205.63       103.8 to 158.2         four requantizers, output buffer at the
                                                                         east pins
register file              36.11 to 116.35        128.2 to 158.2         ``lahore_clkgen`` at the clock pin
=========================  =====================  =====================  ===========================================

Each region's starting utilization counts its units' synthesized area
with the padding that global placement gives every cell (one site of
0.054 um on each side, 0.029 um2 a cell), against the region's area
between the macro halos:

=========================  ============  ==============================  ===========  ===========
Region                     Area (um2)    Units                           Synthesis    Placed
=========================  ============  ==============================  ===========  ===========
array spine                5,385.1       array, sequencer                63.0%        52.5%
requantizer band           4,740.7       four requantizers, output       59.0%        49.1%
                                         buffer
register band              2,410.8       register file, control, clock   35.3%        57.7%
                                         unit
lane channel               2,435.2       lanes, walker, issue            47.8%        43.6%
=========================  ============  ==============================  ===========  ===========

The placed column is ``make utilization`` on the placed database of run
028, with the scan flops and the placement repair in, padded the same way.
The spine starts above the placer's target density of 0.60, as the review
of the four-column plan expected, and the requantizer band starts just
under it. Global placement resolved both by moving the array's accumulator
banks (1,024 flops, at a mean height of 110 um) to the spine's north end and the
band above it, beside the requantizers that drain them, and by moving about
790 um2 of the requantizers west over ``u_wgt1`` into the east end of the
register band. Placement met setup at SS (+0.6 ps on the estimated wires),
so the plan takes that arrangement and sets no fence. The cost is in the
register clock: the register file sits further west than at two columns,
and the ``reg_clk`` mux at the clock pin drives 66.5 um to its tree's root,
against 43.8 um in release 1.3.

Changes from release 1.2's plan, and why:

- The core is the plan's four-column size again, because the outline is
  derived from the four-column cell area. The features pair returns to
  x 36.11, since release 1.2's smaller core had moved it 2.4 um west to keep
  10 um in front of ``u_feat1``'s pins, and the lane channel is 19.4 um
  again.
- The spine is 51.9 x 103.8 um (5,385 um2), against 45.4 x 101.6 um at two
  columns, because the weight stacks keep their 33.25 um width and the core
  is 10.7 um wider.
- The output pins take the east edge from 2 um above ``u_wgt3`` to the
  north edge, 131 pins over 54.4 um, a pitch of 0.415 um (0.353 um on
  release 1.2's core). The tightest edge is the east half of the north
  edge, where 50 register pins stand 0.231 um apart between the clock pins
  and x 116 (0.217 um on release 1.2's core), while the west half gives its
  49 pins 1.32 um each. Release 1.2's pin order is kept, so that the chip
  wires both macros alike.
- Power grid and halos are unchanged. The spine draws the most current per
  area, at 1.4 times release 1.2's cell density, and the static drop is
  1.27% on VDD (run 028), against 1.28% in release 1.3.

Clock tree at four columns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree starts from release 1.3's: the trunk and gate tap, the early
operand gates, double spacing on the upper clock nets and the divider and
mux at the clock pin. Each of the eight accumulator write gates clocks 128
registers, twice the load at two columns, and the requantizers add twelve
gates in the north band. Runs 028 and 029 routed ``clk`` to 335.1 and
343.4 ps at SS, over the tree's own budget of 330 ps, on the accumulator
gates, and the accumulate path from the column sums held only +1.7 ps of
hold at FF in run 029.

The cause was the route of the gated clocks, not the gates' load. The clock
pin is on the north edge, the trunk stands at the core's centre 78 um south
of it, and the gate tap feeds gates that lie back north near the pin, so
the accumulator and requantizer clocks ran down to the trunk and up again
and reached their registers 50 to 80 ps after the free registers. The late
accumulator clock also hid a slow path. ABC buffers a high fanout as a
chain, and the accumulators' bank select passed eleven buffers in series
(about 480 ps at SS), which met setup only because the accumulators were
clocked late.

Five changes of the flow fix this for the derivative alone
(``flow/c4.mk``), with the RTL as frozen:

- ``CLOCK_GATES_ROOT``: the 8 accumulator gates and the 24 requantizer
  gates hang on a tap of their own, fed from the root buffer at the pin
  through one BUFx16f. Fed from the port directly, the groups came 15 to
  60 ps before the free registers and the load port's registers 30 ps after
  the mean, so the extra stage is kept.
- ``PLACE_REBUFFER``: placement removes ABC's buffers (4,781 on the
  derivative) and ``repair_design`` buffers those nets again as trees on
  the placed cells. The scan-enable tree and the scan-out buffers are kept.
- ``SCAN_REORDER``: the chains are stitched again on the built tree. Within
  each run of one gate group a chain goes leaf by leaf from late to early
  clock, so that a hop captures no later than it launches, and by position
  within a leaf. The ports, the lockup latches, the divider and each chain's
  length stay as placement left them, and the new order is listed in
  ``scan_chains_tree.txt``.
- The tree builder moves each tap to the root of its tree, and its long-wire
  repair then put a repeater on the port net, about 50 ps on every clock.
  The repeater is removed, since the root buffers at the pin take its place.
  No released build had one.
- The late-gate rule of the tree stage moves only ``clk`` gates. The
  rebuffered placement took the bias gate's registers over the rule's
  360 ps, and the rule had moved that ``reg_clk`` gate onto the ``clk``
  trunk.

Two earlier changes come from the four-column floorplan:

- ``CLOCK_REGISTER_ROOT``: the tree builder leaves the ``reg_clk`` mux at
  the centre of its tree, and with the register file further west the
  divider's inverter drove 66.5 um to it, so ``reg_clk`` reached 392.7 ps at
  the tree's estimate. The mux now returns beside the inverter at the pin,
  and a BUFx16f beside it drives the wire to the tree's root (344.3 ps at
  the same estimate, 328.6 ps routed in run 029).
- ``PORT_CLOCK_ROUTED``: the port registers are balanced again on the
  global routes. After the global-route repair the load port's head and
  skid registers came up to 57 ps early on the mean ``clk`` arrival,
  against 30 ps after the tree, and run 028's routed skid registers were
  44.2 ps early against sign-off's 46.9 ps.

Run 030 built with them routed ``clk`` to 283.8 ps at SS (mean 247.6 ps),
46.3 ps under the tree's own budget, with the accumulator gates at 256.8 to
271.9 ps, the requantizers' at 203.5 to 252.6 ps and the free registers at
283.6 ps (mean 241.6 ps). The worst hold is +11.3 ps at FF, and the hold
buffers fell from 3,093 to 2,209 (runs/030-c4-closure.rst).

The placement's long-wire repeaters on the rebuilt buffer trees drive up
to 122 loads each, and after routing one such net reached 406.5 ps at SS
against the 320 ps limit, and a BUFx24 on 132 loads read 300 ps at SS and
334 ps at FF. Where a driver has no larger size, or a buffer has more than
64 loads, the slew repair copies it on the same inputs for the loads beyond
the median along the net's longer side and places the copy beside it, and
for the derivative it finds pins at SS and FF (run 030).

The register file's reset synchronizer gets a hold buffer on ``reg_rst_n``
like any data pin when its removal check falls under the port-hold margin
(``PORT_HOLD_RESETS``), and ``test_mode``, which crosses the core from the
south pins to the clock unit and has no input buffer under case analysis,
gets a BUFx16f at its pin from the slew repair.

The derivative's SDC (``constraints/c4``) refers each port delay to the
register that sign-off takes, also in the flow's repair sessions. Sign-off
times one corner a session, and ``at_mean_arrival`` then gives the register
nearest the mean clock arrival at that corner. The flow's sessions load SS
and FF together, where ``at_mean_arrival`` takes the register nearest the
mean at both, which lay 38.7 ps from sign-off's register at SS on release
1.3's base (run 025). With several corners loaded the derivative's SDC takes
the register nearest the mean at SS, where setup is judged, and with one
corner loaded it calls ``at_mean_arrival`` itself, so sign-off reads the
same constraints as before. Hold from the input ports at FF is timed one
corner a session by the port-hold stage.

Spare cells at four columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares follow release 1.3's plan: the same 25-cell clusters, one in
each cell of a grid over the core, more where a point lies over 27 um from
every cluster, and two more flops on ``reg_clk`` in the four clusters
nearest the register file. On the derivative's core release 1.3's 5 x 4
grid gives 25 clusters and 633 spares, 0.98% of the standard cells, under
the plan's 1 to 2% (run 028). The derivative's grid is 6 x 5, cells of
34.3 x 31.6 um. Two of its cells lie under the feature macros, so it gives
27 clusters and 683 spares, with every free point within 24.1 um of a
cluster.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 5f52494: release 1.3's RTL with
``eco/rtl_c4.patch``, which sets ``COLUMNS`` to 4 at the top. It
synthesizes to 57,344 cells and 7,116.6 um2 (run 028), and its outline is a
core of 205.632 x 158.220 um and a die of 209.952 x 162.540 um, 34,125.6 um2.
The first full pass (run 028) met setup and hold at sign-off, the clock
limits and the throughput goal without an RTL change. Its latest registers
were the accumulator gates' (Clock tree at four columns). The change that
the review proposed for them, a gate for each pair of columns, was not
needed: the gates' lateness came from the route of their clock, which the
flow now fixes, and run 030 routed them at 271.9 ps at most. Any later change of the
derivative's RTL needs a reason from a report, a review row or a failing
test, as for the signed-off macro.

Power recovery of the derivative (release 3.1)
----------------------------------------------

Release 3.1 is a revision of ``lahore_sce_c4`` that uses less standard-cell
energy on the workload and drops into release 3.0's place in a chip: the
same macro name, outline (core 205.632 x 158.220 um, set in the floorplan
rather than derived from the cell area), pins, ports and budgets, clocks,
modes, SRAMs and function, cycle for cycle at the ports. It is built in
``build/c4lp`` from release 3.0's RTL and ``eco/rtl_c4lp.patch``, and judged
by ``signoff/lahore_sce_c4_lp.toml`` (closed) and
``signoff/lahore_sce_c4_lp_vt.toml`` (recovered) on the derivative's limits.

Measure and target
~~~~~~~~~~~~~~~~~~

Power is sign-off's power check: the final netlist at TT with extracted
parasitics and the activity of the bench's workload run, 35,255 cycles of
``clk`` over 33,052.688 ns. Because the figure averages the whole run, we
turn it into energy. Standard-cell energy is ``power_mw`` less
``macro_power_mw``, times ``workload_ns``. The SRAMs' share is left out as
sign-off counts it, which includes their views' clock power, so no change of
an SRAM's clock or enable can count towards the target.

===============================  ===============  =========================
Figure                           Release 3.0      Release 3.1 target
===============================  ===============  =========================
``power_mw``                     89.739 mW
``macro_power_mw``               72.149 mW
standard-cell power              17.590 mW        at most 14.951 mW
``workload_ns``                  33,052.688 ns    equal
standard-cell energy             581.40 nJ        at most 494.19 nJ (85%)
===============================  ===============  =========================

Release 3.0's figures are those of its recovered database in run 031
(``runs/032-c4-power-reference.rst``). The target is the goal
``cell_energy_nj`` in ``signoff/lahore_sce_c4_lp_vt.toml``, and the goal
``workload_ns`` there holds the workload run to release 3.0's length. The
saving must be at least 2.64 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``runs/power_c4.rst`` sums sign-off's per-instance table of run 031 by
class, by unit, by clock-gate group, over the free registers of ``clk`` and
over the logic by the registers it feeds. On the recovered database:

==================  ======  ==========  =========================================
Class               Cells   mW          Note
==================  ======  ==========  =========================================
clock tree          1,101   4.148       697 BUFx12 and 399 dummy loads
clock gates         41      0.114
registers           6,501   5.672       1,917 of ``clk`` on no gate, 3.275 mW
logic               49,130  7.544       multipliers 3.850, column sums 1.111,
                                        accumulate 0.946, weight mux 0.537
hold buffers        2,209   0.033
spares              683     0.079
==================  ======  ==========  =========================================

A register of ``clk`` on no gate costs about 1.2 uW for its own clock pin,
and the 197 tree cells that serve only such registers add 2.498 mW, about
1.3 uW more per register. A register behind a gate that is open for a
fraction d of the cycles costs d times that. Arithmetic in the array is
real work: the operand gates are open on 95.7% of the cycles and the
operands are valid on 95.6%, so almost no product is discarded, and the
requantizers' stage registers already load only valid channels. Standard
cells leak 0.05 mW at TT, against 1.03 mW for the SRAM views.

Changes
~~~~~~~

Each row gives the share that a change acts on and its estimated saving,
from the run 031 tables and the duty of each enable in the workload run.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Change
     - Share (mW)
     - Saving (mW)
     - Basis
   * - A gate for each hit list over its 243 ``voxel_q`` and 27
       ``stored_q`` bits, open when the list is filled, when a hit arrives
       for it or when the sequencer takes its first entry
     - 1.38
     - 1.20
     - 540 free registers (0.675 mW) and their tree share (0.70 mW); hits
       return on 5.3% of the cycles of each lane, so each gate is open on
       about 12%
   * - A gate over the walker's stack, path and voxel registers (140 bits),
       open on a walk step, a node read's return or a tile start
     - 0.36
     - 0.33
     - the walker waits on the issue unit for most of a tile and acts on
       about 5% of the cycles
   * - A tree with no dummy loads
     - 0.42
     - 0.42
     - 399 inverters of 1.28 pF in all on tree nets, 0.166 mW of their own
       and 0.25 mW to switch their inputs; judged by the skew and the means
       after the tree
   * - Gates on the HITS counter and on the upper 28 bits of CYCLES
     - 0.17
     - 0.14
     - hits on 12% of the cycles, carries out of the low four bits on 6%
   * - Double spacing on the leaf clock nets
     - 1.4
     - about 0.2
     - the leaf nets carry about 1.4 mW of the tree's switching, mostly
       wire; judged at global route, where it costs routing space
   * - Repair buffers sized down on positive slack after recovery
     - 0.76
     - about 0.15
     - 1,211 BUFx16f on operand and select fan-outs
   * - **Sum**
     -
     - **2.44**
     - against 2.64 needed: 13.9% of 17.59 mW

The sum falls short of the target by about 0.2 mW, and the estimates of
the last three rows are the least certain. We make the first two changes
first, measure them in a full layout, and add the others in order of their
saving. These were looked at and left out:

- The output buffer's ``entry_data`` (256 bits, 0.315 mW and a tree share
  of about 0.33 mW) drives ``out_data`` through one mux. Those are the
  output port's registers, which keep their ungated clock so that the port
  balance stays where release 3.0 has it.
- The products and column sums (588 bits, 1.52 mW) load on 95.6% of the
  cycles, so a gate would save under 0.07 mW.
- Separate gates for the lanes' stages: the lane gates are open on 81.5% of
  the cycles, and each stage's registers would still load on about two
  thirds of them.
- The hold buffers draw 0.033 mW. They are fixed at their cause for their
  area (Clock tree of release 3.1), not for power.
- A higher RVT share: the standard cells' leakage is 0.05 mW at TT.

New clock gates
~~~~~~~~~~~~~~~

Every new gate is a ``lahore_clock_gate``, whose ICG takes ``scan_en`` as
its test enable, with the domain's reset ORed into the enable so that the
registers behind it see the reset. The gate's clock pin is early in the
tree and its enable is timed against it at SS, so the enable is made from
core registers and never from an input port. Port registers, the reset
synchronizers and the ``reg_phase`` flop get no gate, because the port
budgets assume their registers where release 3.0 clocks them. A gated
register keeps its own enable, so a gate that opens on more cycles than
needed changes no value.

Holding release 3.0's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make c4lp-trace-check`` runs every run of the bench on release 3.0's RTL
and on release 3.1's and compares every port, cycle by cycle. ``make
c4lp-cycle-check`` holds the workload tile at 33,797 cycles. The closed
configuration freezes ports, pin shapes, pin order and outline against
release 3.0's recovered database. A chip balances the macro's neighbours to
the mean arrival of ``clk`` and ``reg_clk``, so both stay within 5 ps of
release 3.0's at SS and FF:

===========  ===============  ===============  ==============  ==============
Clock        SS, release 3.0  FF, release 3.0  SS, allowed     FF, allowed
===========  ===============  ===============  ==============  ==============
``clk``      227.6 ps         143.3 ps         222.6 to 232.6  138.3 to 148.3
``reg_clk``  287.1 ps         166.8 ps         282.1 to 292.1  161.8 to 171.8
===========  ===============  ===============  ==============  ==============

These are sign-off's ``clock_arrival`` figures of release 3.0's recovered
database in run 031. The model arcs of release 3.1's views are compared
with release 3.0's, and every port budget must still be met.

Measured savings
~~~~~~~~~~~~~~~~

Run 033 built three attempts. The hit-list gates saved 1.38 mW and the
walker's 0.33, the counter gates 0.09 and the tree without dummy loads
0.40, close to their estimates, and the recovered standard-cell energy came
to 537.17 and 521.69 nJ against the goal of 494.19, 10.3% less than release
3.0 at best. Double spacing on the leaf clock nets, the third attempt, took
their wire capacitance down by about a fifth but saved only 0.07 mW on the
routed database, where 0.2 was estimated, and its timing ECO could not route
the touched nets in two of its three tries, so it was dropped. The target is
therefore listed in ``signoff/pending`` with the best figure. What limits it
is the array: its logic draws 6.5 mW on operands that are valid on 95.6% of
the cycles, its products and column sums load on every cycle, and the output
port's registers keep their free clock. A further gate on the issue unit's
dispatch registers or the sequencer would hold about 0.2 mW, and no change
found so far reaches the 0.8 mW still missing without a new array.

The load port's hold buffers stay as release 3.0 has them for now. Their
cause is the loader's chain of clocks, the head and skid registers 10 to
17 ps after the mean, the store-write registers 35 to 38 ps after it and the
SRAMs on free leaves, and moving one link of the chain earlier moves the
buffers to the next (run 033). A fix has to clock the whole chain and the
SRAMs it writes together.

RTL freeze of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1's RTL is frozen at commit 7ed0376: release 3.0's RTL with
``eco/rtl_c4lp.patch``, which adds five clock gates (a hit list each, the
walker, HITS and the upper bits of CYCLES) and connects ``scan_en`` to the
units that hold them. It synthesizes to 57,563 cells (run 033). Every run of
the bench gives release 3.0's port trace, and the workload tile takes
33,797 cycles. Any later change needs a reason from a report, a review row
or a failing test.
