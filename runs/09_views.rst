.. ============================================================================
.. 09_views.rst  Views for a parent and release 1.0.1
.. ============================================================================

=====================================================
Runs 15 and 16: views for a parent and release 1.0.1
=====================================================

Release 1.0 handed over timing models that read optimistic against the flat
block and a LEF abstract that obstructed every layer over the whole outline,
the pins included (``runs/07_closure.rst``, section 8). Release 1.0.1
replaces those views and changes nothing that the final database is built
from. The trials below were made on the final database rebuilt by ``make
eco`` from 77e605f, whose ``6_final.def`` has the md5 of run 14
(619669f46ee4fe729b8c5bcb78948cc1). Runs 15 and 16 are the release runs
(section 4).

1 Timing models
===============

The models of run 14 came from OpenSTA's ``write_timing_model``, which
keeps one clock-to-output table for each arc (the latest, which hold reads
too), writes the arcs from an ideal clock edge at the clock pin, and writes
setup and hold constraints without the derates. The views check passed 35
of its 40 pairs only through allowances for these causes.

The new models are measured by the project. ``flow/timing_model.tcl``
reads the final database and its SPEF at one corner in one mode, reads the
mode's SDC without port drivers, loads and uncertainties, records each
port's clock and reference register instead of applying the port budgets,
and sets every budget to zero. At each table point it reads the setup and
hold slack of every port, and ``scripts/liberty_model.py`` turns them into
an early and a late model (section 8.1 of the integration notes). The four
sessions run side by side at 4 threads, and ``make views`` took 8 minutes.

Three faults were found on the way, each in a trial on the rebuilt
database:

* After a ``set_load`` on an output port, OpenSTA kept the reduced
  parasitics of the port's net from the first load, so the delays at
  later loads were stale or left out the wire. In a session of its own,
  ``set_load 1``, ``4``, ``12`` and ``8`` on ``in_tready`` all read the
  slack of the SDC's 8 fF (229.85 ps). Reading the SPEF again after each
  load gave 250.8, 218.2, 136.7 and 229.85 ps for 1, 12, 40 and 8 fF. The
  session now reads the SPEF again at each load point.
* In ``shift``, OpenSTA passes no clock edge through a clock gate whose
  test enable is held at 1, so 7 of the 9 ``scan_in`` and 6 of the 9
  ``scan_out`` pins had no arc. The session and the views check's flat
  timing now hold the gates' test enables at 0 in ``shift``, which keeps
  each gate's clock arc.
* With three clock slews and five loads, linear interpolation left
  ``in_tready`` 2.1 ps optimistic at SS. Seven loads (8 fF among them) and
  five clock slews brought every pair within +1.6 ps, and a guard band of
  2 ps on every arc moved them to the pessimistic side.

The views check's results on the rebuilt database, model slack less flat
slack over its pairs, are given in the following table.

======================================  =====  ==============  =============
Models                                  Pairs  Difference      Outside the
                                               (ps)            bound
======================================  =====  ==============  =============
run 14, ``write_timing_model``          40     up to +116      35 beyond 5 ps
own tables, 3 x 5 points                80     -10.9 to +17.3  14
own tables, SPEF read at each load      80     -0.1 to +2.1    1
own tables, 5 x 7 points                80     -0.7 to +1.6    0
clock gates' test enables at 0          80     +0.2 to +1.6    0
2 ps guard band (release)               80     -1.8 to -0.4    0
======================================  =====  ==============  =============

2 Abstract
==========

``write_abstract_lef -bloat_occupied_layers`` covers each used layer with one
rectangle. ``scripts/abstract_lef.py`` keeps its pins and replaces its
obstructions by the outline less an opening at each pin and over each M9
supply strap, sized from the wide-shape spacing rules of the technology LEF
(0.072 um on M4 and M5, 1.0 um on M9). The result has 105 obstruction
rectangles, 34 on M4, 38 on M5, 21 on M9 and one on every other layer. The
views check now refuses a pin under an obstruction of its own layer, and
the LEF of run 14 fails it on all 375 pins.

3 Trial parent
==============

``make parent`` builds a parent with 250 flops around one block from the
committed views, with ORFS at 4 threads. In run 16 it took 7 minutes of flow at 4 threads and gave the following
lines (``build/parent/report/parent_report.txt``), with the layout picture
``runs/parent.png``.

::

    Detailed route: 0 violations after 4 passes, 0 entries in the DRC report
    Supply: VDD PASS, VSS PASS (check_power_grid, block pins included)

    Worst slack (ps) by interface, setup at SS and hold at FF, models read early/late
    Interface Block pins     func setup    func hold  shift setup   shift hold
    --------------------------------------------------------------------------
    in        inputs              420.7         44.2       9420.7         44.2
    in        outputs             617.4         78.5       9699.4         78.5
    x2        inputs              358.4         72.3       9358.4         72.3
    x2        outputs             651.2         34.3       9775.1         34.3
    out       inputs              395.2         76.6       9395.2         76.6
    out       outputs             620.7         31.3       9747.5         31.3
    cfg       inputs             3606.5         33.6       9606.5         33.6
    cfg       outputs            3590.5         32.5       9610.5         32.5
    scan      inputs             155.1*         6.5*      6655.1*         6.5*
    scan      outputs             190.2         72.6       6588.0         72.6
    parent    all paths           155.1          6.5       6588.0          6.5

The parent's grid generator stops every M9 strap short of the block, so
``flow/parent/pdn_bridge.tcl`` joins the straps over the block's pins.
Without the joins ``check_power_grid`` fails on ``u_lce/VDD``.

4 Release run
=============

Run 15 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
7743a3c with an empty ``build/``. It built the final database in 86 minutes,
with the router's violation counts of run 14 after every pass and a
``6_final.def`` byte-equal to run 14's (md5
619669f46ee4fe729b8c5bcb78948cc1), and stopped in ``make views`` after 99
minutes:

::

    Error: timing_model.tcl, 168 timing_model: no total capacitance in the report of net scan_in[6]
    make: *** [Makefile:213: views] Error 1

The four model sessions run side by side, and each wrote its net reports to
the same file, so one session read another's report. In the trials this had
not shown. dbd2d3b gives every file of a session its mode and corner and
changes nothing else.

Run 16 was the same command on a clean clone of dbd2d3b at the same path,
with ``build/`` still holding run 15's results. The flow's stamps hash the
contents of each stage's inputs, which dbd2d3b leaves as they were, so the
run started at the views. The rebuilt views were byte-equal to the
committed ones, and the sign-off command gave:

::

    PASS  rebuilt      11 of 11 items passed, 2 s
    PASS  slack        39 of 39 items passed, 221 s
    PASS  drc          3 of 3 items passed, 991 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lce: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` found all 20 main figures within 2 % of ``runs/signoff.csv``,
which was not written again. Every script of the project then passed,
among them the views check (``check_views: PASS lef and liberty in func and
shift at slow and fast checked``) and the trial parent. Run 16 took 42 minutes.

No run of 1.0.1 has gone from an empty ``build/`` to SIGNOFF PASS in one
command: run 15 built the database and run 16 judged it.

5 Not checked
=============

No merged GDS of the trial parent and the block has been through DRC, so
the parent's M9 joins over the block rest on the router's and
``check_power_grid``'s view of the LEF. The models have been compared with
the flat block only in the views check's parent, with its locked port
driver and load.
