import collections
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
MARGIN = 100                          # cycles shifted beyond the longest chain
THROUGH = re.compile(r"(BUF|HB|CKBUF|INV|CKINV)")
INVERTING = re.compile(r"(INV|CKINV)")
OUTPUT_GATE = "scan_out_gate_"    # AND with scan_mode at each scan output


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    if "endmodule" not in text:
        raise ValueError(f"{path} ends before its endmodule")
    cells = {}
    loads = collections.defaultdict(list)
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin == "SI" or (pin == "A" and (THROUGH.match(master) or name.startswith(OUTPUT_GATE))):
                loads[net].append((name, pin))
    for port, net in re.findall(r"^\s*assign\s+(scan_out\[\d+\])\s*=\s*(\S+?)\s*;", text, re.M):
        loads[net].append(("PORT", port))
    for port in re.findall(r"\.\w+\s*\(\s*(scan_out\[\d+\])\s*\)", text):
        loads[port].append(("PORT", port))
    return cells, loads


def stops(net, cells, loads, inverted=0, seen=None):
    """Scan inputs and scan outputs reached from a net through buffers and inverters, with the inversion."""
    seen = seen if seen is not None else set()
    found = []
    for name, pin in loads.get(net, []):
        if name == "PORT" or pin == "SI":
            found.append((name, pin, inverted))
        elif name not in seen:
            seen.add(name)
            master, pins = cells[name]
            if "Y" in pins:
                found += stops(pins["Y"], cells, loads, inverted ^ bool(INVERTING.match(master)), seen)
    return found


def trace(index, cells, loads):
    """Length and output inversion of chain index, or the reason it has none."""
    net, inverted, length = f"scan_in[{index}]", 0, 0
    while True:
        reached = stops(net, cells, loads)
        if len(reached) != 1:
            return None, None, f"after {length} flops the chain reaches {len(reached)} scan inputs or outputs"
        name, pin, through = reached[0]
        inverted ^= through
        if name == "PORT":
            if pin != f"scan_out[{index}]":
                return None, None, f"the chain ends at {pin}"
            return length, inverted, ""
        length += 1
        if length > len(cells):
            return None, None, "the chain runs in a loop"
        inverted ^= 1
        net = cells[name][1].get("QN")
        if net is None:
            return None, None, f"{name} has no QN"


# SIMULATION
def simulate(netlist, build, cycles):
    build.mkdir(parents=True, exist_ok=True)
    models = build / "cells.v"
    subprocess.run([sys.executable, str(ROOT / "scripts" / "cell_models.py"), str(models)], check=True)
    threads = os.environ.get("THREADS", "4")
    sources = [str(models), *sorted(map(str, (ROOT / "rtl" / "macros").glob("*.v"))), str(netlist),
               str(ROOT / "scripts" / "scan_shift_tb.sv")]
    compile_log = build / "verilator.log"
    with open(compile_log, "w") as log:
        built = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", threads,
                                "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
                                "--top-module", "scan_shift_tb", "--Mdir", str(build / "obj"), "-o", "shift",
                                *sources], stdout=log, stderr=subprocess.STDOUT)
    if built.returncode:
        raise RuntimeError(f"the netlist did not compile, see {compile_log}")
    run = subprocess.run([str(build / "obj" / "shift"), f"+cycles={cycles}", "+seed=7",
                          "+verilator+rand+reset+2", "+verilator+seed+7"],
                         capture_output=True, text=True, timeout=1800)
    (build / "shift.log").write_text(run.stdout + run.stderr)
    rows = [tuple(int(word, 16) for word in line.split()[2:4]) for line in run.stdout.splitlines()
            if line.startswith("shift ") and len(line.split()) == 4]
    if run.returncode or "shift done" not in run.stdout or len(rows) != cycles:
        raise RuntimeError(f"the shift run ended early after {len(rows)} of {cycles} cycles")
    return rows


def delay_found(rows, index, longest, expected):
    """The delay and inversion at which scan_out reproduces scan_in, if any, trying the expected one first."""
    bits_in = [(row[0] >> index) & 1 for row in rows]
    bits_out = [(row[1] >> index) & 1 for row in rows]
    candidates = [(delay, inverted) for delay in range(1, longest + 1) for inverted in (0, 1)]
    for delay, inverted in sorted(candidates, key=lambda candidate: candidate != expected):
        if all(bits_out[j] == bits_in[j - delay] ^ inverted for j in range(delay, len(rows))):
            return delay, inverted
    return None, None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_shift.py NETLIST.v BUILD_DIR")
    netlist, build = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        cells, loads = read_netlist(netlist)
    except (OSError, ValueError) as error:
        print(f"scan shift: cannot read the netlist ({error}): FAIL")
        sys.exit(1)

    # EXPECTED CHAINS
    # The kit's scan flop has only QN, so each flop inverts, as does each inverter on the way
    chains = [trace(index, cells, loads) for index in range(CHAINS)]
    flops = sum(1 for master, _ in cells.values() if master.startswith("SDF"))
    longest = max((length for length, _, _ in chains if length), default=0)
    cycles = max(longest, flops // CHAINS) + MARGIN

    try:
        rows = simulate(netlist, build, cycles)
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        print(f"scan shift: cannot simulate ({error}): FAIL")
        sys.exit(1)

    # COMPARISON
    passed = 0
    shifted = 0
    for index, (length, inverted, reason) in enumerate(chains):
        delay, flipped = delay_found(rows, index, cycles - MARGIN // 2, (length, inverted))
        seen = f"out after {delay} cycles{', inverted' if flipped else ''}" if delay else "no copy of the input seen"
        if length is None:
            print(f"chain {index:2}: netlist fault, {reason}; {seen}")
        elif (delay, flipped) != (length, inverted):
            print(f"chain {index:2}: {length} flops{', inverting' if inverted else ''} in the netlist; {seen}")
        else:
            print(f"chain {index:2}: {length} flops, {seen}")
            passed += 1
            shifted += length
    if shifted != flops:
        print(f"{flops - shifted} of {flops} scan flops were not shifted through a working chain")
    verdict = "PASS" if passed == CHAINS and shifted == flops else "FAIL"
    print(f"scan shift: {passed} of {CHAINS} chains shift, {shifted:,} of {flops:,} scan flops: {verdict}")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
