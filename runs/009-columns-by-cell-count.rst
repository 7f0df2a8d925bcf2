Run 009: COLUMNS by cell count
==============================

The trial netlist sets COLUMNS to the value, 2 or 4, whose synthesized cell
count lies nearest the specification's 48,000 cells. Run 001 counted 56,660
cells at 4, and the plan gave "near 45,000" for 2 without a count. This run
synthesizes the RTL of commit 97c3c35 at both values with the same flow
(``make synth COLUMNS=N``, synthesis only). Nothing after synthesis was run.

=========================  ==============  ==============
Unit                       COLUMNS = 4     COLUMNS = 2
=========================  ==============  ==============
``u_array``                22,449          15,780
``lahore_requant``         4 x 4,151       2 x 4,561
``u_regs``                 5,268           5,173
``u_issue``                4,870           5,096
``u_loader``               2,639           2,639
``u_outbuf``               1,313           1,344
``u_walker``               1,018           974
two lanes                  2 x 821         2 x 821
``u_control``              422             422
``u_sequencer``            293             325
clock unit and wrappers    220             220
total                      56,687          42,686
distance from 48,000       8,687           5,314
=========================  ==============  ==============

COLUMNS is therefore 2. At 2 the array does 16 products a cycle, each
requantizer drains eight channels, and an occupied neighbour takes 16 cycles.
The throughput goal is normalized to the array bound per column, so both
values meet it. The floorplan at 54% and 1.3:1 then gives a core of
194.184 x 149.310 um and a die of 198.504 x 153.630 um (30,496 um2), against
204.822 x 157.680 um and 209.142 x 162.000 um at 4.

Synthesis stalled at the first run of this session, with Yosys waiting on
its ABC process after a small module (``lahore_reset_sync``) had been mapped.
ABC had written its result and was waiting for the next command, so the
end-of-script marker sat in its output buffer. ABC now runs through
``flow/abc.sh`` with line-buffered output, and both syntheses took about
70 s.
