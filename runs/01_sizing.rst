.. ============================================================================
.. 01_sizing.rst  Cell count at the first synthesis and the lane count
.. ============================================================================

=====================================
Run 1 and 3: Sizing and the lane count
=====================================

The plan sets LANES after the first synthesis, to bring the placed cell
count nearest 52,000. The first synthesis of the whole block at LANES = 2
(run 1, the flow's stock ABC speed script with LVT, RVT and SLVT cells) gave
the following lines in the Yosys statistics.

::

    75353 1.47E+04 cells
    Chip area for module '\lce': 14694.685620

The clean CI run at b9efe58 (run 3) gave 77,318 cells and 14,829.3 um2,
of which 4,634.8 um2 are the seven macros. Its placed database holds 74,823
standard cells and 4,855 tap cells (79,678 in all) with 10,985.5 um2 of
standard cells, so resizing and placement repair added 3.1 percent of the
synthesized cells before the clock tree and hold repair.

Unit sizes
==========

Each unit was also synthesized alone with the ASAP7 slow-corner libraries
and a delay-driven ABC script. The counts below come from those unit runs,
which map somewhat differently from the block flow, and are compared with
the plan's estimates.

==========================  ==============  ============
Unit                        Cells (alone)   Plan
==========================  ==============  ============
Lane (each of 2)            21,594          12,000
Filter generator            12,820          7,000
Output unit                 7,062           3,500
Frame unit                  4,918           3,500
Register file and front     3,463           2,000
Spectrum path               2,975           (sequencer)
Frame store port            1,722           (frame unit)
Transpose network           1,358           4,000
Sequencer                   1,084           2,500
==========================  ==============  ============

The lane is the main overrun. It holds two general 16 x 16 complex
multipliers (the W32 twiddle inside the kernel and the lane multiplier) of
about 5,600 cells each, because a 600 ps stage at the slow corner only fits
a Booth row reduction and its final carry-propagate add in separate stages.
The generator's eight pipelined multiply-accumulate units come to about
8,700 cells.

Decision
========

LANES stays at 2, the smallest count the architecture accepts. At 2 lanes
the placed block already holds about 79,700 cells, and 4 lanes would add
about 43,000 more, so 2 is the count nearest the planned 52,000. The block
is therefore about 1.5 times the planned size. The size check of sign-off
allows 1.5 times the locked ``cells`` (104,000), so it is not at risk. The
core grows with the cells at 48 percent utilization, to 214.49 x 153.09 um
instead of the plan's 195 x 139 um.

Not done
========

No area-oriented mapping was tried, because the lane's adders then become
ripple chains that miss the 1 ns clock (seen in the lane's unit runs at 930
ps a stage). Growth through the clock tree and hold repair (finding R9) is
not measured yet.
