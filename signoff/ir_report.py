#!/usr/bin/env python3
"""Static IR drop per supply rail from the sign-off run, at the workload's
flash-burst power and at 1.25 times that power."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

SCALE = 1.25


def rail_figures(ir_dir, net):
    log = (ir_dir / f"{net}.log").read_text()
    figures = {}
    for key, pattern in (("power_w", r"Total power\s*:\s*(\S+) W"),
                         ("supply_v", r"Supply voltage\s*:\s*(\S+) V"),
                         ("worst_drop_v", r"Worstcase IR drop\s*:\s*(\S+) V"),
                         ("average_drop_v", r"Average IR drop\s*:\s*(\S+) V")):
        match = re.search(pattern, log)
        if not match:
            raise SystemExit(f"ir report: no '{key}' in {ir_dir / f'{net}.log'}")
        figures[key] = float(match.group(1))

    # the node farthest from the supply: lowest voltage on VDD, highest on VSS
    worst = None
    with open(ir_dir / f"{net}.voltage.csv", newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = figures["supply_v"] - voltage if net == "VDD" else voltage - figures["supply_v"]
            if worst is None or drop > worst[0]:
                worst = (drop, row)
    if worst is None:
        raise SystemExit(f"ir report: {ir_dir / f'{net}.voltage.csv'} holds no node")
    figures["worst_node"] = worst[1]
    figures["worst_node_drop_v"] = worst[0]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit at the workload's power")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    signoff = Path(args.signoff)
    report = json.loads((signoff / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "bench_burst_start_ns", "bench_burst_end_ns"):
        if key not in figures:
            raise SystemExit(f"ir report: {signoff / 'report.json'} has no figure {key}")

    lines = [
        f"written by signoff/ir_report.py from {signoff}/ir and its report.json (verdict {report.get('verdict')})",
        f"workload power {figures['power_mw']:.1f} mW at the typical corner, activity from "
        f"{figures['bench_burst_start_ns'] / 1000:.1f} to {figures['bench_burst_end_ns'] / 1000:.1f} us of test=workload",
        f"static drop at that power against {args.limit_pct}%, and at {SCALE} times it against "
        f"{args.limit_pct * SCALE:.1f}% (drop scales with current)",
        f"{'rail':6} {'core':>9} {'worst':>9} {'worst':>7} {'x1.25':>9} {'x1.25':>7} {'mean':>9}  worst node",
        f"{'':6} {'mW':>9} {'mV':>9} {'%':>7} {'mV':>9} {'%':>7} {'mV':>9}",
    ]
    status = 0
    rails = {net: rail_figures(signoff / "ir", net) for net in ("VDD", "VSS")}
    # both rails count against the core supply voltage
    supply_v = rails["VDD"]["supply_v"]
    if supply_v <= 0:
        raise SystemExit("ir report: the VDD log gives no supply voltage")
    for net, rail in rails.items():
        percent = 100.0 * rail["worst_drop_v"] / supply_v
        node = rail["worst_node"]
        lines.append(
            f"{net:6} {rail['power_w'] * 1000:9.1f} {rail['worst_drop_v'] * 1000:9.2f} {percent:7.3f} "
            f"{rail['worst_drop_v'] * 1000 * SCALE:9.2f} {percent * SCALE:7.3f} {rail['average_drop_v'] * 1000:9.2f}  "
            f"{node['Instance']}/{node['Terminal']} {node['Layer']} ({node['X location']}, {node['Y location']})")
        if percent > args.limit_pct:
            status = 1
            lines.append(f"ir report: FAIL {net} drop {percent:.3f}% over {args.limit_pct}%")
    lines.append("ir report: " + ("fail" if status else "pass"))
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
