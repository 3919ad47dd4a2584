.. ============================================================================
.. 02_placement.rst  First placements and the test-input slews
.. ============================================================================

==================================
Run 2 and 3: Placement and timing
==================================

Run 2: unbuffered test inputs
=============================

The first placement of the whole block (run 2) read the sign-off constraints,
which hold ``scan_en`` and ``test_mode`` constant by case analysis. Setup at
the slow corner failed at six SRAM enable pins only, by up to 2.4 ns.

::

    u_bank3.u_macro/ren_in (fakeregfile_128x64)  920.00 3313.63 -2393.63 (VIOLATED)
    u_spectrum0.u_macro/ce_in (fakeram_256x128)  920.00 2939.71 -2019.71 (VIOLATED)
    u_spectrum1.u_macro/ce_in (fakeram_256x128)  920.00 2927.30 -2007.30 (VIOLATED)
       3.91 27741.03   37.87  342.26 v _134604_/Y (NOR2x1_ASAP7_75t_R)

The gate before each enable is the wrapper's gating with ``scan_en``, and
its output slew of 27.7 ns came from its other input. ``scan_en`` and
``test_mode`` reach every scan flop and clock gate, and the resizer does not
repair a net under case analysis, so both nets were left unbuffered and
their slews reached the enables. All other endpoints met timing, the worst
by 38.9 ps.

The flow now reads its own constraints, ``flow/lce_flow.sdc``, which leave
``scan_en`` free with the 10 ns shift period for its setup, so that repair
buffers it and shift paths get hold repair later. ``flow/pre_resize.tcl``
buffers ``test_mode``. Sign-off still reads the constraints of each mode,
with both inputs held by case analysis.

Run 3: clean CI run at b9efe58
==============================

The clean CI run from an empty build folder gave these figures.

======================================================  ======================
Figure                                                  Value
======================================================  ======================
Setup WNS / TNS, slow corner, ``func``, ideal clocks    +61.8 ps / 0
Worst path                                              ``out_tready`` into
                                                        the output unit
Hold before the tree (ideal clocks)                     -10.6 ps, 133 endpoints
Core / die                                              214.49 x 153.09 um /
                                                        218.81 x 157.41 um
Utilization at the floorplan                            48.4 % (taps included)
Placed standard cells / taps                            74,823 / 4,855
SLVT share (``scripts/check_slvt.py``)                  4.43 %
Transpose-network nets (``--estimate``)                 506 nets, median 7.0
                                                        um, Steiner/HPWL 1.000
Floorplan check (``scripts/check_floorplan.py``)        all passed
``signoff run --early`` on ``3_place.odb``              SIGNOFF PARTIAL: lock,
                                                        placement, constrained,
                                                        exceptions, sdc pass
Function checks (lock, design, bench, coverage,         all pass;
mutants)                                                frame_cycles 2,264,
                                                        channel_switch 3,396
Time of the whole CI run                                about 24 minutes
======================================================  ======================

The bank-to-lane-register nets (finding R8) have a median estimated length
of 7.0 um, so the mirrored bank stacks bring the read pins close to the lane
input registers as planned. Routed lengths are not available before routing.

The layout picture ``placed.png`` shows the macros placed as the floorplan
table of the specification says. The lanes did not settle north and south
of the network band as sketched in the plan: lane 0 lies mostly east of the
band and south of the core, lane 1 across the band. Timing meets with that
placement, so no region constraint was added.

Not checked
===========

Clock tree, routing, hold repair, the fast corner, the ``shift`` mode and
static IR drop with the sign-off power are not part of these runs.
