Run 008: setup ECO by threshold voltage
=======================================

Run 007 ended 59.4 ps short of setup at SS, and every full ECO so far lost
part of its gain when all nets were routed again. This run adds a last stage,
``make vt-eco`` (``flow/vt_eco.tcl``, commit of this record), which repairs
setup on run 007's routed database with Vt swaps alone. The flavours share
their layout but for the implant, so no wire changes and no routing follows.

The resizer is limited to ``vt_swap`` moves, with pin swaps, cloning,
buffering and the last-gasp pass off. The first attempt left the last-gasp
pass on and sized one cell up, which the stage's guard caught: it compares
every cell's function, size, place and pin connections before and after and
stops on any change. The resizer's swaps also crashed the session inside the
global router's callback (``addDirtyNet``) until the router was started for
incremental work.

.. code-block:: text

   before   func SS setup WNS -59.4 ps  TNS -4,732.8 ps
   after    func SS setup WNS -45.1 ps  TNS   -146.7 ps   (27 cells to a faster Vt)

The first database written by that session streamed with KLayout warnings
about short path segments on M2, because extraction drops the router's
patches. The session now writes only a list of masters, and
``flow/vt_apply.tcl`` applies the 27 swaps to the routed database in a fresh
session, which streamed clean.

The misses left are six paths from the load port (``load_last``,
``load_valid``) into ``u_loader``. Their input side carries hold buffers
that the shift repair added, because every shift input is timed from 0 ns
with 40% of the 10 ns period, while ``func`` gives the same ports 470 ps
after the mean clock arrival. No Vt swap recovers that.

Sign-off
--------

``make signoff BUILD=... SIGNOFF_FLAGS=--record`` rebuilt the final views and
GDS from the Vt ECO, passed all of our own checks (insertion 313.2 and
362.4 ps, RVT 43.5%, SLVT 1.3%, 58.0% utilization, scan and reset
simulations), and ran every sign-off check. Routing, DRC, LVS, IR drop,
power, gatesim on the final netlist, mutants and every hold check pass.
Open, and listed in ``signoff/pending``:

.. code-block:: text

   slack       setup func SS -33.4 ps, 4 of 13,860 endpoints, load port into u_loader
   electrical  586 SE pins over 320 ps at SS, worst 537 ps
   clocks      61.7 ps clock-pin transition at TT on one pin (limit 60)
   rtl         register pairing of the product array (see run 005)

The figures are in ``runs/signoff.csv``. Not done: the setup misses need the
shift hold repair kept off the load port's func paths (or the shift input
timing revisited against the specification), and the scan enable tree's
slew needs its paths read.
