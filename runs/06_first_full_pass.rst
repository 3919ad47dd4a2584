.. ============================================================================
.. 06_first_full_pass.rst  First full pass of lce from a clean checkout
.. ============================================================================

=========================================
Run 10: First full pass and sign-off
=========================================

``make signoff`` was run on a clean checkout of commit 533d2d8, the frozen
RTL, with an empty ``build/``. It synthesized the block and built the
floorplan, placement with the scan chains, the cloned-gate clock tree of
record 04, global and detailed routing, fill and GDS. Later commits touched
only the ECO stage and the targets after it, the checks, CI and the
documents, and were pulled into the
checkout before their step ran, so every stage up to the routed database is
that of 533d2d8. The ECO stage was run again as it was mended, and the
result recorded here comes from the ECO of dacf1e5. The sign-off command
then ran with every group (``signoff run signoff/lce.toml --record``, with the
pending list of fa30398), and the project's scripts ran as ``make signoff``
calls them. The scan shift simulation ran at 3bce0cb, which gives it a model
of the ICGx4 clock gate.

1 Stages
========

The following table gives each stage with its main figure. Cell counts are
standard cells with taps and without fill.

=====================  ==========  ===========================================================
Stage                  Time        Figures
=====================  ==========  ===========================================================
synthesis              4 min       77,833 cells, 14,873.3 um2 (Liberty area)
floorplan              5 min       core 214.704 x 153.360 um, A_std 11,169.5 um2, 48.0 %
placement              10 min      80,240 cells, 11,174.6 um2, setup +37.0 ps (ideal clocks)
clock tree             15 min      82,294 cells, 5,525 hold buffers
global route           5 min       0 overflow, 528,592 um, setup +2.3 ps, 615 hold buffers
detailed route         68 min      0 violations after 6 iterations, 395,793 um
fill, report, GDS      7 min       88,453 cells, 12,141.1 um2, 119,730 fill cells
timing ECO             11 min      224 flavour swaps, setup -10.4 to +39.4 ps (ECO's view)
sign-off               15 min      SIGNOFF PASS, 28 checks passed, 6 not applicable
=====================  ==========  ===========================================================

2 Timing ECO
============

``make eco`` works on the routed and filled database. ``flow/eco_start.tcl``
renames the 11 nets that carry the name of their SRAM clock buffer, because a
SPEF reader takes their nodes (NAME:N) for pins of that buffer and Yosys
refuses a netlist with a cell and a net of one name. It writes the database
and only then extracts it. ``flow/eco.tcl`` reads that extraction at both
corners with the flow's constraints (``scan_en`` free). With ``ECO_ROUTE`` at
0, the default, it changes only threshold-voltage flavours, which keep every
footprint, pin and wire: each cell that drives a pin of a path under the 15 ps
setup margin moves one flavour faster, and an input port buffer on a hold
path under the 8 ps margin moves to RVT.

::

    eco: before
    worst slack max -10.4
    worst slack min 3.0
    tns max -139.2
    eco: round 1, 70 endpoints under 15 ps, 224 cells swapped
    eco: scan_in_5_port_buffer BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold slack 3.0 ps
    eco: after
    worst slack max 39.4
    worst slack min 5.3
    tns max 0.0

The routed form of the ECO (``ECO_ROUTE`` at 1) adds port buffers, upsizes
clock leaves, repairs slew, setup and hold with new buffers, legalizes only
the new and resized cells and routes the changed nets again. On this block
it needed 7 hold buffers and 108 swaps, but its detailed route visits the
whole die in every pass, took about 35 minutes an attempt, and stopped three
times in its third pass at a flop's scan-enable pin without access point
(DRT-1231), on nets that the repair had not touched. Clearing the blocked
net and the nets of the cells that abut a new one did not prevent the next
stop. A first attempt that extracted inside the ECO session and then routed
came to 1.8 million violations, since extraction rewrites the wires that the
router reads. The swap-only form ran in 7 minutes. A first swap-only run
also moved the clock root buffer to RVT, since ``clk`` is an input port;
clock ports are now left out, and the run recorded here is the corrected one.

3 Sign-off before the ECO
=========================

The sign-off command was also run on the routed database before the ECO, in
a configuration that differs from ``signoff/lce.toml`` only in the database
and GDS that it reads. It showed two faults of the flow that the ECO mends.

* The SRAM clock nets carry their buffer's name. Yosys then refuses the
  final netlist (a cell and a signal of one name), so equiv, rtl, structure,
  crossings, gatesim, power and ir could not run, and SPEF drops the nets'
  parasitics, so the parasitics check fails on these 11 nets.
* Setup in ``func`` at SS misses by 4.6 ps on 14 endpoints from ``in_tvalid``
  into the frame unit's input buffer, and hold at FF by 1.7 ps on one
  scan-input endpoint (``scan_in[5]``).

::

    fail setup/func/SS: -0.00456 ns (at least 0), in_tvalid to u_frame_unit.u_input.out_data[107]$_DFFE_PP_/D; 14 of 23909 endpoints miss, by 0.03221 ns in all
    fail hold/func/FF: -0.001737 ns (at least 0), scan_in[5] to lanes[0].u_lane.u_kernel.u_stage2.delay[191]$_DFF_P_/SI; 1 of 23904 endpoints miss, by 0.001737 ns in all

Every other group passed: lock, design, bench, coverage, mutants, goals, size,
placement, grid, routing, macros, lvs, drc, corners, electrical (with port
buffers on every port), clocks (clock-pin slew now within 60 ps at TT),
sdc, constrained and exceptions. Shift-mode setup, which failed by 150 ps in
run 9, passes by 756 ps with the resets held inactive.

4 Sign-off
==========

The sign-off command passed every check on the ECO's final database, with an
empty pending list.

::

    PASS  slack        39 of 39 items passed, 233 s
    PASS  clocks       16 of 16 items passed, 630 s
    PASS  rtl          6 of 6 items passed, 720 s
    PASS  drc          3 of 3 items passed, 805 s
    PASS  mutants      2 of 2 items passed, 877 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives each check with its main figure. Checks marked n/a
have nothing to judge: the kit has no antenna rules, and the configuration
lists no frozen start, rebuilt view, hardened level or planted fault.

===========  ======  ==============================================================
Check        Result  Figure
===========  ======  ==============================================================
lock         pass    limits equal to the locked copy
design       pass    14 of 14 items
bench        pass    14 of 14 items, frame 2,264 and switch 3,396 cycles
coverage     pass    99.3 % of lines, 98.9 % of branches
mutants      pass    30 of 30 drawn, 18 of 20 in control logic (survivors 108, 109)
goals        pass    frame and switch cycles 8 and 12 below their limits
size         pass    77,826 synthesized cells, 72,395 logic cells
structure    pass    6 of 6 items
equiv        pass    final against synthesized netlist, 6 of 6 items
rtl          pass    final netlist against the RTL, 6 of 6 items
gatesim      pass    20 of 20 runs, synthesized and final netlists, 4 starts each
crossings    pass    7 of 7 items
placement    pass    4 of 4 items, 83,591 placed cells
grid         pass    7 of 7 items
routing      pass    0 router violations, 395,794 um of wire
macros       pass    15 of 15 items
lvs          pass    7 of 7 items
drc          pass    3 of 3 items, rules of stock blocks aside
power        pass    100.6 mW at TT on the workload run (SRAMs 58.5 mW, locked figures)
ir           pass    1.46 % on VDD, 1.42 % on VSS (limit 2 %)
parasitics   pass    every loaded net annotated at SS, TT and FF
corners      pass    11 of 11 items
slack        pass    39 of 39 items, both modes at SS, TT and FF
clocks       pass    clock-pin slew 45.8 ps at TT, port skew 21.1 ps at SS
electrical   pass    13 of 13 items, every port buffered
sdc          pass    23 of 23 items
constrained  pass    19 of 19 items
exceptions   pass    3 of 3 items
===========  ======  ==============================================================

The project's scripts, run as ``make signoff`` calls them on the same
database, all passed: SLVT share 6.07 %, scan chains, scan shift simulation
of all 9 chains, insertion delay at both corners, transpose-network length,
the floorplan check and the four-state reset check.

5 Targets
=========

The following table gives every target of the specification with its figure
from this run, on the ECO's final database.

===========================================  ======================  ===========================================
Target                                       Limit                   Run 10
===========================================  ======================  ===========================================
core clock, SS 0.63 V 100 C, 5 % OCV         1.0 GHz                 +45.3 ps setup in ``func``
hold at FF and SS                            0 ps                    +3.0 ps at FF, +31.2 ps at SS
configuration clock                          250 MHz                 met (slack and crossings pass)
port budgets                                 Integration Notes 4     met; port skew at most 14.7 ps (SS)
crossing paths                               1.0 ns                  crossings 7 of 7, constrained pass
``frame_cycles``                             2,272 at 2 lanes        2,264 (bench ``test=workload``)
``channel_switch_cycles``                    3,408 at 2 lanes        3,396
outputs                                      bit-exact               bench 14 of 14, gatesim 20 of 20
insertion delay                              350 ps                  309.3 ps at SS (mean 280.5), 203.9 ps at FF
SLVT share                                   35 % of cells           6.07 %
static IR drop                               2 % per net             1.46 % on VDD, 1.42 % on VSS
transpose-network median routed length       1.25 x Steiner          1.006 (worst net 1.565)
floorplan, outline, pins, layers             Specification 6         ``check_floorplan.py`` all passed
scan shift through every chain               all nine chains         9 of 9 pass, 2,860 cycles
no unknown control output after reset        four-state simulation   RESET4 PASS, 500 cycles
outline                                      frozen at 533d2d8       die 219.024 x 157.680 um, core 214.704 x 153.360 um
===========================================  ======================  ===========================================

Insertion delay and port skew come from ``scripts/check_insertion.sh`` with the
final SPEF. The worst insertion pin at SS is an SRAM clock pin
(``u_frame_store.u_macro/clk`` before the ECO renamed its net), and the mean
at SS meets the 280 ps aim of the specification, section 6.5.

6 Worst paths
=============

The following table gives the worst path of each kind at each corner, from
the sign-off command's own extraction. Shift-mode setup is timed against the
10 ns shift clock.

=====  ======  ======  =========  ================================================================
Mode   Kind    Corner  Slack      Path
=====  ======  ======  =========  ================================================================
func   setup   SS      +45.3 ps   ``out_tready`` to ``u_output_unit.u_output.spare_data[3]``
func   setup   TT      +155.3 ps  ``out_tready`` to ``u_output_unit.u_output.out_data[27]``
func   setup   FF      +217.4 ps  ``out_tready`` to ``u_output_unit.u_output.out_data[27]``
func   hold    SS      +31.2 ps   ``scan_in[5]`` to ``lanes[0]...u_stage2.delay[191]`` SI
func   hold    TT      +15.4 ps   the same path
func   hold    FF      +3.0 ps    the same path
shift  setup   SS      +756.1 ps  ``u_regport_front.command_address[3]`` to ``u_regfile.access_address[3]``
shift  hold    FF      +3.0 ps    ``scan_in[5]`` to the same SI pin
=====  ======  ======  =========  ================================================================

Setup now binds at the output stream's ready input, whose 500 ps budget leaves
470 ps inside the block. The input stream's path from ``in_tvalid`` into the
frame unit, which missed by 4.6 ps before the ECO, has moved off the top of
the list. The tightest hold path is the scan input of chain 5 at the fast
corner, 3.0 ps after its port buffer was moved to RVT.

7 Routing and layout
====================

Global routing ended without overflow, and detailed routing with no
violation after six passes. The routing-usage map (``runs/congestion_run16.png``,
``scripts/congestion_map.py`` on the final DEF, 5 um tiles) gives the share of
each tile's tracks in use, in bins of 20 percent, for the busiest layer of the
tile. No tile of any layer is above 80 percent.

::

    congestion_M2  mean  12.8 %  p99  33.7 %  max  39.3 %  over_80    0 tiles
    congestion_M3  mean  16.1 %  p99  47.9 %  max  52.6 %  over_80    0 tiles
    congestion_M4  mean  10.5 %  p99  41.7 %  max  67.6 %  over_80    0 tiles
    congestion_M5  mean   1.8 %  p99  17.9 %  max  30.3 %  over_80    0 tiles
    congestion_M6  mean   5.9 %  p99  38.0 %  max  42.1 %  over_80    0 tiles
    congestion_M7  mean   0.0 %  p99   0.4 %  max   4.3 %  over_80    0 tiles

.. image:: congestion_run16.png

The layout picture is ``runs/routed_run16.png``, with the macros in dark blue,
flip-flops coloured by unit and other cells in grey. Both files now hold the
pictures of run 16 (release 1.0.1); those of this run were replaced by later
runs.

.. image:: routed_run16.png

8 Hold buffers
==============

Hold repair added 5,525 buffers after the tree and 615 at global routing,
6,140 in all against 7,550 in run 9. The following lines from
``scripts/count_hold_buffers.py`` give the buffers on the chains into each
SRAM's inputs (finding R9 of the design review).

::

    macro                    master                 inputs hold buffers per input
    u_bank0.u_macro          fakeregfile_128x64        144          108      0.75
    u_bank1.u_macro          fakeregfile_128x64        144          132      0.92
    u_bank2.u_macro          fakeregfile_128x64        144          186      1.29
    u_bank3.u_macro          fakeregfile_128x64        144          190      1.32
    u_frame_store.u_macro    fakeram_256x64             74           76      1.03
    u_spectrum0.u_macro      fakeram_256x128           138          182      1.32
    u_spectrum1.u_macro      fakeram_256x128           138          151      1.09
    hold_buffers_total    6140
    hold_buffers_macros   1025

The 1,025 buffers at the SRAM inputs are about one for each input, a fifth of
the five that R9 allowed for. Growth from placement to the final database is
10.2 percent of cells (80,240 to 88,453 with taps).

9 Violation classes and plan
============================

No violation is left at sign-off. The following classes were found during
the run and closed as the table says.

=====================================  =====  =============================================  =================================
Class                                  Count  Cause                                          Closed by
=====================================  =====  =============================================  =================================
Netlist and SPEF name clash            11     each SRAM clock net named after its buffer     ECO start renames the nets
                                              by the clock-tree step
Setup, ``func`` SS, before the ECO     14     ``in_tvalid`` into the frame unit's input       224 flavour swaps in the ECO
                                              buffer, whose enable fans out to 130 flops
Hold, FF, before the ECO               1      ``scan_in[5]`` to its first SI pin              port buffer to RVT in the ECO
Routed ECO stopped (DRT-1231)          3      flop SE pins losing access in the router's      swap-only ECO (open, below)
                                              third pass
Scan shift simulation without model    1      gates swapped to ICGx4 SLVT by the tree         model in ``tests/scan``
=====================================  =====  =============================================  =================================

The plan for what stays open is as follows.

* The clock-tree step (``flow/post_cts.tcl``) gives each SRAM clock net the
  name of its buffer. It takes names of its own at its next change, and the
  rename in the ECO start then finds nothing.
* The routed ECO is kept for changes that need new cells. Before it is used
  again, its detailed route is to be confined to the changed region, or the
  scan-enable nets near the changes are to be cleared with the changed nets.
* The hold margin at FF is 3.0 ps. A later flow change should raise the hold
  margin on the scan inputs at the tree, so that the ECO need not act there.

10 Not run or not checked
=========================

* The routed form of the ECO did not complete (section 2).
* The SRAM timing views are typical only, so every path through an SRAM is
  an estimate.
* ``runs/signoff.csv`` was written by this run's ``--record``. Later runs are
  compared with it.
* The hand-off views were built by ``make views`` (both Liberty models, LEF,
  SDC of both modes, netlist, SPEF and GDS) and only their presence was
  read; no parent was timed against them.
