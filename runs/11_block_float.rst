.. ============================================================================
.. 11_block_float.rst  Pass maxima, small filters and shift timing
.. ============================================================================

===========================================================
Runs 21 and 22: pass maxima, small filters and shift timing
===========================================================

Release 1.1 had three defects that needed changes to the RTL, the model and
the constraints. The block was therefore laid out again from synthesis, with
the flow of release 1.1, and signed off in both modes at every corner. The
runs are listed in the following table.

=====  ==================================  ========  ==============================================
Run    Commit and build                    Time      Outcome
=====  ==================================  ========  ==============================================
21     a3b89a2 (RTL) and 1015165 (SDC),    about     SIGNOFF FAIL: crossings, electrical and
       empty ``build/``, ``make views``,   2.5 h     slack; port-path hold 10.00 ps against 10 ps;
       then ``make signoff`` at a7299a6              every other project script passed
22     ccb39f8 (flow) and 427a0de,         about     SIGNOFF PASS (29 passed); every project
       the build of run 21 from global     2 h       script passed
       route on, ``make views`` and
       ``make signoff``
=====  ==================================  ========  ==============================================

1 Causes and mends
==================

1.1 Pass maxima
---------------

Each lane registers the larger magnitude of a result at the advancing edge
that sees it, and its peak register takes that value at the next advancing
edge. The sequencer leaves FLUSH at the edge of a pass's last result and
loads the lane shift at the end of the single TURN cycle, which is the edge
at which the peak register would first hold that result. Every pass of a
frame and both passes of the filter transform therefore left out the
results of their last cycle. A frame whose pass-1 maximum lies only at
element (k1 = 31, n2 = 30) got a shift one too large before pass 2 and lost
the guard bit, and a filter whose largest stored bin lies only at element
(30, 31) was read with sH one too large, so that the bin wrapped to
-32,768.

Each lane's ``peak`` output is now the OR of the register and the
registered candidate. The sequencer reads only the highest set bit of the
lanes' peaks, which the OR keeps, so the shift of TURN takes in the last
results without a cycle more. Frame and channel-switch times stay at 2,264
and 3,396 cycles (bench ``test=workload``).

1.2 Small filters
-----------------

The filter transform ran pass 1 on the raw taps. Its five halvings round
every tap below 16 to zero, and keep only about log2 \|h\| - 5 bits of the
larger ones. The taps are now shifted left before pass 1 by s0 = 14 -
floor(log2 Mh), with Mh the largest one's-complement tap magnitude, and s0
is carried in the spectrum exponent (Cagayan-LCE Specification, section
3.7). The generator records the OR of the tap magnitudes as it writes them,
and the sequencer keeps the shift of each spare bank and starts the filter
transform with it.

``model/accuracy_sweep.py`` gives the model's signal-to-noise ratio on
white noise before and after the tap shift, as follows.

=======================================  ========  ================  ================
Filters                                  Channels  Before (least)    After (least)
=======================================  ========  ================  ================
random weights, one tap, decay 32,767    150       29 below 40 dB    0 below 40 dB
                                                   (0.0 dB)          (49.2 dB)
random weights, 512 taps, decay 32,700   150       1 (39.5 dB)       1 (39.1 dB)
smooth, 512 taps, decay 32,000           24        24 (0.0 dB)       1 (39.8 dB)
smooth, 512 taps, decay 32,440           24        23 (2.7 dB)       10 (35.2 dB)
smooth, 512 taps, decay 32,700           24        23 (22.2 dB)      22 (29.0 dB)
=======================================  ========  ================  ================

The smooth filters follow the decay window alone, and at slow decays their
spectrum lies in a few bins. They miss the specification's 40 dB whatever
the size of their taps. With the model's frame passes in floating point and
the same stored spectrum, one such channel reads 64.3 dB against 40.1 dB
(``model/frame_pass_trial.py``), so the loss is attributed to the 16-bit
frame passes. This miss is not mended and stands in the pending list.

1.3 Shift timing of gated registers
-----------------------------------

``constraints/lce_shift.sdc`` set ``scan_en`` to 1, which reaches every clock
gate's SE pin. The kit's clock gates have their only rising CLK to GCLK arc
as a default arc, and with SE at 1 the timer keeps a conditional falling arc
alone, so no clock edge reached a register behind a gate. The shift
constraints now hold the gates' SE pins at 0, which keeps the default arc.
``scripts/report_gated_shift.tcl`` follows each gate's clock net through the
tree to its scan flops and times the scan input of the first one. On the
final databases of runs 21 and 22, each with its sign-off extraction, it gives
the following.

=========================  ==========  ================  ================
Shift constraints          Corner      Gates with flops  First SI untimed
=========================  ==========  ================  ================
release 1.1                SS and FF   76                76
``ccb39f8``                SS and FF   76                0
=========================  ==========  ================  ================

The 76 gates clock 9,175 scan flops. One of the chain links that release
1.1 left out runs from a flop behind a generator gate to a flop behind a
lane gate. In run 22 it reads as follows (setup at SS, then hold at FF)::

    Startpoint: u_generator.u_window.tap_carry[7]$_DFF_P_
    Endpoint: lanes[0].u_lane.valid_delay[41]$_SDFF_PN0_
       2.5   12.5   21.2  218.0 ^ u_generator.u_clock_gate.u_icg_7/GCLK (ICGx4_ASAP7_75t_SL)
             73.2    0.8  373.8 ^ lanes[0].u_lane.valid_delay[41]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
       2.5   12.4   18.1 10189.0 ^ lanes[0].u_lane.u_clock_gate.u_icg_17/GCLK (ICGx4_ASAP7_75t_SL)
                         9824.9   slack (MET)

       3.6    8.4   14.1  137.4 ^ lanes[0].u_lane.u_clock_gate.u_icg_17/GCLK (ICGx4_ASAP7_75t_SL)
                           28.6   slack (MET)

With the constraints of release 1.1 the script reports
``untimed lanes[0].u_lane.valid_delay[41]$_SDFF_PN0_/SI behind
lanes[0].u_lane.u_clock_gate.u_icg_17`` at both corners. OpenSTA warns
(STA-1521) that the value 1 propagated from ``scan_en`` differs from the 0
held on each SE pin, and keeps the 0, as the table shows.

2 Tests
=======

The testbench run ``block_float`` runs three cases written by the model,
each from a reset of its own. ``peak_last`` holds a frame whose pass-1
maximum lies only on a pass's last result, ``peak_bins`` a 500-tap filter
and a variant (decay 32,654) whose largest stored bin, +4,096, lies only on
the filter transform's last result, and ``small_taps`` a filter of one tap
of 16 and one of 512 decaying taps up to 960. On the RTL of release 1.1 the
first output beat of ``peak_last`` reads 0x00003AC0BA00BA80 where the model
gives 0x0000BB30BBA0BB80, and run separately the three cases differ on 256
of 256, 503 of 512 and 512 of 512 output beats. On a3b89a2 every bench run
passes. The mutants check of run 21 leaves the two control survivors of
release 1.1 (108 and 109) and no other.

3 Run 21
========

Run 21 laid the block out from an empty ``build/`` at a3b89a2 with the
constraints of 1015165, and ``make signoff`` at a7299a6 judged it with its
own views. Sign-off failed three checks::

    FAIL  crossings    7 of 9 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 19 pins over; worst _097596_/B 0.3282 ns (at most 0.32)
    FAIL  slack        37 of 39 items passed
            fail hold/func/FF: -0.000114 ns (at least 0), u_frame_unit.multiplier[1].u_mul.exponent_1[3]$_DFF_P_/QN
            to u_frame_unit.u_input.spare_data[27]$_DFFE_PP_/SI; 1 of 23952 endpoints miss

and the port-path hold check read ``in_tdata[13]`` at 10.00 ps against its
10 ps limit. The causes and the changes of ccb39f8 were these.

* Crossings. With the registers behind the register file's gates clocked in
  shift, the request and acknowledge synchronizers and the held address
  enter that mode's crossing search, where every flop takes its scan input.
  They are listed for ``shift`` as scheme other, and the check passes on
  run 21's netlist.
* Slew. net4832, a 130-load net driven by a BUFx10 from placement, read
  315 ps at SS and 328 ps at FF once routed, against 320 ps. Global route
  now repairs slew 30 % under the limit, where it was 20 %.
* Hold. The ECO's recovery puts cells back to a faster flavour where setup
  needs it, and one scan link fell to -0.11 ps. The recovery now ends with
  the hold rounds again, whose cells may go slower down to the setup floor.
* Port-path hold. ``in_tdata[13]`` reaches its flop through a BUFx2 and an
  AO21x1, both RVT already, so the swaps could not mend it. Global route now
  repairs port paths 25 ps below their budgets, 5 ps more than after the
  tree.

4 Run 22
========

Run 22 took run 21's build from global route on, with the flow of
ccb39f8, and ``make signoff SIGNOFF_FLAGS=--record`` at 427a0de judged it.
Global route repaired 34 slew violations with 60 buffers at the 30 %
margin and added 120 hold buffers. The ECO's recovery read::

    recover: before, setup 35.0 ps, hold -4.6 ps, SLVT cells 3981
    recover: after recovery, setup 35.0 ps, hold 0.1 ps, SLVT cells 790
    recover: final hold round 1, 0 endpoints under target

and sign-off gave::

    SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, levels, faults, record

with every project script passing. The first sign-off of run 22 was
stopped in its crossing check, which refused the held address in the shift
entry (427a0de removes it), and started again. The figures of runs 21 and
22 beside release 1.1 are given in the following table.

==========================================  ==============  ==============  ==============
Figure                                      Run 19b, 1.1    Run 21          Run 22
==========================================  ==============  ==============  ==============
setup at SS, ``func`` and ``shift`` (ps)    +37.8, +752.2   +38.2, +737.1   +34.8, +738.4
hold at FF (ps)                             +0.17           -0.11           +0.10
worst port-path hold at FF (ps)             +15.6           +10.00          +20.5
worst slew at FF, net4832 loads (ps)        not read        328.2           within 320
``power_mw`` at TT                          94.72           94.55           94.55
placed cells                                78,255          77,439          77,571
cell area (um2)                             11,493.5        11,428.2        11,443.0
hold buffers                                860             826             912
clock-pin slew at TT (ps)                   40.8            54.1            55.1
insertion at SS, worst (ps)                 310.4           316.6           317.0
SLVT share                                  1.06 %          1.05 %          1.02 %
==========================================  ==============  ==============  ==============

The power breakdown of run 22 is ``11_power_run22.rst``. The clock-pin
slew rose by 14 ps with the new placement. Its cause was not
traced, and it stays under the 60 ps of the sign-off clock check.

5 Not run
=========

* No release run from a clean checkout has rebuilt release 1.2. Run 22
  started from run 21's global route, and run 21 from an empty ``build/``
  at earlier commits of the same RTL and constraints.
* ``make ci`` passed on a clean checkout of ccb39f8 with an empty
  ``build/`` and home folder, in 22 minutes beside run 22's detailed route,
  and on 8e14b4a, with run 22's views, in 23 minutes.
* The tests of the views check, the trial parent's checks, the power
  breakdown and the ECO's recovery step were not run on run 22.
* The model's shortfall on smooth, slowly decaying filters (section 1.2)
  has no mend.
