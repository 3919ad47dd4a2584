.. ============================================================================
.. integration.rst  Integration notes for the lce block
.. ============================================================================

=============================
Cagayan-LCE Integration Notes
=============================

1 Block
=======

``lce`` is a flat hard block for ASAP7, placed once in each of the
accelerator's 64 sequence-mixing slices. The outline is a 1.4:1 rectangle
derived from the synthesized area, as described in the Cagayan-LCE
Specification, section 6, and its size is given in the placement record. The
input stream enters on the west edge, the gate and output streams leave on the
east edge, the register port is on the north edge, and ``clk``, ``rst_n`` and
the test ports are on the south edge.

2 Clocks
========

The block has two clocks, listed in the following table.

===========  ========  =========  ======  =================================================
Clock        ``func``  ``shift``  Pin     Integration
===========  ========  =========  ======  =================================================
``clk``      1.0 GHz   100 MHz    south   insertion delay at most 350 ps, balanced with the
                                  centre  neighbours that exchange streams with the block
``cfg_clk``  250 MHz   100 MHz    north   asynchronous to ``clk``, no phase relation needed
===========  ========  =========  ======  =================================================

The scratchpad and vector neighbours exchange streams with ``lce`` flop to
flop, on trees balanced to the same latency. The chip tree must therefore
deliver ``clk`` so that the neighbours' port registers see the same mean
arrival as the block's registers. That arrival, the block's insertion delay, is
given in the clock-tree run record, and the block's Liberty model times the
ports from the ``clk`` pin. The block's timing assumes 30 ps of setup and 8 ps of hold
uncertainty on ``clk``, and 120 ps and 8 ps on ``cfg_clk``.

3 Resets
========

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Both are active low, may be asserted and released at any phase, and are
synchronized inside the block. Either may be asserted alone. The shortest
assertion and what each reset does alone are given in the Cagayan-LCE
Interface, section 6. With ``test_mode`` at 1 the reset synchronizers are
bypassed, so the tester drives the resets of the logic directly from the
pins. The tester holds both resets inactive while it shifts, and asserts one
only with the clocks stopped; ``shift`` mode times the block with both at 1.

4 Port timing
=============

Each budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. A neighbour that times its side against the same mean
arrival gets the rest of the period. Each port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 8 fF, and the minimum external delay is
0 ns on all ports. The budgets in ``func`` are given in the following table.
The inside budget is the period less the external delay and the setup
uncertainty.

=========  ===========  ========  ==============  =============
Ports      Clock        Period    External delay  Inside budget
=========  ===========  ========  ==============  =============
``in_*``   ``clk``      1,000 ps  450 ps          520 ps
``x2_*``   ``clk``      1,000 ps  400 ps          570 ps
``out_*``  ``clk``      1,000 ps  500 ps          470 ps
``cfg_*``  ``cfg_clk``  4,000 ps  2,000 ps        1,880 ps
=========  ===========  ========  ==============  =============

The delay of an interface applies in both directions, so ``in_tready`` and
``x2_tready`` carry 450 ps and 400 ps of output delay and ``out_tready``
carries 500 ps of input delay.

The test ports are static in ``func`` and carry 500 ps. In ``shift`` all
ports have 3,000 ps of external delay in a 10,000 ps period. The resets are
asynchronous and have no budget. In ``func`` their paths inside the block,
like all crossings between the two clocks, are bounded at 1.0 ns; in
``shift`` they are held inactive (section 3).

5 Scan
======

There are nine chains. Chains 0 to 7 are on ``clk``, and chain 8 (``scan_in[8]``
to ``scan_out[8]``) is on ``cfg_clk``. In ``func``, ``scan_en`` and
``test_mode`` must be held at 0. In ``shift`` both are 1, the clock gates are
transparent and the SRAM enables are forced off, so the macros are not tested
through the chains. ``scan_out`` is constant 0 in the RTL and in the
synthesized netlist, and is driven by the chains in the final netlist. The
chain lengths are given in the placement record.

6 Power
=======

``VDD`` and ``VSS`` are pins on M9, along the straps of the block's M8 and M9
mesh, and the chip grid connects to them there. Signals use M1 to M7. The
block's static IR drop limit, with the macro powers assumed for it, is given in
the Cagayan-LCE Specification, section 6.4, and is measured from the M9 pins.
The drop of the chip grid up to those pins adds to it and must be budgeted at
chip level. The block's power on the workload is given in the run records.

7 Host rules
============

7.1 Stream order
----------------

A host sends each descriptor pair at most one channel ahead of the samples, as
in D0 D1 S0 D2 S1. A pair that runs further ahead deadlocks the input stream.
In D0 D1 D2 S0, for example, the pair D2 needs the spectrum bank of channel 0,
which is freed only after channel 0's last pass 2. That pass needs the samples
of channel 0, which wait behind D2. Nothing moves again until ``rst_n``.

A host must also send gate beats and take output beats without waiting for the
input traffic to finish, because the input stream stalls while outputs
wait. Gate beat i must never wait for output beat i.

7.2 Weights
-----------

A HIDDEN_W write is sure to apply to a channel when its ``cfg_ack`` has been
seen before the first beat of the channel's descriptor pair is sent. Otherwise
it may apply to that channel or only to later ones. A write made while a
filter is generated waits for that filter to finish, so its ``cfg_ack`` can
take up to a filter's generation time.

7.3 Restart after a core reset
------------------------------

A core reset discards all channels in progress. The host restarts as
follows.

1. Hold ``rst_n`` low for at least the time given in the Cagayan-LCE
   Interface, section 6.1, and count all stream positions as lost, except
   output beats already taken.
2. After release, write all 20 HIDDEN_W registers, which read 0 after the
   reset, and wait for each ``cfg_ack``.
3. Restart the input stream with D0 D1 S0 of the first channel to be
   processed, and the gate stream with beat 0 of that channel. Its output
   starts with beat 0.

ERROR, CHANNELS and FRAMES start again from 0. A configuration reset alone
leaves the streams running, and the host repeats an interrupted access if it
must.

8 Hand-off views
================

The repository's Makefile builds the views in the following table from a clean
checkout.

============  ==================================================
View          Content
============  ==================================================
GDS           layout of the block
LEF           abstract with outline, pins and obstructions
Netlist       Verilog gate netlist with the stitched scan chains
Liberty       timing models at the slow and fast corners
SPEF          extracted parasitics
SDC           constraints for ``func`` and ``shift``
Python model  bit-exact reference model of the arithmetic
============  ==================================================

The SRAM macros have typical-only Liberty models, so the timing figures of
macro paths are estimates.
