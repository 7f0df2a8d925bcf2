Lahore-SCE interface
====================

Lahore-SCE is seen from outside through four interfaces: the load port, which
the DMA uses to fill the stores, the output port, which carries one row of
INT8 results per occupied voxel, the AXI4-Lite register port with its
interrupt, and the test port. This document gives everything that a
testbench needs to drive the block and to predict each output. The numbers
in it are the ones that verification uses.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 937.5 ps
   * - ``reg_phase``
     - in
     - 1
     - clk
     - Register clock phase from the fabric's clock controller
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register reset (AXI ARESETn), active low
   * - ``load_valid``, ``load_ready``
     - in, out
     - 1
     - clk
     - Load handshake
   * - ``load_data``
     - in
     - 128
     - clk
     - Load beat
   * - ``load_dest``
     - in
     - 2
     - clk
     - Destination store of the beat
   * - ``load_last``
     - in
     - 1
     - clk
     - Last beat of an image
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - clk
     - Output handshake
   * - ``out_data``
     - out
     - 128
     - clk
     - Output row, channel c in byte c
   * - ``out_last``
     - out
     - 1
     - clk
     - Last row of a tile
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[7:0]``
     - in, out, in
     -
     - reg_clk
     - Write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - reg_clk
     - Write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - reg_clk
     - Write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[7:0]``
     - in, out, in
     -
     - reg_clk
     - Read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - reg_clk
     - Read data channel
   * - ``irq``
     - out
     - 1
     - reg_clk
     - Interrupt, active high, level
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation, 1 for scan
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - clk
     - Scan chains

``test_mode`` and ``scan_en`` must be 0 in functional operation. Before scan
insertion ``scan_out`` is driven low.

Every valid/ready pair follows the usual rule: a transfer takes place at a
rising edge of its clock at which both are 1, valid must not fall before its
transfer, and the data is held steady while valid is 1.

Clocks
------

The register clock ``reg_clk`` is ``clk`` divided by two inside the block.
Its phase comes from ``reg_phase``. The fabric must drive ``reg_phase`` from
a core-clock register so that it is 1 in exactly those core cycles in which
the fabric's own register clock is high. The block registers ``reg_phase``
once in a port flop and once more in the divider, so its ``reg_clk`` rises
at the same core edges as the fabric's register clock.

Example: the fabric's register clock rises at core edges 0, 2, 4 and so on.
``reg_phase`` is 1 between edges 0 and 1, 2 and 3, and so on. The port flop
holds 1 between edges 1 and 2, the divider holds 1 between edges 2 and 3,
and ``reg_clk`` rises at edge 2.

The AXI4-Lite port and ``irq`` are timed to ``reg_clk``. In ``test_mode``
the divider is bypassed and the register file runs on ``clk``.

``reg_phase`` may be held at 0 while no AXI4-Lite transfer is outstanding.
DONE and PERR raised meanwhile are set at the first register edge after it
resumes.

Resets
------

Both resets are asynchronous to assert and are released through a
synchronizer of two stages on their own clock. A reset pin's fall reaches
every ready and valid output of its ports through the synchronizer's
asynchronous clear, within the reset's clock period less the output's
budget (Port timing of the integration guide):

.. list-table::
   :header-rows: 1

   * - Pin
     - Outputs
     - Bound at 937.5 ps
     - Bound at 833.3 ps
   * - ``rst_n``
     - ``load_ready``
     - 467.5 ps
     - 363.3 ps
   * - ``rst_n``
     - ``out_valid``
     - 562.5 ps
     - 458.3 ps
   * - ``reg_rst_n``
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``,
       ``axi_rvalid``
     - 1,030 ps
     - 821.6 ps

For an edge to see an output low, the pin must fall at least the output's
delay from the pin plus its budget before that edge, and the bound keeps
that within one period: a pin that falls at a clock edge has the outputs
low at the receiver for the next edge, and no transfer completes from that
edge on. A transfer may still complete at the edge that the fall precedes.
``make reset-assert-check`` times these paths at SS and FF on the
extracted wires of a database and holds each to its bound. On the mended
databases (runs 035 and 036) the paths take at most, at SS:

.. list-table::
   :header-rows: 1

   * - Database
     - ``rst_n`` to ``load_ready``
     - ``rst_n`` to ``out_valid``
     - ``reg_rst_n`` to the latest AXI output
   * - Release 1.2, closed
     - 393.8 ps
     - 404.3 ps
     - 615.3 ps (``axi_wready``)
   * - Release 1.2, recovered
     - 393.8 ps
     - 404.3 ps
     - 773.0 ps (``axi_wready``)
   * - 1.2 GHz grade, closed
     - 343.5 ps
     - 406.8 ps
     - 619.5 ps (``axi_wready``)
   * - 1.2 GHz grade, recovered
     - 343.3 ps
     - 405.2 ps
     - 778.1 ps (``axi_wready``)
   * - Release 1.3, closed
     - 411.5 ps
     - 418.6 ps
     - 513.2 ps (``axi_arready``)
   * - Release 1.3, recovered
     - 411.5 ps
     - 418.6 ps
     - 611.8 ps (``axi_arready``)
   * - Derivative, closed
     - 409.7 ps
     - 459.4 ps
     - 561.1 ps (``axi_bvalid``)
   * - Derivative, recovered
     - 409.7 ps
     - 459.4 ps
     - 603.2 ps (``axi_bvalid``)

The bounds are those of the table above: 467.5, 562.5 and 1,030 ps at
937.5 ps, and 363.3, 458.3 and 821.6 ps for the grade at 833.3 ps.

After the pin rises, the port stays idle for three edges of its clock and
accepts transfers from the fourth.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_n``
     - 4 core cycles
     - the running tile, every open image and its position, the start request,
       the output port, the counters NODES, VOXELS, HITS and CYCLES
     - the registers, the store contents
   * - ``reg_rst_n``
     - 4 register cycles (8 core cycles), with ``reg_phase`` toggling
     - every register to its reset value, the AXI4-Lite port, ``irq``
     - the running tile, the loader, the stores, NODES, VOXELS, HITS and
       CYCLES

A minimum length counts the synchronizer's two stages, the clock gates,
whose enables are forced while their domain is in reset, and the pipelines
behind them. A shorter pulse is not supported.

A core reset alone aborts a running tile at once. ``out_valid`` falls and no
further row is sent, so the tile's last row may never appear. STATUS.DONE is
not set for an aborted tile. Images are loaded again after a core reset.

A register reset alone returns every register to its reset value. A running
tile continues, and rows requantized from then on use the reset values of
BIAS, SCALE and LAYER. Rows in the requantizer when the reset acts may mix
old and reset values. The tile's completion sets STATUS.DONE once the
register reset has been released.

Load port
---------

Each beat is written to the store that ``load_dest`` names. Each store keeps
its own beat position, which starts at 0 after a core reset and after a beat
with ``load_last`` for that store. Images for different stores may therefore
be interleaved beat by beat.

.. list-table::
   :header-rows: 1

   * - load_dest
     - Store
     - Beat n holds
     - Capacity
   * - 0
     - occupancy
     - node bytes 16n to 16n+15, node 16n+j in bits 8j+7:8j
     - 64 beats (1,024 nodes)
   * - 1
     - weights
     - half n%2 of weight word n/2 (bits 127:0 first)
     - 432 beats (216 words)
   * - 2
     - features
     - feature row n, channel c in bits 8c+7:8c as signed INT8
     - 512 beats
   * - 3
     - none
     - discarded
     -

A weight image of an odd number of beats ends with bits 127:0 of its last
word, and bits 255:128 of that word keep their value, as every word outside
a short image does.

Beats past a store's capacity are accepted and discarded. ``load_ready`` is
0 while a tile is running, from the cycle after its start is taken with no
image open until edge E0+1 (Completion timing), so a beat can be accepted
from edge E0+2. For a tile with no voxels, a beat can be accepted from the
register edge that sets DONE or from the core edge after it. While a start
is held for an open image the port stays open, so that the image can be
completed, and it closes in the cycle after the last open image is closed.

Accepted beats wait in a buffer of two entries at the port until the loader
takes them, and ``load_ready`` is driven by a register. It falls in the
cycle after both entries have filled. The loader takes a weight or feature
beat in one core cycle, so such beats can be accepted at every edge. An
occupancy beat takes four core cycles in the loader, because each beat fills
four store words, so once the buffer is full a run of occupancy beats is
accepted at one beat in four cycles. With the loader free, a weight or feature beat is written to
its store at the second core edge after the edge that accepted it, and the
four words of an occupancy beat at the fourth to the seventh. The last beat
of an odd weight image is written at the fourth, after its word has been
read back from the store, and the loader takes no other beat in between.

Occupancy image
~~~~~~~~~~~~~~~

A tile is a cube of 32 voxels a side, with coordinates x, y and z from 0 to
31. It is stored as an octree of five levels in breadth-first order. Node 0
is the root. Each node is a byte in which bit n, with n = 4z + 2y + x,
marks its child octant n as occupied. At level L (root at level 0) the
octant of a voxel at (x, y, z) is formed from bit 4-L of each coordinate.
Children are numbered in breadth-first order after their parents, and the
children of level-4 nodes are the voxels themselves. The image holds only
the internal nodes, from node 0 to node NODES-1, followed by zero bytes to
fill the last beat.

Example: a tile with voxels at (0,0,0) and (1,0,0) has the root byte 0x01,
then 0x01, 0x01, 0x01 for levels 1 to 3, and 0x03 at level 4. NODES is 5
and the tile has two voxels.

The loader forms the store word for nodes 4w to 4w+3 as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - node bytes, node 4w+j in bits 8j+7:8j
   * - 47:32
     - one plus the number of set bits in words 0 to w-1
   * - 53:48
     - even parity of bytes 0 to 5 of the word, bit 48+b for byte b
   * - 63:54
     - zero

The child of node i in octant n has the index count + popcount, where count
is the word's field 47:32 and popcount counts the set bits of the word's
bits 31:0 below bit 8(i%4)+n. A voxel's index is the child index at level 4
minus NODES, and equals its rank in Morton order. The loader records NODES
as one plus the position of the last nonzero byte of the image, or 1 for an
image of zero bytes, and VOXELS as the total number of set bits minus NODES
plus one. Both are read in the registers of the same names. While an image
loads they follow its words as they are stored, and they are final when its
last word is stored.

Weights
~~~~~~~

Weight word a = 8k + 4h + g holds the weights of neighbor offset k for input
channels 8h to 8h+7 and output channels 4g to 4g+3. The weight from input
channel 8h+i to output channel 4g+o is the signed INT8 byte at bits
8(8o+i)+7 : 8(8o+i).

Neighbor offset k = 9(dz+1) + 3(dy+1) + (dx+1) for dx, dy and dz from -1 to
1, so offset 13 is the voxel itself.

Features
~~~~~~~~

Feature row v holds the 16 input channels of voxel v, the voxel of Morton
rank v. Rows past VOXELS-1 are not read. A tile of the product holds at most 448
voxels, but the block computes any tile whose rows fit the feature store, up
to 512 voxels. An occupancy image of the full 1,024 nodes has at least 476
voxels, so it is one of those larger tiles.

Computation
-----------

Writing 1 to CTRL.START runs one tile on the stores as loaded. For every
voxel v in Morton order the block computes, for each output channel o,

.. code-block:: text

   acc[o] = sum over offsets k with an occupied neighbor u = v + (dx, dy, dz)
            of sum over i of W[k][o][i] * F[u][i]

where neighbors outside the cube are unoccupied. The sum is exact in 32
bits. It then requantizes each channel:

.. code-block:: text

   p = (acc[o] + BIAS[o]) * SCALE[o]          33-bit signed times 16-bit unsigned, exact
   q = round(p / 2^SHIFT), ties to even       SHIFT from 0 to 63
   q = max(q, 0) if RELU
   out[o] = min(max(q, -128), 127)

Rows leave in Morton order, one per voxel, on the output port. The row of
voxel VOXELS-1 carries ``out_last``. After the last row has been accepted,
STATUS.DONE is set. A tile with no voxels (a root byte of 0x00) sends no row
and sets STATUS.DONE alone. No feature image is needed for it.

``tile_cycles`` in the throughput figures counts core cycles from the AXI
write that sets START to the acceptance of the row that carries
``out_last``.

Starting
~~~~~~~~

A start is taken by the core when the core is idle and out of reset. If an
image is open on any store (at least one beat accepted since its last
``load_last``), the start is held and STATUS.PENDING is 1 until every open
image has received its ``load_last`` and its last write has reached the
store. The tile then runs on the complete images. A beat accepted at the
edge that takes the start opens its image first, so the start is held for
it. A start taken while writes of a closed image are in flight is held the
same way until they reach the store.

The write response to a CTRL write that sets START is given once the core
has taken or refused the start.

.. list-table::
   :header-rows: 1

   * - Core state at the core edge that takes or refuses the start
     - Response
     - Outcome
   * - idle, no image open
     - OKAY
     - tile starts
   * - idle, image open
     - OKAY
     - start held, then tile starts
   * - running, or a start already held
     - SLVERR
     - no effect
   * - in reset at any time before the start is taken
     - SLVERR
     - no effect

An OKAY always means that the tile will run to STATUS.DONE unless a core
reset aborts it later. The register file sees the core's reset through a
core register, so it sees the core leave reset one core edge after the
synchronizer releases it. A START write applied at that edge (edge T+1
under Access timing) is still answered SLVERR, and one applied at any later
edge is answered as the core's state gives.

Parity errors
~~~~~~~~~~~~~

Every read of the occupancy store checks the parity bits 53:48. A
neighbor lookup that reads a word with a parity mismatch ends as a miss, and
STATUS.PERR is set. The tile completes otherwise normally.

The walk that enumerates the tile's voxels reads the internal nodes in
depth-first order, each once, when it first enters them. When it reads a
node whose word has a parity mismatch, the walk stops. The rows of the
voxels found before it are computed and sent, without ``out_last``, followed
by one closing row of zeros with ``out_last``. STATUS.PERR is set when the
walk reads that node, and STATUS.DONE after the closing row. The voxels found are those that come in Morton order
before the first node with a bad word that the walk enters. Their neighbor
lookups still see every word, and a lookup that reads the bad word ends as a
miss. HITS counts the voxel itself as one of its occupied neighbors.

Software and testbenches can exercise this path with LAYER.PERR_INJECT and
LAYER.PERR_LANE. Every occupancy word of a beat accepted while PERR_INJECT
is 1 is written with parity bit 48 + PERR_LANE inverted. PERR_LANE values 0
to 5 select bits 48 to 53, and values 6 and 7 invert no bit, so the words are
stored with good parity. With PERR_LANE at 0 bit 48 is inverted, as in
release 1.2.

The two fields are sampled at different times. PERR_INJECT is taken with
each beat at the core edge at which the load port accepts it. PERR_LANE is
taken at the write of each occupancy word into the store, by the loader's
word register one core edge before the store writes the word. With the
loader free these are the third to the sixth core edge after the beat was
accepted, and later when beats wait in the port buffer. PERR_LANE should
therefore be changed only while no load is in flight. For example, a beat
accepted with PERR_INJECT at 1 and PERR_LANE at 2 is stored with bit 50
inverted in its four words, but if a LAYER write sets PERR_LANE to 4 before
its last word is taken, the later words get bit 52 instead.

Output port
-----------

``out_data`` byte c holds output channel c. The block holds a row with
``out_valid`` until ``out_ready`` takes it. Back-pressure is unlimited.

Registers
---------

Addresses are byte addresses of 32-bit registers. ``axi_awaddr`` and
``axi_araddr`` bits 1:0 are ignored. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - CTRL
     - 0 START
     - W
     - 0
     - Write 1 to start a tile. Reads 0.
   * - 0x04
     - STATUS
     - 0 BUSY
     - R
     - 0
     - A tile is running or a start is held
   * -
     -
     - 1 DONE
     - W1C
     - 0
     - A tile has completed
   * -
     -
     - 2 PERR
     - W1C
     - 0
     - An occupancy read had a parity mismatch
   * -
     -
     - 3 CORE_RESET
     - R
     -
     - The core is in reset
   * -
     -
     - 4 PENDING
     - R
     - 0
     - A start is held for an open image
   * - 0x08
     - IRQ_ENABLE
     - 1 DONE, 2 PERR
     - RW
     - 0
     - ``irq`` is 1 while STATUS & IRQ_ENABLE is not 0
   * - 0x0C
     - LAYER
     - 5:0 SHIFT
     - RW
     - 0
     - Right shift after the scale
   * -
     -
     - 8 RELU
     - RW
     - 0
     - Clamp negative results to 0
   * -
     -
     - 16 PERR_INJECT
     - RW
     - 0
     - Invert parity bit 48 + PERR_LANE of the occupancy words of beats
       accepted while it is 1 (Parity errors)
   * -
     -
     - 19:17 PERR_LANE
     - RW
     - 0
     - Parity bit that PERR_INJECT inverts, 0 to 5 for bits 48 to 53, none
       for 6 and 7. Sampled at the write of each occupancy word
   * - 0x10
     - HWCFG
     - 3:0 COLUMNS
     - R
     - 2
     - Output channels computed per cycle. The four-column derivative
       reads 4
   * - 0x14
     - NODES
     - 10:0
     - R
     - 0
     - Internal nodes of the loaded occupancy image
   * - 0x18
     - VOXELS
     - 10:0
     - R
     - 0
     - Voxels of the loaded occupancy image
   * - 0x1C
     - HITS
     - 31:0
     - R
     - 0
     - Occupied neighbors found in the last tile. Counts up from 0 while a
       tile runs
   * - 0x20
     - CYCLES
     - 31:0
     - R
     - 0
     - Core cycles of the last tile, from its launch to the last row
       (Access timing, Completion timing): E0 - S - 3 when the start is taken
       with ``load_ready`` at 1 before edge S, no image open and no write in
       flight, and E0 - S - 2 when ``load_ready`` is already 0 there (a start
       taken at edge E0+1 of the tile before); from the release for a held
       start. Counts up from 0 while a tile runs
   * - 0x40 + 4c
     - BIAS[c]
     - 31:0
     - RW
     - 0
     - Signed bias of output channel c, c = 0 to 15
   * - 0x80 + 4j
     - SCALE[2j], SCALE[2j+1]
     - 15:0, 31:16
     - RW
     - 0x0001 each
     - Unsigned scale of output channels 2j and 2j+1, j = 0 to 7

Every write honours ``axi_wstrb`` byte by byte. CTRL.START is written only
when strobe 0 is set.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - read of a defined address
     - OKAY, with the value
   * - write of a defined RW or W1C field
     - OKAY
   * - write to a read-only register (HWCFG, NODES, VOXELS, HITS, CYCLES)
     - OKAY, no effect
   * - write to LAYER, BIAS or SCALE applied while STATUS.BUSY is 1
     - SLVERR, no effect
   * - write to LAYER, BIAS or SCALE applied while the core is in reset
     - OKAY, since STATUS.BUSY is 0 in reset
   * - CTRL with START set
     - as in Starting
   * - CTRL with START clear
     - OKAY, no effect
   * - read or write of an undefined address
     - SLVERR, read data 0

Access timing
~~~~~~~~~~~~~

The slave takes a write when both ``axi_awvalid`` and ``axi_wvalid`` are 1.
It raises ``axi_awready`` and ``axi_wready`` together for one cycle, at the
first edge at which it samples both valid signals at 1 with no write
outstanding, so the handshake completes at the next edge. It holds one write
and one read at a time.
In the table, edge T is the ``reg_clk`` edge at which the write handshake
completes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Write
   * - T
     - ``axi_awaddr``, ``axi_wdata`` and ``axi_wstrb`` are captured
   * - T+1
     - the write is applied: registers take their new bytes, W1C bits clear,
       a setup write is checked against STATUS.BUSY, and a START write is
       checked against the core reset and raises its request
   * - T+1
     - ``axi_bvalid`` rises, except for a CTRL write that sets START while
       the core is out of reset
   * - T+2
     - ``axi_bvalid`` rises for a CTRL write that sets START while the core
       is out of reset, after the core has taken or refused the start

A START write is therefore answered one register edge later than other
writes, with OKAY or SLVERR as Starting gives. The core takes or refuses the
start at the core edge S between T+1 and T+2, so the answer is ready at T+2
even when a core reset asserts after T+1. A START write that finds the core
in reset at T+1 is answered SLVERR at T+1 like any other write. A START
written just as a core reset asserts can be refused before STATUS.CORE_RESET
reaches the register side. Such a START is answered SLVERR at T+1 if
CORE_RESET reads 1 there, and otherwise no later than a taken start would be
answered. In test mode
the start is taken at T+2 and ``axi_bvalid`` rises at T+3, two edges later
than for other writes.

The ready signals stay low from edge T until the write response has been
accepted and any start request has been answered, so a second write is never
taken before the first one's response. With ``axi_bready`` held at 1, a write
can be taken at every fourth edge.

A read taken at edge T or T+1 returns the value from before the write, and a
read taken at T+2 or later returns the new value. A read issued after
``axi_bvalid`` has been seen returns the new value. A read of STATUS taken at
edge T+1 of a W1C write likewise returns the bit still set. An event that
sets a STATUS bit at edge T+1 wins over a W1C of that bit.

A register reset asserted after edge T and before edge T+1 drops the write:
no register changes and no response is given. The registers take their reset
values as for any register reset. A START write is then dropped too, and no
tile runs. From edge T+1 on, the start request is out, so a register reset
asserted after T+1 no longer cancels it: the core takes the start as usual
and the write gets no response.

A core reset clears STATUS.BUSY at its first core edge, so a setup write
whose edge T+1 comes after that edge is applied and answered OKAY.

Completion timing
~~~~~~~~~~~~~~~~~

STATUS follows the end of a tile within two ``reg_clk`` edges. Let E0 be the
core edge at which the output port transfers the row with ``out_last``, and
R1 and R2 the first and second ``reg_clk`` edges after E0. In functional
operation R1 is edge E0+1 if ``reg_clk`` does not rise at E0 and edge E0+2
if it does, and R2 is edge R1+2. In test mode every core edge is a register
edge, so R1 is E0+1 and R2 is E0+2.

.. list-table::
   :header-rows: 1

   * - Edge
     - STATUS as the register port sees it
   * - the last ``reg_clk`` edge up to E0
     - a read taken at the edge returns BUSY 1, and a LAYER, BIAS or SCALE
       write applied at the edge (its edge T+1) is refused with SLVERR
   * - R1
     - a read taken at the edge returns BUSY 0 and DONE as it was before,
       a setup write applied at the edge is accepted, and DONE is set at
       the edge
   * - R2
     - a read taken at the edge or later returns DONE 1 until a W1C clears
       it, and ``irq`` rises at the edge if IRQ_ENABLE.DONE is 1 and DONE
       was clear

A W1C of DONE applied at R1 loses against the new DONE, and one applied at
R2 or later clears it. The closing row of a walk stopped by a parity error
carries ``out_last`` and is timed the same way.

Example: ``reg_clk`` rises at the even core edges and the last row is
transferred at core edge 100 or 101. A read taken at edge 100 returns BUSY 1,
a read taken at edge 102 returns BUSY 0 and the old DONE, and a read taken
at edge 104 returns DONE 1.

Interrupt
~~~~~~~~~

``irq`` is a registered output on ``reg_clk``. It follows STATUS and
IRQ_ENABLE as they stood one register edge earlier, so it rises one edge
after a STATUS bit and its enable are both 1. A write that clears the bit or
the enable is applied at edge T+1, and ``irq`` falls at edge T+2.

Test mode
---------

``test_mode`` is changed only while both resets are asserted. With
``test_mode`` at 1 and ``scan_en`` at 0 the block computes as in functional
operation, and its ports differ in two ways.

The register file runs on ``clk``, and ``reg_phase`` is ignored. The
AXI4-Lite port and ``irq`` are then timed to ``clk``, and every register
cycle in this document is one core cycle.

The reset synchronizers are bypassed, so each reset acts on its domain
directly. A port is idle while its reset pin is low and at the first edge of
its clock after the pin rises, and it accepts transfers from the second edge
on. The minimum reset lengths still apply in core cycles.
