Run 036: the grade's closed database signed off, views of the mended databases, the derivative closed
======================================================================================================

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
SS, the worst ``u_array/_40389_/A`` at 322.8 ps, and repaired them.
