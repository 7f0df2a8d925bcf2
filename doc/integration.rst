Lahore-SCE integration notes
============================

Lahore-SCE is one flat hard macro, ``lahore_sce``, of about 205 x 158 um,
placed four times beside the accelerator's dense NPU. Each copy takes tiles
from the DMA on its west edge, sends result rows to the abutting
post-processing on its east edge, and is set up and started through AXI4-Lite
from the north. Its ports and registers are specified in the interface
specification (Lahore-SCE interface), and its floorplan and clocking in the
plan (Lahore-SCE plan).

Clocks
------

``clk`` is the fabric's 1.067 GHz core clock and enters at the middle of the
north edge. Inside, it reaches the registers at up to 350 ps of insertion at
SS. The port budgets count from the mean arrival at our port registers, so
the DMA, the post-processing and the AXI4-Lite master must be clocked at a
matching insertion. The Liberty models give the block's clock latency for
the chip's tree to balance against.

The register clock is made inside the block by dividing ``clk`` by two. Its
phase comes from ``reg_phase``, which the fabric's clock controller must
drive from a core-clock register so that it is 1 in exactly the core cycles
in which the fabric's own register clock is high. The block registers it
twice, so its ``reg_clk`` rises at the same core edges as the fabric's. In
the example below the fabric's register clock rises at core edges 0, 2 and 4,
and so does the block's:

.. code-block:: text

   core edge         0     1     2     3     4     5
   clk               ---___---___---___---___---___---___
   fabric reg clock  ------______------______------______
   reg_phase         ------______------______------______
   port flop         ______------______------______------
   reg_clk (block)   ------______------______------______

Driving ``reg_phase`` high in the cycles in which the fabric's register clock
is low inverts the block's ``reg_clk`` against the master's. The block's own
timing cannot catch this, because it is closed against its own ``reg_clk``,
and every AXI transfer then lands a core cycle away from where its budget
assumes. ``reg_phase`` must toggle whenever the register side is to run,
including while ``reg_rst_n`` is held.

Resets
------

Both resets assert asynchronously and are released through synchronizers
inside the block. At power-up we recommend holding ``rst_n`` and
``reg_rst_n`` low together for at least eight core cycles with ``clk``
running and ``reg_phase`` toggling, which covers both minimum lengths given
in the interface specification (Resets). They may be released in either
order. Each port stays idle for two edges of its own clock after its reset
rises, and then accepts transfers.

Each reset can also be used alone. A core reset aborts a running tile
without a last row, keeps the registers, and requires every image to be
loaded again. A register reset returns the registers to their defaults while
a running tile goes on with them, so software must rewrite LAYER, BIAS and
SCALE before the next tile and treat the running tile's rows as lost.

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
start of the tile until STATUS.DONE, so the next tile's images go in after
DONE, and loading costs about 2% of the engine's time.

Software may write START before the DMA has finished. The start is then held
with STATUS.PENDING at 1 until every open image has received its
``load_last``. While the start is held, the load port keeps taking beats
until no image is open. An image is open only from its first accepted beat,
so a start written before the DMA has begun an image does not wait for that
image. The driver must therefore write START only after the DMA has begun
every image of the tile, or after the DMA reports completion. The write
response tells the outcome. OKAY means that the tile will run to DONE unless a core reset
aborts it, and SLVERR means that the start had no effect (the core was
running, a start was already held, or the core was in reset).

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
  ``out_last``, and then STATUS.PERR and STATUS.DONE are set. The tile usually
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
clears ``irq`` in the next register cycle. PERR from a lookup can rise before
DONE while the tile runs on, so the driver should judge a tile by STATUS at
DONE.

Physical integration
--------------------

The pins lie on the sides given in the plan (Floorplan): the load port on
the west edge between the occupancy macros, the output port on the east edge
above the south-east weight macro, the clock, resets, ``reg_phase``,
AXI4-Lite and ``irq`` on the north edge, and the test ports on the south
edge. The DMA should therefore sit to the west, the post-processing abut the
east edge (its 375 ps output budget assumes abutment), and the clock
controller and register fabric lie to the north.

Signals inside the block use M1 to M7. The supply pins are the block's M8
and M9 straps, and the chip grid connects to them from above. The block keeps
its own static IR drop within 3% per rail, measured from those pins. Because
drops add across the hierarchy, that 3% is this block's share of the chip's
budget, and the chip's grid must hold the drop down to the block's pins
within the rest.

For test, ``test_mode`` is held at 1, ``clk`` carries the 100 MHz scan clock,
and the eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. The reset
synchronizers are bypassed in test mode, so the tester drives the resets
directly. In functional operation ``test_mode`` and ``scan_en`` must be 0.

Hand-off views
--------------

The Makefile builds these views from the routed database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - GDS
     - the layout for chip assembly
   * - LEF
     - the abstract with size, pins, routing obstructions and supply pins
   * - Liberty at SS and FF
     - the block's timing model for chip timing at 0.63 V, 100 C and at the
       fast corner
   * - scan netlist with chain definitions
     - the eight chains with their length and order, and the polarity that
       each flop's inverting output gives them
   * - SPEF
     - parasitics of the routed block
   * - SDC for ``func`` and ``shift``
     - the block's constraints in each mode
   * - Vt and leakage report
     - the Vt mix and the leakage at TT and 25 C before and after recovery

The eight SRAMs have only abstract, typical-only views, which the flow
derates by 10%. Every figure that rests on them is an estimate. That covers
the timing of the paths into and out of the macros at both corners, their
power (5, 7 and 6 mW a macro) in the IR-drop analysis.
