import argparse
import json
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
PARTS = ("internal", "switching", "leakage", "total")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=Path, help="the folder of power_RUN_CORNER.json")
    parser.add_argument("activity", type=Path, help="the folder of the simulation's dumps and windows.json")
    parser.add_argument("output", type=Path)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    arguments = parser.parse_args()

    try:
        windows = json.loads((arguments.activity / "windows.json").read_text())
        power = {(corner, run): json.loads((arguments.reports / f"power_{run}_{corner}.json").read_text())
                 for corner in arguments.corners for run in ("workload", "idle")}
    except (OSError, ValueError) as error:
        print(f"power: cannot read the reports ({error}): FAIL")
        sys.exit(1)

    def mw(corner, run, group, part="total"):
        return 1e3 * power[corner, run][group][part]

    # SUMMARY
    # Standard cells are every group but the memories, which have a typical view only
    lines = ["Power of dbe_slice in mW, from one simulation of the final netlist at 1 GHz with its activity read at every",
             "corner (" + ", ".join(f"{run} {window['start_ns']} to {window['end_ns']} ns" for run, window in windows.items())
             + ").",
             "The SRAMs have a typical view only, which serves at every corner: the macro figures and the totals",
             "that hold them are estimates (marked ~). Standard cells are the corner's own.",
             "",
             f"{'corner':6} {'run':8} {'sequential':>10} {'combinational':>13} {'clock':>8} {'std cells':>10}"
             f" {'macros ~':>9} {'total ~':>9} {'leakage':>8}"]
    for corner in arguments.corners:
        for run in ("workload", "idle"):
            cells = sum(mw(corner, run, group) for group in GROUPS if group != "Macro")
            lines.append(f"{corner:6} {run:8} {mw(corner, run, 'Sequential'):10.3f} {mw(corner, run, 'Combinational'):13.3f}"
                         f" {mw(corner, run, 'Clock'):8.3f} {cells:10.3f} {mw(corner, run, 'Macro'):9.3f}"
                         f" {mw(corner, run, 'Total'):9.3f} {mw(corner, run, 'Total', 'leakage'):8.3f}")
    lines += ["", "Idle against the standard cells at full load (the idle check's measure; its limit holds at TT):"]
    for corner in arguments.corners:
        full_load = mw(corner, "workload", "Total") - mw(corner, "workload", "Macro")
        share = mw(corner, "idle", "Total") / full_load if full_load > 0 else float("inf")
        lines.append(f"  {corner}: {mw(corner, 'idle', 'Total'):.3f} mW ~ against {full_load:.3f} mW, {100 * share:.1f}%")

    # PARTS
    for corner in arguments.corners:
        lines += ["", f"{corner}: internal, switching and leakage by group, mW"]
        lines.append(f"  {'run':8} {'group':13} " + " ".join(f"{part:>10}" for part in PARTS))
        for run in ("workload", "idle"):
            for group in (*GROUPS, "Total"):
                mark = " ~" if group in ("Macro", "Total") else ""
                lines.append(f"  {run:8} {(group.lower() + mark):13} "
                             + " ".join(f"{mw(corner, run, group, part):10.4f}" for part in PARTS))
    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
