# Cagayan-LCE

Cagayan-LCE (`lce`) is the long-convolution engine of an inference
accelerator. For one channel at a time it computes y = x2 · (h * (x1 · v)):
two BF16 streams are multiplied on entry, convolved causally with a filter
of up to 512 taps that the block generates itself, and gated by a third
stream on exit. Convolution is overlap-save with 1,024-point frames
transformed as 32 x 32 in four passes through two pipelined FFT lanes, in
16-bit block floating point, bit-exact with the Python model in `model/`.
The block is flat, targets 1.0 GHz on ASAP7 and holds seven SRAM macros.

![Routed lce (run 10): macros in dark blue, flops coloured by unit](runs/routed.png)

The block is **signed off**: run 10, the first full pass, built by
`make signoff` from a clean checkout, gives SIGNOFF PASS with every check of
the `signoff` command passing and an empty pending list, and all of the
project's own scripts pass (`runs/06_first_full_pass.rst`). The timing ECO of
that run changes threshold-voltage flavours only, since the routed form of
the ECO did not complete on this block (see Open work).

The RTL is frozen at commit 533d2d8. Later RTL changes need a reason from a
sign-off report, a design review finding or a failing test (Cagayan-LCE
Specification, section 8, which also gives the frozen outline).

## Targets and results

The targets are those of the specification (`signoff/lce.limits.toml` and
`doc/specification.rst`). Every result comes from run 10, the first full pass
(`runs/06_first_full_pass.rst`): `make signoff` from a clean checkout of
533d2d8, with the swap-only timing ECO of dacf1e5.

| Target | Limit | Result |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +45.3 ps setup at SS in `func` (+756 ps in `shift`), TNS 0 |
| Hold, 8 ps uncertainty | 0 ps at every corner | +3.0 ps at FF, +15.4 ps at TT, +31.2 ps at SS, in both modes |
| Configuration clock, 120 ps uncertainty | 250 MHz | met |
| Crossings and resets bounded | 1.0 ns max delay | crossings 7 of 7; constrained, sdc and exceptions pass |
| Frame time (`frame_cycles`) | 2,272 cycles at 2 lanes | 2,264 (bench `test=workload`) |
| Channel switch (`channel_switch_cycles`) | 3,408 cycles at 2 lanes | 3,396 |
| Outline | frozen at 533d2d8 | die 219.024 x 157.680 um, core 214.704 x 153.360 um, 48.0% at the floorplan |
| SLVT share | at most 35% of cells | 6.07% |
| Insertion delay | at most 350 ps | 309.3 ps worst and 280.5 ps mean at SS, 203.9 ps at FF (extracted) |
| Port skew at the stream ports | 50 ps (5% of the period) | 21.1 ps at SS |
| Static IR drop per rail | at most 2% | 1.46% on VDD, 1.42% on VSS (SRAM power is the locked figure) |
| Transpose-network routed length | median at most 1.25 x Steiner | 1.006 |
| Scan | 9 chains, shift through each | all 9 pass on the final netlist |
| Size | about 52,000 placed cells | 88,453 in the final database with 4,862 taps (`runs/01_sizing.rst`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `lce_pkg.sv` sets LANES |
| `model/` | bit-exact reference model, case and ROM generators |
| `tb/` | top-level testbench and behavioural models of the three macros |
| `tests/` | generated cases, unit benches, the four-state reset check and the tests of the project's own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS settings; floorplan, pin, grid, scan, clock-tree hook, ECO and view scripts |
| `scripts/` | own checks: floorplan, scan chains, scan shift, SLVT share, insertion delay, network length; hold buffers per macro, routing-usage map, layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture and routing-usage map |

## Building and testing

The test command is

    make ci

It runs the sign-off function checks (lock, design, bench, goals, coverage,
mutants), synthesis, floorplan and placement with the scan chains, the
floorplan check and its test, `signoff run --early` on the placed database,
the SLVT and scan-chain checks and the four-state reset check. It took 17
minutes from an empty `build/` at 41dd244.

`make` alone builds through placement. `make cts`, `make route` and
`make final` continue to the routed and filled database and its GDS, and
`make eco` repairs the last timing, slew and port-buffer misses on it
(`flow/eco_start.tcl`, `flow/eco.tcl`) and writes the final database, netlist,
SPEF and GDS to `build/flow/results/lce_eco/`. `make signoff` builds all of
that from a clean checkout and runs the sign-off command with every group in
both modes, then the project's own scripts: SLVT share, scan chains, scan
shift simulation, insertion delay, transpose-network length, the floorplan
check, the four-state reset check, hold buffers per macro and the routing-usage
map. `make views` writes the hand-off views to `build/views/` (GDS, LEF
abstract, SS and FF Liberty each from a session with only its corner loaded,
netlist, SPEF, and the SDC of each mode), and `make pictures` the layout
picture and the routing-usage map. Each stage reruns only when the content of
its inputs changes. Results go to `build/`, which is best made a link to a
folder outside the checkout.

Tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform (`FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, GNU patch, KLayout with its Python module
(`PYTHON_EXE`), and Python 3 with NumPy.

## Open work and known weaknesses

- The clock-tree step names each SRAM clock net after its buffer. Yosys then
  refuses the routed netlist and SPEF drops those nets' parasitics, so the ECO
  start renames them (`flow/eco_start.tcl`). The clock-tree step takes the
  new names at its next change.
- The ECO's detailed route visits the whole die in every pass and took about
  35 minutes an attempt. It stopped at a pin without access point
  (DRT-1231) on a net that the repair had not touched, and now clears that
  net and routes again.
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
- The block is about 1.7 times the planned cell count (`runs/01_sizing.rst`).
- Generated decaying filters with small taps reach only about 37 to 44 dB
  of signal-to-noise ratio against the floating-point convolution, because
  the filter transform's first pass does not normalize the taps. The
  testbench's decaying case meets the 40 dB minimum at 43.5 dB.
