Run 034: the four layouts with the loader's mend and the reset assertion timed
===============================================================================

The four delivered layouts (release 1.2, the 1.2 GHz grade, release 1.3 and
the four-column derivative) were built from an empty folder under
``/var/cache`` in the working checkout, four flows side by side (``make
r12-layout``, ``g1200-layout``, ``r13-layout``, ``c4-layout c4-recovery``),
four threads a stage and eight for routing. Every RTL takes
``eco/rtl_weight_tail.patch``. Release 1.2 and release 1.3 are laid out from
their own RTL, no longer as ECOs. The run did not reach sign-off in this
session, and no database of it is signed off.

Reset assertion at placement
----------------------------

With the flow as it stood, the reset check (``make reset-assert-check``,
placement estimates, SS) found the assertion of ``rst_n`` missing its bound
at ``load_ready``. No repair had seen the path, since the timer stops at the
synchronizer's clear pins:

.. code-block:: text

   rst_n -> load_ready  534.1 ps  bound 467.5  slack -68.6   (release 1.2, place.odb)
     hold1332, input187, hold1333        87.5   (two shift hold buffers on the pin)
     RESETN -> QN, DFFASRHQNx1           84.1
     test-mode mux (NAND2, OAI21)        32.2
     load_slew1313/1312/1311            161.5
     u_loader BUFx2, NOR2, output buf   166.7

Placement and every later repair session now enable the clear arcs
(``flow/place.tcl``, ``flow/mode.tcl``). Placement then gave 464.2 ps (+1.4)
on release 1.2.

Hold census at the tree
-----------------------

The first full attempt stopped in all four flows at the tree's hold census
(``flow/hold_census.tcl``). The shift repair had put three hold buffers on
``rst_n``'s port net and one on the synchronizer's RESETN (the removal check
against ``scan_clk``), 148 ps in front of the synchronizer:

.. code-block:: text

   Error: hold_census.tcl, 235 4 hold buffers of the shift repair sit on func paths under 50 ps
   u_clkgen/u_core_reset/hold3000 functional input port  -113.3  rst_n -> release_q[1]/RESETN
   hold2999, hold3001, hold3002   functional input port  -113.3  rst_n -> u_core_reset/_7_/A1

Test mode bypasses the synchronizers, so the removal of their clear pins in
shift is now exempt from hold (``constraints/shift.sdc``, Resets), and the
pins' nets to their port buffers take no buffer (``set_dont_touch`` in
``flow/place.tcl``), so the shift repair buffers the test-mode branch only.
A ``--early`` run with the exemption passes sdc, constrained and exceptions
(8 exceptions, 16 excepted endpoints). The second attempt passed the census
in all four flows.

Global routing (second attempt)
-------------------------------

.. code-block:: text

   layout          overflow  func SS setup  hold SS / FF   rst_n -> load_ready, SS (bound)
   release 1.2     0         -11.6 ps       +14.3 / +4.5   421.0 ps (467.5)
   1.2 GHz grade   0         -13.2 ps       +5.3 / +4.7    344.5 ps (363.3); out_valid 440.2 (458.3)
   release 1.3     0         -5.7 ps        +6.3 / -3.5    417.7 ps (467.5)
   derivative      0         -35.9 ps       +10.4 / +4.2   430.4 ps (467.5)

The derivative's worst path is the accumulators' bank select again
(``u_array/g_accumulate[0].channel[3]`` through five slew buffers to
``accumulator[830]``), -35.9 ps and TNS -1,431.9 ps, where run 030 had
-2.0 ps at this stage. The timing ECO and the Vt ECO on the routed database
took it to +10.2 ps in the recovery's own timing; sign-off then found one
input-port path 3.7 ps short (run 035).

Where it stopped
----------------

- The grade reached its closed database (``final.odb``), and its leakage
  recovery stopped: 15 pins over their slew limit at func SS before the
  recovery, among them ``u_loader/_5855_/C`` at 359.99 ps and
  ``u_loader/_5301_/C`` at 345.48 ps. The grade's flow had no slew repair
  stage (release 1.3's and the derivative's had), and these pins are in the
  loader, which the mend widened.
- Release 1.2, release 1.3 and the derivative ran on to their closed and
  recovered databases (``final.odb`` at 13:18, 13:15 and 13:40 by the build
  folder's clock), after this record was first written. Their sign-off and
  what it found are in run 035 (``035-mends-closure.rst``).
- Detailed routing of four layouts side by side took about 90 minutes each
  for release 1.2 and release 1.3 and longer for the derivative, with the
  machine's load near 25.

Not run in this run: sign-off, our own checks on routed databases, the
views.
