.. ============================================================================
.. 05_route.rst  First route, GDS and sign-off of lce
.. ============================================================================

=======================================
Run 9: First route, GDS and sign-off
=======================================

The tree of run 7 (commit 26a3b1f) was routed, filled and streamed to GDS
with ``make route`` and ``make final``, and the sign-off command was run on
the result in three parts (``--only`` with the timing, layout and remaining
groups, each with its own ``--out``). The tree from the insertion study
(record 04) was committed after this run, in 140a117, and has not been routed.

Route
=====

Global routing ended without overflow on any layer. Repair at global route
took setup to +1.5 ps and hold to +15.0 ps (the flow's margin), and detailed
routing converged in about an hour on 8 threads.

::

    Total          4628663        671952           14.52%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 524352 um
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

====================================================  ==========================
Figure                                                Value
====================================================  ==========================
Standard cells / taps / fill (final database)         84,931 / 4,855 / 120,060
Standard-cell area                                    11,950.7 um2
Hold buffers at the tree (fast corner, 15 ps margin)  7,550
Growth from placement to the final database           +13.5 % of cells
Transpose-network median routed / Steiner             1.007 (515 nets, limit 1.25)
Insertion delay, extracted, slow (max / mean)         478.1 / 402.3 ps (limit 350)
Insertion delay, extracted, fast (max / mean)         314.5 / 249.4 ps
Scan chains (``scripts/check_scan.py``)               all checks pass
Scan shift simulation of ``6_final.v``                all 9 chains pass, 2,860 cycles
====================================================  ==========================

The growth through the tree and hold repair, 13.5 percent, lies within the
20 to 25 percent budgeted in finding R9. The worst insertion pins are the
SRAM read clocks, which the tree of record 04 gives buffers of their own.

Sign-off
========

The three parts gave these verdicts. Timing is from sign-off's own
extraction, with the SDC of each mode.

==============  ======  ==================================================
Check           Result  Detail
==============  ======  ==================================================
size            pass
placement       pass
structure       pass
grid            pass
routing         pass    6 of 6 items
macros          pass    15 of 15 items
crossings       pass    once the 7 crossings were listed (first read: 88
                        crossings without an entry)
parasitics      pass
corners         pass
sdc             pass
constrained     pass
exceptions      pass
equiv           pass    final netlist against the synthesized one
gatesim         pass    20 of 20 runs on the synthesized and final
                        netlists
lvs             pass
power           pass    workload activity; the SRAMs' power is the locked
                        figures, so power and drop are estimates
ir              pass    1.46 % on VDD and 1.42 % on VSS (limit 2 %)
antenna         n/a     the kit has no antenna rules
slack           fail    setup ``func`` SS -3.7 ps (10 endpoints, -17 ps in
                        all); hold FF -7.8 ps (8 endpoints on scan inputs);
                        hold SS -4.5 ps at ``scan_in[5]``; setup ``shift``
                        SS -150 ps on 516 paths from ``rst_n``
clocks          fail    clock-pin slew 75.3 ps at TT on 2 of 11,467 pins
                        (limit 60); latency 379 ps, register skew 76 ps,
                        port skew 39.8 ps
electrical      fail    2 pins 4.6 ps over the 320 ps slew limit; 7 scan
                        ports without a port buffer
rtl             fail    3,797 of 10,701 registers and 361 of 937 macro
                        inputs reported different from the RTL
drc             pass    3 of 3 items, on the GDS
==============  ======  ==================================================

Each miss stands in ``signoff/pending`` with its figure. The causes are as
follows.

* Setup in ``func``: the ten paths start at ``in_tvalid`` and end in the
  frame unit's input buffer, whose enable fans out to 130 flops. An ECO
  round on the routed database (sizing and a buffer on that enable) should
  take the 17 ps, since the flow's last report was +1.5 ps at global route.
* Hold: the paths end on scan inputs (SI pins). Hold was repaired with the
  flow's constraints, which leave ``scan_en`` free, with a 15 ps margin;
  extraction then took up to 23 ps. The scripted ECO stage is not written
  yet.
* Setup in ``shift``: with ``test_mode`` the reset synchronizers pass
  ``rst_n`` straight through, and the shift constraints still bound it by
  the 1.0 ns maximum delay of the crossings, which a reset net that reaches
  every flop cannot meet. In ``shift`` the pin is a scan control and wants
  the 3 ns port budget on the 10 ns shift clock instead.
* Port buffers: the scan ports were wired to their chains after the flow's
  port buffering, so seven of them meet logic directly.
* ``rtl``: the equivalence of the final and the synthesized netlist passed,
  and the testbench passes on both netlists (``gatesim``), so the difference
  lies in how the RTL and the synthesized netlist are compared. It has not
  been diagnosed.
* Clock slew: two registers of the spectrum path sit on a leaf whose
  buffer drives them over a long wire. The tree of record 04 rebuilds the
  leaves in clusters of 20 flops within 40 um.

Not run
=======

The project group (``record``, ``faults``, ``rebuilt``) was not run, since
there is no ``runs/signoff.csv`` yet, and no fault or committed view is
listed.
