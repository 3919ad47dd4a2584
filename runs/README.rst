.. ============================================================================
.. README.rst  Table of implementation runs of lce
.. ============================================================================

====
Runs
====

Each run of the flow that decided something is listed in the following
table with the record that explains it. Slack is setup at the slow corner in
``func`` with the sign-off constraints, before the clock tree, with ideal
clocks and placement parasitics. Area is the standard-cell area without tap
cells. Runs 1 and 2 were made on flow files that were committed later, in
5e5ebbb, with the changes that their records describe.

======  ====================================  ==========  =========  ========  ========  ===========  ========  ===  ==========
Run     Purpose and record                    Commit      Stage      WNS (ps)  TNS (ps)  Hold (ps)    Overflow  DRC  Area (um2)
======  ====================================  ==========  =========  ========  ========  ===========  ========  ===  ==========
1       first synthesis (01_sizing)           before      synthesis  n/a       n/a       n/a          n/a       n/a  10,060
                                              5e5ebbb
2       first placement (02_placement)        before      placement  -2,393.6  -10,095   not read     n/a       n/a  not read
                                              5e5ebbb
3       clean CI run (01_sizing,              b9efe58     placement  +61.8     0         -10.6        n/a       n/a  10,985.5
        02_placement)
======  ====================================  ==========  =========  ========  ========  ===========  ========  ===  ==========

No run in this table has reached the clock tree, routing or a GDS, so there
are no overflow or DRC counts yet. The hold figure of run 3 is before the
clock tree and hold repair. The layout picture of run 3 is ``placed.png``
(macros in dark blue, flip-flops coloured by unit, other cells in grey).
