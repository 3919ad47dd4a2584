# Cagayan-LCE

Cagayan-LCE (`lce`) is the long-convolution engine of an inference
accelerator. For one channel at a time it computes y = x2 · (h * (x1 · v)):
two BF16 streams are multiplied on entry, convolved causally with a filter
of up to 512 taps that the block generates itself, and gated by a third
stream on exit. Convolution is overlap-save with 1,024-point frames
transformed as 32 x 32 in four passes through two pipelined FFT lanes, in
16-bit block floating point, bit-exact with the Python model in `model/`.
The block is flat, targets 1.0 GHz on ASAP7 and holds seven SRAM macros.

![Routed lce (run 23, release 1.3), flops coloured by unit as its legend gives](runs/routed.png)

The block is **signed off as release 1.3**: run 23 laid it out from an empty
`build/`, and `make signoff SIGNOFF_FLAGS=--record` at 17459d0 gives
SIGNOFF PASS with every check of the `signoff` command passing in both modes
at every corner, the committed views equal to the rebuilt ones, and all of
the project's own scripts passing (`runs/12_block_shift.rst`, section 3).
Run 24, the release command `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of fa3503d with an empty `build/`, rebuilt the final DEF and
netlist byte-equal to run 23's in 150 minutes and gives SIGNOFF PASS (30
checks, the recorded figures compared) with every project script passing.

The RTL is frozen at commit 533d2d8. Later RTL changes need a reason from a
sign-off report, a design review finding or a failing test (Cagayan-LCE
Specification, section 8, which also gives the frozen outline). The last
such change is 44269b9, for the testbench run `block_float`.

## Release 1.3

Release 1.3 mends one defect of release 1.2. A block whose largest
one's-complement magnitude is 0 holds only 0 and -1, and release 1.2 did not
shift it, so the next pass's halvings rounded every -1 to 0. A filter whose
only non-zero taps are -1 gave all-zero results, and so did a frame whose
pass 2 wrote only 0 and -1. Such a block is now shifted one step further than
a 1 would be, in the taps, the frame passes and the read shift alike
(Cagayan-LCE Specification, section 3.6). Each lane and the generator flag a
negative value beside their maxima (`rtl/lce_lane.sv`,
`rtl/lce_generator.sv`, `rtl/lce_sequencer.sv`), and the bench run
`block_float` holds the cases `minus_one_taps` and `minus_one_pass`, which
fail on release 1.2. The block was laid out again from synthesis with the
flow and constraints of release 1.2, at the same outline, macro places and
pin sides.

The figures of release 1.3 against release 1.2 are given in the following
table (run 23 against run 22).

| Figure | Release 1.2 | Release 1.3 | Limit or target |
|---|---|---|---|
| `power_mw` at TT, workload | 94.55 mW | 94.61 mW | at most 98.4 mW |
| setup at SS, `func` and `shift` | +34.8 ps, +738.4 ps | +35.2 ps, +751.3 ps | 0 ps (+30 ps project target) |
| hold at FF | +0.1 ps | +0.9 ps | 0 ps |
| port-path hold at FF, both modes | +20.5 ps (`scan_in[5]`) | +29.8 ps (`in_tvalid`) | 10 ps |
| hold buffers | 912 | 909 | 1,900 |
| placed cells | 77,571 | 77,211 | none |
| insertion at SS | 317.0 ps | 329.6 ps | 350 ps |
| port skew | 18.6 ps | 29.3 ps | 50 ps |
| clock-pin slew at TT | 55.1 ps | 30.3 ps | 60 ps |
| SLVT share | 1.02 % | 1.11 % | 35 % |
| frame and channel-switch cycles | 2,264 and 3,396 | 2,264 and 3,396 | 2,272 and 3,408 |
| pin positions along their edges | release 1.2 | 280 of 375 moved, 3.1 um median, 13.9 um at most | none |

## Release 1.2

Release 1.2 mends three defects of release 1.1 and is laid out again from
synthesis, at the same outline, macro places and pin sides, with the flow
of release 1.1 and the three flow changes of the last item below. What
changed:

- Each pass's maximum now includes the results that the pass writes in its
  last cycle. Release 1.1 left them out in every frame pass and in both
  passes of the filter transform, so a frame or filter whose largest
  component was among them lost its guard bit or wrapped in the spectrum
  read path (`rtl/lce_lane.sv`).
- The filter transform shifts the taps to full range before its first pass
  and carries the shift in the spectrum exponent (Cagayan-LCE
  Specification, section 3.7). Release 1.1 ran that pass on the raw taps, so
  a filter whose taps were all below 16 gave zero results
  (`rtl/lce_generator.sv`, `rtl/lce_sequencer.sv`, `model/lce_model.py`).
- Shift-mode sign-off and the hand-off `views/lce_shift.sdc` time every
  register behind a clock gate. The shift constraints hold the gates' test
  enables at 0, because with SE at 1 the timer passes no rising edge through
  the kit's clock gates, which left the 9,175 scan flops behind the 76 gates
  untimed in `shift` (`constraints/lce_shift.sdc`).
- The testbench run `block_float` holds the cases that the first two
  defects failed. Global route repairs slew 30 % under the limit and port
  paths 25 ps below their budgets, and the ECO's recovery ends with a round
  of hold swaps, after the misses of run 21 (`runs/11_block_float.rst`).

The figures of release 1.2 against release 1.1 are given in the following
table (run 22 against run 19b).

| Figure | Release 1.1 | Release 1.2 | Limit or target |
|---|---|---|---|
| `power_mw` at TT, workload | 94.72 mW | 94.55 mW | at most 98.4 mW |
| clock tree power | 9.67 mW | 9.56 mW | none |
| hold buffers, in all and on scan links | 860 and 112 | 912 and 98 | 1,900 and 500 |
| placed cells | 78,255 | 77,571 | none |
| setup at SS, `func` and `shift` | +37.8 ps, +752.2 ps | +34.8 ps, +738.4 ps | 0 ps (+30 ps project target) |
| registers timed in `shift` | ungated only | all, 9,175 behind gates | all |
| hold at FF | +0.2 ps | +0.1 ps | 0 ps |
| port-path hold at FF, both modes | +15.6 ps | +20.5 ps (`scan_in[5]`) | 10 ps |
| insertion at SS | 310.4 ps | 317.0 ps | 350 ps |
| port skew at SS | 18.2 ps | 18.5 ps | 50 ps |
| clock-pin slew at TT | 40.8 ps | 55.1 ps | 60 ps |
| SLVT share | 1.06 % | 1.02 % | 35 % |
| IR drop, VDD and VSS | 1.46 %, 1.42 % | 1.46 %, 1.42 % | 2 % |
| frame and channel-switch cycles | 2,264 and 3,396 | 2,264 and 3,396 | 2,272 and 3,408 |
| outline, macro places, pin sides | release 1.0.1 | unchanged | frozen |
| pin positions along their edges | release 1.0.1 | 287 of 375 moved, 1.8 um median, 19.0 um at most | none |

In release 1.1, 7 of the 9 `scan_in` and 6 of the 9 `scan_out` pins had no
timed path in shift sign-off; in release 1.2 every one has. The clock-pin
slew at TT rose from 40.8 to 55.1 ps (at `u_spectrum_path.write_data[214]`).
Its cause was not traced, and it stays within the 60 ps of the sign-off
clock check.


## Release 1.1

Release 1.1 is commit e2bd484, signed off by run 20. Its flow changes from
the clock tree on, and the flow's hold margins, which placement also reads.
What changed:

- The scan chains are stitched again by clock leaf once the tree is built
  (`flow/scan_restitch.tcl`): on the same nine pin pairs and with the same
  lengths, the links between leaves fell from 5,452 to 994.
- Hold is repaired to the specification's 8 ps uncertainty on register
  paths, scan links among them, with no extra margin. Port paths are
  repaired 20 ps below their sign-off budgets (30 ps for the scan inputs),
  so that the 10 ps promised to a parent outlast extraction, and SRAM
  input pins with 12 ps of extra uncertainty, because their paths lost up
  to 10.6 ps from estimates to extraction in release 1.0
  (`flow/lce_flow.sdc`). The hold repair after the tree may use the
  platform's delay cells.
- The tree's 999 leaf buffers are sized to their flops in LVT (BUFx4f to
  BUFx16f, 25 ps of estimated slew at SS), a leaf buffer that the builder
  leaves more than 20 um from its flops is moved onto them, and the 144
  branches keep BUFx16f SLVT (`flow/post_cts.tcl`).
- Slew is repaired 20 % under its limit at global route.
- The swap-only ECO mends hold misses by slower flavours and then moves
  every cell with ample setup slack one flavour slower, leaving every path
  under 35 ps of setup in the flow's timing as it is (`flow/eco_recover.tcl`,
  tested by `tests/checks/eco_recover_test.sh`). It reads sign-off's SPEF
  before the SDC, so that its port budgets count from sign-off's register.
- `make power-breakdown` splits sign-off's power by group, unit, clock gate
  and flavour (`runs/10_power_1_0_1.rst`, `runs/10_power_run19b.rst`), and
  `make signoff` runs it and the hold-buffer targets.

The figures of release 1.1 against release 1.0.1 are given in the following
table (`runs/10_recovery.rst`, section 9, run 19b, whose results run 20
rebuilt).

| Figure | Release 1.0.1 | Release 1.1 | Target of 1.1 |
|---|---|---|---|
| `power_mw` at TT, workload | 100.55 mW | 94.72 mW | at most 98.4 mW |
| logic power (less the SRAMs' 58.54 mW) | 42.01 mW | 36.18 mW (-13.9 %) | 5 % below 1.0.1 |
| clock tree power | 14.87 mW | 9.67 mW | none |
| leakage at TT, standard cells | 0.151 mW | 0.061 mW | none |
| hold buffers, in all and on scan links | 6,416 and 4,511 | 860 and 112 | 1,900 and 500 |
| placed cells | 83,867 | 78,255 | fewer than 78,311 |
| setup at SS, `func` | +45.4 ps | +37.8 ps | +30 ps |
| hold at FF | +4.4 ps | +0.2 ps | 0 ps |
| port-path hold at FF, both modes | +21.7 ps | +15.6 ps (`out_tready`) | 10 ps |
| insertion at SS | 309.0 ps | 310.4 ps | 350 ps |
| port skew at SS | 20.1 ps | 18.2 ps | 50 ps |
| clock-pin slew at TT | 50.3 ps | 40.8 ps | 60 ps |
| SLVT share | 6.05 % | 1.06 % | not above 1.0.1 |
| IR drop, VDD and VSS | 1.46 %, 1.42 % | 1.46 %, 1.42 % | 2 % |
| transpose-network median | 1.007 | 1.007 | 1.25 |
| frame and channel-switch cycles | 2,264 and 3,396 | 2,264 and 3,396 | unchanged |
| LEF PIN sections, outline, macros | release 1.0.1 | byte-equal LEF | unchanged |

Release 1.0.1 is rebuilt from its own commit: on a clean checkout of
dbd2d3b with an empty `build/`, `make signoff SIGNOFF_FLAGS=--release`.
Its flow depends on no later file. `make ci` on a clean checkout of
dbd2d3b with an empty `build/` and an empty home folder passed in 21
minutes beside run 20 (function checks, placement and the early sign-off);
the full release command at dbd2d3b was not run again for release 1.1.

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
`doc/specification.rst`), and the power target is the project's own (a goal
in `signoff/lce.toml`). Every result comes from run 23
(`runs/12_block_shift.rst`, section 3).

| Target | Limit | Result |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +35.2 ps setup at SS in `func` (+751.3 ps in `shift`, every register timed), TNS 0 |
| Hold, 8 ps uncertainty | 0 ps at every corner | +0.9 ps at FF, +6.7 ps at TT, +17.5 ps at SS, in both modes |
| Port-path hold at FF, resets aside | 10 ps (integration notes) | +29.8 ps (`in_tvalid`), every other group +32.4 ps or more |
| Configuration clock, 120 ps uncertainty | 250 MHz | met |
| Crossings and resets bounded | 1.0 ns max delay | crossings 10 of 10; constrained, sdc and exceptions pass |
| Frame time (`frame_cycles`) | 2,272 cycles at 2 lanes | 2,264 (bench `test=workload`) |
| Channel switch (`channel_switch_cycles`) | 3,408 cycles at 2 lanes | 3,396 |
| Accuracy against the floating-point convolution | 40 dB on white noise and 34 dB on peak frames, through single-tap filters (Cagayan-LCE Specification, section 3.10) | met by every single-tap case and family in the model; longer filters have no minimum |
| Outline (`die_area_um2`) | at most 34,536 um2 | 34,535.7 um2: die 219.024 x 157.680 um, core 214.704 x 153.360 um |
| SLVT share | at most 35% of cells | 1.11% |
| Insertion delay | at most 350 ps | 329.6 ps worst and 289.7 ps mean at SS, 220.3 ps at FF (extracted) |
| Port skew at the stream ports | 50 ps (5% of the period) | 29.3 ps at worst, SS |
| Clock-pin slew at TT | at most 60 ps (sign-off clock check) | 30.3 ps |
| Static IR drop per rail | at most 2% | 1.46% on VDD, 1.42% on VSS |
| Power at TT, workload run | 98.4 mW (project goal) | 94.61 mW (SRAMs 58.54 mW) |
| Transpose-network routed length | median at most 1.25 x Steiner | 1.008 |
| Scan | 9 chains, shift through each | all 9 pass on the final netlist |
| Size | about 52,000 placed cells | 77,211 placed cells (`runs/01_sizing.rst`) |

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
the four-state reset check. It took 22 minutes from an empty `build/` and
an empty home folder at 20ed8d8, beside a detailed route, and 23 minutes
at fa3503d.

`make` alone builds through placement. `make cts`, `make route` and
`make final` continue to the routed and filled database and its GDS, and
`make eco` repairs the last setup and hold misses on it by
threshold-voltage swaps and then moves cells with ample setup slack to a
slower flavour (`flow/eco_start.tcl`, `flow/eco.tcl`,
`flow/eco_recover.tcl`), and writes the final database, netlist,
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
the views check, the trial parent, the power breakdown, the four-state
reset check, the hold-buffer count against the targets of release 1.1 and
the port-path hold check. The release run is `make signoff SIGNOFF_FLAGS=--release`, and
`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` again after a change that
moves the main figures. `make pictures` writes the layout picture and the
routing-usage map, each with its legend. The tests of the views check and of
the trial parent's checks run on a built database, outside `make signoff`:
`tests/checks/check_views_test.sh build/views build/flow/results/lce_eco`
(16 cases, among them a model with an output-hold arc 5 ps optimistic and
one with a setup arc 15 ps pessimistic) and `make test-parent-checks`
(16 cases). Both passed on the views of 7743a3c and, 16 of 16 each, on
those of run 23. `make power-breakdown`
writes `build/checks/power_breakdown.rst` from the last full sign-off, and
its test is `make test-power-breakdown` (9 cases, passed on release
1.0.1 and, 9 of 9, on runs 19b and 23). The ECO's recovery step is tested by
`tests/checks/eco_recover_test.sh build/flow/results/lce_eco` (2 cases,
passed on run 18's database, on run 19's extraction and on the final
databases of runs 19b and 23). Each stage reruns only when the content of
its inputs changes. Results go to `build/`, which is best made a link to a
folder outside the checkout.

Tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform (`FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, GNU patch, KLayout with its Python module
(`PYTHON_EXE`), and Python 3 with NumPy.

## Open work and known weaknesses

- The routed ECO (`make eco ECO_ROUTE=1`), which the release flow does not
  use, last ran in run 12 at 436bd91. It completes only by routing every
  signal wire again (46 minutes, 0 router violations). Confined to
  the changed nets, the router read back about 600 M1 and M2 spacing markers
  and stopped at the same pin without access point (DRT-1231) each time
  (`runs/07_closure.rst`, section 5). A metal-only ECO needs another router
  setting or a newer router.
- Icarus 13 cannot select inside packed arrays of two or more dimensions by a
  loop variable, which `lce_cmul`, `lce_kernel_w8` and `lce_output_convert`
  do since 533d2d8. The four-state reset check compiles those three files with
  the arrays declared unpacked (`tests/reset4/unpacked.patch`, declarations
  only).
- The block shift of a block of 0 and -1 is tested in the taps (case
  `minus_one_taps`) and in pass 2 of a frame (case `minus_one_pass`), where
  the -1 lies on line 0, which lane 0 writes. A sequencer that read only
  lane 0's flag would pass every bench run, and the same rule in the filter
  transform's passes and read shift is reached by no case, since those
  passes start from normalized taps (Cagayan-LCE Specification, section
  3.6).
- One control mutant survives the testbench at 20ed8d8: mutant 109
  (`u_sequencer.armed` armed outside pass 0, `make ci`). The draw of release
  1.2 also left the frame unit's beat-1 wait ignored (`u_frame_unit.accepted`
  stuck at 1), which the present draw does not pick. No bench run shows
  either at an output. Reading the RTL suggests that neither can change an
  output, since `permit` is always 1 outside pass 0 and the skid buffer's
  full condition already holds `in_tready` low, but no proof of this is in
  the repository, and no test was found that catches either.
- The Liberty models sit 0.4 to 1.8 ps on the pessimistic side of the
  flat block in the views checks of runs 16 and 22 only through their 2 ps
  guard band; without it they read up to 1.6 ps optimistic. A parent whose port nets or clock slews lie far from those
  of the check can read other differences. The reset pins carry no arc, so a
  parent bounds its reset paths by hand (integration notes, section 8.6).
- The port-path hold check reads two files that the sign-off command writes
  (its FF extraction and the constraints it resolved at FF), so that its
  reference registers are sign-off's. A change of the command's output
  layout would stop the check, which then fails.
- The trial parent's M9 joins over the block were checked by the router and
  `check_power_grid` only; no merged GDS of parent and block has been
  through DRC.
- Hold inside the block is +0.9 ps at FF, since register paths are
  repaired to the specification's 8 ps uncertainty with no extra margin. A
  parent that times the block flat, rather than through its views, reads
  such paths a few picoseconds worse than the block alone and finds no
  margin there. Port paths keep at least 29.8 ps.
- No register was put behind a new clock gate. The power breakdown gives
  2,250 ungated flops that toggle in fewer than 10 % of their cycles, whose
  clock pins draw 2.58 mW at most, and the output unit's gates pass every
  clock edge of the workload. Gating them is an RTL change.
- The swap-only ECO judges its recovery floor on the flow's own timing of
  sign-off's extraction. In run 19b it read +37.8 ps after recovery, as
  sign-off did, in run 22 +35.0 ps against sign-off's +34.8 ps, and in run
  23 +35.2 ps as sign-off did; in run
  18, with its SDC read before the SPEF, the two differed by 13 ps.
- The clock-pin slew at TT read 55.1 ps in run 22 and 30.3 ps in run 23,
  and the worst insertion at SS 317.0 and 329.6 ps, with the same flow on
  the two placements. Neither change was traced to a cause, so the margins
  to the 60 ps and 350 ps limits are not known to hold for another
  placement.
- The block is about 1.5 times the planned cell count (77,211 placed cells
  against about 52,000; `runs/01_sizing.rst`).
- Through 512-tap filters whose spectrum lies in a few bins, such as smooth
  filters that follow the decay window alone at slow decays, accuracy falls
  to about 23 dB on white noise (Cagayan-LCE Specification, section 3.10).
  The pass-2 product is rounded to 16 bits with one exponent per frame, and
  raising it needs wider frame passes or spectra, which is an architecture
  change.
