# Cagayan-LCE

Cagayan-LCE (`lce`) is the long-convolution engine of an inference
accelerator. For one channel at a time it computes y = x2 · (h * (x1 · v)):
two BF16 streams are multiplied on entry, convolved causally with a filter
of up to 512 taps that the block generates itself, and gated by a third
stream on exit. Convolution is overlap-save with 1,024-point frames
transformed as 32 x 32 in four passes through two pipelined FFT lanes, in
16-bit block floating point, bit-exact with the Python model in `model/`.
The block is flat, targets 1.0 GHz on ASAP7 and holds seven SRAM macros.

![Routed lce (run 16, a database byte-equal to the release run 14), flops coloured by unit as its legend gives](runs/routed.png)

The block is **signed off and released as 1.0**: run 14, `make signoff`
from a clean checkout of 68b9f0e with the sign-off command under
`--release`, gives SIGNOFF PASS with every check of the `signoff` command
passing, the committed views equal to the rebuilt ones and the figures within
2 % of `runs/signoff.csv`, and all of the project's own scripts pass
(`runs/08_release.rst`). The outline is the frozen one, and every port path
keeps at least 10 ps of hold at FF (`runs/07_closure.rst`).

Release 1.0.1 changes only the hand-off views, which a parent can now use
as delivered: early and late Liberty models for each mode and corner within
2 ps of the flat block's port timing, a LEF abstract whose pins and supply
straps a parent can reach, and a trial parent built from those views alone
(`make parent`). The layout, RTL, final database and sign-off figures are
those of release 1.0.

Release 1.1, which recovers area and power at the same outline, pins and
RTL, is **not signed off**. The flow of this commit builds its candidate:
in run 18, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout with
an empty `build/`, power falls from 100.55 mW to 94.80 mW and the hold
buffers from 6,416 to 1,936, but sign-off fails the clock-pin slew of one
register-file leaf and the slew of one data net, and setup at SS reads
+21.7 ps against the +30 ps target (`runs/10_recovery.rst`). Those items,
and the views and figures that still belong to release 1.0.1, are listed in
`signoff/pending`.

The RTL is frozen at commit 533d2d8. Later RTL changes need a reason from a
sign-off report, a design review finding or a failing test (Cagayan-LCE
Specification, section 8, which also gives the frozen outline).

## Release 1.1, work in progress

The recovery work of commits e226976 to 0d12967 changes the flow from the
clock tree on, and the flow's hold margins, which placement also reads.
What changed:

- The scan chains are stitched again by clock leaf once the tree is built
  (`flow/scan_restitch.tcl`), which cut the links between leaves from 5,452
  to 994.
- Hold is repaired to the SDC's 8 ps uncertainty on register paths, with
  20 ps below the budgets on port paths and 12 ps of extra uncertainty on
  SRAM pins (`flow/lce_flow.sdc`), in place of 15 ps on every endpoint.
- The tree's leaf buffers are sized to their flops in LVT (BUFx4f to
  BUFx16f, 25 ps of estimated slew at SS), and the branches keep BUFx16f
  SLVT.
- The swap-only ECO mends hold misses by slower flavours and then moves
  every cell with ample setup slack one flavour slower
  (`flow/eco_recover.tcl`).
- `make power-breakdown` splits the sign-off power by group, unit, clock
  gate and flavour, and `make signoff` runs it.

The figures of run 18 against release 1.0.1 are given in the following
table (`runs/10_recovery.rst`, section 5).

| Figure | Release 1.0.1 | Run 18 | Target |
|---|---|---|---|
| `power_mw` at TT, workload | 100.55 mW | 94.80 mW | 98.4 mW |
| logic power (less the SRAMs) | 42.01 mW | 36.26 mW | 39.9 mW |
| clock tree power | 14.87 mW | 9.69 mW | none |
| hold buffers, in all and on scan links | 6,416 and 4,511 | 1,936 and 213 | 1,900 and 500 |
| placed cells without taps | 83,867 | 79,316 | 79,387 |
| setup at SS, `func` | +45.4 ps | +21.7 ps | +30 ps |
| hold at FF | +4.4 ps | +0.1 ps | 0 ps |
| port-path hold at FF | +21.7 ps | +9.74 ps (`scan_in[5]`) | 10 ps |
| insertion at SS | 309.0 ps | 316.0 ps | 350 ps |
| clock-pin slew at TT | 50.3 ps | 64.2 ps | 60 ps |
| SLVT share | 6.05 % | 1.03 % | not above 1.0.1 |
| IR drop, VDD | 1.46 % | 1.46 % | 2 % |

Still open for 1.1: three register-file leaves, whose buffer stands west
of the spectrum SRAM beside one flop while the rest of their flops lie east
of it, so each leaf net runs around the macro; a net of 108 loads that
routing leaves at 372 ps of slew; a recovery floor that the flow's own
timing does not hold at sign-off; 36 hold buffers over the target and
0.26 ps on `scan_in[5]`; and registers behind new clock gates, which the
breakdown offers (2,250 ungated flops that toggle in under 10 % of their
cycles, 2.58 mW of clock pins) but which need an RTL change.

Release 1.0.1 is rebuilt from its own commit: on a clean checkout of
dbd2d3b with an empty `build/`, `make signoff SIGNOFF_FLAGS=--release`.
Its flow does not depend on any later file, and `views/` and
`runs/signoff.csv` of this commit are still those of 1.0.1.

## Release 1.0.1

Release 1.0.1 is commit dbd2d3b. Run 15, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of 7743a3c with an empty
`build/`, rebuilt the final database byte-equal to run 14's and stopped at
the views, where two of the four model sessions shared a report file. Run 16,
the same command on a clean checkout of dbd2d3b at the same path, with
`build/` holding run 15's results (the flow's stamps hash the inputs, which
were unchanged, so it started at the views), gives SIGNOFF PASS with the
committed views equal to the rebuilt ones and every script of the project
passing, the views check and the trial parent among them
(`runs/09_views.rst`). What changed:

- The Liberty models are written by the project's own characterisation
  (`flow/timing_model.tcl`, `scripts/liberty_model.py`), one early and one
  late model for each of `func` and `shift` at SS and FF. Each arc holds the
  derated clock through the block's tree from the clock pin, indexed by the
  clock pin's slew, with 2 ps of guard band. In run 16 the model's slack is
  0.4 to 1.8 ps below the flat block's on all 80 pairs of interface,
  direction, check, corner and mode (run 14: up to 116 ps above).
- The views check compares those 80 pairs against a bound of 2 ps above and
  10 ps below the flat slack, without allowances, and refuses a LEF pin that
  lies under an obstruction of its own layer.
- The LEF abstract keeps an opening at each signal pin and over each M9
  supply strap (`scripts/abstract_lef.py`).
- `make parent` places, clocks and routes a 250-flop parent around one
  block from `views/` alone, with 0 router violations, both supplies
  connected through the block's M9 pins, and positive slack from the models
  at SS and FF in both modes (integration notes, section 8.5).
- The layout picture and the routing-usage map carry legends.

## Release 1.0

Release 1.0 is commit 68b9f0e. Later commits change only the routed form of
the ECO (`ECO_ROUTE=1`, which the release does not use), the run records and
the documents. Closed in this release:

- the outline is a fixed figure of the flow and is checked on the placed
  design against the locked goal,
- the clock-tree step names the SRAM clock nets itself, and the flow stops on
  a net named after an instance,
- port-path hold is at least 21.7 ps at FF in both modes, from the flow's
  own repair,
- hand-off views are committed under `views/` and compared at every full
  sign-off, with a views check and integration notes for the parent.

What stays open is listed under Open work and known weaknesses below, each
with its figure.

## Targets and results

The targets are those of the specification (`signoff/lce.limits.toml` and
`doc/specification.rst`). Every result comes from run 14, the release run
(`runs/08_release.rst`); runs 11 and 13 (`runs/07_closure.rst`), built from
the same flow files, gave the same figures.

| Target | Limit | Result |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +45.4 ps setup at SS in `func` (+759.8 ps in `shift`), TNS 0 |
| Hold, 8 ps uncertainty | 0 ps at every corner | +4.4 ps at FF, +17.8 ps at TT, +35.9 ps at SS, in both modes |
| Port-path hold at FF, resets aside | 10 ps (integration notes) | +21.7 ps (`scan_in[5]`), every other group +29.0 ps or more |
| Configuration clock, 120 ps uncertainty | 250 MHz | met |
| Crossings and resets bounded | 1.0 ns max delay | crossings 7 of 7; constrained, sdc and exceptions pass |
| Frame time (`frame_cycles`) | 2,272 cycles at 2 lanes | 2,264 (bench `test=workload`) |
| Channel switch (`channel_switch_cycles`) | 3,408 cycles at 2 lanes | 3,396 |
| Outline (`die_area_um2`) | at most 34,536 um2 | 34,535.7 um2: die 219.024 x 157.680 um, core 214.704 x 153.360 um |
| SLVT share | at most 35% of cells | 6.05% |
| Insertion delay | at most 350 ps | 309.0 ps worst and 279.8 ps mean at SS, 201.4 ps at FF (extracted) |
| Port skew at the stream ports | 50 ps (5% of the period) | 20.1 ps at SS |
| Clock-pin slew at TT | at most 60 ps (sign-off clock check) | 50.3 ps |
| Static IR drop per rail | at most 2% | 1.46% on VDD, 1.42% on VSS |
| Power at TT, workload run | no limit | 100.5 mW (SRAMs 58.5 mW) |
| Transpose-network routed length | median at most 1.25 x Steiner | 1.007 |
| Scan | 9 chains, shift through each | all 9 pass on the final netlist |
| Size | about 52,000 placed cells | 83,867 placed cells without taps (`runs/01_sizing.rst`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `lce_pkg.sv` sets LANES |
| `model/` | bit-exact reference model, case and ROM generators |
| `tb/` | top-level testbench and behavioural models of the three macros |
| `tests/` | generated cases, unit benches, the four-state reset check and the tests of the project's own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS settings; floorplan, pin, grid, scan, clock-tree hook, ECO and view scripts |
| `scripts/` | own checks: floorplan, scan chains, scan shift, SLVT share, insertion delay, network length, port-path hold, hand-off views; hold buffers, routing-usage map, layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | hand-off LEF, SS and FF Liberty and SDC of both modes, generated by `make views` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture and routing-usage map |

## Building and testing

The test command is

    make ci

It runs the sign-off function checks (lock, design, bench, coverage,
mutants; the goals wait for the full sign-off, since the outline goal needs
a layout), synthesis, floorplan and placement with the scan chains, the
floorplan check and its test, `signoff run --early` on the placed database,
the flow's net-name stop and its test, the SLVT and scan-chain checks and
the four-state reset check. It took 17 minutes from an empty `build/` and
an empty home folder at 68b9f0e.

`make` alone builds through placement. `make cts`, `make route` and
`make final` continue to the routed and filled database and its GDS, and
`make eco` repairs the last setup misses on it by threshold-voltage swaps
(`flow/eco_start.tcl`, `flow/eco.tcl`) and writes the final database, netlist,
SPEF and GDS to `build/flow/results/lce_eco/`. `make eco ECO_ROUTE=1` is the
routed form, which also adds and resizes cells and routes every signal net
again (`ECO_REROUTE=changed` routes only the changed nets), into
`build/flow/results/lce_eco_route/`; sign-off reads it with
`-D eco=lce_eco_route`. `make views` writes the hand-off views to
`build/views/` (GDS, LEF abstract, early and late Liberty models for each
mode at SS and FF, netlist, SPEF, and the SDC of each mode), and
`make commit-views` copies the committed ones to `views/`. `make parent`
builds the trial parent from `views/` into `build/parent/`. `make signoff`
builds all of that from a clean checkout and runs the sign-off command with
every group in both modes, which also compares `views/` with the rebuilt
views, then the project's own scripts: SLVT share, scan chains, scan shift
simulation, insertion delay, transpose-network length, the floorplan check,
the views check, the trial parent, the four-state reset check, hold buffers
and the port-path hold check. The release run is `make signoff SIGNOFF_FLAGS=--release`, and
`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` again after a change that
moves the main figures. `make pictures` writes the layout picture and the
routing-usage map, each with its legend. The tests of the views check and of
the trial parent's checks run on a built database, outside `make signoff`:
`tests/checks/check_views_test.sh build/views build/flow/results/lce_eco`
(16 cases, among them a model with an output-hold arc 5 ps optimistic and
one with a setup arc 15 ps pessimistic) and `make test-parent-checks`
(16 cases). Both passed on the views of 7743a3c. `make power-breakdown`
writes `build/checks/power_breakdown.rst` from the last full sign-off, and
its test is `make test-power-breakdown` (9 cases, passed on release
1.0.1). The ECO's recovery step is tested by
`tests/checks/eco_recover_test.sh build/flow/results/lce_eco` (2 cases,
passed on run 18's database). Each stage reruns only when the content of
its inputs changes. Results go to `build/`, which is best made a link to a
folder outside the checkout.

Tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform (`FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, GNU patch, KLayout with its Python module
(`PYTHON_EXE`), and Python 3 with NumPy.

## Open work and known weaknesses

- The routed ECO (`make eco ECO_ROUTE=1`) completes only by routing every
  signal wire again (46 minutes in run 12, 0 router violations). Confined to
  the changed nets, the router read back about 600 M1 and M2 spacing markers
  and stopped at the same pin without access point (DRT-1231) each time
  (`runs/07_closure.rst`, section 5). A metal-only ECO needs another router
  setting or a newer router.
- Icarus 13 cannot select inside packed arrays of two or more dimensions by a
  loop variable, which `lce_cmul`, `lce_kernel_w8` and `lce_output_convert`
  do since 533d2d8. The four-state reset check compiles those three files with
  the arrays declared unpacked (`tests/reset4/unpacked.patch`, declarations
  only). The RTL takes the same form at its next change.
- Two control mutants survive the testbench: mutant 108 (`u_sequencer.armed`
  armed outside pass 0) and mutant 109 (the frame unit's beat-1 wait
  ignored). No bench run shows either at an output. Reading the RTL suggests
  that neither can change an output, since `permit` is always 1 outside
  pass 0 and the skid buffer's full condition already holds `in_tready` low,
  but no proof of this is in the repository, and no test was found that
  catches either mutant.
- The Liberty models sit 0.4 to 1.8 ps on the pessimistic side of the
  flat block in the views check of run 16 only through their 2 ps guard
  band; without it they read up to 1.6 ps optimistic. A parent whose port nets or clock slews lie far from those
  of the check can read other differences. The reset pins carry no arc, so a
  parent bounds its reset paths by hand (integration notes, section 8.6).
- The port-path hold check reads two files that the sign-off command writes
  (its FF extraction and the constraints it resolved at FF), so that its
  reference registers are sign-off's. A change of the command's output
  layout would stop the check, which then fails.
- The trial parent's M9 joins over the block were checked by the router and
  `check_power_grid` only; no merged GDS of parent and block has been
  through DRC.
- In release 1.0.1 hold buffers are 6,416, 70 % of them on scan links. The
  flow of this commit stitches the chains by clock leaf and leaves 1,936
  (213 on scan links) in run 18, 36 over its target of 1,900.
- The swap-only ECO judges its recovery floor on the flow's own extraction,
  which read setup 13 ps better than sign-off in run 18 and 3.5 ps worse in
  run 17, and SRAM hold paths up to 11 ps worse than sign-off.
- The block is about 1.7 times the planned cell count (`runs/01_sizing.rst`).
- Generated decaying filters with small taps reach only about 37 to 44 dB
  of signal-to-noise ratio against the floating-point convolution, because
  the filter transform's first pass does not normalize the taps. The
  testbench's decaying case meets the 40 dB minimum at 43.5 dB.
