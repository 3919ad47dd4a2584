#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py  Shift a pattern through every scan chain of lce
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT      = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH     = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
CELL_GATES = sorted(glob.glob(os.path.join(ROOT, "tests", "scan", "ICG*.sv")))
MACROS    = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.sv")))

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR   = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIB_GROUP = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Bits shifted in beyond each chain's length
MARGIN    = 16
THREADS   = 4


def fail(text):
    print(f"scan_shift_sim: {text}", flush=True)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as out:
            tail = out.read().splitlines()[-20:]
        fail(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


# ----------------------------------------------------------------------------
# Chains and netlist
# ----------------------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    chains = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 7:
                chains[int(fields[1])] = {"clock": fields[2], "length": int(fields[3]),
                                          "inverted": int(fields[4]), "flops": 0}
            elif len(fields) == 3 and fields[0].isdigit() and int(fields[0]) in chains:
                chains[int(fields[0])]["flops"] += 1
            else:
                fail(f"{path} line {number} is not understood: {line.strip()}")
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"{path} does not number its chains from 0")
    for index, chain in chains.items():
        if chain["length"] != chain["flops"] or chain["length"] == 0:
            fail(f"{path} gives chain {index} {chain['length']} flops but lists {chain['flops']}")
        if chain["inverted"] != chain["length"] % 2:
            fail(f"{path} gives chain {index} an inversion that its length contradicts")
    return chains


def netlist_masters(path):
    """Masters used by the netlist, and those used only without any pin."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    used = set()
    with_pins = set()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)$")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            used.add(match.group(1))
            if not match.group(3).startswith(");"):
                with_pins.add(match.group(1))
    return used, used - with_pins


def liberty_files(masters):
    flavours = set()
    for name in masters:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if match:
            flavours.add(VT_SUFFIX[match.group(1)])
    files = []
    for flavour in sorted(flavours):
        for group in LIB_GROUP:
            found = glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one TT Liberty file for {group} {flavour}, found {len(found)}")
            files.append(found[0])
    return files


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.MULTILINE))
    return names


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

def pattern(seed, length):
    """Bits of a 16-bit Fibonacci LFSR (x^16 + x^14 + x^13 + x^11 + 1)."""
    state = 0xACE1 ^ (seed * 0x1F35)
    state = state or 1
    bits = []
    for _ in range(length):
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of lce")
    parser.add_argument("--netlist", required=True, help="stitched gate-level netlist")
    parser.add_argument("--chains", required=True, help="chain description written by the stitching")
    parser.add_argument("--work", required=True, help="build folder")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)
    count = len(chains)

    # Cell models
    used, pinless = netlist_masters(args.netlist)
    cells = os.path.join(args.work, "cells.v")
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files(used))
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"],
        os.path.join(args.work, "cells.log"))

    # Physical cells without pins are stubbed, and anything else must have a model
    models = [cells] + CELL_GATES + MACROS
    defined = defined_modules(models) | {"lce"}
    stubs = sorted(pinless - defined)
    missing = sorted(used - defined - set(stubs))
    if missing:
        fail(f"no simulation model for {', '.join(missing[:5])}")
    stub_file = os.path.join(args.work, "physical_cells.v")
    with open(stub_file, "w") as out:
        for name in stubs:
            out.write(f"module {name}();\nendmodule\n")

    # Stimulus: each chain takes its own pattern, then zeros
    cycles = max(2 * chain["length"] + MARGIN for chain in chains.values())
    patterns = {index: pattern(index + 1, chain["length"] + MARGIN) for index, chain in chains.items()}
    stimulus = os.path.join(args.work, "stimulus.hex")
    with open(stimulus, "w") as out:
        for cycle in range(cycles):
            word = 0
            for index, bits in patterns.items():
                if cycle < len(bits):
                    word |= bits[cycle] << index
            out.write(f"{word:x}\n")

    # Bench
    build = os.path.join(args.work, "obj")
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(THREADS),
         "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb", "--Mdir", build,
         f"-GCHAINS={count}", f"-GCYCLES={cycles}",
         args.netlist, stub_file, *models, BENCH],
        os.path.join(args.work, "verilator.log"))
    built = time.time()

    observed = os.path.join(args.work, "observed.hex")
    if os.path.exists(observed):
        os.remove(observed)
    run([os.path.join(build, "Vscan_shift_tb"), f"+stimulus={stimulus}", f"+observed={observed}"],
        os.path.join(args.work, "run.log"))
    finished = time.time()

    with open(observed) as lines:
        samples = [line.strip() for line in lines if line.strip()]
    if len(samples) != cycles:
        fail(f"the bench recorded {len(samples)} of {cycles} cycles")
    values = []
    for number, sample in enumerate(samples):
        if not re.fullmatch(r"[0-9a-f]+", sample):
            fail(f"cycle {number} reads {sample}, not a hexadecimal word")
        values.append(int(sample, 16))

    # Sample t shows the bit shifted in at t - length, inverted once a flop
    failures = 0
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        bits = patterns[index]
        wrong = []
        for offset, bit in enumerate(bits):
            seen = (values[length + offset] >> index) & 1
            if seen != bit ^ chain["inverted"]:
                wrong.append(length + offset)
        state = "PASS" if not wrong else "FAIL"
        detail = f"first mismatch at cycle {wrong[0]}" if wrong else "all bits as shifted in"
        print(f"chain {index}  {chain['clock']:8s} {length:5d} flops  "
              f"{'inverted' if chain['inverted'] else 'true    '}  "
              f"{len(bits) - len(wrong):5d}/{len(bits)} bits  {state}  {detail}")
        failures += bool(wrong)

    print(f"scan_shift_sim: {cycles} cycles, build {built - start:.0f} s, run {finished - built:.1f} s")
    if failures:
        fail(f"{failures} of {count} chains FAIL")
    print(f"scan_shift_sim: all {count} chains PASS")


if __name__ == "__main__":
    main()
