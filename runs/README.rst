.. ============================================================================
.. README.rst  Table of implementation runs of lce
.. ============================================================================

====
Runs
====

Each run of the flow that decided something is listed in the following
table with the record that explains it. Slack is setup at the slow corner in
``func`` and hold at the fast corner. Up to run 4 the clocks are ideal and
the parasitics are placement estimates; runs 5 to 8 use the built tree with
placement estimates, and runs 9 to 13 give sign-off's figures from its own
extraction of the routed database. Run 10 is the first full pass, built by
``make signoff`` from a clean checkout, and run 14 the release run under
``--release``. Run 16, the release run of 1.0.1, started from the flow results
of run 15, whose final database is byte-equal to that of run 14. Run 18 is
the release command from a clean checkout of the recovery work, which did
not pass; run 19b built its successor from an empty ``build/``, and run 20
is the release run of 1.1. Run 21 laid out the RTL of release 1.2 from an
empty ``build/``, and run 22, which gives release 1.2, went on from its
global route. Run 23 gives release 1.3 from an empty ``build/``, and run 24
is its release run, whose final DEF and netlist equal run 23's. From run 17 on, area is sign-off's cell area. Up to run 16 area is the
standard-cell area without tap and fill cells, and DRC is the router's
count of violations. Runs 1 and 2 were made on flow files
that were committed later, in 5e5ebbb, with the changes that their records
describe. Run 8 was made on copies of the databases of run 7 and changed no
committed file.

======  ===============================  ==========  ============  ========  ========  ===========  ========  ===  ==========
Run     Purpose and record               Commit      Stage         WNS (ps)  TNS (ps)  Hold (ps)    Overflow  DRC  Area (um2)
======  ===============================  ==========  ============  ========  ========  ===========  ========  ===  ==========
1       first synthesis (01)             before      synthesis     n/a       n/a       n/a          n/a       n/a  10,060
                                         5e5ebbb
2       first placement (02)             before      placement     -2,393.6  -10,095   not read     n/a       n/a  not read
                                         5e5ebbb
3       clean CI run (01, 02)            b9efe58     placement     +61.8     0         -10.6        n/a       n/a  10,985.5
4       chains stitched (03)             26a3b1f     placement     +40.2     0         not read     n/a       n/a  not read
5-7     first clock trees (03)           26a3b1f     clock tree    +1.2      0         +14.9        n/a       n/a  +3.4 %
8       insertion study (04)             26a3b1f     clock tree,   +9.3      0         +14.9        not read  n/a  not read
                                         (copies)    global route
9       route, GDS, sign-off (05)        26a3b1f     GDS,          -3.7      -17       -7.8         0         0    11,950.7
                                                     sign-off
10      first full pass (06)             533d2d8,    ECO,          +45.3     0         +3.0         0         0    12,141.1
                                         ECO of      sign-off
                                         dacf1e5
11      closure at the frozen outline    94a7315,    ECO,          +45.4     0         +4.4         0         0    12,161.2
        (07)                             7b7bc23     sign-off
12      routed ECO on run 11 (07)        436bd91     ECO,          +45.4     0         +7.9         n/a       0    not read
                                                     sign-off
13      release candidate (08)           7b7bc23     ECO,          +45.4     0         +4.4         0         0    12,161.2
                                                     sign-off
14      release 1.0 (08)                 68b9f0e     ECO,          +45.4     0         +4.4         0         0    12,161.2
                                                     sign-off
15      release 1.0.1, stopped at        7743a3c     ECO, views    not read  not read  not read     0         0    not read
        the views (09)
16      release 1.0.1 (09)               dbd2d3b     views,        +45.4     0         +4.4         0         0    12,161.2
                                         on run 15   sign-off
17      restitched chains, sized tree,   e226976,    ECO,          +31.8     0         +0.4         0         0    11,426.3
        recovery (10)                    e1654c3     sign-off
18      release 1.1 candidate, failed    0d12967     ECO, views,   +21.7     0         +0.1         0         0    11,546.4
        (10)                                         sign-off
19      causes of run 18's misses,       4227c8b     ECO           not read  not read  not read     0         0    not read
        stopped in the ECO (10)
19b     release 1.1 candidate from an    ef0118d     ECO, views,   +37.8     0         +0.2         0         0    11,493.5
        empty build (10)                             sign-off
20      release 1.1 (10)                 e2bd484     ECO, views,   +37.8     0         +0.2         0         0    11,493.5
                                                     sign-off
21      block floating point and shift   a3b89a2,    ECO, views,   +38.2     0         -0.1         0         0    11,428.2
        timing, from an empty build      1015165     sign-off
        (11)
22      release 1.2, from run 21's       427a0de     ECO, views,   +34.8     0         +0.1         0         0    11,443.0
        global route (11)                            sign-off
23      release 1.3, block shift of a    44269b9,    ECO, views,   +35.2     0         +0.9         0         0    11,428.7
        block of -1, from an empty       17459d0     sign-off
        build (12)
24      release 1.3, release command     fa3503d     ECO, views,   +35.2     0         +0.9         0         0    11,428.7
        from a clean checkout (12)                   sign-off
======  ===============================  ==========  ============  ========  ========  ===========  ========  ===  ==========

Records are named by their number (01 is ``01_sizing.rst``). The insertion
delay of each tree is in records 03 and 04. The layout pictures are
``placed.png`` (run 3), ``routed_run16.png`` (run 16, release 1.0.1),
``routed_run18.png`` (run 18), ``routed_run19b.png`` (run 19b, release
1.1), ``routed_run22.png`` (run 22, release 1.2) and ``routed.png`` (run 23,
release 1.3),
with the macros in dark blue, flip-flops coloured by unit and other cells in
grey. ``congestion_run16.png``, ``congestion_run18.png``,
``congestion_run19b.png``, ``congestion_run22.png`` and ``congestion.png``
are the routing-usage maps
of the same runs, and
``parent.png`` is the trial parent of run 16. The pictures from run 16 on
carry their legends.
