.. ============================================================================
.. 10_recovery.rst  Area and power recovery toward release 1.1
.. ============================================================================

==============================================================
Runs 17 to 20: area and power recovery and release 1.1
==============================================================

The work below recovers area and power at the frozen outline, with the RTL,
the outline, the macro places and the pins of release 1.0.1. The figures of
release 1.0.1 come from run 16, whose final database is byte-equal to that of
run 14 (``6_final.def`` md5 619669f46ee4fe729b8c5bcb78948cc1). Run 18, the
first release command of the recovery flow, failed sign-off (section 5); run
19 traced its misses to their causes (section 7); run 19b built the
candidate from an empty ``build/`` and passed every check whose inputs it
had (section 8); and run 20, the release command on the commit that holds
run 19b's views and figures, gives release 1.1 (section 10). Section 9 sets
release 1.1 beside release 1.0.1. The runs are listed in the following
table.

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
19     4227c8b, ``make signoff`` in the    about     stopped in the ECO's recovery step
       build of run 18, from the clock     1.5 h     (``out_data[55]`` 0.9 ps under its own slack);
       tree on                                       the build is not kept (section 7)
19e    ef0118d, the ECO alone on run 19's  about     recovery ran through: setup 34.7 ps, hold
       extraction                          10 min    0.1 ps, 856 SLVT cells (section 7.4)
19b    ef0118d, clean checkout, empty      123 min   sign-off failed only on the pending rows of
       ``build/``, ``make signoff``                  clocks and electrical, which no longer fail,
                                                     with rebuilt and record open; every project
                                                     script passed (section 8)
19r    cb2f13c with run 19b's views and    20 min    SIGNOFF PASS; ``runs/signoff.csv`` written
       an empty pending list (committed              with ``--record`` (section 8.3)
       as e2bd484), ``signoff run
       --record`` on run 19b's build
20     e2bd484, clean checkout, empty      127 min   SIGNOFF PASS with lock, rebuilt and record;
       ``build/``, ``make signoff                    every project script passed; final database
       SIGNOFF_FLAGS=--release``                     byte-equal to run 19b's (section 10)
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

8 Run 19b: the candidate from an empty build
============================================

Run 19b is ``make signoff`` on a clean checkout of ef0118d with an empty
``build/``, at 4 threads for the flow and 6 for sign-off. It took 123
minutes: 14 to placement, 4 for the clock tree, 53 for global and detailed
routing, 9 for the final report and the ECO, 11 for the views, 16 for
sign-off and 15 for the project's scripts.

8.1 Flow
--------

The clock-tree step printed the same leaf moves and sizes as run 19 (section
7.1), and the following lines.

::

    post_cts: 9 leaf buffers moved to their flops
    post_cts: 999 leaf buffers sized, 144 branch buffers kept
    scan_restitch: chain 0   1421 flops  links across leaves  134 (was  839)  adverse skew   17891 ps (was  112275)
    [INFO RSZ-0032] Inserted 838 hold buffers.

Global route repaired 10 slew violations with 15 buffers and inserted 22
hold buffers. Detailed routing ended with 0 violations. The ECO printed the
following lines.

::

    recover: before, setup 38.5 ps, hold -1.9 ps, SLVT cells 4121
    recover: hold round 1, 6 endpoints under target
    recover: after hold swaps (6 cells), setup 38.5 ps, hold 0.2 ps, SLVT cells 4121
    recover: guard 25.0 ps, 6556 cells kept slower (297 back): {L to R} 3270 {SL to L} 3286
    recover: guard 10.0 ps, 2101 cells kept slower (1459 back): {L to R} 2099 {SL to L} 2
    recover: after recovery, setup 37.8 ps, hold 0.2 ps, SLVT cells 833
    recover: 0 hold endpoints under target after recovery

8.2 Sign-off
------------

The sign-off command printed the following verdict.

::

    FAIL  electrical   13 of 14 items passed, 248 s
            fail pending/slew/*: nothing fails under the pending row lce:electrical:slew/*: remove the row
    FAIL  clocks       16 of 17 items passed, 526 s
            fail pending/slew/*: nothing fails under the pending row lce:clocks:slew/*: remove the row
    SIGNOFF FAIL lce (not signed off): 26 passed; failed: clocks, electrical; open: rebuilt, record; not applicable: frozen, antenna, levels, faults

The two checks failed only because the rows of ``signoff/pending`` that
listed run 18's slew misses no longer matched a failure: the worst clock-pin
slew was 40.8 ps at TT (limit 60 ps) and no net was over the 320 ps limit at
SS. Rebuilt and record compared with the views and figures of release 1.0.1,
which the checkout still held. Every project script passed:

::

    check_slvt: PASS SLVT share 1.06% is within 35%
    check_scan: all passed
    check_insertion: PASS slow insertion delay 310.4 ps at most, within 350 ps
    check_insertion: PASS fast insertion delay 198.7 ps at most, within 350 ps
    check_network_length: PASS median routed length 1.007 times Steiner, within 1.25
    check_floorplan: all passed
    check_views: PASS lef and liberty in func and shift at slow and fast checked
    parent_report: PASS, /work/rel19b/build/parent/report/parent_report.txt
    scan_shift_sim: all 9 chains PASS
    power_breakdown: 94.724 mW in groups against power_mw 94.724 mW, report build/checks/power_breakdown.rst (65 s, clock-pin session 58 s)
    RESET4 PASS no control output unknown in 500 cycles after reset
    count_hold_buffers: targets met
    check_port_hold: PASS func every group holds at least 10 ps, 367 ports timed, 2 held
    check_port_hold: PASS shift every group holds at least 10 ps, 367 ports timed, 2 held

The views check compared the 80 pairs of run 19b's own models, with the
model 0.1 to 1.8 ps below the flat block. The trial parent of run 19b was
built from the views of release 1.0.1, which ``views/`` still held; the
trial parent on run 19b's views is that of run 20. The power breakdown is
``runs/10_power_run19b.rst``.

The tests of three project checks were run afterwards on run 19b's build,
outside ``make signoff``, and passed: the views check's test
(``tests/checks/check_views_test.sh``, 16 of 16), the power breakdown's
(``make test-power-breakdown``, 9 of 9) and the recovery step's
(``tests/checks/eco_recover_test.sh``, 2 of 2, "recover: after recovery,
setup 37.8 ps, hold 0.2 ps, SLVT cells 833" as in the flow, and refused
without its reverts).

8.3 Views and record
--------------------

``make commit-views`` copied run 19b's views into a checkout of cb2f13c,
whose pending list was emptied, and ``signoff run signoff/lce.toml -j 6
--record`` on run 19b's build (run 19r) printed the following lines.

::

    PASS  rebuilt      11 of 11 items passed, 2 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, levels, faults, record

The rebuilt views, ``runs/signoff.csv`` and the empty pending list are
commit e2bd484, with the power breakdown and the layout picture and
routing-usage map of run 19b (``runs/routed.png``, ``runs/congestion.png``;
those of run 16 are now ``runs/routed_run16.png`` and
``runs/congestion_run16.png``). The LEF abstract of run 19b is byte-equal
to that of release 1.0.1 (``cmp`` against ``views/lce.lef`` of dbd2d3b), so
its 375 PIN sections, its outline and its obstructions are unchanged; only
the Liberty models and the SDC views changed.

9 Release 1.1 against release 1.0.1
===================================

The figures of release 1.1 in this section come from run 19b, whose stage
results run 20 rebuilt from the same inputs (section 10). Those of release
1.0.1 come from runs 14 and 16 and from ``runs/10_power_1_0_1.rst``.

9.1 Cells and hold buffers
--------------------------

Hold buffers are counted by ``scripts/count_hold_buffers.py`` on the final
database, by the kind of the first endpoint behind each buffer.

=========================  ==============  ==============  ==========
Figure                     Release 1.0.1   Release 1.1     Target
=========================  ==============  ==============  ==========
SRAM input pin             513             19
scan input pin (SI)        4,511           112             500
register data pin (D)      187             0
other register pin         0               1
logic gate input           1,205           728
hold buffers in all        6,416           860             1,900
placed cells (sign-off)    83,867          78,255          78,311
cell area (sign-off)       11,999.3 um2    11,493.5 um2    none
=========================  ==============  ==============  ==========

The cell target is 83,867 less the 5,556 hold buffers removed. On the final
database 821 of the 860 hold cells are HB4xp67 RVT delay cells and 39 are
BUFx2 RVT (read by a probe session on the final database). The delay cells
are freed only for the hold repair of the clock-tree step (section 7.2),
and how the 39 buffers divide between that step and global route was not
read.

9.2 Power
---------

Power is sign-off's at TT on ``test=workload``, split by ``make
power-breakdown``.

===================================  ==============  ==============  =========
Group (mW)                           Release 1.0.1   Release 1.1     Change
===================================  ==============  ==============  =========
SRAM macros (Liberty and stated)     58.541          58.541          0
Clock tree buffers and inverters     14.874          9.672           -5.202
Clock gates                          0.177           0.175           -0.002
Register clock pins                  9.955           9.952           -0.003
Registers, other than clock pins     4.506           4.531           +0.025
Combinational logic and tie cells    9.793           9.635           -0.158
Hold buffers (all kinds)             0.528           0.046           -0.482
Port and repair buffers              2.176           2.172           -0.004
Total (``power_mw``)                 100.550         94.724          -5.826
Logic (total less the SRAMs)         42.009          36.183          -13.9 %
Internal                             58.140          52.843          -5.297
Switching                            13.356          12.917          -0.439
Leakage, all cells                   1.054           0.963           -0.091
Leakage, standard cells              0.151           0.061           -0.090
===================================  ==============  ==============  =========

===================  ==============  ==============  =========
Unit (mW)            Release 1.0.1   Release 1.1     Change
===================  ==============  ==============  =========
lane 0               12.889          11.195          -1.694
lane 1               13.375          11.548          -1.827
network              0.557           0.446           -0.111
generator            5.481           4.777           -0.704
spectrum path        1.324           1.163           -0.161
frame unit           2.635           2.228           -0.407
output unit          3.810           3.065           -0.745
sequencer            0.572           0.529           -0.043
registers            0.783           0.707           -0.076
SRAM macros          59.116          59.060          -0.056
other cells          0.006           0.006           0
===================  ==============  ==============  =========

The SRAM row of the units holds the stated 28.0 mW and the logic that feeds
only the macros, among it their hold buffers. Clock gating is unchanged:
79.9 % of the flops behind 76 gates on 25 enables, and 2,250 ungated flops
that toggle in fewer than 10 % of their cycles, whose clock pins draw
2.58 mW (section 11).

9.3 Clock tree
--------------

The tree cells by role are given in the following table. Counts by role
come from the two power breakdowns. The cell types of release 1.1 were
counted on its final database from the clock ports through buffers,
inverters and gates (a probe session, not a script of the flow); those of
release 1.0.1 are given only for the branch and leaf buffers (section 3).
The 76 clock gates are ICGx4 SLVT in both.

=====================================  =====================  ===================================
Tree cells                             Release 1.0.1          Release 1.1
=====================================  =====================  ===================================
root buffers                           2                      2 BUFx12 SLVT
SRAM clock buffers                     11                     11 BUFx12 SLVT
builder's delay buffers                19                     19 BUFx16f SLVT
branch and leaf buffers                1,164 BUFx16f SLVT     144 BUFx16f SLVT (branches),
                                                              20 BUFx16f, 414 BUFx12f,
                                                              469 BUFx6f and 96 BUFx4f LVT
                                                              (leaves)
dummy loads (inverters)                789                    745
tree power at TT                       14.874 mW              9.672 mW
=====================================  =====================  ===================================

9.4 Timing, clock, supply and wire
----------------------------------

==============================================  ===================  ===================  ==========
Figure                                          Release 1.0.1        Release 1.1          Target
==============================================  ===================  ===================  ==========
setup at SS, ``func``                           +45.4 ps             +37.8 ps             +30 ps
setup at SS, ``shift``                          +759.8 ps            +752.2 ps            0 ps
hold at FF, both modes                          +4.4 ps              +0.2 ps              0 ps
hold at TT and SS                               +17.8 ps, +35.9 ps   +8.0 ps, +17.2 ps    0 ps
port-path hold at FF, worst group, both modes   +21.7 ps (scan)      +15.6 ps (out)       10 ps
port-path hold at FF, scan inputs               +21.7 ps             +20.6 ps             10 ps
insertion, worst at SS and at FF                309.0, 201.4 ps      310.4, 198.7 ps      350 ps
mean arrival of ``clk`` at SS                   260.9 ps             261.7 ps             none
port skew at SS                                 20.1 ps              18.2 ps              50 ps
clock-pin slew at TT                            50.3 ps              40.8 ps              60 ps
SLVT share of the cells                         6.05 %               1.06 %               35 %
IR drop, ``VDD`` and ``VSS``                    1.46 %, 1.42 %       1.46 %, 1.42 %       2 %
wire                                            395,794 um           395,988 um           none
transpose-network median length                 1.007                1.007                1.25
frame and channel-switch cycles                 2,264 and 3,396      2,264 and 3,396      unchanged
router violations, DRC                          0, 0                 0, 0                 0
make signoff from an empty build/               not timed            123 min (run 19b)    none
==============================================  ===================  ===================  ==========

Setup fell by 7.6 ps with the recovery, which holds every path under 35 ps
of setup in the flow's timing (ECO setup margin 33 ps) and moved 8,657
cells one flavour slower. Hold at FF is 0.2 ps, since the register paths are
now repaired to the specification's 8 ps uncertainty with no extra margin.

10 Release run 20
=================

Run 20 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
e2bd484 with an empty ``build/``, at 4 threads for the flow and 6 for
sign-off, from 14:30 to 16:37 (127 minutes). Its routed database
(``5_route.odb``) and its final database are byte-equal to run 19b's
(``6_final.def`` md5 5bc75faabf51e2cc98d26c88142b5933), and its LEF
abstract equals the committed ``views/lce.lef``. The sign-off command
printed the following lines.

::

    PASS  rebuilt      11 of 11 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  electrical   13 of 13 items passed, 211 s
    PASS  slack        39 of 39 items passed, 214 s
    PASS  clocks       16 of 16 items passed, 533 s
    PASS  power        4 of 4 items passed, 541 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lce: 30 passed; not applicable: frozen, antenna, levels, faults

Every project script passed, with the figures of run 19b: SLVT share 1.06 %,
scan chains, insertion 310.4 ps at SS and 198.7 ps at FF, network median
1.007, floorplan, the views check, scan shift simulation on all nine chains,
the power breakdown (94.724 mW against ``power_mw`` 94.724 mW), the
four-state reset check, 860 hold buffers with 112 on scan links ("targets
met"), and port-path hold at least 10 ps in both modes. The trial parent,
built from the committed views of release 1.1, passed:

::

    Detailed route: 0 violations after 4 passes, 0 entries in the DRC report
    Supply: VDD PASS, VSS PASS (check_power_grid, block pins included)
    parent    all paths            70.7          6.3       6541.7          6.3

Its worst setup at SS, 70.7 ps, is on the scan inputs (155.1 ps on the views
of 1.0.1), and its worst hold at FF, 6.3 ps, on the same pins, which come
straight from parent ports (integration notes, section 8.5).

11 Open after release 1.1
=========================

* Registers behind new clock gates were not added. The breakdown gives
  2,250 ungated flops that toggle in fewer than 10 % of their cycles, whose
  clock pins draw 2.58 mW at most, and the output unit's five gates, whose enable is high on the whole
  workload (0.84 mW of flops behind them). Gating them is an RTL change,
  which needs its own equivalence check, the locked testbench, mutants and
  coverage, and the RTL stays at 533d2d8. The power target was met without
  it (94.72 mW against 98.4 mW).
* Hold at FF inside the block is +0.2 ps, since register paths are repaired
  to the specification's 8 ps uncertainty with no extra margin. A parent
  that times the block flat, rather than through its views, reads hold
  inside a block a few picoseconds worse than the block alone, and has no
  margin left on those paths. Port paths keep their 10 ps (15.6 ps at
  worst).
* 13 leaf buffers drive flops above 25 ps of estimated slew at SS at their
  strongest size. Sign-off's clock-pin slew is 40.8 ps at TT (limit 60 ps).
* The flow's recovery floor is judged in the flow's own timing. In run 19b
  it read 37.8 ps after recovery and sign-off read the same +37.8 ps; in
  run 18, with the SDC read before the SPEF, the two differed by 13 ps.
  Only one run shows the agreement.

12 Not run or not checked
=========================

* Runs 17 and 17b were made in the working build. Run 17's last ECO ran by
  ``make eco`` on its final database after run 17b had overwritten the
  clock-tree and routing stages, with the stage stamps written again by
  hand to match. Its first ECO, before the recovery step existed, read
  +46.0 ps of setup and -1.9 ps of hold at sign-off (``--only slack``).
* The build of run 19 was not kept. Its figures in section 7 were read from
  its logs and its final database while they existed, and its ECO rerun
  (run 19e) was a separate session of the committed ECO.
* The trial parent of run 19b was built from the committed views of 1.0.1;
  run 20 builds it from the views of release 1.1.
* The cell types of release 1.0.1's root, SRAM clock and delay buffers were
  not read (section 9.3).
* No RTL change was made, so no equivalence check beyond sign-off's own was
  run for release 1.1.
