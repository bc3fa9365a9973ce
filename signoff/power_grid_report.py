#!/usr/bin/env python3
"""Static drop and supply current density of grid solutions at several powers."""

import argparse
import re
import sys
from pathlib import Path

from ir_report import rail_figures

SCALE = 1.25


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("NAME", "GRID_DIR", "POWERS", "EM_REPORT"),
                        help="a solution: its folder of rail logs and voltages, its powers and its density report")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit at the workload's power")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"static drop and supply current density, drop against {args.limit_pct}% at the power "
             f"({args.limit_pct * SCALE:.1f}% at {SCALE} times it), density at {SCALE} times the power "
             f"as a share of half the DC limit",
             f"{'solution':<34} {'core mW':>8} {'VDD mV':>7} {'VSS mV':>7} {'worst %':>8} {'x1.25 %':>8} "
             f"{'density':>8}  worst wire"]
    failures = []
    for name, grid, powers, em_report in args.run:
        try:
            if powers == "-":
                core_mw = None
            else:
                core_mw = sum(float(line.split("\t")[1]) for line in Path(powers).read_text().splitlines()) * 1e3
            rails = {net: rail_figures(Path(grid), net) for net in ("VDD", "VSS")}
            em_text = Path(em_report).read_text()
        except (OSError, ValueError, IndexError, SystemExit) as error:
            failures.append(f"{name}: unreadable input ({error})")
            continue
        supply_v = rails["VDD"]["supply_v"]
        if supply_v <= 0:
            failures.append(f"{name}: the VDD log gives no supply voltage")
            continue
        worst_pct = max(100.0 * rail["worst_node_drop_v"] / supply_v for rail in rails.values())
        verdict = re.search(r"^em: (pass, worst (\S+) of|FAIL.*)", em_text, re.M)
        if not verdict:
            failures.append(f"{name}: {em_report} has no verdict")
            continue
        if not verdict.group(2):
            failures.append(f"{name}: {verdict.group(0)}")
        worst_line = max((line for line in em_text.splitlines() if re.match(r"^\S+\s+[0-9.]+\s+\d+\s+\d+\s+[0-9.]+", line)),
                         key=lambda line: float(line.split()[4]), default="")
        density = float(worst_line.split()[4]) if worst_line else float("nan")
        where = " ".join(worst_line.split()[5:]) if worst_line else "none"
        power = f"{core_mw:8.2f}" if core_mw is not None else f"{rails['VDD']['power_w'] * 1e3:8.0f}"
        lines.append(f"{name:<34} {power} {rails['VDD']['worst_node_drop_v'] * 1e3:7.3f} "
                     f"{rails['VSS']['worst_node_drop_v'] * 1e3:7.3f} {worst_pct:8.3f} {worst_pct * SCALE:8.3f} "
                     f"{density:8.3f}  {worst_line.split()[0] if worst_line else ''} {where}")
        if worst_pct > args.limit_pct:
            failures.append(f"{name}: drop {worst_pct:.3f}% over {args.limit_pct}%")
    for failure in failures:
        lines.append(f"power grid: FAIL {failure}")
    lines.append("power grid: " + ("fail" if failures else "pass"))
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
