.. ============================================================================
.. 03_clock_tree.rst  Stitched placement and the first clock trees
.. ============================================================================

=====================================
Runs 4 to 7: Scan chains and the tree
=====================================

Run 4: chains in the placed database
====================================

The chains are now stitched by ``flow/scan_stitch.tcl`` after global
placement, before repair, so that the enable tree and the scan links are
buffered with the rest of the design. The placed database carries nine
chains, and the scan check passes on it.

::

    ok    membership: 11460 of 11460 scan flops on chains, 0 off a chain, 0 on two
    ok    balance: clk chains 1421 to 1422 flops, spread 0.1% (limit 10%)

The floorplan check, the SLVT check (4.43% of cells), the four-state reset
check and ``signoff --early`` pass on this database. Setup at the slow corner
after placement is +40.2 ps, against +61.8 ps without the chains.

Run 5: scan_en against the crossing bound
=========================================

The first tree on a copy of the stitched placement read the flow
constraints again, and repair then stalled on 89 endpoints.

::

    0* | ... | -476.237 | -1412.4 | -41179.5 | 89 | u_regport_front.command_data\[16\]$_DFFE_PP_/SE

Every endpoint was the scan enable of a ``cfg_clk`` flop. ``scan_en`` has its
input delay on ``clk``, so the path fell under the 1 ns bound from ``clk`` to
``cfg_clk``. After the tree the input delay counts from the mean clock
arrival, which left about 500 ps to cross the die. The flow constraints now
give ``scan_en`` its shift period towards ``cfg_clk`` as well, and the same
tree then met setup with 11.8 ps to spare before repair.

Runs 6 and 7: insertion delay
=============================

The stock builder with ``BUFx12_ASAP7_75t_SL`` and M5 and M6 wire parasitics
came to 392 ps at a lane register at the slow corner (placement estimate with
M5 and M6 wires). Of that, 111 ps lay between the ``clk`` pin and the first
buffer, because the port's modelled BUFx2 drove the wire to the middle of the
die. A BUFx12 is now placed beside each clock pin, the clock gates are moved
to the centre of their registers, and the SRAM clock pins are taken off the
clock net before the tree and joined to the nearest register leaf after it.
The table gives the figures of the trial (run 6, on a copy) and of the flow's
own run 7.

=========================================== ============ =========== ===========
Figure                                      Run 6 trial  Run 6 root  Run 7
                                            stock tree   buffer,     flow
                                                         clusters
                                                         of 30
=========================================== ============ =========== ===========
Port to first buffer (ps, slow)             111          30          30
Lane register latency, M5/M6 wires (ps)     392          413         382
Mean insertion, slow, check estimate (ps)   461          499         479
Worst insertion, slow, check estimate (ps)  506          552         536
Worst insertion, fast, check estimate (ps)  334          377         370
Hold buffers                                6,874        3,217       7,550
Setup after repair (ps, slow)               +13.2        +1.3        +1.2
Hold after repair (ps, worst)               +14.7        +14.9       +14.9
=========================================== ============ =========== ===========

The lane register is ``valid_delay[29]`` of lane 1, except in the cluster
trial, where it is the worst pin ``partial[253]``. The insertion check estimates clock wires with the platform's 51 ohm/um, so
its figures are higher than the routed tree will give. Larger leaf clusters
slowed the leaves more than they saved in levels, and were dropped. In run 7
a lane register still sits behind ten stages: the root buffer, three trunk
buffers, the x1 clock gate (49 ps while driving 4 fF) and five levels of the
gated tree below it. The next attempts are a stronger clock gate cell behind
the same wrapper and fewer levels in the lane trees.

Not checked yet: insertion from extracted parasitics, hold and setup from
extracted parasitics, and routing of the tree on M5 and M6.
