Lahore-SCE integration notes
============================

Lahore-SCE is one flat hard macro, ``lahore_sce``, placed four times beside
the accelerator's dense NPU. Each copy takes tiles from the DMA on its west
edge, sends result rows to the abutting post-processing on its east edge,
and is set up and started through AXI4-Lite from the north. Its ports and
registers are specified in the interface specification (Lahore-SCE
interface), and its floorplan and clocking in the plan (Lahore-SCE plan).

Figures marked "run 019" come from the layout of run 019 (release 1.2,
COLUMNS = 2) after its leakage recovery, that is from the recovered database
(``build/eco/recovered/final.odb``), from the views built from it or from the
reports named beside them. They change with every new layout. Figures marked
"run 016" were measured on release 1.1, whose outline, pins, macros and
clock tree above the leaves the functional ECO of release 1.2 kept, and hold
for release 1.2 too. Figures marked "run 023" come from the 1.2 GHz grade's
layout (The 1.2 GHz grade), and figures marked "run 027" from release 1.3's
base (Release 1.3). Figures without a run are set by the
specification or the constraints. Timing
figures rest in part on the SRAMs' abstract, typical-only views and are
estimates, as the last section explains.

Pins
----

The block is 199.206 x 154.170 um and its core 194.886 x 149.850 um (run 016,
the size from the LEF and the core from the floorplan report). The LEF
origin is the block's lower-left corner. Every signal pin is a
0.024 x 0.096 um rectangle at the block edge, on M4 along the west and east
edges and on M5 along the north and south edges. Buses run with bit 0 at the
lowest coordinate. The DMA should sit to the west, the post-processing abut
the east edge (its 375 ps output budget assumes abutment), and the clock
controller and register fabric lie to the north. The pin positions below are
read from the LEF by ``make views-check``.

.. list-table:: Pins by edge (run 016)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Pin centres (um)
     - Ports, in order
   * - west
     - M4
     - 133
     - y 49.788 to 104.364
     - ``load_valid``, ``load_ready``, ``load_last``, ``load_dest[1:0]``,
       ``load_data[127:0]``, from south to north
   * - east
     - M4
     - 131
     - y 105.948 to 151.836
     - ``out_valid``, ``out_ready``, ``out_last``, ``out_data[127:0]``, from
       south to north
   * - north
     - M5
     - 103
     - x 37.020 to 112.332
     - the AXI4-Lite port, ``irq``, ``clk``, ``reg_phase``, ``rst_n`` and
       ``reg_rst_n``, as in the next table
   * - south
     - M5
     - 18
     - x 80.700 to 118.476
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, from
       west to east

.. list-table:: North edge from west to east (run 016)
   :header-rows: 1

   * - Pin centres, x (um)
     - Ports
   * - 37.020 to 48.252
     - ``axi_awaddr[7:0]``, ``axi_awready``, ``axi_awvalid``
   * - 49.500 to 96.972
     - ``axi_wdata[31:0]``, ``axi_wready``, ``axi_wstrb[3:0]``, ``axi_wvalid``,
       ``axi_bready``
   * - 98.460 to 100.716
     - ``reg_rst_n``, ``rst_n``, ``clk`` (at 99.996), ``reg_phase``
   * - 101.724 to 102.156
     - ``axi_bresp[1:0]``, ``axi_bvalid``
   * - 102.348 to 104.316
     - ``axi_araddr[7:0]``, ``axi_arready``, ``axi_arvalid``
   * - 104.508 to 112.092
     - ``axi_rdata[31:0]``, ``axi_rready``, ``axi_rresp[1:0]``, ``axi_rvalid``
   * - 112.332
     - ``irq``

Clocks
------

``clk`` is the fabric's 1.067 GHz core clock and enters at the middle of the
north edge. Inside, one balanced tree reaches every register, port registers
included. It starts at a root buffer beside the pin (``clock_root``), which
drives the trunk. Four of the eight SRAMs (``u_feat1``, ``u_occ0``, ``u_wgt0``
and ``u_wgt1``) have a leaf buffer of their own, and the other four share a
leaf with 9 to 12 registers (run 016). The register clock ``reg_clk`` is made
inside the block by dividing ``clk`` by two, and in shift mode the same pin
carries the tester's ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion at SS, limit
     - Insertion at SS, run 019
     - Mean arrival SS / FF, run 019
   * - ``clk``
     - 937.5 ps
     - 350 ps
     - 337.7 ps
     - 257.8 / 164.2 ps
   * - ``reg_clk``
     - 1,875 ps
     - 420 ps
     - 324.9 ps
     - 285.0 / 158.1 ps
   * - ``scan_clk`` (shift)
     - 10 ns
     -
     -
     - 262.5 / 164.0 ps

The insertion is the latest arrival at a register, as ``make insertion``
reports it on the recovered database. The mean arrival is the mean over the
registers that sign-off reports for the recovered database
(``signoff/lahore_sce_vt.toml``, its clock_arrival figures), and the port
budgets count from it. Both leave out the SRAMs and the divider.

The phase of ``reg_clk`` comes from ``reg_phase``, which the fabric's clock
controller must drive from a core-clock register so that it is 1 in exactly
the core cycles in which the fabric's own register clock is high. The block
registers it twice, once in a port register and once in the divider, so its
``reg_clk`` rises at the same core edges as the fabric's. In the example
below the fabric's register clock rises at core edges 0, 2 and 4, and so does
the block's:

.. code-block:: text

   core edge         0     1     2     3     4     5
   clk               ---___---___---___---___---___---___
   fabric reg clock  ------______------______------______
   reg_phase         ------______------______------______
   port register     ______------______------______------
   reg_clk (block)   ------______------______------______

Driving ``reg_phase`` high in the cycles in which the fabric's register clock
is low inverts the block's ``reg_clk`` against the master's. The block's own
timing cannot catch this, because it is closed against its own ``reg_clk``,
and every AXI transfer then lands a core cycle away from where its budget
assumes. ``reg_phase`` must toggle whenever the register side is to run,
including while ``reg_rst_n`` is held. It may be held at 0 while no
AXI4-Lite transfer is outstanding, and DONE and PERR raised meanwhile are
set at the first register edge after it resumes. It is timed as a core-clock input with
the load port's budget.

Resets
------

Both resets assert asynchronously and are released through a two-stage
synchronizer on their own clock. The minimum lengths below are those of the
interface specification (Resets) and count edges of the reset's own clock
while the pin is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Bound in the constraints
   * - ``rst_n``
     - ``clk``
     - 4 core cycles
     - 937.5 ps from the pin to the synchronizer, no hold check; on to
       ``load_ready`` 467.5 ps and ``out_valid`` 562.5 ps
       (``make reset-assert-check``)
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 register cycles (8 core cycles) with ``reg_phase`` toggling
     - 1,875 ps from the pin to the synchronizer, no hold check; on to the
       AXI4-Lite ready and valid outputs 1,030 ps

At power-up we recommend holding ``rst_n`` and ``reg_rst_n`` low together for
at least eight core cycles with ``clk`` running and ``reg_phase`` toggling,
which covers both minimum lengths. They may be released in either order.
Each port stays idle for three edges of its own clock after its reset rises,
and accepts transfers from the fourth. A reset pin's fall reaches the ready
and valid outputs of its ports within one period of its clock less the
output's budget (interface specification, Resets), so a pin that falls at a
clock edge has them low at the receiver for the next edge, and no transfer
completes from that edge on.

Each reset can also be used alone. A core reset aborts a running tile
without a last row, keeps the registers, and requires every image to be
loaded again. A register reset returns the registers to their defaults while
a running tile goes on with them, so software must rewrite LAYER, BIAS and
SCALE before the next tile and treat the running tile's rows as lost.

Port timing
-----------

The constraints give each interface a budget outside the block, counted from
the clock's mean arrival at the block's registers. Every input is driven by a
BUFx4_ASAP7_75t_R and every output sees 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, in and out
     - Left inside
   * - ``load_*``, ``reg_phase``, test ports
     - ``clk``
     - 470 ps
     - 439.5 ps
   * - ``out_*``
     - ``clk``
     - 375 ps
     - 534.5 ps
   * - ``axi_*``, ``irq``
     - ``reg_clk``
     - 845 ps
     - 1,002 ps
   * - every port in shift
     - ``scan_clk``
     - 4 ns
     - 5,972 ps

The block's own constraints refer every port delay to the clock pin of the
register nearest that mean at every corner (``at_mean_arrival`` of the
sign-off command's SDC helper). The delivered constraints give the same
delays on the clock alone, one file a corner, as described under Delivered
constraints. The budgets therefore hold for the chip only if the
neighbours' port registers are clocked at the block's mean arrival, as given
under Clocks. The chip's tree must balance the DMA and the post-processing to
the mean arrival of ``clk`` (257.8 ps at SS in run 019), and the AXI4-Lite
master's register clock to that of ``reg_clk`` (285.0 ps at SS in run 019).

The Liberty models carry the block's side of these paths as arcs on ``clk``,
the register interface included. They include the block's own clock tree, so
the chip's timer needs no separate latency for it. The table below is
written by ``make model-arcs`` from the models of run 036 (release 1.2 laid
out again with the loader and reset mends, recovered database) and gives
the worst over each group's pins, with clock to output at 5 fF.

.. include:: model_arcs.rst

The least clock-tree arc is that of the lockup latch behind the divider (see
Test mode and scan chains), whose clock pin lies on the net of the ``clk`` pin
itself. The ports without arcs are ``test_mode`` and ``scan_en``, which the
functional constraints hold at 0, the address bits ``axi_awaddr[1:0]`` and
``axi_araddr[1:0]``, which drive no cell because registers are word-aligned,
and ``axi_bresp[0]`` and ``axi_rresp[0]``, which are tied to 0. The scan
inputs carry setup and hold arcs to the SI pins of the first stages, because
the cells' SI checks do not depend on the scan enable, and the scan outputs
carry clock-to-output arcs. The table leaves both out. Shift is timed in its
own mode, which the models do not describe.

Register interface arcs
~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite ports, ``irq`` and ``reg_rst_n`` are registered on ``reg_clk``,
yet their arcs are on ``clk`` too. Each arc runs from a rising edge at the
``clk`` pin through the divider, the clock mux and the ``reg_clk`` tree to the
port register, so it holds at the ``clk`` edges at which ``reg_clk`` rises.
These are every second edge, the ones that ``reg_phase`` selects. For example,
a setup arc of 497.0 ps at SS (run 019) on ``axi_araddr[2]`` means that the pin
must be stable that long before the ``clk`` edge at which the fabric's
register clock rises, with both times taken at the block's pins. Since
release 1.2 every write-channel pin ends at a register, so their setup arcs
are negative (-61.3 ps at most at SS) and their hold arcs are the larger
ones.

The chip must therefore give the following:

* ``reg_phase`` driven as described under Clocks, so that the block's
  register edges are those of the fabric's register clock.
* A multicycle of two core periods on the paths between the AXI4-Lite
  master's registers and these pins, with the hold check kept at the same
  edge. Without it the chip's timer checks setup against the next ``clk``
  edge, 937.5 ps after the launch. That is safe, but half of the register
  period is then lost to the interface.
* ``reg_rst_n`` released at a register edge. Its assertion is asynchronous,
  and its arc is a setup check on the release, which the exceptions below
  cover when the release comes from a register on the master's clock.

In SDC, with the master's clock called ``fabric_reg_clk`` and one copy of the
block called ``u_sce0``, the exceptions read:

.. code-block:: tcl

   set sce_in [get_pins {u_sce0/axi_* u_sce0/reg_rst_n} -filter "direction == input"]
   set sce_out [get_pins {u_sce0/axi_* u_sce0/irq} -filter "direction == output"]
   set_multicycle_path 2 -setup -end -from [get_clocks fabric_reg_clk] -to $sce_in
   set_multicycle_path 1 -hold -end -from [get_clocks fabric_reg_clk] -to $sce_in
   set_multicycle_path 2 -setup -start -through $sce_out -to [get_clocks fabric_reg_clk]
   set_multicycle_path 1 -hold -start -through $sce_out -to [get_clocks fabric_reg_clk]

These lines were tried once in OpenSTA on a small test netlist around the SS
model of release 1.0 (a one-off check, not kept as a test and not repeated
on release 1.2's models), in which registers on the master's clock drive
``axi_wvalid`` and ``reg_rst_n`` and capture ``irq`` and ``axi_rdata[0]``. With the exceptions,
setup is checked over 1,875 ps and hold at the same edge, in both directions.
Without them, setup is checked over 937.5 ps. The timer warns that
``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are no endpoints, because they
have no arcs.

Power
-----

The supply pins are VDD and VSS. On M9 each has ten vertical straps, 1.6 um
wide at a 20 um pitch and running from y 2.151 to 152.019 um, with VDD at
x 8.36 um plus multiples of 20 um and VSS 2 um west of each VDD strap. The
block's M8 straps are listed as supply pins as well, eight of each net,
running horizontally from x 2.16 to 197.046 um with VDD at y 8.36 um plus
multiples of 20 um and VSS 2 um below each VDD strap (run 016, from the
LEF). Inside, the grid steps down through M7 straps at 10.8 um, M6 and M5
straps at 5.4 um (M5 also over the macros, to their M4 supply pins) and M1
and M2 rails on every row, as the plan describes (Power grid).

The abstract covers M1 to M9 over the whole block, so the chip reaches the
supply only at the M9 straps, from above through V9. The M8 pins lie under
the block's own M9 obstruction and are reached through the M9 straps. The
chip's grid must therefore place its Pad-layer straps or its bump connections
across the block's M9 straps, and route no M1 to M9 over the block.

The block keeps its static IR drop within 3% per rail, measured from its
supply pins at the workload power. Run 019 had a worst drop of 8.91 mV (1.27%
of 0.7 V) at sign-off of the recovered database. Because drops add across the
hierarchy, that 3% is this block's share of the chip's budget, and the chip's
grid must hold the drop down to the block's M9 straps within the rest. The
SRAMs count in it with the specification's power, so the figure is an
estimate.

Loading and starting a tile
---------------------------

A tile needs its occupancy image (``load_dest`` 0) and its feature image
(``load_dest`` 2). The weight image (``load_dest`` 1) stays in the store and
is loaded once per layer. Images for different stores may be interleaved
beat by beat, because each store keeps its own beat position. Before
starting, software writes LAYER, BIAS and SCALE (these writes get SLVERR
while STATUS.BUSY is 1) and then sets CTRL.START.

For example, a full tile of 448 voxels and 64 occupancy beats takes
64 x 4 = 256 core cycles of occupancy loading and 448 of features, about 700
cycles against about 32,000 of computing. The load port is closed from the
start of the tile until its last row is taken, so the next tile's images go
in from then on, and loading costs about 2% of the engine's time.

Software may write START before the DMA has finished. The start is then held
with STATUS.PENDING at 1 until every open image has received its
``load_last``. While the start is held, the load port keeps taking beats
until no image is open. An image is open only from its first accepted beat,
so a start written before the DMA has begun an image does not wait for that
image. The driver must therefore write START only after the DMA has begun
every image of the tile, or after the DMA reports completion. The write
response tells the outcome. OKAY means that the tile will run to DONE unless
a core reset aborts it, and SLVERR means that the start had no effect (the
core was running, a start was already held, or the core was in reset).

Output rows and tile framing
----------------------------

Rows leave in Morton order, one per voxel, and the last carries ``out_last``.
Back-pressure on ``out_ready`` is unlimited. The block holds a row until it is
taken, and a long stall stops the whole engine, because the array cannot swap
accumulator banks while the output is full. CYCLES counts stalled cycles too,
and the throughput figures assume ``out_ready`` held at 1.

Post-processing that frames tiles by ``out_last`` must handle three cases:

* An empty tile (root byte 0x00, VOXELS = 0) sends no row at all and ends on
  STATUS.DONE and ``irq`` alone. Software must count tiles by DONE and tell
  post-processing that the tile was empty.
* A parity error on a node that the walk enters stops the walk. The rows of
  the voxels found so far are sent, then one closing row of zeros with
  ``out_last``. STATUS.PERR is set when the walk reads the bad node, and
  STATUS.DONE after the closing row. The tile usually
  has fewer rows than VOXELS, and its last row is not a voxel, so the whole
  tile must be discarded.
* A parity error seen only by neighbour lookups gives a full tile in which
  some neighbours were counted as empty. STATUS.PERR is set and the tile
  should be discarded as well. Reloading the occupancy image and running the
  tile again recovers from a soft error in either case.

A core reset in mid-tile also ends the row stream without ``out_last``, so
post-processing must be reset or told by software in that case.

Interrupt
---------

``irq`` is a level on ``reg_clk``, high while a STATUS bit and its enable in
IRQ_ENABLE are both 1. A driver normally enables DONE and PERR. On an
interrupt it reads STATUS, reads HITS and CYCLES if it wants the tile's
figures, and writes 1 to the DONE and PERR bits that it has handled, which
clears ``irq`` in the next register cycle. PERR, from a lookup or from the
walk, can rise before DONE, so a driver that clears it before DONE must count
that tile as failed.

Test mode and scan chains
-------------------------

``test_mode`` and ``scan_en`` must be 0 in functional operation, and
``test_mode`` is changed only while both resets are asserted. With
``test_mode`` at 1 the register file runs on ``clk``, clock gates pass, and
the reset synchronizers are bypassed, so the tester drives the resets
directly. The interface specification (Test mode) gives what the ports do
then.

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and clocks
``clk`` at up to 100 MHz. Each rising edge moves every chain by one flop,
from ``scan_in[n]`` towards ``scan_out[n]``. The shift constraints leave the
tester 4 ns of the 10 ns period on every port, in and out, and time the
capture paths (``scan_en`` at 0) in the same mode.

Every flop is an SDFH, which stores its scan input and drives its inverted
output, so each flop inverts the chain once. A bit shifted in therefore
appears at ``scan_out`` inverted when the chain has an odd length.

The 823 flops of release 1.1's register file, on ``reg_clk``, form the
tails of chains 6 and 7, each behind a DLLx1 lockup latch. The 43 registers
that the functional ECO of release 1.2 added sit in all eight chains, five or
six each. In chains 0 to 5 they lie between two ``clk`` stages, with hold
buffers and no lockup latch on the two hops (Lahore-SCE plan, Scan and clock
gating).

.. list-table:: Chains (run 019)
   :header-rows: 1

   * - Chains
     - Length
     - At ``scan_out``
   * - 0 to 7
     - 698
     - as shifted in

The 5,584 scan flops of run 019 all lie on a chain. The chain definitions
(``lahore_sce_chains.txt``) are traced in the routed database, through any
buffer that repair added, and give per chain its ports, length and number of
inversions, and then every flop in order from ``scan_in`` with its cell and
the inversions before it. A lockup latch where a chain crosses between the
clock branches holds the bit for half a period and is no stage of the chain.
Each is listed after its chain's flops with the position of the flop that it
feeds. Run 019 has three, ahead of position 280 of chain 6 and position 281
of chain 7, where the chains enter the register file, and ahead of position
697 of chain 5, behind the divider flop, which is clocked from the clock root
outside the balanced tree. For example, run 019's file begins:

.. code-block:: text

   # shift: test_mode 1, scan_en 1, clock at port clk, one bit per rising edge
   ...
   chain 0 scan_in[0] scan_out[0] 698 698
   0 0 u_lane1/node_bits[3]$_DFF_P_ SDFHx1_ASAP7_75t_L 0
   0 1 u_lane1/node_bits[5]$_DFF_P_ SDFHx1_ASAP7_75t_L 1

and lists the latch of chain 6 as:

.. code-block:: text

   lockup 6 280 scan_lockup_6_280 DLLx1_ASAP7_75t_R

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the recovered
database (``build/eco/recovered/final.odb``) and its GDS. The database and the
folder are set by ``VIEWS_DB`` and ``VIEWS_DIR``, and the GDS is taken from
beside the database under the same name unless ``VIEWS_GDS`` names another.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Written by
   * - ``lahore_sce.gds``
     - the layout for chip assembly
     - a copy of the streamed GDS
   * - ``lahore_sce.lef``
     - the abstract with size, pins, supply pins and obstructions on every
       layer from M1 to M9
     - ``write_abstract_lef``
   * - ``lahore_sce.v``
     - the scan netlist
     - ``write_verilog``
   * - ``lahore_sce_chains.txt``
     - the chain definitions
     - a trace of the chains in the database
   * - ``lahore_sce_ss.lib``, ``lahore_sce_ff.lib``
     - the timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in
       ``func``
     - ``write_timing_model``, two sessions a corner
   * - ``lahore_sce_ss.spef``, ``lahore_sce_ff.spef``
     - the parasitics of the routed block
     - the flow's extraction
   * - ``lahore_sce_func_ss.sdc``, ``lahore_sce_func_ff.sdc``,
       ``lahore_sce_shift_ss.sdc``, ``lahore_sce_shift_ff.sdc``
     - the block's constraints in each mode at each corner, standing alone
     - ``flow/views_sdc.tcl``, two sessions a file

The Vt mix (``make vt-mix``) and the leakage at TT before and after
recovery are reports of the flow and are handed off beside the views.

Each timing model is written in sessions that hold its corner alone, because
with both corners loaded the fast model takes the slow corner's
clock-to-output and hides hold misses at the chip level. The models are
written from ``func.sdc`` with its ``set_driving_cell`` line dropped, because
the model writer counts the clock port's driving cell into every arc, and the
chip's own driver then adds it once more. The parasitics are extracted as in
the flow. ASAP7 has one set of extraction rules, so the two SPEF files hold
the same values. The models list VDD and VSS as inputs without arcs.

The model writer (``write_timing_model``) builds arcs only against clocks that
are defined on a port, and ``reg_clk`` is generated on the clock mux output
inside the block. We therefore write each model in two sessions. The first
extracts the parasitics, writes the SPEF and writes a model from the
constraints as they are, which gives ``clk`` its clock-tree arcs. The second
reads that SPEF and a copy of the constraints in which ``reg_clk`` is also
defined on the ``clk`` port, with its propagation stopped there. Its registers
still take ``reg_clk`` from the mux, with the latency of the divider, the mux
and their own tree, and the writer now relates their arcs to ``clk``. With two
clocks on ``clk`` the writer leaves out the clock-tree arcs, so they are
copied from the first model. The second model is kept only if every pin that
has arcs in the first is the same in both, up to the numbering of table
templates. A second model written within one session came out different from
one written in a fresh session, which is why each model has a session of its
own. The block's ``func.sdc`` is unchanged, and the working copies of the
constraints stay in the build folder.

Delivered constraints
~~~~~~~~~~~~~~~~~~~~~

The block's own constraints source the sign-off command's SDC helper and
give every port delay on the clock pin of a reference register, which a
chip team's tools cannot reproduce. We therefore deliver one file for each
mode and corner, in which every port delay is given on the clock alone
(``-clock clk``, ``-clock reg_clk`` or ``-clock scan_clk``). The clocks, case
analysis, derates, uncertainty, loads, driving cells and reset exceptions are
those of the block's constraints, and ``set_propagated_clock [all_clocks]`` is
added, because the resolved figures hold only with the block's own trees.

Each file is written in two sessions on the recovered database and the
corner's SPEF. The first reads the block's constraints and takes the arrival
of the clock at the reference register that the helper picked. The timer
adds the register's late arrival to a ``-max`` delay and its early arrival to
a ``-min`` delay, so each budget is moved by exactly these figures, added for
an input and subtracted for an output. ``reg_clk`` starts at the clock mux
output, where the timer places it at the arrival of ``clk`` through the
divider, so only its arrival after that pin is counted. Each file lists the
figures it uses. For example, the load port's 470 ps becomes a ``-max`` input
delay of 470 + 278.718 = 748.718 ps at SS, and ``load_ready`` gets a ``-max``
output delay of 470 - 278.718 = 191.282 ps.

.. list-table:: Reference arrivals, late / early (run 019)
   :header-rows: 1

   * - Clock
     - SS (ps)
     - FF (ps)
     - Mean at SS / FF (ps)
   * - ``clk``
     - 278.718 / 236.876
     - 176.718 / 151.636
     - 257.797 / 164.178
   * - ``reg_clk``, after the clock mux output
     - 144.793 / 121.703
     - 84.023 / 71.286
     - 284.976 / 158.132 from ``clk``
   * - ``scan_clk``
     - 285.043 / 239.881
     - 176.549 / 151.491
     - 262.460 / 164.019

Note that the figures are those of the reference register and not the mean
itself. The mean lies within 0.3 ps of the midpoint of the register's late
and early arrival, but a delay moved by the mean alone would be 12 to 24 ps
off, which is the on-chip variation of the tree.

The second session reads the written file alone and compares the port
timing with that of the first: the arrival at every port and the required
time at every output, for each transition, side and clock. A difference over
0.1 ps, or a figure found in one session only, stops the build before the file
is copied into the views. The comparison is written to
``build/reports/views_sdc_MODE_CORNER.txt``. On run 019 every file passed,
and the largest difference was 0.0009 ps, from the rounding of the delays to
0.001 ps.

``make views-check`` holds the views to each other and writes
``build/reports/views_check.txt``. Every port of the netlist must be in the
LEF, in both SPEF files and in both models with the same direction, the
models must carry the clock pin with its clock-tree arcs, setup and hold on
every input and clock-to-output on every output, and the fast model must be
faster than the slow one. Ports held by case analysis in ``func`` and the
hold of the resets are left out, and so are the ports that no path can
reach, which the check finds in the netlist. These are inputs that drive no
cell and outputs that a tie cell drives through buffers alone. The chains
must cover every scan flop of the netlist and match the list that
``make scan-sim`` shifts, in length, inversions, order and lockup latches.
The GDS must have the LEF's extent and a label inside each pin. Every
delivered SDC must be free of ``source`` lines, references to ``/opt``, the
helper's procedures and reference pins. Its ports must all be in the netlist,
and it must give exactly the port delays of the block's constraints, by
direction, side and clock, and the same other statements. A missing file or a
line that the check cannot read fails it. ``make views-check-bad``
runs the check on copies of the views with one fault each and fails unless
the check names every one. The faults are a pin removed, a direction
flipped, an unreadable line, a chain a flop short, a fast model with the slow
corner's delays, a slow model without the arcs of ``axi_wvalid``, a netlist
in which the unused ``axi_araddr[0]`` drives a cell, a netlist without tie
cells, an SDC with a ``source`` line, the block's ``func.sdc`` delivered as it
is, an SDC with a comment that names ``/opt``, an SDC without the ``-max``
delay of ``load_ready``, an SDC with a port that the netlist does not have, an
SDC without a derate, and a missing model.

On run 019's views the check passes, and ``make views-check-bad`` caught all
fifteen faults.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is a second hard macro of the same design for the
LPDDR5X-9600 command clock, ``clk`` at 833.3 ps and ``reg_clk`` at
1,666.6 ps. It is built from release 1.2's RTL without change and behaves
the same cycle for cycle, so everything above holds for it except the
figures that come from a layout. Its outline, pins, pin order and ports are
release 1.2's, which sign-off's ``frozen`` check compares against release
1.2's database, and its LEF has the same size and the same pin shapes,
which ``make g1200-views-check`` compares against release 1.2's LEF. The
chip can take either macro in the same slot.

The neighbours' delays keep their absolute values, so the grade's
constraints give the same external delays as release 1.2's and leave less
inside the block:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, in and out
     - Left inside
   * - ``load_*``, ``reg_phase``, test ports
     - ``clk``
     - 470 ps
     - 335.3 ps
   * - ``out_*``
     - ``clk``
     - 375 ps
     - 430.3 ps
   * - ``axi_*``, ``irq``
     - ``reg_clk``
     - 845 ps
     - 793.6 ps
   * - every port in shift
     - ``scan_clk``
     - 4 ns
     - 5,972 ps

The register-interface exceptions of Register interface arcs apply as they
are, with setup then checked over 1,666.6 ps. The grade's views are written
into ``build/g1200/views`` by ``make g1200-views`` from its recovered
database, with the same files and names as release 1.2's, so a chip team
must keep the two sets apart by folder.

Its clocks, at SS on the grade's closed database (run 023, sign-off's
figures and ``make insertion``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion at SS, limit
     - Insertion at SS, run 023
     - Mean arrival SS / FF, run 023
   * - ``clk``
     - 833.3 ps
     - 350 ps
     - 332.1 ps
     - 262.5 / 170.2 ps
   * - ``reg_clk``
     - 1,666.6 ps
     - 420 ps
     - 322.4 ps
     - 281.9 / 156.6 ps

The chip's tree must therefore balance the DMA and the post-processing to
262.5 ps at SS and the AXI4-Lite master's register clock to 281.9 ps, which
differ from release 1.2's by a few picoseconds. The port registers sit at
most 37.7 ps from the ``clk`` mean at SS. The grade's chains are eight of 698
flops with three lockup latches, built by the base flow, and its scan
definitions are in its own ``lahore_sce_chains.txt``.

The grade draws 95.6 mW at TT on the workload (run 023, closed database),
against 84.9 mW for release 1.2, and its worst static drop is 10.1 mV
(1.44% of 0.7 V) on VDD with the SRAM power scaled to the clock, both
estimates. Its model arcs, written from its own views of run 036 (the
grade laid out again with the mends, recovered database) by ``make
g1200-model-arcs``:

.. include:: model_arcs_1200.rst

Release 1.3
-----------

Release 1.3 is release 1.2's RTL implemented again with spare cells, and a
metal-only ECO on that layout that adds LAYER.PERR_LANE. Its outline, pins,
pin order and ports are release 1.2's, which sign-off's ``frozen`` check
compares against release 1.2's database, so the chip can take it in release
1.2's slot. Its views are written by ``make metal-views`` into
``build/r13/metal/views`` with the same files and names as release 1.2's.

Parity injection by lane
~~~~~~~~~~~~~~~~~~~~~~~~

The occupancy store checks the parity of each of the six bytes 0 to 5 of a
word (bits 48 to 53) as it reads the word. Before release 1.3,
LAYER.PERR_INJECT inverted bit 48 only, so an in-field test reached the
checker of byte 0 alone. With LAYER.PERR_LANE software selects the bit. A
test of all six checkers writes LAYER with PERR_INJECT at 1 and PERR_LANE
at 0, loads a tile, starts it and expects STATUS.PERR, then repeats with
PERR_LANE at 1 to 5. PERR_LANE at 6 or 7 stores good parity, so the same
tile must then run clean, which tests the injection path itself. PERR_LANE
is sampled when each occupancy word is written into the store, so it must
not change while a load is in flight (Lahore-SCE interface, Parity errors).
With PERR_LANE at 0 the block behaves as release 1.2, cycle for cycle.

Spare cells
~~~~~~~~~~~

The standard-cell area holds 22 clusters of spare cells, 558 cells in all
(1.12% of the standard cells, 1.05% of their area, run 027). Every point of
the standard-cell area lies within 26.9 um of a cluster centre, in a straight
line. Each cluster has 25 cells: two scan flops on ``clk``, three INVx2, two
BUFx2, a BUFx4, two NAND2x1 and two NOR2x1, and one each of NAND3x1, AND3x1,
NOR3x1, AND2x2, OR2x2, XOR2x1, XNOR2x1, AOI21x1, OAI21x1, AO22x1, AOI22x1,
TIELOx1 and TIEHIx1, all LVT. The four clusters beside the register file
(x1y2, x1y3, x2y2 and x2y3) hold two more scan flops each, on ``reg_clk``.
Cells are named ``spare_CLUSTER_KIND_N``, the flops ``spare_CLUSTER_clk_N``
and ``spare_CLUSTER_reg_clk_N``.

.. list-table:: Cluster centres (run 027, ``make spare-report``)
   :header-rows: 1

   * - Clusters
     - Centres, x, y (um)
   * - x0y0 to x0y3
     - (21.8, 21.5), (21.3, 59.2), (21.2, 95.4), (21.7, 133.2)
   * - x1y0 to x1y3
     - (61.2, 21.2), (73.3, 59.3), (74.2, 95.3), (61.0, 133.2)
   * - x2y0 to x2y3
     - (117.3, 21.2), (117.2, 58.1), (99.1, 107.5), (99.1, 133.5)
   * - x3y0 to x3y3
     - (139.2, 21.2), (138.9, 59.3), (139.2, 95.4), (139.2, 133.3)
   * - x4y0 to x4y3
     - (160.8, 21.2), (161.0, 59.0), (177.1, 107.3), (177.3, 133.4)
   * - a0, a1
     - (195.0, 2.9), (89.1, 3.1)

A free spare has every input on its cluster's ``spare_CLUSTER_low`` net and
its output open, except that a flop's QN drives the next stage of its scan
chain. Gates, tie cells and tie nets are dont_touch. A later metal-only ECO
may take any free spare. It must leave a taken flop's SI, SE and CLK as they
are, so that the flop stays in its chain and on its clock leaf, and it must
leave the tie cells and every cell's place and master alone. The PERR_LANE
ECO took 38 spares in six clusters, listed by role in its record
(``make metal-report``, ``build/r13/metal/reports/metal_edit.txt``).
``make spare-report`` on a database lists every spare as free or taken.

Release 1.3 laid out again with the mends takes LAYER.PERR_LANE in its
RTL, so its views come from its recovered database (``make r13-views``;
the metal ECO's views are built at commit fb16a1e). They pass ``make
r13-views-check``, whose LEF comparison finds release 1.2's size and pin
shapes. Its model arcs, written from those views of run 036 by ``make
r13-model-arcs``:

.. include:: model_arcs_13.rst

The four-column derivative
--------------------------

``lahore_sce_c4`` is the same design with four columns in the array:
release 1.3's RTL with ``COLUMNS`` = 4, built as a hard macro of its own on
a larger outline. It reads HWCFG.COLUMNS = 4 and spends 8 array cycles on
each occupied neighbour, against 16 in ``lahore_sce``, so a dense tile runs
in about half the cycles (33,797 cycles for the workload tile, tile_rate
1.0025). Everything else above holds for it: the registers, the ports and
their protocols, PERR_LANE, the scan ports and the test modes. Its figures
from a layout differ and are given here, from release 3.0 (commit
60aeb18, run 031), whose databases equal run 030's at every stage.

Its views carry the macro's own name, so a chip library can hold both
macros. ``make c4-views`` writes ``lahore_sce_c4.gds``, ``.lef``, ``.v``,
``_chains.txt``, ``_ss.lib``, ``_ff.lib``, ``_ss.spef``, ``_ff.spef`` and
the four SDC files into ``build/c4/views`` from the recovered database. The
netlist's one module is ``lahore_sce_c4``. Every cell of the GDS other than
the kit's standard cells and the SRAMs is renamed with the prefix
``lahore_sce_c4_`` (the top and the via cells), so no cell name is shared
with release 1.3's GDS except theirs. ``make c4-views-check`` checks both,
and ``make c4-views-library`` simulates a chip top that holds both macros
through reset.

The block is 209.952 x 162.540 um and its core 205.632 x 158.220 um, with
the LEF origin at the block's lower-left corner. Pins keep release 1.2's
names, layers, sides and order, and their positions follow the taller and
wider outline (run 031, read from the LEF by ``make c4-views-check``):

.. list-table:: Pins by edge (run 031)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Pin centres (um)
     - Ports, in order
   * - west
     - M4
     - 133
     - y 52.428 to 110.076
     - ``load_valid``, ``load_ready``, ``load_last``, ``load_dest[1:0]``,
       ``load_data[127:0]``, from south to north
   * - east
     - M4
     - 131
     - y 106.188 to 160.188
     - ``out_valid``, ``out_ready``, ``out_last``, ``out_data[127:0]``, from
       south to north
   * - north
     - M5
     - 103
     - x 38.940 to 118.380
     - ``axi_awaddr``, ``axi_awready``, ``axi_awvalid``, ``axi_wdata``,
       ``axi_wready``, ``axi_wstrb``, ``axi_wvalid``, ``axi_bready``,
       ``reg_rst_n``, ``rst_n``, ``clk`` (x 105.372), ``reg_phase``,
       ``axi_bresp``, ``axi_bvalid``, ``axi_araddr``, ``axi_arready``,
       ``axi_arvalid``, ``axi_rdata``, ``axi_rready``, ``axi_rresp``,
       ``axi_rvalid``, ``irq``, from west to east
   * - south
     - M5
     - 18
     - x 86.076 to 123.852
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, from
       west to east

The supply pins are VDD and VSS. VSS has eleven vertical M9 straps of 1.6 um
at x 6.36 um plus multiples of 20 um, and VDD ten, 2 um east of the first
ten, all from y 2.151 to 160.389 um. Each net also has eight horizontal M8
straps from x 2.16 to 207.792 um. The chip reaches them from above, as for
``lahore_sce`` (Power).

Its clocks enter and divide as in ``lahore_sce``, with one more tap at the
pin: the accumulator and requantizer gates hang on a tap fed from the root
buffer through a BUFx16f of its own, which brings them near the free
registers (Lahore-SCE plan, Four-column derivative). On run 031's
recovered database (``make insertion`` and sign-off's clock_arrival
figures, as for ``lahore_sce``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion at SS, limit
     - Insertion at SS, run 031
     - Mean arrival SS / FF, run 031
   * - ``clk``
     - 937.5 ps
     - 350 ps
     - 283.8 ps
     - 227.6 / 143.3 ps
   * - ``reg_clk``
     - 1,875 ps
     - 420 ps
     - 324.8 ps
     - 287.1 / 166.8 ps

The chip's tree must balance the DMA and the post-processing to 227.6 ps
at SS and the AXI4-Lite master's register clock to 287.1 ps, which differ
from ``lahore_sce``'s, so the two macros need their own balance points in a
chip that holds both. The port registers sit at most 37.3 ps from the
``clk`` mean on the global routes, and sign-off's port skew passes.

The derivative draws 90.2 mW at TT on the workload (closed database, 89.7
mW recovered, run 031), against 85.1 mW for release 1.3, and its worst
static drop is 8.9 mV (1.27% of 0.7 V) on VDD and 1.05% on VSS, both
estimates.

The eight SRAMs are the same macros as in ``lahore_sce``, placed by the
derivative's own floorplan, and its figures rest on their typical views in
the same way (Estimates from the SRAM views). Its model arcs, written from
its own views of run 036 (the derivative laid out again with the mends,
recovered database) by ``make c4-model-arcs``, are those of release 1.3 pin
for pin, with other values:

.. include:: model_arcs_c4.rst

Estimates from the SRAM views
-----------------------------

The eight SRAMs (fakeram_256x64, fakeram_256x128 and fakeram7_64x256) have
only abstract, typical-only views, so every figure that rests on them is an
estimate. The flow derates their typical timing by 10% at both corners, so the
timing of every path into and out of a macro is an estimate at SS and FF, and
so is the block's sign-off slack. No port path of the models starts or ends at
an SRAM (checked once at SS on release 1.0's models, not since), but the SRAMs' clock pins load the clock
tree with the capacitance of their typical views, so the model arcs, the
insertion and the mean arrivals rest on those views too and are estimates.
Their power in the IR-drop analysis is the specification's 5, 7 and 6 mW a
macro, not a figure of their own, and the block's power takes them from their
typical views. They have no layout, so their cells in the GDS are empty, as
they were in the block's own DRC and LVS.
