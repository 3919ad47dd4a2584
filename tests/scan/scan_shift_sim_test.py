#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim_test.py  Shift simulation on a netlist with one link cut
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT      = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SIMULATOR = os.path.join(ROOT, "scripts", "scan_shift_sim.py")


def verilog_name(name):
    """Instance name as write_verilog prints it from the database's name."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_]\w*", plain):
        return plain
    return "\\" + plain + " "


def chain_flop(chains, chain, position):
    with open(chains) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 3 and fields[:2] == [str(chain), str(position)]:
                return fields[2]
    raise SystemExit(f"scan_shift_sim_test: chain {chain} has no flop at {position}")


def cut_link(netlist, broken, name):
    """Tie the SI pin of one flop low, which cuts the chain ahead of it."""
    with open(netlist) as source:
        text = source.read()
    head = re.search(r"\n\s*\w+\s+" + re.escape(verilog_name(name)) + r"\s*\(", text)
    if head is None:
        raise SystemExit(f"scan_shift_sim_test: {name} is not in {netlist}")
    end = text.index(";", head.end())
    cell = text[head.end():end]
    cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", cell)
    if count != 1:
        raise SystemExit(f"scan_shift_sim_test: {name} has {count} SI pins")
    with open(broken, "w") as out:
        out.write(text[:head.end()] + cut + text[end:])


def simulate(netlist, chains, work):
    command = [sys.executable, SIMULATOR, "--netlist", netlist, "--chains", chains, "--work", work]
    result = subprocess.run(command, capture_output=True, text=True)
    print("\n".join("    " + line for line in result.stdout.splitlines()))
    verdicts = re.findall(r"^chain (\d+) .* (PASS|FAIL) ", result.stdout, re.MULTILINE)
    return result.returncode, {int(chain): verdict for chain, verdict in verdicts}


def main():
    parser = argparse.ArgumentParser(description="Shift simulation on a good and a cut netlist")
    parser.add_argument("--netlist", required=True, help="stitched gate-level netlist")
    parser.add_argument("--chains", required=True, help="chain description written by the stitching")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--chain", type=int, default=3, help="chain to cut")
    args = parser.parse_args()

    with open(args.chains) as lines:
        count = sum(1 for line in lines if line.startswith("chain "))
    passed = 0
    failed = 0

    print("Stitched netlist")
    status, verdicts = simulate(args.netlist, args.chains, os.path.join(args.work, "good"))
    if status == 0 and len(verdicts) == count and set(verdicts.values()) == {"PASS"}:
        print("PASS  every chain of the stitched netlist shifts")
        passed += 1
    else:
        print("FAIL  the stitched netlist is refused")
        failed += 1

    # Cut in the middle of the chain
    with open(args.chains) as lines:
        header = next(line for line in lines if line.split()[:2] == ["chain", str(args.chain)])
    position = int(header.split()[3]) // 2
    name = chain_flop(args.chains, args.chain, position)
    os.makedirs(args.work, exist_ok=True)
    broken = os.path.join(args.work, "cut_link.v")
    cut_link(args.netlist, broken, name)

    print(f"Chain {args.chain} cut ahead of position {position} ({name})")
    status, verdicts = simulate(broken, args.chains, os.path.join(args.work, "cut"))
    others = {chain: verdict for chain, verdict in verdicts.items() if chain != args.chain}
    if (status != 0 and verdicts.get(args.chain) == "FAIL" and len(others) == count - 1
            and set(others.values()) == {"PASS"}):
        print(f"PASS  the cut fails chain {args.chain} and no other")
        passed += 1
    else:
        print(f"FAIL  the cut is not found on chain {args.chain} alone")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
