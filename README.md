# Cagayan-LCE

Cagayan-LCE (`lce`) is the long-convolution engine of an inference
accelerator. For one channel at a time it computes y = x2 · (h * (x1 · v)):
two BF16 streams are multiplied on entry, convolved causally with a filter
of up to 512 taps that the block generates itself, and gated by a third
stream on exit. Convolution is overlap-save with 1,024-point frames
transformed as 32 x 32 in four passes through two pipelined FFT lanes, in
16-bit block floating point, bit-exact with the Python model in `model/`.
The block is flat, targets 1.0 GHz on ASAP7 and holds seven SRAM macros.

![Placed lce (run 3): macros in dark blue, flops coloured by unit](runs/placed.png)

The block is **not signed off**. The RTL, its testbench and the flow through
placement are complete; the clock tree, routing, GDS and the whole sign-off
run are the open work.

## Targets and results

The targets are those of the specification (`signoff/lce.limits.toml` and
`doc/specification.rst`). Each result names the run in `runs/` that gave it.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +61.8 ps setup at placement, ideal clocks | run 3, b9efe58 |
| Hold at FF, 8 ps uncertainty | 0 ps | not measured (no clock tree) | open |
| Configuration clock, 120 ps uncertainty | 250 MHz | met at placement | run 3 |
| Crossings and resets bounded | 1.0 ns max delay | `signoff --early`: sdc, constrained, exceptions pass | run 3 |
| Frame time (`frame_cycles`) | 2,272 cycles at 2 lanes | 2,264 | run 3, bench `test=workload` |
| Channel switch (`channel_switch_cycles`) | 3,408 cycles at 2 lanes | 3,396 | run 3, bench `test=workload` |
| Outline | 1.4:1, 48% start | 214.49 x 153.09 um (1.401), 48.4% | run 3 |
| SLVT share | at most 35% of cells | 4.43% | run 3 |
| Insertion delay | at most 350 ps | not measured (no clock tree) | open |
| Static IR drop per rail | at most 2% | not measured by sign-off | open |
| Transpose-network routed length | median at most 1.25 x Steiner | not routed; median estimate 7.0 um | open |
| Size | about 52,000 placed cells | 79,678 placed (74,823 + 4,855 taps) | run 3, `runs/01_sizing.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `lce_pkg.sv` sets LANES |
| `model/` | bit-exact reference model, case and ROM generators |
| `tb/` | top-level testbench and behavioural models of the three macros |
| `tests/` | generated cases, unit benches, and the tests of the project's own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS settings and the floorplan, pin, grid, scan and hook scripts |
| `scripts/` | own checks: floorplan, scan chains, scan shift, SLVT share, insertion delay, network length; layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Building and testing

The test command is

    make ci

It runs the sign-off function checks (lock, design, bench, goals, coverage,
mutants), synthesis, floorplan and placement, the floorplan check and its
test, `signoff run --early` on the placed database, the SLVT check and the
four-state reset check. It takes about 24 minutes on 15 cores. `make` alone
builds through placement, and each stage reruns only when the content of its
inputs changes. Results go to `build/`, which is best made a link to a
folder outside the checkout.

Tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform (`FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module
(`PYTHON_EXE`), and Python 3 with NumPy.

## Open work

- Clock tree (SRAM clock pins hung on the register tree), post-tree repair
  at both corners, routing, antennas, fill, GDS and a scripted ECO stage.
- The whole `signoff run` in both modes at both corners, with gate-level
  simulation, equivalence, crossings, power and IR drop.
- Scan chains are stitched by `flow/scan_stitch.tcl` and simulated by
  `scripts/scan_shift_sim.py`; both still need to run on the final netlist.
- The block is about 1.5 times the planned cell count (`runs/01_sizing.rst`).
- Three mutants survive the function check, which still passes its bars:
  a one-cycle delay of the filter transform's start at a channel switch,
  which the throughput limits cannot see; the drain command held on, which
  changes nothing while the drain inputs stay stable during a drain; and a
  lost reset of lane 1's valid delay, whose side band the block does not
  use. No test yet tells them apart from the design.
- Generated decaying filters with small taps reach only about 37 to 44 dB
  of signal-to-noise ratio against the floating-point convolution, because
  the filter transform's first pass does not normalize the taps. The
  testbench's decaying case meets the 40 dB minimum at 43.5 dB.
