.. ============================================================================
.. 12_block_shift.rst  Block shift of 0 and -1, run 23
.. ============================================================================

======================================
Run 23: block shift of a block of -1
======================================

Release 1.2 lost every result of a filter whose only non-zero taps are -1.
The mend changed the model, the specification and the RTL together, so the
block was laid out again from synthesis, with the flow and constraints of
release 1.2, and signed off in both modes at every corner. The runs are listed
in the following table.

=====  ==================================  ========  ==============================================
Run    Commit and build                    Time      Outcome
=====  ==================================  ========  ==============================================
23     44269b9 (RTL), empty ``build/``,    about     SIGNOFF PASS (29 passed); every project
       ``make views``, then ``make         2.5 h     script passed
       signoff SIGNOFF_FLAGS=--record``
       at 17459d0
24     clean checkout of fa3503d, empty    150 min   SIGNOFF PASS (30 passed) under
       ``build/``, ``make signoff                    ``--release``; every project script
       SIGNOFF_FLAGS=--release``                     passed; final DEF and netlist equal
                                                     to run 23's
=====  ==================================  ========  ==============================================

1 Cause and mend
================

The pass maxima and the tap maximum are one's-complement magnitudes, and
that of -1 is 0. A filter whose only non-zero taps are -1 therefore had the
maximum of a filter of zeros and was not shifted, and the five halvings of
the filter transform's pass 1 rounded every -1 to 0 (-1/2 rounds half to
even to 0). With HIDDEN_W 0x0100 = 1 and P[0] = -1 the single tap is -1, and
all 1,024 results of a channel of white noise were 0 in the block and in
the model alike.

A block whose largest magnitude is 0 holds only 0 and -1, so a flag that
some value is negative tells it from a block of zeros. Such a block is now
shifted by T + 1, which brings a -1 to -2^(T+1) (Cagayan-LCE Specification,
section 3.6). The rule is written once and serves the taps (s0 up to 15),
the frame passes (s up to 14) and the read shift of the stored bins (sH up
to 15). Each lane records ``peak_negative`` beside ``peak``, with the same
timing, the generator records ``tap_negative`` beside ``tap_peak``, and the
sequencer selects T + 1 when the maximum is 0 and a flag is set.

Of the frame passes only pass 2 can write such a block from inputs that are
not all zero, because its product with the filter spectrum can vanish where
the filter has nulls. Pass 1 and pass 3 start from blocks whose largest
component is at least 2^14 and 2^13, and in the model their smallest maxima
over one-element blocks, the flat-spectrum worst case, were 511 and 255.
The filter transform's passes start from normalized taps and cannot write
one either.

2 Tests
=======

The bench run ``block_float`` gains two cases, each from its own reset, and
keeps its run count at 11. ``minus_one_taps`` is the channel above, at
60.2 dB in the model. ``minus_one_pass`` has four taps of 16, which null
bins 256, 512 and 768, and the period-4 samples 1, -2^-10, -1 and 0, which
leave only a DC of -2^-12 outside the nulls. Pass 2 of its second frame
writes a lone -1, and every output of that frame depends on the shift. The
model's shifts of that frame are given in the following table.

=================  ===============  ===============  ========================
Rule               Shifts s1 s2 s3  Pass-2 maximum   Outputs of the frame
=================  ===============  ===============  ========================
release 1.2        -1, 0, 0         0                0, all 512
block shift        -1, 14, 5        0                -2^-21, equal to the
                                                     double-precision result
=================  ===============  ===============  ========================

The outcomes of the cases on the RTL before and after the mend, and on a
scratch copy of the RTL without the frame-pass part of the rule, are given
in the following table. The testbench stops at its first wrong beat, so the
counts of wrong beats come from a scratch copy of it that counts instead.

====================================  ===================  ===================
RTL                                   ``minus_one_taps``   ``minus_one_pass``
====================================  ===================  ===================
release 1.2 (1b86314)                 256 of 256 beats     beats 128 to 255
                                      wrong                wrong (run alone)
44269b9                               pass                 pass
44269b9 without the rule at TURN      pass                 beats 128 to 255
                                                           wrong
====================================  ===================  ===================

Both cases pass at LANES = 4 as well (``make -C tests/bench_lanes``). The
unit benches of the lane and the generator check both flags, the lane's in
the cycle after each pass's last result, where the sequencer reads them,
and each new check was seen to fail with its expected flag inverted in a
scratch copy of the vectors. ``make ci`` passed on a clean checkout of
20ed8d8 with an empty home folder in 22 minutes, and its mutants check left
one control survivor, 109 (``u_sequencer.armed`` armed outside pass 0).

Two weaknesses stand. The -1 of ``minus_one_pass`` lies on line 0, which
lane 0 writes, so a sequencer that read only lane 0's flag would pass every
bench run. No case reaches the rule in the filter transform's passes or
read shift, since those passes cannot write such a block.

3 Run 23
========

Run 23 laid the block out from an empty ``build/`` at 44269b9 with the flow
and constraints of release 1.2, in 1 h 42 min from synthesis to the views
at 4 and 8 threads. Global route met timing at +5.8 ps in the flow's own
estimate, repaired 38 slew violations with 67 buffers at the 30 % margin
and added 123 hold buffers, and the detailed router ended with 0
violations after 8 passes (52 minutes). The ECO's recovery read::

    recover: before, setup 65.0 ps, hold -2.6 ps, SLVT cells 3962
    recover: after recovery, setup 35.2 ps, hold 0.9 ps, SLVT cells 857
    recover: final hold round 1, 0 endpoints under target

The views were copied by ``make commit-views`` (17459d0), and ``make
signoff SIGNOFF_FLAGS=--record`` gave::

    SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, levels, faults, record

with every project script passing, in about 40 minutes. The figures of run
23 beside run 22 (release 1.2) are given in the following table.

==========================================  ==============  ==============
Figure                                      Run 22, 1.2     Run 23
==========================================  ==============  ==============
setup at SS, ``func`` and ``shift`` (ps)    +34.8, +738.4   +35.2, +751.3
hold at FF, TT and SS (ps)                  +0.1, +5.5,     +0.9, +6.7,
                                            +12.0           +17.5
worst port-path hold at FF (ps)             +20.5 at        +29.8 at
                                            ``scan_in[5]``  ``in_tvalid``
``power_mw`` at TT                          94.55           94.61
clock tree power (mW)                       9.56            9.62
placed cells                                77,571          77,211
cell area (um2)                             11,443.0        11,428.7
hold buffers                                912             909
clock-pin slew at TT (ps)                   55.1            30.3
insertion at SS and FF, worst (ps)          317.0, 209.8    329.6, 220.3
port skew, worst corner (ps)                18.6            29.3 (SS)
SLVT share                                  1.02 %          1.11 %
IR drop, VDD and VSS                        1.46 %, 1.42 %  1.46 %, 1.42 %
==========================================  ==============  ==============

The power breakdown of run 23 is ``12_power_run23.rst``, and the layout
picture and routing-usage map are ``routed.png`` and ``congestion.png``.
The clock-pin slew at TT fell from 55.1 to 30.3 ps with the new placement,
and the worst insertion at SS rose by 12.6 ps to 329.6 ps, at
``lanes[0].u_lane.u_multiply.floor_q[1]``, 20.4 ps under the 350 ps limit.
Neither change was traced to a cause.

4 Not run
=========

* ``signoff run signoff/lce.toml --release`` on run 23's build at 6d377c5
  gave ``SIGNOFF PASS lce: 30 passed``, with the recorded figures compared.
* Run 24, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
  fa3503d with an empty ``build/``, took 150 minutes, rebuilt the final DEF
  and netlist byte-equal to run 23's, and gave ``SIGNOFF PASS lce: 30
  passed`` with every project script passing.
* On run 23's database and views the views check's test passed 16 of 16,
  the trial parent's checks' test 16 of 16, the power breakdown's test 9 of
  9 and the ECO recovery's test 2 of 2.
* ``make ci`` passed on clean checkouts of 20ed8d8 and fa3503d with an
  empty home folder, in 22 and 23 minutes.
