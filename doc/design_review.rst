Lahore-SCE design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets, and reported only faults that
they could show. Rows R1 to R8 are that review. Rows S1 to S5 come from a
second reading of the fixed plan, D1 records a design decision that refines
R3, D2 a fault of test mode, E1 a finding after release 1.1, E2 to E5
the review of its fix, G1 to G8 the review of the 1.2 GHz grade's
budgets (Lahore-SCE plan, Speed grade), and M1 to M5 the review of release
1.3's spare cells and of its metal-only ECO's budgets (Lahore-SCE plan,
Spare cells and Metal-only ECO), and C1 to C23 the review of the four-column
derivative's plan, limits, floorplan and budgets, on its trial placement and
first full pass, with what the derivative's own tests found, C14 to C20
those of its closure after run 029 and C21 to C23 those of its release
build (Lahore-SCE plan, Four-column derivative), and P1 to P5 with Q1 to Q3
the review of release 3.1's plan and of release 3.0's records before it
(Lahore-SCE plan, Power recovery of the derivative). Every fix is now part of the plan (Lahore-SCE plan) or the interface specification
(Lahore-SCE interface).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - ``load_ready`` is 1 mid-image and ``rst_n`` falls just after a core
       edge. With a purely synchronous reset ``load_ready`` stays 1 to the
       next edge, so the DMA retires a beat at the edge where the loader
       resets and drops it. ``out_valid`` and the AXI response valids fail
       the same way.
     - high
     - The internal reset asserts with the pin, and every ready and valid
       output is ANDed with it inverted.
     - ``+test=core_reset +seed=3`` and ``+test=reg_reset +seed=4``, each
       reset at several phases of a transfer on every port
   * - R2
     - BIAS[3] is written, then ``reg_rst_n`` is held for the minimum length.
       No write occurs, so the bias group's clock gate stays shut and BIAS[3]
       keeps its value. A core reset mid-image likewise leaves the gated
       loader's row pointer and child count, and the reload gets wrong
       counts with clean parity.
     - high
     - Every clock gate's enable is ORed with its domain's reset, and the
       minimum length counts the gated flops.
     - ``+test=reg_reset +seed=4`` reads every register after the reset,
       ``+test=core_reset +seed=3`` reloads and computes after a reset
       mid-image, ``+test=min_reset +seed=5``, and the four-state reset
       simulation (``make reset-sim``)
   * - R3
     - ``rst_n`` is held alone and CTRL.START is written and answered OKAY,
       but the start pulse falls inside the reset and is lost. No tile runs
       and no interrupt comes. A pulse that straddles the release is taken,
       so the outcome depends on a cycle that software cannot see.
     - high
     - A START write while the core is in reset gets SLVERR, and
       STATUS.CORE_RESET shows the reset. Refined by D1.
     - ``+test=core_reset +seed=3`` writes CTRL in every cycle of a core reset
       and in the first cycle after it
   * - R4
     - As a sink of the balanced ``clk`` tree the divider gets about 290 ps,
       then 74 ps clock to output, 40 ps of mux and 100 to 200 ps of its own
       tree, so ``reg_clk`` reaches 510 to 600 ps against 420, with up to
       310 ps of skew across the crossing. In shift mode the register-file
       flops then clock 76 to 125 ps early against the core flops.
     - high
     - The divider and test mux are clocked from the root buffer outside the
       balanced tree, and the ``reg_clk`` tree is built from the mux output
       (about 30 + 115 + 250 ps). Register-file flops form their own chain
       segments.
     - the insertion-delay script (``make insertion``) on the routed design,
       sign-off hold at FF in both modes (``slack``), and the scan shift
       simulation (``make scan-sim``)
   * - R5
     - ``u_wgt2`` and ``u_wgt3`` at x 172 end at 205.25, past the 205 um core.
       The spine between the weight macros holds about 3,860 um2 against the
       3,160 um2 that the array and sequencer need, 82% at synthesis and
       about 94% after scan and repair.
     - high
     - Features at x 36 and 54, ``u_wgt0`` and ``u_wgt1`` at x 83,
       ``u_wgt2`` and ``u_wgt3`` at x 171.75, which gives the spine about
       5,250 um2 (60% at synthesis).
     - the floorplan check of CI (``flow/check_floorplan.tcl``), and the
       utilization of each region from ``make utilization``
   * - R6
     - A tile with a root byte of 0x00 has no voxels and ends with no row,
       so post-processing that frames tiles by ``out_last`` merges it into
       the next tile. The DMA also cannot send an empty feature image,
       because ``load_last`` needs a beat.
     - medium
     - An empty tile needs no feature image, sends no row and ends through
       STATUS.DONE and ``irq`` alone. The integration notes tell software to
       count tiles by DONE.
     - ``+test=corners`` with tiles of 0 and 1 voxel, ``+test=workload`` with
       448 voxels
   * - R7
     - If the sequencer waits for a voxel's hit list to be complete, plane
       and shell tiles run at 1.04 to 1.11 of the array bound, over the 1.06
       goal, and the 18-cycle issue-to-array latency cannot hold.
     - medium
     - The sequencer takes hits while the lanes still fill the list, and the
       lists swap once the voxel's 26 lookups are done and its list is empty.
     - the ``tile_rate`` goal of ``+test=workload``, and the assertion on the
       18-cycle latency in ``lahore_issue``, which every bench run evaluates
   * - R8
     - Taking the load port's 470 ps output delay from an ideal clock,
       ``load_ready`` would need its flop at 261 to 335 ps of insertion,
       below the 350 ps ceiling.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers,
       because the neighbours share the clock at a matching insertion. Only
       the flop's distance from that mean counts. The clock network keeps its
       flavour through Vt recovery.
     - sign-off's output setup and hold (``slack``) and port skew
       (``clocks``) in every mode and corner
   * - S1
     - The phase of ``reg_phase`` was not defined. Read as "the fabric's
       register clock is high" and registered once, it makes ``reg_clk`` rise
       at the core edges where the fabric's register clock falls, so every
       AXI transfer is sampled a core cycle away from where its 845 ps budget
       assumes.
     - high
     - ``reg_phase`` is 1 in exactly the core cycles in which the fabric's
       register clock is high, and the block registers it twice, so both
       clocks rise at the same edges. The interface specification states it
       with an example.
     - ``+test=axi +test_mode=1``, whose testbench generates the master's
       register clock independently from that definition
   * - S2
     - Scan capture (``test_mode`` = 1, ``scan_en`` = 0) was timed in neither
       mode, because the functional constraints hold ``test_mode`` at 0 and
       the shift constraints held ``scan_en`` at 1. The test mux moves the
       ``reg_clk`` branch, so capture hold between the branches was
       unchecked.
     - high
     - The shift-mode constraints hold only ``test_mode`` and leave
       ``scan_en`` free, so shift and capture paths are both timed and
       repaired at both corners.
     - sign-off setup and hold in shift mode at SS and FF (``slack``)
   * - S3
     - CTRL.START is written while the DMA is still sending the feature
       image. The outcome was not defined, and the tile could run on a
       partly written store while the loader still writes it.
     - high
     - A start is held while an image is open, with STATUS.PENDING set, and
       ``load_ready`` is 0 from the start of the tile until DONE.
     - ``+test=pending +seed=6``
   * - S4
     - The walk reads a node whose word has a parity error. It cannot trust
       the node's children, and stopping silently would leave the tile
       without ``out_last``.
     - medium
     - The walk stops. The rows of the voxels found so far are sent, then a
       closing row of zeros with ``out_last``, then STATUS.PERR and
       STATUS.DONE are set.
     - ``+test=parity``
   * - S5
     - The divider is clocked from the root buffer at about 30 ps, far from
       the mean ``clk`` arrival, so as the port register of ``reg_phase`` it
       breaks the rule that port flops sit within 5% of the period (47 ps)
       of the mean.
     - high
     - A port flop in the balanced tree captures ``reg_phase`` and feeds the
       early divider. The phase definition of S1 already counts this flop.
     - sign-off's port skew check (``clocks``)
   * - D1
     - A START write answered OKAY before the core acts on it can still be
       lost if a core reset begins in the cycles in between, which leaves
       R3's race in a narrower window.
     - decision
     - The register side sees the core's reset only through a core-domain
       flop, and the response to a START write is held until the core has
       taken or refused the start. An OKAY therefore always means that the
       tile runs, unless a later core reset aborts it.
     - ``+test=core_reset +seed=3``, ``+test=min_reset +seed=5`` (resets in
       each cycle of a transfer between clocks), ``+test=pending +seed=6``
   * - D2
     - In test mode the register file runs on ``clk``, but the core still
       paces the start handshake and STATUS by ``reg_phase``. A START
       written while ``reg_phase`` toggles can wait for an answer forever.
     - medium
     - Fixed in the RTL. With ``test_mode`` at 1 every core edge is a
       register edge, so the core ignores ``reg_phase`` and no longer paces
       the start handshake or STATUS by it.
     - ``+test=axi +test_mode=1`` drives ``reg_phase`` at random in every
       cycle of test mode, through its register accesses and its tiles
   * - E1
     - A write to BIAS[0] with ``axi_awvalid`` and ``axi_wvalid`` arriving
       late in their 845 ps budget. In release 1.1 both pins and
       ``axi_awaddr[7:5]`` reach the enable of ``u_regs/u_bias_gate`` (and
       ``u_scale_gate``) through the write decode with no register. The
       gate is clocked at its tap, ahead of the registers behind it, so its
       enable has less time than any register and the write depends on the
       chip's AXI wiring. The loader was built to keep ``load_valid`` off its
       gates, and the write channel was the one place left.
     - medium
     - Fixed in release 1.2 by a functional ECO. The write address, data and
       strobes and the handshake are registered, and the decode and both
       gate enables read the registers one register cycle later. BVALID
       comes one cycle later, and no second write is taken before the first
       one's response.
     - ``make gate-enable-check`` on the new netlists, which fails on
       release 1.1's synthesized netlist. In the bench, a monitor in every
       run times each write response and fails on a second write before the
       first one's response; ``+test=axi +test_mode=1`` adds back-to-back
       writes, setup writes next to START, a W1C around the DONE edge and
       reads at T, T+1 and T+2; ``+test=reg_reset +seed=4`` drops writes by
       a reset between T and T+1
   * - E2
     - A START write with ``reg_rst_n`` falling after edge T+1. The start
       request is already out, so the core takes the start and the tile
       runs, while the reset leaves the write without a response. The
       specification said only that a reset between T and T+1 drops the
       write.
     - medium
     - No RTL change, since release 1.1 behaved alike one edge earlier. The
       interface specification (Access timing) now states both outcomes.
     - a reset between T and T+1 in ``+test=reg_reset +seed=4``; from
       release 1.3 a reset 0.2 to 3.5 core cycles after T+1 of a START in
       the same run (``start_reset``)
   * - E3
     - The ECO stitches its ``reg_clk`` registers into chains 0 to 5
       between ``clk`` stages, with no lockup latch. The ``clk`` to
       ``reg_clk`` hop is short of hold in func and the way back in shift.
     - medium
     - The ECO's hold repair buffers both hops at FF in both modes. Putting
       all 43 registers into the two register-file tails would have left
       the chains 21 and 22 stages apart. Release 1.3 implements the RTL
       afresh, so its register-file flops form the chains' tails and each
       chain changes branch once, through a lockup latch.
     - sign-off hold in both modes; ``make scan-sim`` on the ECO's and the
       recovered netlists; the floorplan check's chain rule on release
       1.3's placement
   * - E4
     - START near the release of a core reset, a setup write during a core
       reset, and ``irq`` after an IRQ_ENABLE write were given against the
       handshake edge, which no longer is the edge at which the write acts.
     - low
     - The interface specification now gives each against edge T+1.
     - ``+test=core_reset +seed=3`` and ``+test=min_reset +seed=5`` judge
       the START window at T+1; the bench checks that ``irq`` has not moved
       at T+1
   * - E5
     - The edges at which STATUS.DONE rises and STATUS.BUSY falls after the
       ``out_last`` row, and the edge of ``axi_bvalid`` for a START write,
       are not given, so a bench cannot predict a setup write or a W1C in
       that window, nor time a START response.
     - low
     - Release 1.3's interface specification gives both (Completion
       timing, and T+2 in Access timing). The RTL was not changed.
     - release 1.3's bench: ``completion`` in ``+test=repeat`` and in
       ``+test=axi +test_mode=1`` (a read, a BIAS write and a W1C at R0,
       R1 and R2), START responses timed in every run
   * - G1
     - The accumulate misses by 85.4 ps at 833.3 ps and stops at -1.2 ps
       with SLVT and sizing, so the grade needs an RTL change, which breaks
       the premise of the same RTL and leaves its equivalence unproved.
     - high
     - No RTL change. In the grade's layout the accumulators are clocked
       about 60 ps after ``column_sum`` and the accumulate closed at
       +20.6 ps after the timing ECO. The grade's RTL is release 1.2's.
     - run 021; ``bench`` at 833.3 ps, ``equiv`` and ``rtl`` in sign-off
   * - G2
     - The port-register window is 41.7 ps, 1.7 ps over the tree's 40 ps,
       with no measured figure, and the flow buffers early port registers
       only.
     - high
     - Measured: the ``clk`` port registers sit at most 37.7 ps off the
       mean at SS (run 021).
     - sign-off ``clocks`` (port skew)
   * - G3
     - The multiply closes at +2.5 ps with SLVT, under the repair margin,
       and the proposed gate move is not followed through, although it also
       moves the operand gates' enables.
     - medium
     - The move is made (``G1200_EARLY_GATES``). The multiply met at every
       stage and the timing ECO, and the enables and the SRAM fan-out keep
       their time.
     - runs 021 and 022, sign-off ``slack``
   * - G4
     - ``load_ready`` closes at 1.7 ps and ``load_*`` at 18.4 ps in the SLVT
       trial, and the reset buffer that would help was not tried.
     - medium
     - None needed. In the grade's layout the repair closed both with
       the flow's margins, and sign-off times them.
     - sign-off ``slack``
   * - G5
     - The ``reg_clk`` to ``clk`` direction is not listed, though the
       ``reg_clk`` leaves arrive later than the free ``clk`` sinks.
     - medium
     - Measured on run 021's global routes: +58.0 ps of setup (to
       ``scan_out[6]`` in func) and +4.8 ps of hold at FF, and sign-off
       times both directions in both modes.
     - sign-off ``slack``
   * - G6
     - IR drop is not covered, with 54 mW of SRAM power at the grade's clock
       and 1.125 times the switching power.
     - medium
     - Measured by sign-off with the limits' SRAM power: 1.44% on the worst
       rail (run 021, an estimate).
     - sign-off ``ir``
   * - G7
     - Hold is given at FF only, the trial's hold misses were not repaired,
       and the shift repair holds back nets with less than 100 ps of func
       setup, which at 833.3 ps covers the array.
     - low
     - The flow repairs hold at SS and FF in both modes, and the timing ECO
       repairs shift hold on the routed layout. Input-port hold paths get a
       stage of their own (``flow/port_hold.tcl``, run 021).
     - sign-off ``slack``, hold at SS, TT and FF in both modes
   * - G8
     - 200 ps of slack covers 600 ps of RVT cells at a 20 ps margin, not
       650, and the clock to output is taken at 40 ps of clock transition
       where the tree allows 65.
     - low
     - Both corrected in the plan (630 ps above the recovery's 10 ps margin;
       81 ps at 65 ps).
     - the plan
   * - M1
     - The parity-select XORs lengthen the loader's write-stage paths into
       ``occ_write_data[53:48]``, and the recovery may already have spent
       their slack down to its 10 ps floor, which metal cannot buy back.
       With the XORs 60 to 140 um from their drivers the paths could lose
       100 to 180 ps.
     - high
     - No change to the recovery for this. The recovered base kept 471 to
       562 ps at those endpoints (run 024), and the fix's spares lie 13 to
       51 um from the pins they join. ``make metal-report`` times every
       endpoint that the new logic reaches, these included, before and
       after.
     - ``make metal-report``; ``slack`` on the metal ECO
   * - M2
     - Each lane bit's net runs about 150 um from the register file to the
       loader's decode on an SDFHx1 QN, whose output slew at SS could
       exceed the 320 ps limit, and the plan's budget of a third of the
       period is low by half.
     - medium
     - The fix drives each lane bit from an INVx2 beside its flop, not from
       the flop. Sign-off judges slew on the metal ECO. The plan's budget
       sentence is corrected to the report's figures.
     - ``electrical`` on the metal ECO; ``make metal-report``
   * - M3
     - A cluster holds one NOR3, NAND3 and AND3 and two XOR-type cells,
       while the parity select needs six decodes and five XORs at one
       place, so taking the nearest spare of each kind scatters the fix
       over up to six clusters and lengthens the lane nets.
     - medium
     - Taken as it is for PERR_LANE: the fix drew its 38 spares from six
       clusters, the decode and XORs from the three beside the loader
       (x0y0, x0y1, x1y0), with every endpoint above its margins. A later
       fix of this size should choose spares cluster by cluster.
     - ``make metal-report``
   * - M4
     - The plan lets the recovery move unused spare flops to RVT, which
       would slow a later fix through them.
     - low
     - Not seen: the spare report lists all 52 spare flops as
       SDFHx1_ASAP7_75t_L on the recovered base (run 025), since the
       recovery keeps every register at its flavour with the clock
       network. The plan is corrected.
     - ``make spare-report`` on the recovered base
   * - M5
     - The reach of 26.9 um is a straight-line distance. Along the routing
       grid a corner of a grid cell lies up to 38 um from its cluster,
       over the 30 um bar if the bar is read as wire length.
     - low
     - The bar is read as a straight-line distance, as the specification
       gives no other, and the plan and the spare report say so.
     - ``make spare-report``
   * - C1
     - The RTL sets ``COLUMNS`` to 2 by default and the bench instantiates
       the top without an override, so a four-column netlist would be
       judged against a bench that reads HWCFG = 2 and fails
       ``bench_columns``, and equivalence would pair two-column RTL with a
       four-column netlist.
     - high
     - The derivative's RTL is release 1.3's with ``eco/rtl_c4.patch``,
       which sets the default to 4, in its own copy with its own design
       description (``build/c4/design.json``).
     - sign-off ``bench`` (``bench_columns`` 4), ``gatesim``, ``equiv`` and
       ``rtl`` on the derivative, run 028
   * - C2
     - A cell ceiling taken from the four-column count (114,000) would
       misread the specification, whose 48,000 cells are already the
       four-column estimate.
     - medium
     - ``cells = 96000`` in the derivative's limits, twice the estimate.
     - sign-off ``size``: 52,541 logic cells against a bar of 144,000, run
       028
   * - C3
     - The derivative's limits give no die bound.
     - medium
     - The outline is derived at the RTL freeze (Lahore-SCE plan, Four-column
       derivative): a die of 209.952 x 162.540 um, 34,125.6 um2, which the
       die-area goal is to take.
     - the plan's RTL freeze; sign-off ``die_area_um2`` 34,126, run 028
   * - C4
     - A four-column array and sequencer in a spine of about 5,300 um2 start
       above the placer's target density of 0.60 once each cell is padded by
       a site on each side, and spill into the band where the requantizers
       double. Spine and requantizer band together start at 61.1% padded.
     - high
     - Measured: the spine starts at 63.0% and the requantizer band at
       59.0% padded. Global placement put the accumulator banks at the
       spine's north end beside the requantizers and about 790 um2 of the
       requantizers over ``u_wgt1``, placement met setup, and the plan
       takes that arrangement without a fence.
     - ``make utilization`` on the placed and final databases and
       ``make picture-units``, run 028
   * - C5
     - Each of the eight accumulator write gates clocks 128 registers,
       against 64 at two columns, on sinks that were already at 329 to
       341 ps on placement estimates at two columns, so a further tree stage
       could pass 350 ps. The review of the placed trial read the
       accumulator and requantizer gates at 361 to 380 ps on global routes,
       about 347 ps routed.
     - high
     - Measured routed: ``clk`` reaches 335.1 ps at SS, within the limit and
       5.1 ps over the tree's own budget of 330 ps. The latest groups are
       the accumulator gates (321.1 to 335.1 ps) and the requantizers' third
       stages (up to 332.2 ps). The RTL keeps one gate a step while the
       limit holds, and the miss of the tree's own budget is listed as
       open.
     - ``make insertion`` and ``make clock-report`` (insertion by clock
       gate) on the final database, run 028; 343.4 ps in run 029
   * - C6
     - After the global-route repair the load port's head and skid
       registers arrived 52 to 57 ps early on the mean ``clk`` arrival, and
       the tree's port-register balance runs only once, before it.
     - high
     - ``PORT_CLOCK_ROUTED`` balances the port registers again on the
       global routes. Run 028, built without it, reached 44.2 ps against
       sign-off's 46.9 ps.
     - sign-off ``clocks`` (port skew at SS, TT and FF), runs 028 and 029
       (35.6 ps)
   * - C7
     - The ``reg_clk`` mux stands at the centre of its tree, 66.5 um from the
       divider's inverter at the pin, and its output reached a transition of
       113 ps, so ``reg_clk`` read 404 ps on the global routes against the
       tree's 400 ps.
     - medium
     - ``CLOCK_REGISTER_ROOT`` puts the mux back at the pin with a BUFx16f
       driving the wire to the tree's root. Run 028, built without it,
       routed 370.7 ps.
     - ``make insertion``, runs 028 and 029 (328.6 ps)
   * - C8
     - The plan called the west edge the tightest at 0.44 um and the east
       edge's pitch unchanged, while 50 register pins stand 0.231 um apart
       on the north edge east of the clock pins, and the east edge's pitch
       was 0.353 um on release 1.2's core.
     - low
     - The plan gives both pitches. Release 1.2's pin order is kept.
     - sign-off ``routing``, run 028 (no router violation)
   * - C9
     - The plan counted 1,034 accumulator flops and gave run 009's unit
       column a total that its rows do not add up to.
     - low
     - The plan gives 1,024 accumulators and says that run 009's total is
       its synthesized count.
     - the plan
   * - C10
     - At four columns the lanes seldom get a whole voxel ahead of the
       array, so no bench run leaves the next voxel's hit list filled while
       the current one is read. A mutant that drops list 1's entry for
       offset 8 in that state survived a second draw (seed 2).
     - medium
     - The tile ``list_overlap`` reaches that state, and the derivative's
       corners run takes it, so the bench keeps its twelve runs.
     - sign-off ``mutants`` with seed 2 on the derivative catches the
       mutant
   * - C11
     - Two mutants of the same draw switch off the issue unit's hit bypass.
       Each costs one cycle on the workload tile and no functional check
       sees it.
     - low
     - ``make c4-cycle-check`` holds the workload tile at exactly 33,797
       cycles, and ``make c4-cycle-check-bad`` sees 33,798 without the
       bypass.
     - ``make c4-cycle-check`` and ``c4-cycle-check-bad``
   * - C12
     - Release 1.3's 5 x 4 spare grid gives 633 spares on the derivative's
       core, 0.98% of the standard cells, under the plan's 1 to 2%.
     - low
     - The derivative's spare grid is 6 x 5 (683 spares).
     - ``make spare-report``, fails in run 028, passes in run 029 (1.06%)
   * - C13
     - ``test_mode`` has no input buffer under case analysis and crosses the
       taller core from the south pins to the clock unit, where it arrives
       at 303 to 306 ps at SS, within 20 ps of the 320 ps limit. The slew
       repair stopped on a net that no cell drives.
     - low
     - The slew repair puts a BUFx16f inside the core at such a port's pin.
     - sign-off ``electrical``, run 028
   * - C14
     - ``clk`` reached 343.4 ps at SS in run 029, 13.4 ps over the tree's own
       budget of 330 ps, on the accumulator gates. The pin is on the north
       edge, the trunk at the core's centre and the accumulator and
       requantizer gates back north, so their clock ran 78 um south to the
       trunk and up again. The accumulate path's setup leaned on that
       lateness, since ABC had buffered the bank select as a chain of eleven
       buffers (about 480 ps at SS).
     - high
     - The 32 accumulator and requantizer gates hang on a tap of their own,
       fed from the root buffer at the pin through one BUFx16f
       (``CLOCK_GATES_ROOT``), and placement buffers ABC's nets again as
       trees (``PLACE_REBUFFER``). The RTL keeps one gate a step.
     - ``make insertion``, ``make clock-report`` and ``make
       c4-picture-insertion`` on the final and recovered databases, run 030
       (``clk`` 283.8 ps at SS, the accumulator gates 256.8 to 271.9
       ps)
   * - C15
     - In run 029 the accumulate path from the column sums, on the free
       tree, into the accumulators held +1.7 ps of hold at FF, under the
       flow's 5 ps repair margin, because the accumulators were clocked
       89 ps after the column sums at FF.
     - medium
     - Fixed with C14: the accumulators are clocked near the free
       registers.
     - sign-off ``slack`` in both modes at SS and FF on the closed and the
       recovered database, run 030 (+11.3 ps recovered and +11.4 ps closed at FF)
   * - C16
     - Run 029 took 3,093 hold buffers, 835 of them in the shift ECO on scan
       hops between leaves whose clocks differ by more than a hop's
       clock-to-Q, and 1,117 after the tree on functional paths, most of
       them into the late accumulators.
     - medium
     - The chains are stitched again on the built tree, leaf by leaf from
       late to early clock within each gate group (``SCAN_REORDER``), and
       C14 removes the accumulators' lateness.
     - the hold census after the tree and ``make hold-report`` on the final
       database, run 030 (2,209 against 3,093, shift-only 672 to 114)
   * - C17
     - With the rebuffered placement the bias gate's registers reached
       363.7 ps on the tree's estimate, over the late-gate rule's 360 ps,
       and the rule moved that ``reg_clk`` gate onto the ``clk`` trunk,
       where its 512 registers would run at twice their clock.
     - high
     - The rule moves only gates whose clock comes from the port, never one
       below the register clock mux. No released build had moved one.
     - the tree stage's log of moved gates, and sign-off ``equiv`` and
       ``clocks`` on run 030
   * - C18
     - The tree builder moves each tap to the root of its own tree, and its
       long-wire repair then put a repeater 44 um down the port net, which
       added about 50 ps to every clock of the trial.
     - medium
     - A repeater on the port net is removed after the tree is built, since
       the root buffers at the pin take its place. No released build had
       one.
     - ``make insertion``, run 030 (the root buffers at 6.9 um from the
       pin)
   * - C19
     - Survivors 2, 9 and 96 of the derivative's second mutation draw (seed
       2) were argued equivalent, not proved.
     - low
     - Each is proved equivalent with pdr against a copy that carries the
       mutant. Mutant 9 is proved on the descent lane with every input free.
       Mutant 2 is proved on the sequencer and array under the rule that an
       end token without ``hit_zero`` follows a hit, which a second proof
       shows the issue unit keeps for any input. Mutant 96 is proved on the
       register file under the rule of the interface specification (Ports)
       that a valid does not fall before its transfer, so it is equivalent
       only for a master that keeps the rules. Each proof has a bmc task on
       a mutant that must differ.
     - ``make c4-mutant-proof`` (eight tasks, 2 min 9 s), in CI and in the
       derivative's own checks
   * - C20
     - The placement's long-wire repeaters drove up to 122 loads each, and
       after routing one net reached 406.5 ps at SS against the 320 ps
       limit. Its driver, a BUFx24, has no larger size, and the slew repair
       stopped there, although its header promised a split.
     - high
     - The slew repair copies such a driver, or a buffer on more than 64
       loads, on the same inputs for the loads beyond the median along the
       net's longer side, and places the copy beside the driver. For the
       derivative it finds pins at SS and FF, since a BUFx24 on 132 loads
       read 300 ps at SS and 334 ps at FF.
     - sign-off ``electrical`` (max slew) on the closed and the recovered
       databases, run 030 (303.2 ps at FF, 296.1 ps at SS)
   * - C21
     - The derivative's recorded databases of run 028 came from an earlier
       flow and fail the spare report, and run 030's were built in steps
       from run 029's folder, with the slew repair run three times in
       copies, so no database of the derivative came from one build of
       the landed flow.
     - medium
     - The release run builds the derivative beside the releases from an
       empty folder of a clean clone of one commit (``make signoff``).
     - run 031: SIGNOFF PASS on both databases, recorded, and every
       stage's DEF and netlist digests equal to run 030's
   * - C22
     - The derivative's flow added switches to shared scripts
       (``flow/cts.tcl``, ``flow/clock_split.tcl``, ``flow/place.tcl``,
       ``flow/slew_repair.tcl``, ``flow/release13.mk``,
       ``flow/spares.mk``), and release 1.3 had been rebuilt with them only
       up to the clock tree.
     - medium
     - The switches are off unless the derivative sets them, and the
       paths without them are unchanged.
     - run 031: the DEF and netlist digests of releases 1.1, 1.2, 2.0 and
       1.3 equal runs 019, 023 and 025 at every stage
   * - C23
     - The derivative's views rule told the views' make that the recovered
       database was old (``make -o``), so views written before the database
       was built again were kept. Run 030's views, model-arc table and views
       check were those of the recovered database of its second slew
       repair, not of the signed-off one: the netlist lacked two of the
       slew repair's copies, and one model arc (``axi_arvalid`` setup at FF)
       read 407.0 ps against 393.1 ps.
     - medium
     - The database's time now counts, and views older than it are written
       again. ``doc/model_arcs_c4.rst`` is written from run 031's views.
     - run 031's views, written from the signed-off database in an empty
       folder, pass ``make c4-views-check`` and all 26 bad cases;
       ``make -n`` for the LEF and the SS Liberty on a copy of its views
       folder with a newer database lists three OpenROAD sessions, and
       none with ``-o``
   * - C24
     - On release 1.2's core the tree builder's long-wire repair put a
       repeater between the gate tap's east buffer and the loader's head and
       skid gates at the west edge, which the far-gate rule then weighed by
       the repeater's distance alone. The load port's registers came 73 to
       84 ps after the port's mean at SS, and release 1.3's ``clk`` reached
       374.7 ps against 350 (run 035, on run 034's databases).
     - high
     - A gate behind a repeater counts the wire back to the first tree
       buffer and moves onto the trunk's nearest second-level buffer
       (``flow/clock_gate_repeaters.tcl``, release 1.2, the grade and
       release 1.3).
     - sign-off ``clocks`` (port skew) and our ``insertion`` and
       ``clock-report`` on the rebuilt databases (run 035)
   * - C25
     - The slew repair found its pins once, on the port-hold stage's wires;
       rerouting left one pin of release 1.2 at 345.9 ps at sign-off.
     - medium
     - A second round finds the pins again on the repaired wires
       (``slew_check``, all four flows).
     - sign-off ``electrical`` on the rebuilt databases (run 035)
   * - C26
     - Hold buffers behind an input buffer slowed every load of the port:
       ``load_dest[1]`` to the loader's ready register missed setup by 3.7 ps
       (derivative) and 6.9 ps (release 1.2) at SS at sign-off.
     - high
     - The input-port setup stage moves such a path's first logic pin onto
       the input buffer's output (``flow/port_setup.tcl``, all four flows).
     - sign-off ``slack`` on the rebuilt databases (run 035)
   * - C27
     - The derivative's outline was sized by utilization, so the mend's cells
       grew its die to 34,270 um2 against the 34,126 um2 of its limits.
     - high
     - The core is fixed at release 3.0's 205.632 x 158.220 um
       (``C4_CORE``, ``flow/c4.mk``).
     - sign-off ``goals`` (die area) on the rebuilt databases (run 035)
   * - C28
     - The input-port setup stage took a hold buffer only by a name that
       begins with ``hold``, so one inside a module (``u_loader/hold1828``)
       ended its walk. Release 1.3's ``load_dest[1]`` to the loader's ready
       register missed setup by 5.3 ps at SS at sign-off, and the stage had
       listed the path and moved nothing.
     - high
     - A hold buffer is matched by its leaf name in any module
       (``flow/port_setup.tcl``).
     - sign-off ``slack`` on release 1.3's rebuilt database (run 035)
   * - C29
     - Two port registers of the grade (``u_issue`` list 1, the head of scan
       chain 5 among them) hung on a trunk leaf whose buffer stood about
       90 um from its parent, 50.2 ps after the port registers' mean at SS
       at sign-off against 41.7. The flow balanced only early port
       registers.
     - high
     - A port register later than the mean by more than 30 ps on the
       routed database moves to the nearby leaf of its tree that brings it
       nearest the mean (``flow/port_late.tcl``, ``PORT_LATE_WINDOW``, the
       grade).
     - sign-off ``clocks`` (port skew) on the grade's rebuilt database
       (run 035)
   * - C30
     - The detailed router does not model the corner spacing of two V1 cuts
       with M2 end caps: on release 1.2 it dropped the clock's V1 onto an
       ICGx8DC's clock pin 20.6 nm from the cell's own V1, against 23 nm
       (V1.S.2, sign-off ``drc``).
     - high
     - Listed markers are routed around on the routed database
       (``flow/drc_fix.tcl``, ``flow/drc_markers/``); the stage stops when a
       marker finds no routed cut or a cut is still there after routing.
       Sign-off's deck runs on 64 of the die's 320 windows, so a cut of
       this kind elsewhere is not seen.
     - sign-off ``drc`` on release 1.2's rebuilt database (run 035);
       ``make drc-fix-bad`` refuses four bad marker lists and an unrouted
       database
   * - C31
     - ``make views`` and ``make leakage-recovery`` from the top made
       release 1.2's recovered database with the top's settings, not those
       of its closing flow (core size, clock spacing rule, access rows, the
       recovery's input-port floor). The recovery's key then differed, and
       the recovery started again on other settings, so the views would
       have come from a database other than the signed-off one (run 035,
       stopped in its first session).
     - high
     - From the top, both are made with release 1.2's settings
       (``R12_SETTINGS``, ``flow/release12.mk``), and its closed database is
       taken as it lies. The configurations' own views rules are unchanged.
     - ``make views`` on run 035's folder wrote the views from the
       signed-off recovered database with no recovery session (key equal)
   * - C32
     - The views check read only one form of hold exception, so it stopped
       on the shift SDC's exemption of the synchronizers' clear pins
       (``set_false_path -hold`` from both reset pins to
       ``all_registers -async_pins``), and ``make views-check`` failed on
       every mended database's views.
     - medium
     - The check reads that form too; it removes no port's hold arc, and
       any other form still stops the check.
     - ``make views-check`` and ``make g1200-views-check`` on run 035's
       views; the bad case ``sdc_false_path`` (the same exception to
       ``-data_pins``) is refused
   * - C33
     - The derivative's last stages left two sign-off misses: its second
       slew round sized the driver of ``drain_step[1]`` (89 loads) up to
       INVx13, the largest inverter, and 18 of its pins still reached up to
       334 ps at FF; and the port-setup stage, which moves one path's pin a
       round, loaded ``load_dest[0]``'s input buffer, so that the loader's
       ready register missed setup by 1.5 ps at SS through two hold buffers
       (run 036).
     - high
     - The derivative runs a third slew round, which copies a driver that
       has no larger size, and a second port-setup round
       (``slew_check_2``, ``port_setup_2``, ``flow/release13.mk``). The
       third round first stopped on a copy name that the first round had
       taken (``invalid command name "NULL"``), so a copy now takes the
       next free name (``flow/slew_repair.tcl``), which names every copy of
       the earlier runs as before. The other configurations' stages are
       unchanged.
     - sign-off ``electrical`` and ``slack`` on the derivative's database
       of run 036
   * - P1
     - A target that the figure can meet without a saving. The runs kept
       only ``power_mw`` (89.7 mW recovered), the plan took the SRAMs as a
       fixed 48 mW while sign-off also charges their views' clock power,
       and the figure averages the whole workload run, so gating an SRAM's
       clock or adding idle cycles would lower it.
     - high
     - The target is standard-cell energy, (``power_mw`` less
       ``macro_power_mw``) times ``workload_ns``, at most 85% of release
       3.0's 581.40 nJ, with ``workload_ns`` held equal, as goals in
       ``signoff/lahore_sce_c4_lp_vt.toml``.
     - run 032 (release 3.0's figures again, equal to run 031's); run 033:
       the goal fails on the recovered databases of the first two attempts
       (537.17 and 521.69 nJ), ``workload_ns`` is 33,052.688 ns on each, and
       the third saves 0.07 mW more on its routed database
   * - P2
     - A gate enable from ``out_ready``, ``load_valid`` or an AXI4-Lite
       valid reaches an early gate clock pin and takes the port's budget,
       and a gate over the output registers clocks them a stage late
       against the port balance.
     - high
     - Enables come from core registers only, and port registers, the
       reset synchronizers and the ``reg_phase`` flop get no gate. The
       output buffer's ``entry_data`` stays on the free tree for that
       reason.
     - ``make gate-enable-check`` on release 3.1's synthesized netlist: 46
       gates, no input port reaches an enable (run 033)
   * - P3
     - ``c4-cycle-check`` times the workload tile alone, so a gated hit list
       that loses the bypass at a list swap under ``out_ready`` low, after a
       parity walk or on ``list_overlap`` costs a cycle that no check sees.
     - high
     - Every run of either release's bench is compared port for port and
       cycle for cycle between the two RTLs.
     - ``make c4lp-trace-check``: 13 runs equal; ``make
       c4lp-trace-check-bad`` fails with ``irq`` a cycle late on 12 runs
       that pass the bench; ``make c4lp-cycle-check``: 33,797 cycles
   * - P4
     - The chip balances neighbours to the mean arrival of ``clk`` (227.6 /
       143.3 ps at SS / FF) and ``reg_clk``, and gating free registers or
       moving the load port's registers moves it. The derivative's outline
       also followed the cell area, with its die 0.4 um2 under the goal.
     - high
     - Both means stay within 5 ps of release 3.0's at SS and FF, the core
       size is set, and ports, pins, pin order and outline are frozen
       against release 3.0's recovered database. Model arcs are compared
       with release 3.0's views.
     - run 033, second attempt's closed database: ``frozen`` passes, and
       the means are 231.8 / 145.4 ps (``clk``) and 284.7 / 164.9 ps
       (``reg_clk``) at SS / FF. The views are not written yet.
   * - P5
     - A fifth flow beside run 031's four exceeds the memory, in series it
       adds a whole flow, and the fallback of unchanged older inputs fails
       once the fixes go into ``flow/cts.tcl`` or ``flow/place.tcl``.
     - medium
     - Release 3.1's flow changes live in ``flow/c4lp_stages.mk`` and
       ``flow/c4lp_cts.tcl``, which only ``flow/c4lp.mk`` names, and the
       release run takes at most four detailed routes at once.
     - ``git diff 60aeb18`` names no file that a stage of the seven older
       configurations reads; the release run is not made yet
   * - Q1
     - Release 3.0's records give power only as ``power_mw``, with no
       breakdown, SRAM share, energy, or the activity it rests on.
     - medium
     - Sign-off's figures are recorded for both databases, and its
       per-instance table is summed by class, unit, clock-gate group, free
       register and the registers that logic feeds.
     - run 032, ``runs/power_c4.rst`` (``make c4-power-breakdown``),
       ``runs/sram_access_c4.rst`` (``make c4lp-sram-count``, and its bad
       case)
   * - Q2
     - 634 input-port hold buffers after the tree (302 in run 029) and 372
       capture buffers (143).
     - medium
     - The cause is the loader's chain: the head and skid registers sit 10
       to 17 ps after the mean, the store-write registers 35 to 38 ps, and
       the SRAMs on free leaves, so moving one step moves the buffers to the
       next. Most capture buffers are SRAM write-data paths that the ECO's
       shift pass takes first, and about 90 are test-mode AXI paths into
       ``u_regs``. Not fixed yet.
     - trials on release 3.0's placement (run 033): the loader's gates
       nearer the root take input-port buffers from 634 to 488 and add 173
       on register paths
   * - Q3
     - ``runs/img/031-c4-insertion.png`` prints the build folder's absolute
       path, and ``runs/img/030-c4-units.png`` has no key to its colours.
     - low
     - The insertion picture names its database by folder and file, and
       the units picture has a key with each unit's cell count.
     - ``runs/img/033-c4lp-insertion.png`` and
       ``runs/img/033-c4lp-units.png``

The review also checked and found sound the octree word format and index
arithmetic on hand-worked and random tiles, the widths from 16 to 49 bits
with round-half-to-even, the weight and feature addressing at 2 and 4
columns, the three-cycle descent loop at SS with the SRAM derate, the pin
counts per edge, and the AXI and output port budgets.

For the four-column derivative the review found sound the outline
(3,808 sites by 586 rows at 1.300:1), the region areas and macro
clearances, the spine's contents (32 multipliers, four column trees, 384
operand and 1,024 accumulator registers), the requantizers' four-cycle
drain, the west and east pin pitches, the time left inside each port
budget, the clock-pin transitions, the hold buffers of the trial tree, the
throughput goal (1.0025) and the headroom of the static drop.

Status of the covering tests
----------------------------

Every test below was run in run 019 on release 1.2, at COLUMNS = 2: the
bench and the four-state reset simulation on its RTL (the frozen RTL with
``eco/rtl.patch``), and the layout checks on the ECO's and the recovered
database. The floorplan check ran after run 019 on its placement of release
1.1, which the ECO kept.

Rows G1 to G8 rest on the grade's sign-off in run 023, where every check
that they name passed on the closed and the recovered database, and on
runs 021 and 022 where they name them.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Test or check
     - Rows
     - Result
   * - the twelve bench runs of ``design.json``
     - R1 to R3, R6, R7, S1, S3, S4, D1, D2, E1 to E4
     - pass on the RTL, the synthesized and the final netlist
   * - assertion on the 18-cycle latency
     - R7
     - never fails in those runs
   * - ``tile_rate`` goal of ``+test=workload``
     - R7
     - 1.0012 (67,505 cycles for 4,214 neighbours), against at most 1.06
   * - four-state reset simulation
     - R2
     - pass
   * - insertion-delay script
     - R4
     - 337.7 ps for ``clk`` and 324.9 ps for ``reg_clk``
   * - scan shift simulation
     - R4, E3
     - pass, all eight chains of 698
   * - sign-off hold at FF, setup and hold in shift mode
     - R4, S2, E3
     - pass
   * - floorplan check and region utilization
     - R5
     - pass
   * - output setup and hold, port skew
     - R8, S5
     - pass
   * - ``make gate-enable-check`` and ``gate-enable-check-bad``
     - E1
     - pass on the ECO's synthesis and final netlist, fails on release
       1.1's netlist
