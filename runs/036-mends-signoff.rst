Run 036: the grade's closed database and the derivative signed off, views of the mended databases
=================================================================================================

Run 035's folder under ``/var/cache`` went on, stages keyed by content:
the grade's closed database judged again, the hand-off views of release
1.2, the grade and release 1.3 written and checked, and the derivative's
closing flow taken on from its slew repair. Four threads a stage, eight for
routing, four cores a sign-off run.

The grade's closed database
---------------------------

Run 035's sign-off of the grade's closed database had failed ``rtl`` alone
(170 registers' next states and 128 outputs differing, 22 registers of the
RTL and 31 of the netlist unpaired), in 4,933 s, while three other sign-off
runs, CI and a detailed route shared the machine. Its folder held the RTL
read of the optimising kind (``read_slang-optimised``) beside the plain one,
which the passing runs of the other databases do not have, and the check's
report gives the result of the optimising read. Its unpaired registers are
registers that the optimising read renamed or merged (``u_sequencer``
``count`` and ``offset``, the read enables).

On the same database (``final.odb`` with the same SHA-256 as run 035's
report lists) in this run:

.. code-block:: text

   signoff run signoff/lahore_sce_1200.toml --only rtl    rtl passes, 7 of 7 items, 495 s
       5456 of 5611 registers' next states proved, the rest on 64 random runs
       of 20,000 cycles with 0 differences
   make signoff-g1200-closed SIGNOFF_FLAGS=--record       SIGNOFF PASS, 29 passed
       rtl 7 of 7 items, 2,713 s; setup +16.6 ps, hold +2.2 ps (FF, shift
       and func, u_issue/list[1].stored_q[24] to stored_q[22] SI)

Our own checks passed in the same make (scan-sim, reset-sim, insertion,
clock-report, vt-mix, utilization, reset-assert-check, weight-tail-netlist,
gate-enable-check). Which step of run 035's plain read failed is not known:
the check keeps the folder of its last read only. The database did not
change between the two runs, so run 035's ``rtl`` verdict is taken as a
fault of that run, not of the database.

Views of release 1.2, the grade and release 1.3
-----------------------------------------------

- ``make views`` from the top first began release 1.2's leakage recovery
  again: its key was written with the top's settings, not those of release
  1.2's closing flow. The session was stopped before it wrote a database,
  the key was written again with release 1.2's settings (equal to the one
  that made the signed-off recovered database) and given its old time, and
  ``make views`` from the top now uses those settings (design review C31).
- ``make views-check`` then stopped on the shift SDC's exemption of the
  synchronizers' clear pins from hold, which the check did not read. The
  check now reads that form (C32).

.. code-block:: text

   make views-check              PASS (release 1.2)
   make views-check-bad          16 of 16 bad cases seen to fail, sdc_false_path among them
   make g1200-views-check        PASS, LEF equal to release 1.2's in size and 385 signal pins
   make g1200-views-check-bad    19 of 19 seen to fail
   make r13-views-check          PASS, LEF equal to release 1.2's
   make r13-views-check-bad      19 of 19 seen to fail

The derivative
--------------

Its slew repair routed 36 nets with 996 pin-corner entries, at the second
attempt (pins without access at the first), with 0 violations. The second
round (``slew_check``) found 41 pins within 20 ps of the limit or over at
SS and 52 at FF, the worst ``u_array/_40389_/A`` at 322.8 ps at SS and
333.5 ps at FF, on ``drain_step[1]`` (89 loads), and sized its driver
``u_array/_21963_`` from INVx11 to INVx13 and copied ``wire627`` for 39 of
its 78 loads. The port-setup stage found ``load_dest[0]`` to
``u_loader/open_q[2]`` at -3.3 ps at SS and moved ``u_loader/_7344_/A``
onto ``input182/Y``. Our own checks passed on that closed database (all
thirteen of ``make signoff-c4-closed``); sign-off did not:

.. code-block:: text

   electrical  slew/func/FF and slew/shift/FF: 18 pins over; worst
               u_array/_40389_/A 334.0 ps (at most 320)
   slack       setup/func/SS: -1.5 ps, load_dest[0] to u_loader/ready_q
               (load_dest[0], four hold buffers, input182, hold2979,
               hold2640, u_loader/_4528_ ... ready_q)

The sign-off runs of the closed and recovered databases were stopped once
these two were known. Mends (design review C33): the derivative runs a
third slew round from the port-setup stage's database (``slew_check_2``),
which copies a driver that has no larger size, and a second port-setup
round after it (``port_setup_2``), which finds the ready register's path
again. The third round first stopped with ``invalid command name "NULL"``:
the copy took the name ``slew_repair_copy_0``, which the first round had
used. A copy now takes the next free name. Since the change renames nothing
that an earlier round made (each of them finished), the slew stages' keys
in this folder (releases 1.2 and 1.3, the grade, the derivative) were
written again with the script's new digest and their old times, and those
stages were not run again; the release rule of a clean build runs them
with the new script.

The third round found 21 pins within 20 ps of the limit or over at SS and
41 at FF, each in both modes, the worst ``u_array/_40389_/A`` at 319.2 ps
at SS and 334.0 ps at FF, copied the INVx13 driver of ``drain_step[1]`` as
``slew_repair_copy_2`` for 45 of its 89 loads and ``wire630`` as
``slew_repair_copy_7`` for 45 of its 89 loads, and routed them by ECO. The
second port-setup round then found ``load_dest[0]`` to
``u_loader/ready_q`` at -1.5 ps and to ``u_loader/open_q[2]`` at +2.5 ps
at SS and moved both loads (``u_loader/_4528_/A`` and ``_4532_/A``) onto
``input182/Y``. The final stage, the leakage recovery and our own checks
followed in the same make, and all of them passed (thirteen on the closed
database, nine on the recovered one).

.. code-block:: text

   make signoff-c4-closed SIGNOFF_FLAGS=--record   SIGNOFF PASS, 28 passed (frozen n/a)
       setup +9.0 ps (func SS, load_last to u_loader/ready_q)
       hold +10.7 ps (FF, u_loader/head_data_q[2] to feat_write_data[2])
       worst pin transition 299.1 ps (u_loader/_5194_/C, shift SS)
       clock-pin transition at TT 44.8 ps, port registers off the mean of clk 23.9 ps
       90.52 mW, static IR drop 1.28% (VDD); rtl 7 of 7, 2,226 s
   make signoff-c4-vt SIGNOFF_FLAGS=--record       SIGNOFF PASS, 29 passed
       setup +9.0 ps, hold +11.0 ps, 90.04 mW, rtl 7 of 7, 2,623 s

   make insertion (closed)          clk 286.9 ps, reg_clk 326.6 ps at SS (limits 350 and 420)
   make reset-assert-check          rst_n to load_ready 409.7 ps at SS on both (bound 467.5)
   make vt-mix                      SLVT 1.5%, RVT 9.0%; recovered SLVT 1.2%, RVT 68.5%
   make leakage-recovery            standard cells 75.7 to 49.6 uW at TT, 25 C

.. image:: img/036-c4-insertion.png
   :alt: Clock pins of the derivative's closed database of run 036 by
         insertion delay at SS, with each clock gate's mean and max

The derivative's closed database (``make c4-picture-insertion``): the
latest ``clk`` register at 286.9 ps, none over the tree's budget of 330 ps,
the loader's groups at 274.7 to 286.8 ps and the register interface's
``reg_clk`` at up to 326.6 ps.

The closed database's sign-off took eight cores and began while our own
checks ran on the recovered database; the recovered database's took six
and overlapped it. The figures are recorded in
``runs/signoff.csv``. Timing, power and IR drop rest on the SRAMs'
abstract, typical-only views and are estimates.

Views of the derivative
-----------------------

``make c4-release-views`` wrote the derivative's views from its recovered
database and ran their checks:

.. code-block:: text

   make c4-views-check           PASS, LEF 209.952 x 162.54 um, 387 pins
   make c4-views-check-bad       27 of 27 bad cases seen to fail
   make c4-views-library         PASS, release 1.3's and the derivative's netlists in one chip top
   make c4-views-library-bad     fails as it must: module lahore_sce defined twice
   make c4-model-arcs RUN="run 036"   doc/model_arcs_c4.rst written again
