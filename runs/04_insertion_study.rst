.. ============================================================================
.. 04_insertion_study.rst  Clock insertion delay of lce, trials on copies
.. ============================================================================

===========================
Insertion delay of the tree
===========================

The trials below were made on copies of the placed database with its chains
and of the tree of run 7. The committed flow was not changed. Each trial
builds the tree again from the placed copy with the flow's own clock tree
step and hooks. The figures come from the insertion check,
``scripts/check_insertion.tcl`` run at both corners with the settings of
``scripts/check_insertion.sh``, so that its logs stay with the trials. The
limit is 350 ps at every register and SRAM clock pin, and the aim at the
slow corner is 280 ps (Cagayan-LCE Specification, section 6.5).

1 Where the time goes
=====================

The tree of run 7 gives these lines in the check.

::

    insertion_max_slow_ps            536.2
    insertion_mean_slow_ps           478.8
    insertion_worst_pin_slow         u_bank3.u_macro/rclk
    check_insertion: FAIL slow 11385 pins above 350 ps, worst 536.2 ps at u_bank3.u_macro/rclk

The builder reports one net for the gates' clock pins and one for the
ungated registers, and a tree of its own below each of the 26 gates.

::

    [INFO CTS-0011]  Clock net "clk_root" for macros has 26 sinks.
    [INFO CTS-0011]  Clock net "clk_root_regs" for registers has 2214 sinks.
    [INFO CTS-0010]  Clock net "lanes\[0\].u_lane.gated_clk" has 2825 sinks.
    [INFO CTS-0037] Total number of delay buffers: 34

Three causes were found by tracing the worst pins stage by stage.

* Two trees are built in series. A lane's registers are spread over
  90 x 100 um, so the lane gate's own tree has five levels, and the trunk
  to the gate has another three. The x1 RVT gate takes 50 ps of the lane
  path at the slow corner.
* The builder balances the ungated registers against the lane branches by
  seven delay buffers in the trunk (22 ps each). Their tree then ends
  15 stages from the port.
* An SRAM clock pin loads 25 fF, about as much as three leaves of flops.
  Hung on a register leaf after the tree, it came 63 ps after the leaf's
  driver switched, and the SRAMs were the worst pins at both corners.

The following table gives the stages on the two paths at the slow corner,
with the check's parasitics.

=========================================  ==============  ===============
Stage                                      Lane register   u_bank3 rclk
                                           (ps)            (ps)
=========================================  ==============  ===============
Port to root buffer output                 70              70
Trunk to the gate (three buffers)          178             none
Trunk to the register root (seven delay    none            193
buffers and the root buffer)
Clock gate (ICGx1 RVT)                     51              none
Tree below the gate or register root       200             210
SRAM pin on its leaf                       none            63
Total                                      499             536
=========================================  ==============  ===============

2 Trials
========

Every trial keeps the root buffers, the gates at their registers' centre
and the M5 and M6 wire values of run 7. The changes are cumulative where
the name says so.

* Clones. Each gate with more than 160 registers is copied onto the same
  CLK, ENA and SE nets, once for each cluster of its registers (k-means on
  location), and each copy is placed at its cluster's centre. The lanes get
  18 gates each, the generator 10, the output unit 5 and the frame unit 4,
  and 50 gates are added in all. A limit of 80 registers gave 102.
* x4 gate. The gate master is swapped to ``ICGx4_ASAP7_75t_SL`` by odb,
  which keeps the wrapper and the function. It drives the first buffer of
  its tree in 19 ps, where the x1 RVT gate took 39 to 51 ps.
* Clusters of 20. The builder gets ``-sink_clustering_size 20`` and
  ``-sink_clustering_max_diameter 40`` in place of its own clusters, which
  are sized by buffer load.
* SRAM buffers. Each SRAM clock pin gets a ``BUFx12_ASAP7_75t_SL`` of its
  own beside the macro, fed from the net that feeds the nearest register
  leaf, so the pin sits at the leaf's level and no leaf carries 25 fF.
* Buffer. ``BUFx16f_ASAP7_75t_SL`` or ``BUFx12_ASAP7_75t_L`` in place of
  ``BUFx12_ASAP7_75t_SL`` for the whole tree.

The table gives the check's figures for each trial. Stages are counted from
the port to the worst pin and to the lane register ``valid_delay[29]`` of
lane 1.

====  ======================================  ==========  ==========  ========  ========  ==========
Tree  Change                                  Slow mean   Slow max    Fast max  Pins      Stages
                                              (ps)        (ps)        (ps)      over 350  worst, lane
====  ======================================  ==========  ==========  ========  ========  ==========
A     run 7, rebuilt from the placed copy     478.8       536.2       369.7     11,385    15, 10
B     clones of 160                           367.6       439.4       308.8     9,435     10, 8
C     clones of 80                            361.9       439.6       308.9     9,931     10, 9
D     B and x4 gate                           347.6       423.4       299.6     6,459     9, 9
E     D and clusters of 20                    340.3       395.5       275.5     2,432     9, 8
F     D and SRAM buffers                      347.8       392.7       276.9     6,562     9, 9
G     E and SRAM buffers                      340.4       376.3       260.9     2,530     9, 8
H     G with BUFx16f SLVT                     325.3       369.0       273.3     772       9, 8
I     G with BUFx12 LVT                       381.1       421.8       276.2     11,286    9, 8
J     H with clones of 100                    341.5       386.5       285.4     3,588     8, 9
K     H with clusters of 30 within 50 um      324.9       380.7       283.8     527       9, 8
====  ======================================  ==========  ==========  ========  ========  ==========

Tree A gives the same figures as the tree of run 7, so the trials are
comparable with it. Clones take the most, because the gated trees shrink to
two or three levels, and the builder then needs 13 to 23 delay buffers
instead of 34. Halving the clone limit gained only 6 ps of mean. The
clusters of 20 took 7 ps off the mean and 28 ps off the worst pin. LVT
buffers cost 41 ps of mean against SLVT, and the stronger BUFx16f gains
15 ps. Smaller clones (J) and larger clusters (K) did not improve on H.
In tree H the last pins are the two spectrum SRAMs, whose nearest
register leaf is 30 and 62 um away, and the registers of the frame unit at
the west edge.

3 Parasitics of the check
=========================

The check estimates clock wires at 51 ohm/um, while the tree is routed on
M5 and M6 at 19 and 12 ohm/um. To see how much this over-states the routed
tree, each tree was routed globally with the flow's layer settings (clock
nets on M5 and M6), and the parasitics of that route were given to the
check as a SPEF. The following table compares the two.

====  ======================  ==========  ==========  ==========  ==========  ========
Tree  Parasitics              Slow mean   Slow max    Fast mean   Fast max    Pins
                                          (ps)        (ps)        (ps)        over 350
====  ======================  ==========  ==========  ==========  ==========  ========
A     check estimate          478.8       536.2       316.2       369.7       11,385
A     global route            442.7       550.5       274.5       376.8       11,385
G     check estimate          340.4       376.3       225.4       260.9       2,530
G     global route            321.8       367.5       200.6       241.0       1
H     check estimate          325.3       369.0       225.9       273.3       772
H     global route            302.2       348.6       196.4       238.3       0
====  ======================  ==========  ==========  ==========  ==========  ========

The estimate over-states the mean by 19 to 36 ps, not by the ratio of the
wire values, because most of the delay is in the buffers. The SRAM pins hung
on leaves in tree A read 14 ps worse from the route. Tree H passes the check
at both corners with the global route's parasitics (348.6 ps at the SRAM of
``u_spectrum1``), and fails it with the check's own estimate.

4 Repair after the tree
=======================

Trees A, G and H were repaired by the flow's post-CTS step (hold at the fast
corner with the 15 ps margin). Tree H2 is tree H built by the recommended
flow files of section 5, which also buffer the gate enables before the
tree. The table gives the result with the flow's constraints.

====  ================  ==============  ===============  ===============
Tree  Hold buffers      Setup before    Setup after      Hold after
                        repair (ps)     repair (ps)      repair (ps)
====  ================  ==============  ===============  ===============
A     7,550             +0.8            +1.2             +14.9
G     5,286             -556.2          +13.9            +14.7
H     5,808             -559.9          +9.3             +14.9
H2    5,808             +8.9            +9.3             +14.9
====  ================  ==============  ===============  ===============

The large miss before repair is the enable of a lane gate. The NAND2x1
that drives it now reaches 18 gates across the lane, and in tree G it came
to 131.7 fF and a slew of 2 ns. Repair resized it and two other cells and
met setup, but it does not repair slew, and the enables of the clones in
tree H still read about 800 ps against the limit of 320 ps.

::

    38  131.7 2037.2  893.3 1591.6 ^ _132167_/Y (NAND2x1_ASAP7_75t_R)
    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 5808 hold buffers.
    lanes[0].u_lane.u_clock_gate.u_icg_16/ENA  320.0  812.4 -492.4 (VIOLATED)

The clone section therefore ends with the flow's ``repair_design``, before
the tree is built. It buffered four nets, and tree H2 then shows no slew,
load or fanout violation at the slow corner with the sign-off constraints.
With the same constraints and placement parasitics, the worst setup slack
at the slow corner is -6.0 ps on tree H2, against -18.6 ps on the tree of
run 7.

::

    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0038] Inserted 30 buffers in 4 nets.

5 Recommended change
====================

Tree H, built as H2, is recommended. It brings the mean at the slow corner
from 479 to 325 ps by the check's estimate and to 302 ps by the global
route, and needs 1,742 fewer hold buffers than run 7. The change touches
three flow files, which gave the figures of tree H2 when run as the flow's
clock tree step on the placed copy.

=========================  ===================================================
File                       Change
=========================  ===================================================
``flow/pre_cts.tcl``       new section after the gate moves that swaps every
                           gate to ICGx4 SLVT, clones each gate with more
                           than 160 registers and repairs the enable nets
``flow/post_cts.tcl``      SRAM section gives each macro clock pin its own
                           buffer fed from the nearest leaf's parent net
``flow/backend.mk``        BUFx16f SLVT and ``CTS_ARGS`` with clusters of 20
                           flops within 40 um
=========================  ===================================================

The tree still misses the 280 ps aim and passes the 350 ps limit only with
the global route's parasitics. What remains is mostly buffer delay, nine
stages on the worst path. A hand-built trunk from the south pin to the
quadrant centres, with the builder below it, was not tried.

6 Not checked
=============

The following was not run on the new tree: detailed routing and insertion
from extracted parasitics, the equivalence check with the cloned gates,
the scan check (every clone takes the original gate's SE net), the SLVT
share, and slew and hold at the fast corner with the sign-off constraints.
The global-route figures of section 3 were taken on tree H before the
enables were buffered. The sign-off judges latency from the extracted
SPEF, so the margin of 1.4 ps at ``u_spectrum1`` must be confirmed there.
