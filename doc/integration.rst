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

Figures of the implementation are taken from run 23, the sign-off run of
release 1.3, and each table names the run that gave them. The outline and the
macro places of release 1.3 are those of release 1.2. Every pin keeps its
edge, layer and region, but the flow placed the pins again with the new RTL,
so 280 of the 375 pins of ``views/lce.lef`` moved along their edge, by 3.1 um
at the median and 13.9 um at most (``cfg_wdata[26]``). The supply pins did
not move. A parent must take the abstract of release 1.3. The SRAM macros have
typical-only Liberty models, which the SDC derates by 10 percent. Every timing
figure of a path through a macro is therefore an estimate, and so are the SRAM
power and the IR drop.

1.1 Signal pins
---------------

Signals are routed on M1 to M7. Every signal pin is a 0.024 x 0.084 um shape
at the die edge, on M4 on the west and east edges and on M5 on the north and
south edges. The LEF abstract of run 23 places the pins as in the following
table, which gives the extent of each group along its edge, between pin
centres.

=====  =====  ====  =============================================  ==========================
Edge   Layer  Pins  Ports                                          Extent, run 23 (um)
=====  =====  ====  =============================================  ==========================
west   M4     132   ``in_*``                                       y = 46.188 to 58.764
east   M4     67    ``x2_*``                                       y = 78.924 to 85.260
east   M4     67    ``out_*``                                      y = 9.804 to 37.644
north  M5     85    ``cfg_clk``, ``cfg_rst_n`` and the other       x = 57.132 to 74.220
                    ``cfg_*`` ports
south  M5     1     ``clk``                                        x = 108.588
south  M5     21    ``rst_n``, ``scan_en``, ``test_mode``,         x = 18.924 to 73.740
                    ``scan_in[8:0]``, ``scan_out[8:0]``
=====  =====  ====  =============================================  ==========================

The abstract obstructs every layer that the block uses, M1 to M9, over the
whole outline except for an opening at each pin and over each M9 supply
strap, so no wire of the parent can cross the block. The opening of a signal
pin is 0.168 um wide and 0.168 um deep from the die edge on the pin's own
layer, which is the pin, or a minimum-width wire centred on it, with the
layer's wide-shape spacing of 0.072 um on each side and at the inner end. A
parent wire reaches the pin along its track from outside the edge. Where
pins sit on every other track, the openings of neighbours merge into a strip
along the edge.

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

The abstract leaves each strap free of M9 obstruction over the full height of
the block, in a column 1.0 um wider than the strap on each side (the M9
wide-shape spacing), so that the column of a ``VSS`` and ``VDD`` pair is one
7.04 um opening. A parent grid connects by laying its own M9 straps on these
pins at the same pitch and offset, as section 8.4 shows.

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
corner for which run 23 has a figure.

=============================================  =================  =========  =================
Figure, run 23                                 SS                 TT         FF
=============================================  =================  =========  =================
Worst insertion, every register and SRAM       329.6 ps           no figure  220.3 ps
clock pin of both clocks
Mean insertion, the same pins                  289.7 ps           no figure  186.1 ps
Mean arrival of ``clk`` at its registers       270.2 ps           206.8 ps   173.9 ps
Mean arrival of ``cfg_clk`` at its registers   111.5 ps           78.9 ps    61.5 ps
Largest offset of a ``clk`` port register      29.3 ps            22.6 ps    19.4 ps
from that mean (limit 50 ps)
Liberty clock-tree path of ``clk``             209.6 to 259.2 ps  no model   145.6 to 177.8 ps
Liberty clock-tree path of ``cfg_clk``         61.4 to 88.0 ps    no model   40.7 to 56.5 ps
=============================================  =================  =========  =================

The insertion rows come from the project's insertion check, which runs at SS
and FF only, so there is no TT figure. The arrival and offset rows come from
the sign-off clock check. The Liberty rows span the early and late
clock-tree path arcs of the timing models (section 8.1) over their clock-pin
slews of 10 ps to 100 ps. These arcs give the arrival at the register that
the port budgets refer to, from an ideal edge at the clock pin, and not the
worst insertion, so their rise arcs lie below the insertion rows.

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
port-path hold at FF in run 23, for each group of ports, is given in the
following table. The figures are timed by ``scripts/check_port_hold.sh`` with
sign-off's extraction and its resolved constraints, and they are equal in
``func`` and ``shift``.

=========  ====================  ==================================================
Ports      Worst hold, run 23    Path
=========  ====================  ==================================================
``in_*``   +29.8 ps              from ``in_tvalid``
``x2_*``   +37.3 ps              from ``x2_tvalid``
``out_*``  +32.4 ps              from ``out_tready``
``cfg_*``  +33.8 ps              from ``cfg_wdata[21]``
scan       +44.2 ps              from ``scan_in[5]`` to the first flop of chain 5
=========  ====================  ==================================================

After the clock tree the flow repairs these paths against minimum external
delays 20 ps below the budgets of section 4.1, and the scan inputs 30 ps
below. Global route repairs them again 25 ps below the budgets, so that the
10 ps outlast the step from estimates to extracted wires. Register paths are
repaired to the specification's 8 ps uncertainty alone.

5 Scan
======

There are nine chains, eight on ``clk`` and one on ``cfg_clk``, so no chain
crosses a clock and no lock-up latch is needed. The chains are stitched after
placement and stitched again by clock leaf once the tree is built, on the
same pins and with the same lengths. ``scan_out`` is constant 0 in the RTL and in the synthesized
netlist, and is driven by the chains in the final netlist. Synchronizer first
stages and reset synchronizers are on no chain. The test ports act in each
mode as given in the following table.

===================  ==========================================  =============================================
Port                 ``func``                                    ``shift``
===================  ==========================================  =============================================
``scan_en``          held at 0, every scan flop takes D          1, every scan flop takes its scan input,
                                                                 clock gates transparent through their test
                                                                 enables, SRAM enables forced off
``test_mode``        held at 0                                   1, reset synchronizers bypassed
``scan_in[8:0]``     not used                                    chain inputs, shifted at 100 MHz
``scan_out[8:0]``    follow the last flop of each chain          chain outputs
===================  ==========================================  =============================================

The SRAMs are not tested through the chains, because their enables are forced
off in ``shift``. The block is timed in ``func`` and ``shift`` only, so capture
with ``test_mode`` at 1 and ``scan_en`` at 0 has no timing of its own.

The chains of run 23 are listed in the following table. Each scan flop drives
the chain from its QN output, so a chain of odd length delivers every bit
inverted at its ``scan_out``. All nine chains of run 23 have an odd length,
and every ``scan_out`` gives the inverse of the bit shifted in.

=====  ===========  ===============  ================  ==============  ===============
Chain  Clock        Input            Output            Flops, run 23   Bit at output
=====  ===========  ===============  ================  ==============  ===============
0      ``clk``      ``scan_in[0]``   ``scan_out[0]``   1,425           inverted
1      ``clk``      ``scan_in[1]``   ``scan_out[1]``   1,425           inverted
2      ``clk``      ``scan_in[2]``   ``scan_out[2]``   1,425           inverted
3      ``clk``      ``scan_in[3]``   ``scan_out[3]``   1,425           inverted
4      ``clk``      ``scan_in[4]``   ``scan_out[4]``   1,425           inverted
5      ``clk``      ``scan_in[5]``   ``scan_out[5]``   1,425           inverted
6      ``clk``      ``scan_in[6]``   ``scan_out[6]``   1,425           inverted
7      ``clk``      ``scan_in[7]``   ``scan_out[7]``   1,425           inverted
8      ``cfg_clk``  ``scan_in[8]``   ``scan_out[8]``   89              inverted
=====  ===========  ===============  ================  ==============  ===============

6 Power
=======

6.1 Power on the workload
-------------------------

The sign-off power check computes the block's power at TT in ``func`` with
the activity of the testbench's workload run (``test=workload``). The activity comes from
a simulation without cell delays, so glitch power is left out. The result is
given in the following table.

=================================================  ========
Figure                                             Run 23
=================================================  ========
Total power at TT                                  94.6 mW
SRAMs, in the sign-off power figure                58.5 mW
Supply current at 0.70 V, from the total           135 mA
=================================================  ========

Release 1.0.1 drew 100.5 mW (run 14), release 1.1 94.7 mW (run 19b) and
release 1.2 94.6 mW (run 22). The split by group and unit is in the power
breakdowns of the run records.

6.2 IR drop
-----------

The block's static IR drop is measured from its M9 pins, with ideal supplies
at the 20 straps of each net, and is limited to 2 percent of the supply on
each rail (14 mV at 0.70 V). The static drop of the parent's grid up to the
M9 pins adds to the block's own. If the 2 percent is to hold at the block's
cells with the parent's drop included, the parent's grid is left the share in
the last column of the following table.

=======  ===========================  ======  =========================
Rail     Block's own drop, run 23     Limit   Left to the parent's grid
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
database into ``build/views/``. The LEF, the eight Liberty models and both
SDC files are also committed under ``views/`` as copies of those outputs,
and every full sign-off compares the committed copies with the rebuilt ones.
The GDS, netlist and SPEF are built only.

================  ================================  ============  =====================================================
View              File                              Kept          Content
================  ================================  ============  =====================================================
LEF               ``lce.lef``                       ``views/``    abstract with outline, pins, cut-outs and obstructions
Liberty           ``lce_MODE_CORNER_SIDE.lib``      ``views/``    port timing of ``func`` or ``shift`` at SS or FF,
                                                                  early or late
SDC               ``lce_func.sdc``                  ``views/``    constraints of ``func``
SDC               ``lce_shift.sdc``                 ``views/``    constraints of ``shift``
GDS               ``lce.gds``                       built only    layout of the block
Netlist           ``lce.v``                         built only    Verilog gate netlist with the stitched scan chains
SPEF              ``lce.spef``                      built only    extracted parasitics
================  ================================  ============  =====================================================

8.1 Timing models
-----------------

There is one pair of Liberty models for each mode (``func``, ``shift``) and
corner (``ss`` at 0.63 V and 100 C, ``ff`` at 0.77 V and 0 C). The early
model of a pair holds the earliest clock-to-output delays and the late model
the latest. Both hold the same setup and hold constraints, so either can be
read alone for checks. Each model has one cell ``lce`` with the VDD and VSS
pins as ``pg_pin`` groups.

``flow/timing_model.tcl`` measures the tables on the final database with its
extraction, in one OpenROAD session for each mode and corner, and
``scripts/liberty_model.py`` writes them out. For each table point the
session sets every port budget to zero, removes the clock uncertainties and
the port drivers and loads of the block's SDC, and reads the slack at each
port. A setup constraint is then the period less the setup slack, a hold
constraint the negative hold slack, the late delay the period less the setup
slack and the early delay the hold slack. The models therefore hold the
following.

* The clock reaches every register through the block's own tree, propagated
  and derated, from the clock pin. Each table has the clock pin's slew as
  its first index, from 10 ps to 100 ps.
* The derates of the block's SDC (0.95 and 1.05, and 0.90 and 1.10 on the
  SRAMs) are in every arc. The parent must not derate the ``lce`` instance
  again, for example with ``set_timing_derate -early 1.0 -cell_delay`` and
  ``-late 1.0`` on the instance.
* Constraints are indexed by the data pin's slew, from 5 ps to 320 ps, and
  delays by the output load, from 1 fF to 64 fF. The 8 fF load of the
  block's SDC is a table point. The pins carry ``max_transition`` and
  ``max_capacitance`` at the last table point.
* Every arc carries 2 ps of guard band toward pessimism, since linear
  interpolation between the table points and the lumped pin load left the
  models up to 1.6 ps optimistic without it.
* Clock uncertainty and external budgets are left to the parent's SDC.
* The input pin capacitance is the total capacitance of the port's net in
  the extraction, wire included.
* Each clock pin carries ``min_clock_tree_path`` and ``max_clock_tree_path``
  arcs, the early and late arrival at the register that the block's port
  budgets refer to (section 4.1). OpenROAD's clock-tree builder reads the
  late one as the pin's insertion delay.
* ``rst_n`` and ``cfg_rst_n`` carry no arc, because their bound in the
  block's SDC is a maximum delay without clock latency, which Liberty cannot
  express. ``scan_en`` and ``test_mode`` carry no arc, because both modes
  hold them by case analysis.

A parent times scan shift from the ``shift`` models. The block's shift
constraints hold the test enables of its 76 clock gates at 0, because
OpenSTA passes no rising clock edge through a gate whose test enable is held
at 1. The shift tables therefore time the registers behind the gates, and all
nine ``scan_in`` and ``scan_out`` pins have arcs in the ``shift`` models. A
parent that times the block flat from ``views/lce_shift.sdc`` reads the same
case analysis on the gates' SE pins.

8.2 Which file for which check
------------------------------

A parent reads the pair of its mode and corner, the early model as the
minimum library and the late model as the maximum one. The following table
gives the files for OpenSTA; in other timers the same pair is read in their
own way for minimum and maximum libraries.

======================  ======================================================================
Check                   Models
======================  ======================================================================
Setup in ``func``       ``read_liberty -min lce_func_ss_early.lib``,
                        ``read_liberty -max lce_func_ss_late.lib``
Hold in ``func``        ``read_liberty -min lce_func_ff_early.lib``,
                        ``read_liberty -max lce_func_ff_late.lib``
Setup in ``shift``      ``lce_shift_ss_early.lib`` and ``lce_shift_ss_late.lib`` as above
Hold in ``shift``       ``lce_shift_ff_early.lib`` and ``lce_shift_ff_late.lib`` as above
Placement, tree, route  the late SS model of ``func``
======================  ======================================================================

8.3 Accuracy
------------

``make check-views`` places each pair of models in a parent netlist between
the locked port driver and load, with the block's derates on the parent's
cells, and compares the worst slack of each group of ports with the flat
block's at the same corner and mode. The model's slack must be at most 2 ps
above the flat block's and at most 10 ps below it. The following table gives
the flat slack and the difference, model minus flat, for all 80 pairs of run
23, in ps.

======  ================  =====  ==========  ==========  ===========  ==========
Corner  Ports             Check  Flat, func  Difference  Flat, shift  Difference
======  ================  =====  ==========  ==========  ===========  ==========
SS      ``in`` inputs     setup  54.1        -0.8        6,504.1      -0.8
SS      ``in`` inputs     hold   83.2        -1.6        83.2         -1.6
SS      ``in`` outputs    setup  235.5       -0.9        6,755.1      -1.6
SS      ``in`` outputs    hold   175.1       -1.2        175.1        -1.2
SS      ``x2`` inputs     setup  67.7        -0.5        6,467.7      -0.5
SS      ``x2`` inputs     hold   111.7       -1.7        111.7        -1.7
SS      ``x2`` outputs    setup  239.0       -0.8        6,771.4      -1.6
SS      ``x2`` outputs    hold   160.7       -1.2        160.7        -1.2
SS      ``out`` inputs    setup  52.2        -0.9        6,552.2      -0.9
SS      ``out`` inputs    hold   89.9        -1.5        89.9         -1.5
SS      ``out`` outputs   setup  108.1       -1.5        6,742.4      -1.6
SS      ``out`` outputs   hold   117.2       -1.2        117.2        -1.2
SS      ``cfg`` inputs    setup  1,620.1     -0.4        6,620.1      -0.4
SS      ``cfg`` inputs    hold   91.2        -1.7        91.2         -1.7
SS      ``cfg`` outputs   setup  1,641.6     -1.6        6,656.5      -1.6
SS      ``cfg`` outputs   hold   116.6       -1.2        116.6        -1.2
SS      ``scan`` inputs   setup  143.9       -0.5        6,643.9      -0.5
SS      ``scan`` inputs   hold   112.1       -1.7        112.1        -1.7
SS      ``scan`` outputs  setup  209.5       -1.6        6,571.8      -1.6
SS      ``scan`` outputs  hold   102.4       -1.2        102.4        -1.2
FF      ``in`` inputs     setup  250.0       -1.6        6,700.0      -1.6
FF      ``in`` inputs     hold   18.8        -1.7        18.8         -1.7
FF      ``in`` outputs    setup  357.3       -1.6        6,851.0      -1.7
FF      ``in`` outputs    hold   95.4        -1.8        95.4         -1.8
FF      ``x2`` inputs     setup  322.0       -1.6        6,722.0      -1.6
FF      ``x2`` inputs     hold   26.2        -1.6        26.2         -1.6
FF      ``x2`` outputs    setup  383.5       -1.6        6,858.0      -1.7
FF      ``x2`` outputs    hold   89.2        -1.8        89.2         -1.8
FF      ``out`` inputs    setup  230.6       -1.7        6,730.6      -1.7
FF      ``out`` inputs    hold   21.4        -1.8        21.4         -1.8
FF      ``out`` outputs   setup  276.8       -1.7        6,839.8      -1.7
FF      ``out`` outputs   hold   68.4        -1.8        68.4         -1.8
FF      ``cfg`` inputs    setup  1,759.2     -1.5        6,759.2      -1.5
FF      ``cfg`` inputs    hold   33.1        -1.7        33.1         -1.7
FF      ``cfg`` outputs   setup  1,764.8     -1.7        6,769.5      -1.7
FF      ``cfg`` outputs   hold   55.2        -1.8        55.2         -1.8
FF      ``scan`` inputs   setup  332.6       -1.5        6,771.0      -1.5
FF      ``scan`` inputs   hold   33.1        -1.7        33.1         -1.7
FF      ``scan`` outputs  setup  325.3       -1.7        6,720.0      -1.7
FF      ``scan`` outputs  hold   59.0        -1.8        59.0         -1.8
======  ================  =====  ==========  ==========  ===========  ==========

No pair reads optimistic: the differences lie from -1.8 ps to -0.4 ps. On
the database of run 16 (release 1.0.1) they lay from -1.8 ps to -0.4 ps,
and from +0.2 ps to +1.6 ps without the guard band.

8.4 Supply connection
---------------------

The block's ``VDD`` and ``VSS`` pins are its M9 straps (section 1.2), and a
parent grid joins them on M9. ``make parent`` builds the trial parent of
section 8.5 in this way. Its grid has M8 straps outside the block and M9
straps at the block's pitch of 10.8 um. The block is placed at a whole
number of M9 pitches, so the parent's M9 straps fall on the block's pins.
OpenROAD's grid generator stops every strap short of a block, so
``flow/parent/pdn_bridge.tcl`` joins each parent M9 strap across the block
on top of the pin of its own net. ``check_power_grid`` then finds both nets
connected with the block's pins included, and removing the joins makes it
fail on ``u_lce/VDD``.

8.5 Trial parent
----------------

``make parent`` builds a small parent from the committed views alone, and
``make signoff`` runs it. The parent holds one ``lce`` read from
``views/lce.lef`` and the models, 250 parent flops on every stream and
register-port bit in both directions, and the clocks, resets and test ports
as parent ports. OpenROAD places it, builds its clock tree, routes it through
detailed routing and checks the supply. Its timing from the models is given
in the following table, worst slack in ps from run 23. Setup is at SS and
hold at FF.

================  ==========  =========  ===========  ==========  ================  ===============
Ports             func setup  func hold  shift setup  shift hold  Flat, func setup  Flat, func hold
================  ==========  =========  ===========  ==========  ================  ===============
``in`` inputs     467.2       24.4       9,467.2      24.4        54.1              18.8
``in`` outputs    620.0       84.7       9,688.9      84.7        235.5             95.4
``x2`` inputs     396.2       56.7       9,396.2      56.7        67.7              26.2
``x2`` outputs    592.8       53.9       9,724.4      53.9        239.0             89.2
``out`` inputs    470.0       53.4       9,470.0      53.4        52.2              21.4
``out`` outputs   556.2       37.1       9,690.4      37.1        108.1             68.4
``cfg`` inputs    3,548.8     39.8       9,548.8      39.8        1,620.1           33.1
``cfg`` outputs   3,581.8     33.5       9,596.7      33.5        1,641.6           55.2
``scan`` inputs   146.7       6.4        6,646.7      6.4         143.9             33.1
``scan`` outputs  171.2       82.8       6,540.5      82.8        209.5             59.0
================  ==========  =========  ===========  ==========  ================  ===============

The pins of the table are the block's, so an input row times a path from a
parent flop into the block and an output row a path from the block to a
parent flop. The last two columns give the flat block's slack for the same
group under its own budgets (section 8.3), which assume a parent whose port
registers are clocked at the block's reference arrival. The trial parent
clocks its flops about 10.3 ps before that at SS, and its ``scan_in`` pins
come straight from parent ports, budgeted as in section 4.1 against the
parent flops' mean arrival, which leaves 6.4 ps of hold at FF there. The
detailed router ended with 0 violations after 3 passes, ``check_power_grid``
found ``VDD`` and ``VSS`` connected with the block's pins included, and the
flow took 6 minutes 31 seconds at 4 threads. The layout picture
``runs/parent.png`` is that of run 16, on the views of release 1.0.1.

8.6 Open items
--------------

* The guard band is all that separates the models from the bound on the
  optimistic side. A parent whose port nets or clock slews lie far from
  those of the views check can read differences beyond those of section 8.3.
* The reset pins carry no arc. A parent bounds the path from its reset
  source to each reset pin within the 1.0 ns of section 4.1, less the
  block's own share.
* The trial parent's M9 joins over the block were checked by the router and
  ``check_power_grid`` only. No merged GDS of parent and block has been
  through DRC.
* The parent's clock-tree builder balances its flops to the late
  clock-tree arc at SS. At FF it leaves them up to 41 ps before the block's
  reference, which the parent's hold repair covers.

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
