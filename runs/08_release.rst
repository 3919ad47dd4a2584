.. ============================================================================
.. 08_release.rst  Release runs of lce 1.0
.. ============================================================================

==============================
Runs 13 and 14: Release 1.0
==============================

Run 14 is the release run of lce 1.0. It was made on a clean clone of commit
68b9f0e with an empty ``build/``, by one command:

::

    make signoff SIGNOFF_FLAGS=--release

It built the block from synthesis to the filled database, the swap-only
timing ECO and the hand-off views, ran the sign-off command with every group
under ``--release`` (``-j 8``) and then every script of the project, and
ended with exit status 0 after 103 minutes.

Run 13 was the same command on a clean clone of 7b7bc23 and also gave
SIGNOFF PASS under ``--release``, in 102 minutes. At that commit, however,
``make ci`` failed: its function checks included the goals, and the outline
goal that the limits now hold needs a layout, so the goals check stopped on
a missing figure (``die_area_um2``). 68b9f0e leaves the goals to the full
sign-off and changes nothing else that a build reads. The CI entry point
then passed on a clean clone of 68b9f0e with an empty home folder, in 17
minutes.

Every figure of sign-off in runs 13 and 14 equals that of run 11
(``runs/07_closure.rst``), made from the same flow files, and the detailed
router gave the same violation count after each of its seven passes
(23,392, 2,317, 1,525, 18, 2, 2 and 0), so the flow repeats exactly at 8
threads. The figures below are those of run 14.

1 Sign-off
==========

The sign-off command's verdict under ``--release``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        39 of 39 items passed, 156 s
    PASS  lvs          7 of 7 items passed, 177 s
    PASS  drc          3 of 3 items passed, 728 s
    PASS  mutants      2 of 2 items passed, 793 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lce: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` found the five committed views under ``views/`` equal to those
that the run built. ``record`` compared the main figures with
``runs/signoff.csv``, which was not written again, and all 20 lie within 2 %
(a slack within 20 ps). Not applicable: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no
hardened block) and ``faults`` (no planted fault is listed).

The following table gives each check with its main figure.

===========  ======  ==============================================================
Check        Result  Figure
===========  ======  ==============================================================
lock         pass    limits equal to the locked copy, with the outline goal
rebuilt      pass    LEF, SS and FF Liberty, SDC of both modes equal the rebuilt ones
design       pass    14 of 14 items
bench        pass    14 of 14 items, frame 2,264 and switch 3,396 cycles
coverage     pass    99.3 % of lines, 98.9 % of branches
mutants      pass    30 of 30 drawn, 18 of 20 in control logic (survivors 108, 109)
goals        pass    frame and switch cycles 8 and 12 below, die 34,535.7 um2
size         pass    77,826 synthesized cells, 72,395 logic cells
structure    pass    6 of 6 items
equiv        pass    final against synthesized netlist, 6 of 6 items
rtl          pass    final netlist against the RTL, 6 of 6 items
gatesim      pass    20 of 20 runs
crossings    pass    7 of 7 items
placement    pass    4 of 4 items, 83,867 placed cells
grid         pass    7 of 7 items
routing      pass    0 router violations, 395,092 um of wire
macros       pass    15 of 15 items
lvs          pass    7 of 7 items
drc          pass    3 of 3 items, rules of stock blocks aside
power        pass    100.5 mW at TT on the workload run (SRAMs 58.5 mW)
ir           pass    1.46 % on VDD, 1.42 % on VSS (limit 2 %)
parasitics   pass    every loaded net annotated at SS, TT and FF
corners      pass    11 of 11 items
slack        pass    39 of 39 items, both modes at SS, TT and FF
clocks       pass    clock-pin slew 50.3 ps at TT, port skew 20.1 ps at SS
electrical   pass    13 of 13 items
sdc          pass    23 of 23 items
constrained  pass    19 of 19 items
exceptions   pass    3 of 3 items
===========  ======  ==============================================================

2 Worst paths
=============

The worst path of each check, mode and corner is given in the following
table. Hold in ``shift`` equals hold in ``func`` at every corner.

=====  ======  ==========  =============================================================
Mode   Corner  Slack (ps)  Path
=====  ======  ==========  =============================================================
func   SS      +45.4       setup, ``out_tready`` to ``u_output_unit.u_output.out_data[52]``
func   TT      +153.2      setup, the same path
func   FF      +214.7      setup, the same path
shift  SS      +759.8      setup, ``command_address[2]`` to ``access_address[2]``
shift  FF      +881.7      setup, the same path
func   SS      +35.9       hold, ``u_multiply.partial[251]`` to ``partial[149]`` (SI)
func   TT      +17.8       hold, ``u_stage1.delay[254]`` to ``delay[224]`` (SI)
func   FF      +4.4        hold, ``u_spectrum_path.address[13]`` to ``u_spectrum1`` address
func   FF      +50.3       output hold, ``cfg_rdata[2]``
=====  ======  ==========  =============================================================

The setup path from ``out_tready`` has the 500 ps input budget of the output
stream and then a wide enable into the output buffer. The worst hold at FF
is an SRAM address pin, 4.4 ps over the 8 ps uncertainty.

3 Own scripts
=============

Every script that ``make signoff`` runs after the command passed:

::

    check_slvt: PASS SLVT share 6.05% is within 35%
    check_scan: all passed
    check_insertion: PASS slow insertion delay 309.0 ps at most, within 350 ps
    check_insertion: PASS fast insertion delay 201.4 ps at most, within 350 ps
    check_network_length: PASS median routed length 1.007 times Steiner, within 1.25
    check_floorplan: all passed
    check_views: PASS lef and liberty at slow and fast checked
    scan_shift_sim: all 9 chains PASS
    reset4_unknown_samples  0
    hold_buffers_total    6416
    check_port_hold: PASS func every group holds at least 10 ps, 367 ports timed, 2 held
    check_port_hold: PASS shift every group holds at least 10 ps, 367 ports timed, 2 held

The port-path hold at FF is at least 21.7 ps in both modes, at
``scan_in[5]``, and at least 28.97 ps on the stream and register ports. The
views check found 5 of 40 model and flat pairs within 5 ps and the others in
its four classes of model optimism (``runs/07_closure.rst``, section 8).

4 Layout
========

``runs/routed_run16.png`` is the layout picture and ``runs/congestion_run16.png`` the
routing-usage map of run 13 (``make pictures``), whose database equals this
run's. The busiest layer is M3,
at 48.2 % in the 99th percentile of tiles and 53.1 % in the worst tile, at
the west edge beside the input-stream pins.

5 Not run or not checked
========================

* The README's commands were tried from clean checkouts as follows:
  ``make signoff`` under ``--release`` in runs 13 and 14, ``make signoff``
  without it in run 11, ``make ci`` through the CI entry point with an empty
  home folder at 68b9f0e, and ``make pictures`` on the database of run 13. ``make eco ECO_ROUTE=1`` is
  recorded in ``runs/07_closure.rst``, section 5.
* No parent was built, so the views were timed only in the views check's own
  parent netlist.
