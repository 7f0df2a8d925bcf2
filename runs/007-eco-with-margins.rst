Run 007: ECO with margins, first full sign-off run
=================================================

This run starts from run 006's leakage recovery and repeats the ECO with the
scripts of commit ``76a0d3a``. The ECO now repairs ``shift`` first and then
``func``, both on extracted parasitics, with 20 ps of setup margin, 12 ps of
hold margin and 10% of slew margin, and then routes every signal net again.
``make signoff BUILD=... SIGNOFF_FLAGS=--record`` then ran our own layout
checks and the whole sign-off, and recorded the figures in
``runs/signoff.csv``.

ECO
---

.. code-block:: text

   shift session  921 hold buffers, 22 slew buffers; shift hold FF -25.8 to +12.0 ps
   func session   setup SS -84.9 to -27.2 ps, 13 hold buffers, FF hold -13.4 to -10.4 ps
   route          no overflow, 585,217 um, no router violation, no unrouted net

The shift session's hold buffers cost func 58 ps of setup, which its own
repair took back only to -27.2 ps, and routing every net again moved the
result further.

Sign-off
--------

Our own checks all passed on the final database:

.. code-block:: text

   scan-sim      8 chains of 772 and 773 flops shift in the final netlist
   reset-sim     no unknown control output after the minimum resets
   insertion     clk 313.2 ps max (mean 265.7), reg_clk 362.4 ps (mean 339.8), extracted, limits 350 and 420
   vt-mix        RVT 43.5%, SLVT 1.2% (floor 30%, cap 35%)
   utilization   58.0% of the core in cells and macros, 42.0% of the rows

Sign-off passed everything but four checks, all listed in ``signoff/pending``:

.. code-block:: text

   slack       setup func SS -59.4 ps, 174 of 13,860 endpoints, TNS -4.67 ns; hold met everywhere
   electrical  586 SE pins over 320 ps at SS, worst 537 ps
   clocks      61.7 ps clock-pin transition at TT on one pin (limit 60)
   rtl         register pairing of the product array (see run 005)

Against run 006, hold is now met at every corner in both modes (run 006:
-4.0 ps at FF and -7.0 ps in shift), but setup is 21.7 ps worse (-37.7 ps).
The scan enable slew did not move, although the shift session reads
extracted parasitics now. The next ECO should repair setup after the hold
buffers with the hold margin kept, and the scan enable tree needs its paths
read before another fix is tried.

Our own checks on a bad input
-----------------------------

Each check was seen to fail once:

* ``make vt-mix`` on the placed database, RVT 2.6% against the 30% floor,
  and with the SLVT cap lowered to 0.4%.
* ``make utilization`` with the row ceiling lowered to 35% (rows at 39.4%).
* ``make insertion`` on the run 004 tree (405.4 ps and 443.0 ps), and with a
  100 ps clock-pin limit added to a copy of the SDC (133.2 ps).
* Each of these with a missing database.
* The leakage recovery check, when the first recovery on extracted
  parasitics took setup from -23.3 to -28.5 ps against a 1 ps allowance.
* The scan simulation of the final netlist with chain 0 given one flop too
  few (``FAIL: 1 of 8 chains``).
* The reset simulation with both resets shortened to no edge (``FAIL:
  control outputs after minimum resets``).
