import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IDLE_LIMIT = 0.15                     # idle power over the standard-cell power at full load
RUNS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("workload_start_ns", "workload_end_ns")}
SCOPE = "power_trace/bench/dut"
IDLE_CLOCK_GATES = ("u_control_gate.",)   # the only gate that may pass edges in idle


def report_power(database, build):
    command = shlex.split(os.environ.get("LAYOUT_RUN", ""))
    if not command:
        raise RuntimeError("LAYOUT_RUN names no layout tool")
    environment = dict(os.environ, POWER_DB=str(database), POWER_DIR=str(build), POWER_SCOPE=SCOPE,
                       THREADS=os.environ.get("THREADS", "4"))
    run = subprocess.run([*command, str(ROOT / "scripts" / "idle_power.tcl")], env=environment,
                         capture_output=True, text=True, timeout=3600)
    (build / "power.log").write_text(run.stdout + run.stderr)
    if run.returncode:
        raise RuntimeError(f"the power session stopped, see {build / 'power.log'}")
    return {run: json.loads((build / f"{run}.json").read_text()) for run in RUNS}


def constrained_period():
    """The core period in ps of the constraints that the power session reads."""
    grade = os.environ.get("GRADE_SDC", "")
    if not grade:
        return 1000
    found = re.search(r"^\s*set\s+core_period\s+(\d+)\s*$", (ROOT / grade).read_text(), re.M)
    if not found:
        raise ValueError(f"{grade} sets no core_period")
    return int(found[1])


def build_bench(netlist, build, bench_root, kept=()):
    models = build / "cells.v"
    subprocess.run([sys.executable, str(ROOT / "scripts" / "cell_models.py"), str(models)], check=True,
                   stdout=subprocess.DEVNULL)

    # Only the nets of the slice are dumped, not the insides of the cell and memory models. The clock gates'
    # outputs are kept public, or the simulator may merge one into the net it drives and leave it out of the dump.
    config = build / "trace.vlt"
    lines = ["`verilator_config", 'tracing_off -file "*/cells.v"', 'tracing_off -file "*/rtl/macros/*"']
    lines += [f'public_flat -module "dbe_slice" -var "{net}"' for net in sorted(kept)]
    config.write_text("\n".join(lines) + "\n")
    sources = [config, models, *sorted((ROOT / "rtl" / "macros").glob("*.v")), netlist,
               bench_root / "tb" / "dbe_slice_tb.sv", ROOT / "scripts" / "power_trace.sv"]
    threads = os.environ.get("THREADS", "4")
    with open(build / "verilator.log", "w") as log:
        built = subprocess.run(["verilator", "--binary", "--timing", "-j", threads, "-Wno-fatal", "-Wno-lint",
                                "-Wno-style", "--trace", "--trace-underscore",
                                "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                                f"-I{bench_root / 'tests' / 'cases' / 'bench'}",
                                f"-I{bench_root / 'tests' / 'cases' / 'latency'}", "--top-module", "power_trace",
                                "--Mdir", str(build / "obj"), "-o", "sim", *map(str, sources)],
                               stdout=log, stderr=subprocess.STDOUT)
    if built.returncode:
        raise RuntimeError(f"the bench did not compile on the netlist, see {build / 'verilator.log'}")


def trace(run, build, bench_root, period="1.0"):
    """Runs the bench once to find the run's window, then again to dump the slice's nets over it."""
    simulation = [str(build / "obj" / "sim"), f"+test={run}", f"+period_ns={period}"]
    first = subprocess.run(simulation, cwd=bench_root, capture_output=True, text=True, timeout=3600)
    (build / f"{run}.log").write_text(first.stdout + first.stderr)
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", first.stdout, re.M))
    start, end = (figures.get(name) for name in RUNS[run])
    if start is None or end is None or int(end) <= int(start):
        raise RuntimeError(f"the {run} run gave no window, see {build / f'{run}.log'}")
    dump = build / f"{run}.vcd"
    second = subprocess.run([*simulation, f"+trace_from_ns={start}", f"+trace_to_ns={end}", f"+trace_file={dump}"],
                            cwd=bench_root, capture_output=True, text=True, timeout=3600)
    (build / f"{run}_trace.log").write_text(second.stdout + second.stderr)
    if f"TRACE {start} {end}" not in second.stdout or not dump.exists():
        raise RuntimeError(f"the {run} run did not dump its window, see {build / f'{run}_trace.log'}")
    verdict = "BENCH PASS" if "BENCH PASS" in first.stdout else "no BENCH PASS"
    print(f"{run}: window {start} to {end} ns, {verdict} on the netlist")
    return int(start), int(end)


def gated_clocks(netlist):
    """The net on the output of each clock gate, by the gate's name."""
    text = netlist.read_text()
    found = {}
    for name, body in re.findall(r"^\s*ICG\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        output = re.search(r"\.GCLK\(\s*(\\\S+|[\w\[\]]+)\s*\)", body)
        if not output:
            raise ValueError(f"clock gate {name} has no GCLK net")
        found[name.lstrip("\\")] = output[1].lstrip("\\")
    if not found:
        raise ValueError("the netlist holds no clock gate")
    return found


def toggles(dump, nets):
    """Changes of each named net in a VCD file, the value at the start not counted."""
    codes = {}
    for line in open(dump):
        if line.startswith("$enddefinitions"):
            break
        words = line.split()
        if len(words) >= 5 and words[0] == "$var" and words[4].lstrip("\\") in nets:
            codes[words[3]] = words[4].lstrip("\\")
    missing = set(nets) - set(codes.values())
    if missing:
        raise ValueError(f"the dump holds no net {sorted(missing)[0]}")
    counts = dict.fromkeys(nets, 0)
    seen = set()
    timed = False
    for line in open(dump):
        if line.startswith("#"):
            timed = True
        elif timed and len(line) > 1 and line[0] in "01xz" and line[1:].strip() in codes:
            code = line[1:].strip()
            if code in seen:
                counts[codes[code]] += 1
            seen.add(code)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=Path)
    parser.add_argument("netlist", type=Path, help="the netlist written from that database")
    parser.add_argument("build", type=Path)
    parser.add_argument("--bench-root", type=Path, default=ROOT, help="where tb/ and the bench's cases lie")
    parser.add_argument("--period", default="1.0", help="core_clk period of the bench in ns; GRADE_SDC gives the "
                        "constraints of a grade other than the standard one")
    arguments = parser.parse_args()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    bench_root = arguments.bench_root.resolve()

    try:
        if round(1000 * float(arguments.period)) != constrained_period():
            raise ValueError(f"the bench runs at {arguments.period} ns and the constraints at "
                             f"{constrained_period()} ps")
        for given in (arguments.database, arguments.netlist):
            if not given.exists():
                raise FileNotFoundError(given)
        clocks = gated_clocks(arguments.netlist)
        build_bench(arguments.netlist.resolve(), build, bench_root, clocks.values())
        for run in RUNS:
            trace(run, build, bench_root, arguments.period)
        idle_toggles = toggles(build / "idle.vcd", set(clocks.values()))
        power = report_power(arguments.database.resolve(), build)
    except (OSError, RuntimeError, ValueError, subprocess.SubprocessError) as error:
        print(f"idle power: cannot measure ({error}): FAIL")
        sys.exit(1)

    # FIGURES
    # Idle counts every cell and memory, full load the standard cells alone
    for run in RUNS:
        groups = power[run]
        print(f"{run:8} " + ", ".join(f"{group.lower()} {1e3 * groups[group]['total']:.3f}"
                                      for group in groups if group != "Total") + f", total {1e3 * groups['Total']['total']:.3f} mW")
    idle = power["idle"]["Total"]["total"]
    full_load = power["workload"]["Total"]["total"] - power["workload"]["Macro"]["total"]
    share = idle / full_load if full_load > 0 else float("inf")
    # GATED BRANCHES
    # Only the control branch may be clocked in idle. A gate that passes edges there shows in the figure only
    # when it is large, so each is counted on its own.
    running = []
    for gate, net in sorted(clocks.items()):
        count = idle_toggles[net]
        allowed = gate.startswith(IDLE_CLOCK_GATES)
        print(f"idle: {gate} passes {count} edges{' (always running)' if allowed else ''}")
        if count and not allowed:
            running.append(gate)
    if running:
        print(f"FAULT: clock gates open in idle: {', '.join(running)}")
    verdict = "PASS" if share <= IDLE_LIMIT and not running else "FAIL"
    print(f"idle power: {1e3 * idle:.2f} mW, memories included, against {1e3 * full_load:.2f} mW of standard cells at "
          f"full load, {100 * share:.1f}% (at most {100 * IDLE_LIMIT:.0f}%, typical corner, "
          f"core_clk {arguments.period} ns): {verdict}")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
