.. ============================================================================
.. 07_closure.rst  Closure at the frozen outline, runs 11 and 12
.. ============================================================================

=============================================
Runs 11 and 12: Closure at the frozen outline
=============================================

Run 11 built the block from a clean checkout of 94a7315, which takes the
frozen outline as fixed figures, names the SRAM clock nets in the
clock-tree step and repairs port paths against a port-path hold margin. The
stages up to the filled database are those of 94a7315. The timing ECO, the
views and the checks ran at 7b7bc23, whose later commits touch only the
routed form of the ECO, the views and the checks, so ``make signoff`` at
7b7bc23 found every earlier stage up to date and started at the ECO. The
sign-off command ran with every group (``signoff run signoff/lce.toml -j 4``)
and gave SIGNOFF PASS. Its figures lie within 2 % of ``runs/signoff.csv``
(the record check passed 20 of 20), so the file was not written again.
Run 12 is the routed form of the ECO on the routed database of run 11
(section 5).

1 Stages
========

The following table gives each stage of run 11 with its time and main
figure. Times are elapsed, at 4 threads up to placement and 8 after.

=====================  ==========  ==============================================================
Stage                  Time        Figures
=====================  ==========  ==============================================================
synthesis              3 min       77,826 cells, as in run 10
floorplan              2 min       frozen core 214.704 x 153.360 um, 48.0 % at the floorplan
placement              9 min       scan chains stitched, 9 chains
clock tree             5 min       5,828 hold buffers (run 10: 5,525), worst hold +14.9 ps
global route           8 min       0 overflow, 528,199 um, 588 hold buffers (run 10: 615)
detailed route         46 min      0 violations
fill, report, GDS      7 min       worst setup +13.5 ps in the flow's final report
timing ECO             8 min       154 flavour swaps, setup +4.3 to +39.3 ps (ECO's view)
views                  8 min       LEF, SS and FF Liberty, SDC of both modes
sign-off               25 min      SIGNOFF PASS, 30 checks passed, 4 not applicable
own scripts            10 min      every script passes
=====================  ==========  ==============================================================

The floorplan step printed the frozen core beside the one that the netlist
alone gives, and they are equal:

::

    floorplan: frozen core 214.704 x 153.360 um; the netlist alone would give 214.704 x 153.360 um

2 Frozen outline
================

Cause. The outline was derived at every floorplan from the netlist's area at
48 % utilization and aspect 1.4, so a synthesis setting could move it.

Fix. ``flow/config.mk`` holds the frozen core (``LCE_CORE_WIDTH``,
``LCE_CORE_HEIGHT``) and its margin, and ``flow/floorplan.tcl`` takes them
as they are and stops on a figure off the site or row grid.
``scripts/check_floorplan.py`` holds the placed design to the die, the core
and its origin and to the outline goal of the limits (34,536 um2). Its test
refuses a die widened by 2.16 um, besides the four broken layouts it had
before (6 of 6 pass on the databases of run 11).

===================  ===========================  ===========================
Figure               Run 10                       Run 11
===================  ===========================  ===========================
outline source       derived from the netlist     fixed in ``flow/config.mk``
die                  219.024 x 157.680 um         219.024 x 157.680 um
die area             34,535.7 um2                 34,535.7 um2 (goal 34,536)
core                 214.704 x 153.360 um         214.704 x 153.360 um
===================  ===========================  ===========================

3 SRAM clock nets
=================

Cause. The clock-tree step gave each SRAM clock net the name of its buffer.
A SPEF reader takes a node NAME:N of such a net for pin N of the instance
NAME, and Yosys refuses a netlist with a cell and a signal of one name, so
the ECO's start renamed the 11 nets.

Fix. ``flow/post_cts.tcl`` names each buffer ``clkbuf_sram_...`` and its net
``clknet_sram_...``. The rename is gone from ``flow/eco_start.tcl``. In its
place ``flow/name_check.tcl`` stops the flow at the clock-tree step and at the
ECO's start when any net bears the name of an instance. Its test
(``tests/checks/name_check_test.tcl``, in ``make ci``) passes on the placed
database and refuses it once a net is named after a cell.

=========================================  ========  ========
Figure                                     Run 10    Run 11
=========================================  ========  ========
nets named after an instance, clock tree   11        0
nets renamed at the ECO's start            11        0
=========================================  ========  ========

::

    post_cts: no net bears the name of an instance
    eco_start: no net bears the name of an instance

4 Port-path hold
================

Cause. The flow repaired hold to its 15 ps margin on placement estimates and
lost up to 12 ps of it to the routed and extracted wires, so the path from
``scan_in[5]`` to the first flop of chain 5 kept only 3.0 ps at FF. The
block is instanced 64 times, and a parent's flat timing reads port-path hold
a few picoseconds worse than the block alone.

Fix. ``flow/lce_flow.sdc``, which only the flow reads, sets the minimum
external delay of every port 15 ps below the sign-off budget, the resets
aside. The repairs after the tree and after global routing, at the flow's
15 ps margin, then aim at 30 ps on port paths. The ECO reads the sign-off
budgets and adds nothing for ports. The 10 ps that the block keeps is stated
in the integration notes, section 4.2.

``scripts/check_port_hold.sh`` times the final database at FF in both modes
with sign-off's own extraction and the constraints that sign-off resolved
(the reference register of each budget as sign-off chose it), and requires
10 ps on every group of ports. On run 10 it reads 3.02 ps at
``scan_in[5]``, the figure of sign-off's hold report, and fails. Its test
passes 6 of 6, among them an SDC with one budget lowered and a SPEF without
one port's net.

======  ================  ================  ==========================================
Group   Run 10 (ps)       Run 11 (ps)       Worst port in run 11
======  ================  ================  ==========================================
in      15.93             28.97             ``in_tvalid``
x2      14.86             29.77             ``x2_tdata[33]``
out     14.01             30.27             ``out_tready``
cfg     16.82             30.25             ``cfg_addr[7]``
test    3.02              21.72             ``scan_in[5]``
======  ================  ================  ==========================================

The figures are equal in ``func`` and ``shift``. The worst hold of the block
at FF is now +4.4 ps, from an address register into ``u_spectrum1``'s address
pin, in both modes.

5 Routed ECO
============

Cause. The routed form of the ECO had not completed on this block: its
detailed route stopped at a pin without access point (DRT-1231) after about
35 minutes an attempt, on nets that the repair had not touched.

Fix. ``make eco ECO_ROUTE=1`` writes to ``build/flow/results/lce_eco_route/``
and is judged by sign-off with ``-D eco=lce_eco_route``. It now swaps
flavours first, so that the repair adds or resizes only what the swaps leave,
takes the flow's routing layers, locks every unchanged cell around
legalization and sets it PLACED again after it, keeps new and resized cells
two sites from their neighbours, clears the wires of every net whose pins
changed or moved and of the cells within 0.5 um, and clears and routes again
the net of any pin that the router names at DRT-1231. The attempts on the
database of run 11 are given in the following table.

=======  ========  =====================================  ================================================
Attempt  Commit    Change                                 Detailed route
=======  ========  =====================================  ================================================
1        d7a5645   setup margin 25 ps: 10 new and 251     1,524 markers after pass 1; stopped at the start
                   resized cells, 925 nets cleared        of pass 3 by DRT-1231 on the SI pin of
                                                          ``u_regfile.hidden[3].register_value[8]``
                                                          after 27 minutes
3        8914a95   154 swaps, then 9 new cells (8 hold    647 markers after pass 1, 595 after pass 2, all
                   buffers, 1 port buffer), 35 nets       M1 and M2 spacing; stopped at the start of pass
                   cleared                                3 by DRT-1231 on the same SI pin
4        436bd91   as attempt 3, with every signal wire   0 markers after 7 passes, 46 minutes, no
                   cleared and routed again from the      restart
                   incremental global route
=======  ========  =====================================  ================================================

Attempt 2 was stopped when memory ran short beside run 13. In attempts 1
and 3 the router read back about 600 M1 and M2 spacing markers that its repair
passes did not remove, with only 9 new cells, and stopped on the same
untouched pin both times. The route confined to the changed nets is
therefore not possible with this router on this block, and the routed form
clears every signal wire (``ECO_REROUTE=all``, its default;
``ECO_REROUTE=changed`` keeps the confined form). Attempt 4 is run 12.

Run 12 took 53 minutes in all: extraction, the swaps and repair, 46 minutes
of routing, the final report and the GDS. It changed 154 flavours, added
8 hold buffers and a port buffer on ``test_mode`` (which the flow leaves
unbuffered, since the port is held by case analysis), and routed all 83,891
signal nets again. Sign-off on its result, with ``-D eco=lce_eco_route
--only slack,lvs,drc,routing,electrical,clocks``:

::

    PASS  lvs          7 of 7 items passed, 109 s
    PASS  electrical   13 of 13 items passed, 123 s
    PASS  slack        39 of 39 items passed, 123 s
    PASS  clocks       16 of 16 items passed, 396 s
    PASS  routing      6 of 6 items passed, 525 s
    PASS  drc          3 of 3 items passed, 558 s

=====================================  ==========================  ==========================
Figure                                 Run 11, swap-only ECO        Run 12, routed ECO
=====================================  ==========================  ==========================
setup at SS, ``func``                  +45.4 ps                    +45.4 ps
hold at FF                             +4.4 ps                     +7.9 ps
router violations                      0                           0
wire                                   395,092 um                  395,116 um
clock-pin slew at TT                   50.3 ps                     50.2 ps
=====================================  ==========================  ==========================

The release keeps the swap-only ECO, which needs no routing. The other
sign-off checks were not run on the result of run 12.

6 Hold buffers
==============

``scripts/count_hold_buffers.py`` now also counts every hold buffer by the
kind of endpoint that its chain of buffers feeds. A buffer that feeds several
kinds counts once, in the first kind of the table's order.

=========================  ======  ======  =====
Endpoint kind              Run 10  Run 11  Share
=========================  ======  ======  =====
SRAM input pin             513     513     8.0 %
scan input pin (SI)        4,540   4,511   70.3 %
register data pin (D)      34      187     2.9 %
logic gate input           1,053   1,205   18.8 %
output port, other         0       0       0 %
total                      6,140   6,416
=========================  ======  ======  =====

The per-macro count, which counts a buffer once for each macro pin behind
it, stays at 1,025. The port margin added about 150 buffers at register data
pins and as many on logic inputs behind ports.

Scan inputs are the largest group. On the database of run 10, the 11,451
links from a flop's QN to the next SI have a median length of 1.35 um and
3.5 um of wire, so data arrives after the clock-to-QN delay alone (32 ps
median at FF). Between flops of one clock leaf, the median slack before any
buffer is 17.9 ps, close to the 15 ps repair margin, and each BUFx2 adds
about 15 ps. 3,280 links (29 %) carry 4,532 buffers. 2,624 of these buffers
sit on links that met hold without them and are there only for the margin,
and 1,908 sit on 754 links that would have failed, mostly across clock
leaves or gates with 10 ps or more of skew. A change of the stitching order
to keep links inside a leaf is left for later work.

7 Sign-off
==========

The sign-off command passed every check.

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        39 of 39 items passed, 387 s
    PASS  clocks       16 of 16 items passed, 676 s
    PASS  drc          3 of 3 items passed, 1345 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lce: 30 passed; not applicable: frozen, antenna, levels, faults

The worst paths of each mode and corner are given in the following table.

=====  ======  ==========  =============================================================
Mode   Corner  Slack (ps)  Path
=====  ======  ==========  =============================================================
func   SS      +45.4       setup, ``out_tready`` to ``u_output_unit.u_output.out_data[52]``
func   TT      +153.2      setup, the same path
func   FF      +214.7      setup, the same path
shift  SS      +759.8      setup, ``command_address[2]`` to ``access_address[2]``
func   SS      +35.9       hold, ``u_multiply.partial[251]`` to ``partial[149]`` (SI)
func   TT      +17.8       hold, ``u_stage1.delay[254]`` to ``delay[224]`` (SI)
func   FF      +4.4        hold, ``u_spectrum_path.address[13]`` to ``u_spectrum1`` address
=====  ======  ==========  =============================================================

Hold in ``shift`` equals hold in ``func`` at every corner. The other
figures, against run 10, are given in the following table.

==========================================  =================  =================
Figure                                      Run 10             Run 11
==========================================  =================  =================
placed cells without taps                   83,591             83,867
cell area (sign-off)                        11,999.3 um2       12,019.4 um2
cells with taps, flow's final report        88,453             88,729
cell area with taps, flow's final report    12,141.1 um2       12,161.2 um2
wire                                        395,794 um         395,092 um
power at TT, workload run                   100.55 mW          100.55 mW
IR drop                                     1.46 % VDD         1.46 % VDD
insertion delay, worst at SS and FF         309.3, 203.9 ps    309.0, 201.4 ps
clock-pin slew at TT (limit 60 ps)          45.8 ps            50.3 ps
port skew at SS                             21.1 ps            20.1 ps
SLVT share                                  6.07 %             6.05 %
transpose-network median length             1.006              1.007
==========================================  =================  =================

The project's scripts, as ``make signoff`` runs them, all passed: SLVT share,
scan chains, scan shift simulation (9 of 9 chains), insertion delay, network
length, floorplan, the views check, the four-state reset check, hold buffers
and the port-path hold check.

8 Views
=======

``make views`` now marks each view as generated and writes the Liberty
models from constraints without their port loads as well as their driver.
With the parasitics read before the SDC, as the views now do so that the
port budgets take their reference from extracted arrivals, the 8 fF loads
entered the models' input capacitances (9.7 fF for 1.7) and output delays
(22 ps more at SS). The models of run 11 equal those written in the old
order.

``scripts/check_views.py`` compares the LEF with the final DEF and the
floorplan, and times each model in a parent netlist between the locked driver
and load against the flat block at its corner. On run 11, 5 of the 40 pairs
agree within 5 ps. The others fall in four classes in which the model reads
optimistic, each bounded in the script:

* output hold, up to +116 ps at SS and +76 ps at FF: the model keeps one
  clock-to-output table per arc, the latest one, and hold reads it too,
* output setup, +16 to +19 ps at SS and +6 to +8 ps at FF: the model is
  written with an ideal edge at the clock ports,
* input setup and input hold, up to +34 ps at SS and +22 ps at FF: the
  model's checks carry no derates, and a parent derates no check arc.

The last two come from ``write_timing_model`` itself. A parent must not take
port hold from the models, and the integration notes, section 8, say so. The
check's test refuses 8 bad inputs, among them the FF model read as the SS
one and a LEF with a pin on another edge.

9 Not run or not checked
========================

* The sign-off command ran with 4 jobs in run 11, since a detailed route of
  run 13 ran beside it.
* The flow's stages up to the filled database ran at 94a7315, not at 7b7bc23.
  No input of those stages differs between the two.
