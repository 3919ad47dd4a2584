.. ============================================================================
.. integration.rst  Integration notes for the lce block
.. ============================================================================

=============================
Cagayan-LCE Integration Notes
=============================

1 Block
=======

``lce`` is a flat hard block for ASAP7, placed once in each of the
accelerator's 64 sequence-mixing slices. The input stream enters on the west
edge, the gate and output streams leave on the east edge, the register port is
on the north edge, and ``clk``, ``rst_n`` and the test ports are on the south
edge. The outline was frozen with the RTL (Cagayan-LCE Specification,
section 8) and is given in the following table.

=======  ===================  ======================
Outline  Width x height (um)  Lower-left corner (um)
=======  ===================  ======================
Die      219.024 x 157.680    (0, 0)
Core     214.704 x 153.360    (2.16, 2.16)
=======  ===================  ======================

Figures of the implementation are taken from run 14, the release run, and
each table names the run that gave them. The SRAM macros have
typical-only Liberty models, which the SDC derates by 10 percent. Every timing
figure of a path through a macro is therefore an estimate, and so are the SRAM
power and the IR drop.

1.1 Signal pins
---------------

Signals are routed on M1 to M7. Every signal pin is a 0.024 x 0.084 um shape
at the die edge, on M4 on the west and east edges and on M5 on the north and
south edges. The LEF abstract of run 14 places the pins as in the following
table, which gives the extent of each group along its edge.

=====  =====  ====  =============================================  ==========================
Edge   Layer  Pins  Ports                                          Extent, run 14 (um)
=====  =====  ====  =============================================  ==========================
west   M4     132   ``in_*``                                       y = 46.188 to 58.764
east   M4     67    ``x2_*``                                       y = 78.924 to 85.260
east   M4     67    ``out_*``                                      y = 11.340 to 32.748
north  M5     85    ``cfg_clk``, ``cfg_rst_n`` and the other       x = 61.452 to 75.276
                    ``cfg_*`` ports
south  M5     1     ``clk``                                        x = 108.588
south  M5     21    ``rst_n``, ``scan_en``, ``test_mode``,         x = 18.924 to 74.412
                    ``scan_in[8:0]``, ``scan_out[8:0]``
=====  =====  ====  =============================================  ==========================

The abstract obstructs every layer from M1 to M9 over the whole outline, so no
wire of the parent can cross the block.

1.2 Supply pins
---------------

``VDD`` and ``VSS`` are pins on M9, along the straps of the block's M8 and M9
mesh. Each is a set of vertical straps from y = 2.151 um to y = 155.529 um.
The straps come in pairs, with each ``VSS`` strap 2.0 um to the left of its
``VDD`` strap. The following table gives them as the LEF abstract of run 14
has them.

=======  =====  ======  ==========  ==========  ===========================
Net      Layer  Straps  Width (um)  Pitch (um)  First strap, left edge (um)
=======  =====  ======  ==========  ==========  ===========================
``VDD``  M9     20      1.52        10.8        x = 10.32
``VSS``  M9     20      1.52        10.8        x = 6.80
=======  =====  ======  ==========  ==========  ===========================

The chip grid connects to these pins. No connection of a parent grid to them
has been tried.

2 Clocks
========

The block has two clocks, listed in the following table.

===========  ========  =========  ===================  ============
Clock        ``func``  ``shift``  Uncertainty (setup,  Pin
                                  hold)
===========  ========  =========  ===================  ============
``clk``      1.0 GHz   100 MHz    30 ps, 8 ps          south centre
``cfg_clk``  250 MHz   100 MHz    120 ps, 8 ps         north
===========  ========  =========  ===================  ============

``cfg_clk`` is asynchronous to ``clk`` and needs no phase relation to it.

2.1 Insertion delay
-------------------

The scratchpad and vector neighbours exchange streams with ``lce`` flop to
flop, on trees balanced to 350 ps. The chip tree must therefore deliver
``clk`` so that the neighbours' port registers see the same arrival as the
block's registers. Because the block's own insertion delay is limited to
350 ps at every register and SRAM clock pin, the chip tree can make up the
difference ahead of the ``clk`` pin.

The following table gives the insertion delay and the mean arrival at each
corner for which run 14 has a figure.

=============================================  =================  =========  =================
Figure, run 14                                 SS                 TT         FF
=============================================  =================  =========  =================
Worst insertion, every register and SRAM       309.0 ps           no figure  201.4 ps
clock pin of both clocks
Mean insertion, the same pins                  279.8 ps           no figure  180.0 ps
Mean arrival of ``clk`` at its registers       260.9 ps           199.4 ps   168.1 ps
Mean arrival of ``cfg_clk`` at its registers   111.5 ps           79.9 ps    63.4 ps
Largest offset of a ``clk`` port register      20.1 ps            16.9 ps    15.5 ps
from that mean (limit 50 ps)
Liberty clock-tree path of ``clk``             180.5 to 266.2 ps  no model   124.0 to 181.8 ps
Liberty clock-tree path of ``cfg_clk``         61.3 to 72.4 ps    no model   41.6 to 46.4 ps
=============================================  =================  =========  =================

The insertion rows come from the project's insertion check, which runs at SS
and FF only, so there is no TT figure. The arrival and offset rows come from
the sign-off clock check. The Liberty rows are the minimum and maximum
clock-tree path arcs of the timing models. Their maximum lies below the
worst measured insertion at both corners. The worst pin at SS is the clock
pin of ``u_frame_store``, an SRAM, and whether the models leave the SRAM
clock pins out of these arcs has not been examined.

3 Resets
========

3.1 Reset inputs
----------------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Both are active low, may be asserted and released at any phase, and are
synchronized inside the block. Either may be asserted alone. In its own
domain each passes a two-flop synchronizer that asserts at once and releases
at the second edge of the clock, and ``rst_n`` also reaches the register-port
front end through a two-flop synchronizer in ``cfg_clk``. All other flops
have a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
The two resets are compared in the following table.

===============  ===========================  ==============================  ================================
Reset            Synchronized in              Shortest assertion              Outputs forced low at assertion
===============  ===========================  ==============================  ================================
``rst_n``        ``clk``, and again in        four ``cfg_clk`` periods        ``in_tready``, ``x2_tready``,
                 ``cfg_clk`` for the          (16 ns)                         ``out_tvalid``
                 register-port front end
``cfg_rst_n``    ``cfg_clk``                  four ``cfg_clk`` periods        ``cfg_ack``
===============  ===========================  ==============================  ================================

The second synchronizer of ``rst_n`` keeps ``cfg_ack`` and ``cfg_rdata`` to
``cfg_clk`` edges during a core reset, so a host on ``cfg_clk`` sees no change
between its edges.

3.2 What each reset discards
----------------------------

The following table gives what each reset does alone. The full outcome of
each register access across a reset is given in the Cagayan-LCE Interface,
section 6.

======================================  ====================================  =========================================
Item                                    ``rst_n`` alone                       ``cfg_rst_n`` alone
======================================  ====================================  =========================================
Frame store contents, descriptors,      discarded                             kept
filters, spectra and drains
ERROR, CHANNELS and FRAMES              cleared to 0                          kept
HIDDEN_W                                cleared, reads 0                      kept
Stream handshakes                       held off until release                not affected, the streams run on
Output beats already taken              stand                                 not affected
Register access not yet performed       waits, then performed after release   abandoned, including a HIDDEN_W write
                                                                              held for the generator
Access already performed                its acknowledge may still rise        stands, and ``cfg_ack`` falls at once
                                        within two ``cfg_clk`` cycles, with
                                        the data read before the reset
Captured write flag, address and data   kept                                  kept until the core has seen the request
                                                                              fall, so no register is written with
                                                                              another access's address or data
======================================  ====================================  =========================================

3.3 Order with the neighbours' streams
--------------------------------------

A core reset discards every channel in progress, so it must reach the
neighbours that source and sink the three streams. A neighbour that carries on
mid-stream after the reset leaves channels hung or gives them the wrong
filter. After ``rst_n`` is released, each stream restarts as in the following
table.

==========  ===========================================================
Stream      Restarts with
==========  ===========================================================
``in_*``    descriptor beats D0 and D1 of the first channel to be
            processed, then its sample beats
``x2_*``    gate beat 0 of that channel
``out_*``   output beat 0 of that channel
==========  ===========================================================

Output beats taken before the reset stand, and the rest of every interrupted
channel is lost. A beat presented in the first ``clk`` cycle after the release
is held until its ready is 1 and then taken normally. The host must program
HIDDEN_W before D0 is sent, as section 7.3 describes. A configuration reset
alone leaves the streams running, and the host repeats an interrupted access
if it must.

3.4 Resets in test
------------------

With ``test_mode`` at 1 the reset synchronizers are bypassed, so the tester
drives the resets of the logic directly from the pins. The tester holds both
resets inactive while it shifts, and asserts one only with the clocks stopped.
``shift`` mode times the block with both at 1.

4 Port timing
=============

4.1 Budgets
-----------

Each budget counts from the mean arrival of its clock at the block's
registers (section 2.1), not from the clock pin. A neighbour that times its side against the
same mean arrival gets the rest of the period. Each port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 8 fF, and the minimum external delay is
0 ns on all ports. The budgets are given in the following table. The inside
budget is the period less the external delay and the setup uncertainty.

=========  ================================================  ===========  =========  ==============  =============
Mode       Ports                                             Clock        Period     External delay  Inside budget
=========  ================================================  ===========  =========  ==============  =============
``func``   ``in_*``                                          ``clk``      1,000 ps   450 ps          520 ps
``func``   ``x2_*``                                          ``clk``      1,000 ps   400 ps          570 ps
``func``   ``out_*``                                         ``clk``      1,000 ps   500 ps          470 ps
``func``   ``cfg_*``                                         ``cfg_clk``  4,000 ps   2,000 ps        1,880 ps
``func``   ``scan_en``, ``test_mode``, ``scan_in[7:0]``,     ``clk``      1,000 ps   500 ps          470 ps
           ``scan_out[7:0]``
``func``   ``scan_in[8]``, ``scan_out[8]``                   ``cfg_clk``  4,000 ps   500 ps          3,380 ps
``shift``  ``in_*``, ``x2_*``, ``out_*``, ``scan_en``,       ``clk``      10,000 ps  3,000 ps        6,970 ps
           ``test_mode``, ``scan_in[7:0]``,
           ``scan_out[7:0]``
``shift``  ``cfg_*``, ``scan_in[8]``, ``scan_out[8]``        ``cfg_clk``  10,000 ps  3,000 ps        6,880 ps
=========  ================================================  ===========  =========  ==============  =============

The delay of an interface applies in both directions, so ``in_tready`` and
``x2_tready`` carry 450 ps and 400 ps of output delay and ``out_tready``
carries 500 ps of input delay. The test ports are static in ``func``.

The resets are asynchronous and have no budget. In ``func`` their paths inside
the block, like all crossings between the two clocks, are bounded at 1.0 ns.
In ``shift`` they are held inactive (section 3.4).

4.2 Hold margin
---------------

The block keeps at least 10 ps of hold slack at FF, in both modes, on every
path from an input port and on every path to an output port, the two resets
aside. A parent's flat timing reads the hold of a port path a few picoseconds
worse than the block alone, and this margin covers the difference. The worst
port-path hold at FF in run 14, for each group of ports, is given in the
following table. The figures are timed by ``scripts/check_port_hold.sh`` with
sign-off's extraction and its resolved constraints, and they are equal in
``func`` and ``shift``.

=========  ===================  ==================================================
Ports      Worst hold, run 14   Path
=========  ===================  ==================================================
``in_*``   +29.0 ps             from ``in_tvalid``
``x2_*``   +29.8 ps             from ``x2_tdata[33]``
``out_*``  +30.3 ps             from ``out_tready``
``cfg_*``  +30.3 ps             from ``cfg_addr[7]``
scan       +21.7 ps             from ``scan_in[5]`` to the first flop of chain 5
=========  ===================  ==================================================

The flow repairs these paths against minimum external delays 15 ps below the
budgets of section 4.1, so that the 10 ps outlast the step from placement
estimates to extracted wires.

5 Scan
======

There are nine chains, eight on ``clk`` and one on ``cfg_clk``, so no chain
crosses a clock and no lock-up latch is needed. The chains are stitched after
placement. ``scan_out`` is constant 0 in the RTL and in the synthesized
netlist, and is driven by the chains in the final netlist. Synchronizer first
stages and reset synchronizers are on no chain. The test ports act in each
mode as given in the following table.

===================  ==========================================  =============================================
Port                 ``func``                                    ``shift``
===================  ==========================================  =============================================
``scan_en``          held at 0, every scan flop takes D          1, every scan flop takes its scan input
``test_mode``        held at 0                                   1, clock gates transparent through their test
                                                                 enables, reset synchronizers bypassed, SRAM
                                                                 enables forced off
``scan_in[8:0]``     not used                                    chain inputs, shifted at 100 MHz
``scan_out[8:0]``    follow the last flop of each chain          chain outputs
===================  ==========================================  =============================================

The SRAMs are not tested through the chains, because their enables are forced
off in ``shift``. The block is timed in ``func`` and ``shift`` only, so capture
with ``test_mode`` at 1 and ``scan_en`` at 0 has no timing of its own.

The chains of run 14 are listed in the following table. Each scan flop drives
the chain from its QN output, so a chain of odd length delivers every bit
inverted at its ``scan_out``.

=====  ===========  ===============  ================  =============  ===============
Chain  Clock        Input            Output            Flops, run 14  Bit at output
=====  ===========  ===============  ================  =============  ===============
0      ``clk``      ``scan_in[0]``   ``scan_out[0]``   1,421          inverted
1      ``clk``      ``scan_in[1]``   ``scan_out[1]``   1,421          inverted
2      ``clk``      ``scan_in[2]``   ``scan_out[2]``   1,422          true
3      ``clk``      ``scan_in[3]``   ``scan_out[3]``   1,421          inverted
4      ``clk``      ``scan_in[4]``   ``scan_out[4]``   1,421          inverted
5      ``clk``      ``scan_in[5]``   ``scan_out[5]``   1,422          true
6      ``clk``      ``scan_in[6]``   ``scan_out[6]``   1,421          inverted
7      ``clk``      ``scan_in[7]``   ``scan_out[7]``   1,422          true
8      ``cfg_clk``  ``scan_in[8]``   ``scan_out[8]``   89             inverted
=====  ===========  ===============  ================  =============  ===============

6 Power
=======

6.1 Power on the workload
-------------------------

The sign-off power check computes the block's power at TT in ``func`` with
the activity of the testbench's workload run (``test=workload``). The activity comes from
a simulation without cell delays, so glitch power is left out. The result is
given in the following table.

=================================================  ========
Figure                                             Run 14
=================================================  ========
Total power at TT                                  100.5 mW
SRAMs, in the sign-off power figure                58.5 mW
Supply current at 0.70 V, from the total           144 mA
=================================================  ========

6.2 IR drop
-----------

The block's static IR drop is measured from its M9 pins, with ideal supplies
at the 20 straps of each net, and is limited to 2 percent of the supply on
each rail (14 mV at 0.70 V). The static drop of the parent's grid up to the
M9 pins adds to the block's own. If the 2 percent is to hold at the block's
cells with the parent's drop included, the parent's grid is left the share in
the last column of the following table.

=======  ===========================  ======  =========================
Rail     Block's own drop, run 14     Limit   Left to the parent's grid
=======  ===========================  ======  =========================
``VDD``  1.46 %                       2 %     0.54 % (3.8 mV)
``VSS``  1.42 %                       2 %     0.58 % (4.1 mV)
=======  ===========================  ======  =========================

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

1. Hold ``rst_n`` low for at least the time given in section 3.1, and count
   all stream positions as lost, except output beats already taken.
2. After release, write all 20 HIDDEN_W registers, which read 0 after the
   reset, and wait for each ``cfg_ack``.
3. Restart the streams from the positions given in section 3.3.

ERROR, CHANNELS and FRAMES start again from 0.

8 Hand-off views
================

``make views`` builds every view in the following table from the final
database into ``build/views/``. The LEF, both Liberty models and both SDC
files are also committed under ``views/`` as copies of those outputs. The GDS,
netlist and SPEF are built only.

============  =================  ============  ==================================================
View          File               Kept          Content
============  =================  ============  ==================================================
LEF           ``lce.lef``        ``views/``    abstract with outline, pins and obstructions
Liberty, SS   ``lce_ss.lib``     ``views/``    timing model of ``func`` at SS, 0.63 V, 100 C
Liberty, FF   ``lce_ff.lib``     ``views/``    timing model of ``func`` at FF, 0.77 V, 0 C
SDC           ``lce_func.sdc``   ``views/``    constraints of ``func``
SDC           ``lce_shift.sdc``  ``views/``    constraints of ``shift``
GDS           ``lce.gds``        built only    layout of the block
Netlist       ``lce.v``          built only    Verilog gate netlist with the stitched scan chains
SPEF          ``lce.spef``       built only    extracted parasitics
============  =================  ============  ==================================================

The Liberty models leave out the port driver of the block's SDC, so the
parent's own drivers are timed against them. They hold the latency of the
block's tree and no source latency. ``make check-views`` times each model in
a parent netlist between the locked driver and load and compares it with the
flat block at its corner. In run 14, 5 of the 40 pairs of interface, port
direction, check and corner agree within 5 ps, and the models read
optimistic in the others, for causes that lie in the model writer:

* output hold, by up to 116 ps at SS and 76 ps at FF, because each output
  arc holds one clock-to-output table, the latest one, which hold reads too,
* output setup, by 16 to 19 ps at SS and 6 to 8 ps at FF, because the models
  are written with an ideal edge at the clock ports,
* input setup and hold, by up to 34 ps at SS and 22 ps at FF, because the
  models' setup and hold checks carry no derate.

A parent must therefore take port hold from section 4.2 or from flat timing,
and not from the models. No parent other than the check's own has been
timed against the views. The reference model of section 9 is delivered as source
under ``model/``.

9 Reference model
=================

The bit-exact reference model of the arithmetic is ``model/lce_model.py``, a
Python 3 module without a command line of its own. The case generator
``model/make_cases.py`` runs it and writes the testbench cases to
``tests/cases/``, one folder per case, with the input beats, gate beats,
expected output beats, register writes and counts as hex files. It writes
over the committed cases, which come out unchanged while the model is
unchanged. The generator needs NumPy, and the module needs it only for its
floating-point reference. The generator is run from the top of the checkout
as follows, with no argument for all eight cases (``workload``,
``stalls``, ``core_reset``, ``cfg_reset``, ``edges``, ``registers``,
``special`` and ``snr``) or with the names of the cases to write.

::

    python3 model/make_cases.py
    python3 model/make_cases.py workload snr

A parent's own streams are run through ``run_stream`` of the module, whose
arguments and results are given in the following table.

============================  =================================================================
Name                          Content
============================  =================================================================
``input_beats``               list of ``(tuser, tlast, data)``, with 128-bit ``data``
``x2_beats``                  list of ``(tlast, data)``, with 64-bit ``data``
``hidden_weights``            the 80 signed hidden weights, from the 20 HIDDEN_W values by
                              ``hidden_from_registers``
result                        output beats as ``(tlast, data)``, the set of ERROR flag names
                              (``error_word`` gives the register value) and one result per
                              channel
============================  =================================================================

::

    import sys
    sys.path.insert(0, 'model')
    import lce_model

    weights = lce_model.hidden_from_registers(hidden_registers)
    outputs, errors, channels = lce_model.run_stream(input_beats, x2_beats, weights)

Channels whose samples are incomplete are left out. Fed the beats and
register writes of the ``workload`` case, ``run_stream`` gives that case's
expected output beats. The model computes results only, not cycle timing.
