.. ============================================================================
.. 10_recovery.rst  Area and power recovery toward release 1.1
.. ============================================================================

=========================================================
Runs 17 and 18: area and power recovery toward release 1.1
=========================================================

The work below recovers area and power at the frozen outline, with the RTL,
the outline, the macro places and the pins of release 1.0.1. The figures of
release 1.0.1 come from run 16, whose final database is byte-equal to that of
run 14 (``6_final.def`` md5 619669f46ee4fe729b8c5bcb78948cc1). Release 1.1
is not signed off: run 18, the release command from a clean checkout, meets
the power, cell and insertion targets but fails the clock-pin slew, the slew
of one data net, the setup target, the hold-buffer target and one scan-port
hold path (section 5). The runs are listed in the following table.

=====  ==================================  ========  ==============================================
Run    Commit and build                    Time      Outcome
=====  ==================================  ========  ==============================================
17     e226976 (flow) and e1654c3 (ECO),   about     sign-off failed the clock-pin slew (68.9 ps at
       working build from placement        2.5 h     TT) and the slew at nine clock-gate SE pins
                                                     (331 ps at SS); insertion 358.7 ps at SS
17b    e226976 with 20 ps of SRAM hold     stopped   stopped in detailed routing once sign-off of
       margin, working build                         run 17 passed the SRAM pins
18     0d12967, clean checkout, empty      134 min   SIGNOFF FAIL: clocks, electrical, and rebuilt
       ``build/``, ``make signoff                    and record against the views and figures of
       SIGNOFF_FLAGS=--release``                     1.0.1; two project scripts fail
18e    ECO trial on the database of run    about     clock-pin slew 63.2 ps, slew of the
       18, working tree                    25 min    net unchanged (section 6)
=====  ==================================  ========  ==============================================

1 Power breakdown of release 1.0.1
==================================

``make power-breakdown`` (``scripts/power_breakdown.py``) splits sign-off's
power figure by group, unit, clock gate and flavour. It reads the power run
of the last full sign-off (per-instance power at TT on ``test=workload``)
and the final database, and an OpenSTA session of its own at TT gives the
share of the register clock pins: it reproduces every flop's internal power
and then quiets every flop pin but the clock, each at its own duty. The
script fails when its groups differ from ``power_mw`` by more than 0.1 %.
On release 1.0.1 they sum to 100.550 mW, equal to ``power_mw``, and its test
(``tests/checks/power_breakdown_test.sh``) refuses seven broken inputs and a
stale clock-pin table. ``make signoff`` runs it. The whole reports are
``runs/10_power_1_0_1.rst`` (release 1.0.1) and ``runs/10_power_run18.rst``
(run 18).

The groups are given in the following table. The SRAMs carry 28.0 mW of
stated macro power beside their Liberty power in both.

===================================  ==============  ==============  =========
Group (mW at TT, workload)           Release 1.0.1   Run 18          Change
===================================  ==============  ==============  =========
SRAM macros (Liberty and stated)     58.541          58.540          0
Clock tree buffers and inverters     14.874          9.688           -5.186
Clock gates                          0.177           0.176           0
Register clock pins                  9.955           9.951           0
Registers, other than clock pins     4.506           4.526           +0.020
Combinational logic and tie cells    9.793           9.608           -0.185
Hold buffers (all kinds)             0.528           0.167           -0.361
Port and repair buffers              2.176           2.145           -0.031
Total (``power_mw``)                 100.550         94.801          -5.749
Logic (total less the SRAMs)         42.009          36.261          -13.7 %
Leakage, all cells                   1.054           0.963           -0.091
===================================  ==============  ==============  =========

In release 1.0.1 the clock network (tree, gates and register clock pins)
drew 25.0 mW, 59.5 % of the logic, and the tree alone 14.9 mW, of which
13.8 mW in its 1,164 BUFx16f SLVT buffers, whose leaves drove a median of
9 fF. The hold buffers drew only 0.53 mW but were 7.6 % of the placed cells.
Leakage at TT is 1.05 mW, 0.90 mW of it in the SRAMs, so flavour changes
move ``power_mw`` little.

79.9 % of the flops sit behind one of the 76 clock gates (25 enables). The
output unit's gate passes every clock edge (its enable is high on the whole
workload), and the lane gates pass 80 %. Of the 2,307 ungated flops, 2,250
toggle in fewer than 10 % of their cycles, and their clock pins draw
2.58 mW. They lie in the spectrum path (459), the frame unit (705), the
output unit (605), the sequencer (216) and the register file (247).

2 Hold repair
=============

Cause. In release 1.0.1 the chains were stitched in placement bands before
the tree existed, so 5,452 of the 11,451 links ran between two clock leaves,
and the flow repaired every endpoint to a 15 ps margin on top of the SDC's
8 ps hold uncertainty. 4,511 of the 6,416 hold buffers sat on scan links.

Fix.

* ``flow/scan_restitch.tcl``, run by ``flow/post_cts.tcl`` once the tree is
  built and before hold repair, stitches the chains again by clock leaf.
  Each ``clk`` chain keeps its length and takes whole leaves in order of the
  leaf centre, the leaves of a chain run up its west half and down its east
  half, the flops of one leaf follow each other by nearest neighbour, and
  each chain runs in the direction that gives its links between leaves the
  least adverse skew. The buffers of the old links are removed through the
  resizer (removed with odb directly, they left the resizer a stale pin and
  ``repair_design`` stopped with signal 11). The chains stay on the same
  pins, and ``scan_chains.txt`` is written again.
* ``HOLD_SLACK_MARGIN`` is 0, so register-to-register paths are repaired to
  the 8 ps uncertainty and 5 % derates of the SDC. Port paths are repaired
  20 ps below the sign-off budgets (10 ps promised to a parent and 10 ps
  for the step to extracted parasitics), and SRAM input pins with 12 ps of
  extra hold uncertainty, because the SRAM paths lost up to 10.6 ps from
  estimates to extraction in release 1.0. Both margins stand in
  ``flow/lce_flow.sdc``, which only the flow reads.
* The swap-only ECO mends what is left by slower flavours on the failing
  data paths (section 4).

The restitch printed the following lines in run 18. The adverse skew is the
sum, over the links between leaves, of the capturing flop's late clock less
the launching flop's early clock at SS, on placement estimates.

::

    scan_restitch: chain 0   1421 flops  links across leaves  134 (was  839)  adverse skew   17884 ps (was  112239)
    scan_restitch: chain 4   1421 flops  links across leaves  112 (was  690)  adverse skew   15158 ps (was   93510)
    scan_restitch: chain 8     89 flops  links across leaves    7 (was   24)  adverse skew     449 ps (was    1540)
    [INFO RSZ-0032] Inserted 1697 hold buffers.

Over the nine chains the links between leaves fell from 5,452 to 994. The
hold buffers by endpoint kind, as ``scripts/count_hold_buffers.py`` counts
them on the final database, are given in the following table.

=========================  ==============  ==============  ==============
Endpoint kind              Release 1.0.1   Run 17          Run 18
=========================  ==============  ==============  ==============
SRAM input pin             513             393             384
scan input pin (SI)        4,511           162             213
register data pin (D)      187             4               54
other register pin         0               2               2
logic gate input           1,205           948             1,283
total                      6,416           1,509           1,936
=========================  ==============  ==============  ==============

The script now takes the targets (at most 1,900 in all and 500 on scan
links), and ``make signoff`` passes them. On the database of release 1.0.1
it fails (6,416 and 4,511), and on run 18 it fails the total by 36. Run 17
inserted 1,443 at the clock-tree step and 66 at global route, run 18 1,697
and 239. The difference follows the larger LVT leaves of run 18, which
change the skew between leaves, and was not traced further. The chain wire
grew from 2,600 um to 3,150 um a ``clk`` chain, and scan shift simulation
passes on all nine chains of the final netlist.

3 Clock tree
============

Cause. The tree was built from one buffer, BUFx16f SLVT, for the shortest
insertion. Its 1,023 leaves drove 5 to 23 fF (9 fF median) at 16 ps of slew
at SS, so the buffers were about four times as strong as their loads
needed, and their internal power was 8.8 mW.

Fix. The builder still places BUFx16f with leaves of at most 20 flops
within 40 um. ``flow/post_cts.tcl`` then gives each leaf buffer the
smallest of BUFx4f, BUFx6f, BUFx12f and BUFx16f in LVT at which its flops
see at most 25 ps of slew at SS on placement estimates, and repeats the
pass, upsizing only, until every leaf meets it. The leaf loads lie within
what a BUFx6f or BUFx12f drives at that slew, so the cluster size of 20 is
kept. The branches, the root buffers, the SRAM clock buffers and the
builder's delay buffers keep their size.

Run 17 sized every tree buffer, branches in SLVT, to 35 ps. Two faults came
out at sign-off. The leaves of the register file's gates ``hidden[8]`` to
``hidden[10]`` read 58 to 76 ps at SS against estimates of 27 to 35 ps,
where the median leaf read 0.99 times its estimate, and sign-off read
68.9 ps at TT on 14 of their clock pins (limit 60 ps). An SLVT leaf took
only 3.5 ps off the worst, since the wire sets the slew. A 150 um branch
read 25 ps on estimates and 83 ps once routed, and the worst insertion rose
to 358.7 ps at SS (limit 350 ps). On the same wires with the branches back
at BUFx16f SLVT it read 313.1 ps. Run 18 therefore sizes only the leaves, to
25 ps. The sizes of the tree buffers are given in the following table.

=====================  ================  ============  ============
Tree buffer            Release 1.0.1     Run 17        Run 18
=====================  ================  ============  ============
BUFx16f SLVT           1,164             0             144
BUFx12f SLVT           0                 12            0
BUFx6f SLVT            0                 55            0
BUFx4f SLVT            0                 77            0
BUFx16f LVT            0                 2             28
BUFx12f LVT            0                 40            414
BUFx6f LVT             0                 356           465
BUFx4f LVT             0                 601           92
=====================  ================  ============  ============

The clock figures are given in the following table. Insertion comes from
``scripts/check_insertion.sh`` and the rest from sign-off's clock check.

==============================================  ==============  =============  ============
Figure                                          Release 1.0.1   Run 17         Run 18
==============================================  ==============  =============  ============
tree power at TT (make power-breakdown)         14.87 mW        7.64 mW        9.69 mW
worst insertion at SS, every register and SRAM  309.0 ps        358.7 ps       316.0 ps
worst insertion at FF                           201.4 ps        206.1 ps       210.6 ps
mean arrival of ``clk`` at SS                   260.9 ps        284.1 ps       265.3 ps
port skew at SS (limit 50 ps)                   20.1 ps         24.8 ps        15.9 ps
clock-pin slew at TT (limit 60 ps)              50.3 ps         68.9 ps        64.2 ps
==============================================  ==============  =============  ============

In run 18 the three register-file leaves reached BUFx16f LVT and still gave
seven clock pins of ``hidden[9]`` 64.2 ps at TT. In run 17 their nets read
twice their estimate after routing, which sizing on estimates does not see.
The cause is their place. The leaf buffers of ``hidden[8]`` to ``hidden[10]``
stand at x = 19.8 um, west of ``u_spectrum0`` (x = 22.1 to 38.9 um, y = 71.5
to 155.5 um), beside one flop of each leaf, while the other seven or eight
flops lie east of the macro at x = 41 to 47 um and y = 86 to 92 um. Each
leaf net therefore runs around the macro.
The layout picture and routing-usage map of run 18 are
``runs/routed_run18.png`` and ``runs/congestion_run18.png``.

4 Flavour recovery and clock gating
===================================

``flow/eco_recover.tcl`` runs in the swap-only ECO after its setup swaps. It
changes flavours only, so the routed wires stay as they are, and it never
touches clock-network cells or macros.

* Hold. Every endpoint under its target at FF (0 ps on register paths, 10 ps
  on port paths, on the sign-off budgets) gets the cells of its data path,
  the launching flop included, one flavour slower where the setup slack
  through the cell is at least the floor plus 25 ps.
* Recovery. Every other cell but the flops with at least the floor plus
  25 ps of setup slack through it goes one flavour slower, then every cell
  with the floor plus 10 ps. After each pass the cells on the worst path of
  every endpoint that fell under the floor, or under its own slack where
  that was already lower, and the cells on the nets of that path, go back
  until none is left (an endpoint may lose 0.5 ps from cells beside its
  path). Drivers whose loads see more than 250 ps of slew go back too.
* The ECO's test (``tests/checks/eco_recover_test.sh``) passes the step as
  the flow runs it and refuses it without its reverts. It passed on the
  extraction of run 18 with the committed step, its first case still with
  the SLVT leaf swap of section 6, which was dropped afterwards: "recover: after recovery,
  setup 34.7 ps, hold 0.0 ps, SLVT cells 815", and "setup endpoints still
  under the floor after 0 rounds" without reverts.

The step printed the following lines in run 18. The floor is 35 ps in the
flow's own timing.

::

    recover: before, setup 35.9 ps, hold -10.7 ps, SLVT cells 4169
    recover: hold round 1, 50 endpoints under target
    recover: hold miss 2.0 ps (target 10) scan_in[5] to lanes[0].u_lane.u_kernel.u_stage2.delay[189]$_DFF_P_/SI
    recover: guard 25.0 ps, 6619 cells kept slower (242 back): {L to R} 3268 {SL to L} 3351
    recover: guard 10.0 ps, 2186 cells kept slower (1372 back): {L to R} 2182 {SL to L} 4
    recover: after recovery, setup 34.7 ps, hold 0.0 ps, SLVT cells 814

The SLVT share fell from 5.3 % to 1.03 % of the cells. The flow's own timing
does not follow sign-off closely enough for a floor. In run 17 it read
28.3 ps where sign-off read 46.0 ps before recovery, and 31.8 ps after a
recovery at a 30 ps floor. In run 18 it read 34.7 ps after recovery where
sign-off read 21.7 ps, on ``in_tvalid`` to ``u_frame_unit.u_input``'s
spare register, whose enable buffer had gone to RVT. The 49 SRAM paths under
0 ps in the flow's timing were all met at sign-off (+0.8 ps at worst in run
17), so the two disagree in both directions.

Registers behind clock gates were not added. The breakdown gives 2,250
ungated flops that toggle in fewer than 10 % of their cycles, whose clock
pins draw 2.58 mW at most, and the output unit's gate, whose enable is high
on the whole workload. Gating them is an RTL change with an equivalence
check of its own, and the RTL stays at 533d2d8.

5 Sign-off of run 18
====================

Run 18 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
0d12967 with an empty ``build/`` (134 minutes in all). The sign-off command
printed the following failures.

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 65 pins over; worst _099114_/A 0.3616 ns (at most 0.32), _098950_/A 0.3615 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 64.156 ps (at most 60), u_regfile.hidden[9].register_value[14]$_DFF_P_/CLK; 7 of 11467 pins over
    FAIL  rebuilt      1 of 11 items passed
    FAIL  record       17 of 20 items passed
    SIGNOFF FAIL lce (not signed off): 26 passed; failed: clocks, electrical, rebuilt, record

The rebuilt and record checks compare with the views and figures of release
1.0.1, which the commit still held. A second sign-off run on the same build,
from a checkout holding the rebuilt views, wrote its own ``runs/signoff.csv``
with ``--record`` and failed clocks and electrical alone. Neither those
views nor that file is committed, since the candidate is not signed off,
and ``signoff/pending`` lists the rebuilt and record checks with the two
failing ones. The 65 pins over the
slew limit are loads of ``place6985`` (BUFx10, 108 loads). The flow's final
database reads 372 ps there before the ECO, so routing, not the recovery,
left that net over the limit. Of the project's scripts, the hold-buffer
count failed (1,936) and the port-path hold check failed on ``scan_in[5]``
at 9.74 ps (limit 10 ps). The others passed: SLVT share, scan chains,
insertion, network length, floorplan, the views check (80 pairs, model minus
flat -1.8 to 0.0 ps), the trial parent (built from the committed 1.0.1
views), scan shift simulation, the power breakdown, the four-state reset
check and the routing-usage map.

The figures of release 1.0.1 and run 18 are given in the following table.

=============================================  ===================  ===================  ==========
Figure                                         Release 1.0.1        Run 18               Target
=============================================  ===================  ===================  ==========
``power_mw`` at TT, workload                   100.55 mW            94.80 mW             98.4 mW
logic power (less the SRAMs' 58.54 mW)         42.01 mW             36.26 mW             39.9 mW
hold buffers                                   6,416                1,936                1,900
hold buffers on scan links                     4,511                213                  500
placed cells without taps                      83,867               79,316               79,387
setup at SS, ``func``                          +45.4 ps             +21.7 ps             +30 ps
hold at FF                                     +4.4 ps              +0.1 ps              0 ps
port-path hold at FF, worst group              +21.7 ps (scan)      +9.74 ps (scan)      10 ps
insertion, worst at SS                         309.0 ps             316.0 ps             350 ps
port skew at SS                                20.1 ps              15.9 ps              50 ps
clock-pin slew at TT                           50.3 ps              64.2 ps              60 ps
IR drop, VDD and VSS                           1.46 %, 1.42 %       1.46 %, 1.42 %       2 %
SLVT share                                     6.05 %               1.03 %               35 %
transpose-network median length                1.007                1.007                1.25
wire                                           395,092 um           398,004 um           none
cell area (sign-off)                           12,019.4 um2         11,546.4 um2         none
frame and channel-switch cycles                2,264 and 3,396      2,264 and 3,396      unchanged
=============================================  ===================  ===================  ==========

The LEF abstract of run 18 is byte-equal to that of release 1.0.1, so its
PIN sections, the outline and the macro places are unchanged.

6 ECO trial on run 18
=====================

Two ECO changes were tried on the database of run 18, in a session of the
committed ECO with the working tree's scripts, followed by the flow's final
report, the GDS, and sign-off with ``--only clocks,electrical,slack``.

* The slew check of the recovery now also reads the loads behind each load,
  since the slower BUFx5 in front of ``place6985`` had raised the slew of
  that net's loads. In the trial 30 and 36 cells went back for slew in the
  two passes, against 14 and 21 in run 18. ``flow/eco_recover.tcl`` keeps
  this check.
* A leaf buffer at BUFx16f LVT whose flops read more than 55 ps at SS went
  to SLVT, which keeps the footprint. Only the leaf of ``hidden[9]``
  qualified, and sign-off read 63.2 ps at TT on its seven pins, against
  64.2 ps. The wire sets the slew, so this step was not kept.

Sign-off still failed the clock-pin slew (63.2 ps) and the slew of the 65
loads of ``place6985`` (362 ps at SS, as in run 18), and passed slack with
+22.8 ps of setup at SS and +0.1 ps of hold at FF.

7 Run 19: the causes of run 18's misses
=======================================

Run 19 is ``make signoff`` at 4227c8b in the build of run 18, whose stage
hashes left synthesis, floorplan and placement as they were, so it started
at the clock tree. It stopped in the ECO (section 7.4). Each change answers
one miss of run 18.

7.1 Register-file leaves
------------------------

Read on the clock-tree database of run 18, the east leaves of the register
file's gates ``hidden[8]`` to ``hidden[11]`` hold five to eight flops each,
all east of ``u_spectrum0`` at x = 40.6 to 47.2 um, and their buffers and
the builder's dummy loads stand at x = 19.8 um, west of the macro, beside
the gates. Each gate clocks registers on both sides of the macro, so its
centre, where the flow places it, falls on the west edge. Section 3 says
that each leaf held one flop on the west side; that was wrong, the leaf
buffer stands there alone.

``flow/post_cts.tcl`` now moves a leaf buffer that stands more than 20 um
from the medoid of its flops onto that medoid, with the dummy loads of its
net, before sizing. The wire across the macro is then on the branch net,
which a BUFx16f SLVT drives. Run 19 printed:

::

    post_cts: leaf clkbuf_2_3__f_u_regfile.hidden\[8\].u_clock_gate.gated_clk moved  39.9 um to its flops
    post_cts: leaf clkbuf_2_2__f_u_regfile.hidden\[9\].u_clock_gate.gated_clk moved  32.2 um to its flops
    post_cts: 9 leaf buffers moved to their flops
    post_cts: 13 leaf buffers drive flops above 25 ps at the strongest size
    post_cts:    469 BUFx6f_ASAP7_75t_L
    post_cts:    414 BUFx12f_ASAP7_75t_L
    post_cts:     96 BUFx4f_ASAP7_75t_L
    post_cts:     20 BUFx16f_ASAP7_75t_L

Eight of the nine leaves are those of ``hidden[8]`` to ``hidden[11]``, the
ninth is one of ``hidden[19]``. Run 18 had 28 leaves at BUFx16f LVT.

7.2 Hold buffers
----------------

The hold repair after the tree may now use the platform's delay cells
HB1xp67 to HB4xp67. The platform's dont-use pattern ``*xp*`` bars them with
the small cells, so ``flow/post_cts.tcl`` frees them for the hold repair
only, after the setup repair, and bars them again. The resizer took
HB4xp67 RVT for every hold cell. The clock-tree step inserted 835 hold
cells (run 18: 1,697 buffers) and global route 22 (run 18: 239), 857 on the
final database of the flow, 109 of them on scan links and 19 at SRAM pins
(run 18: 213 and 384).

7.3 Net slew
------------

``flow/pre_global_route.tcl`` sets a slew margin of 20 % for the repair after
global route only. Run 19 repaired 10 nets there with 15 buffers, and the
flow's final report read the worst slew 21.3 ps under the 320 ps limit at
SS, where run 18 read 41.6 ps over it.

7.4 The ECO's view of the ports
-------------------------------

The port budgets count from the register at the mean clock arrival, which
the SDC picks when it is read. The ECO read its SDC before its SPEF, so it
picked the register from unannotated wires. On run 18's final database with
sign-off's SPEF read first, the same session read the worst setup at
+23.3 ps, against sign-off's +21.7 ps, where the ECO had read +34.7 ps: the
ECO's reference register on ``in_tvalid`` to ``spare_data[25]`` was clocked
14 ps earlier than sign-off's. ``flow/eco.tcl`` now reads the SPEF first,
and the ECO repairs setup to 33 ps (``ECO_SETUP_MARGIN``, 15 ps before) by
faster flavours.

Run 19's ECO then read three things that the flow had left.

* ``scan_in[5]`` had 4.1 ps of port-path hold with its port buffer alone on
  the path (8.8 ps once the ECO put that buffer in RVT), against 10 ps.
  Every other port group kept 16.3 ps or more (``out_tready``); the scan
  inputs drive the first flop of a chain, so their hold is the routed skew
  between the reference register and that flop. ``flow/lce_flow.sdc`` now
  repairs the scan inputs 10 ps further below their budgets than the other
  ports (30 ps in all).
* The SRAM clock pins read 20 ps of hold uncertainty in the ECO, 12 ps more
  than sign-off's 8 ps, because the flow's SDC left the pin value of the
  database's own SDC in place when the margin was 0. It now sets 8 ps there.
  This also explains why "SRAM hold paths up to 11 ps worse than sign-off"
  in runs 17 and 18 (section 4): the ECO read them with the flow's margin.
* The recovery stopped: ``out_data[55]`` fell 0.9 ps under its own slack of
  34.7 ps with no swapped cell on its path or on the path's nets. Reports
  of the path before and after the pass differ only in slews: a NAND2 on
  the path read 44.3 ps at its output against 40.7 ps, since the timer
  gives an output the worst slew of all of its cell's arcs and the driver of
  its side input had gone to RVT. The reverts now also take the drivers of
  the side inputs of each cell on the path, and the loads of a net driven by
  an input port.

With these changes the ECO ran through on run 19's extraction (a separate
session of the committed ECO, 4 threads): "recover: after recovery, setup
34.7 ps, hold 0.1 ps, SLVT cells 856", with ``scan_in[5]`` still 1.2 ps
short of its 10 ps, which only the flow's repair can give.

8 Open for release 1.1
======================

* The leaves of the register file's gates ``hidden[8]`` to ``hidden[10]``
  each hold one flop west of ``u_spectrum0`` and their buffer stands there
  too, so their nets run around the macro (section 3). A stronger buffer
  does not help (an SLVT leaf took 1 ps off, section 6). The leaf buffer
  has to stand among the flops east of the macro, or the lone flop has to
  join a leaf of its own side.
* The net behind ``place6985`` needs repair after detailed routing, or a
  slew margin at the global-route repair.
* The recovery floor should be judged on sign-off's extraction, or port
  paths should keep their flavours.
* The hold-buffer total missed its target by 36, and ``scan_in[5]`` lacks
  0.26 ps of its 10 ps.
* The single-command release from an empty ``build/`` has not passed: run 18
  was that command, and it failed.

9 Not run or not checked
========================

* Runs 17 and 17b were made in the working build. Run 17's last ECO ran by
  ``make eco`` on its final database after run 17b had overwritten the
  clock-tree and routing stages, with the stage stamps written again by
  hand to match. Its first ECO, before the recovery step existed, read
  +46.0 ps of setup and -1.9 ps of hold at sign-off (``--only slack``).
* No run of this record was judged with ``--release`` and passed.
* The trial parent of run 18 was built from the committed views of 1.0.1,
  not from the views of run 18, which the views check alone judged.
