#!/usr/bin/env python3
"""Power and static IR figures of a sign-off run, for the integration notes.

Reads report.json, power/instances.tsv and ir/NET.voltage.csv of a sign-off
output folder and prints the power by part, each SRAM's power, and for each
supply net the worst, median and SRAM-pin drop. The specification's IR limit
is 3% at 1.25 times the peak power, so the drop is also given scaled by 1.25.

usage: report_power.py SIGNOFF_OUT [--supply 0.70] [--macro-extra-mw 2.0]
"""

import argparse
import csv
import json
import os
import statistics
import sys


def figure(figures, name):
    """Return one figure of the run, or stop if the run lacks it."""
    if name not in figures:
        sys.exit(f"report_power: figure {name} missing from report.json")
    return figures[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="sign-off output folder, e.g. build/signoff")
    parser.add_argument("--supply", type=float, default=0.70, help="typical supply, V")
    parser.add_argument("--macro-extra-mw", type=float, default=2.0,
                        help="power added to each SRAM beyond Liberty, mW")
    args = parser.parse_args()

    # Power by part
    report = json.load(open(os.path.join(args.out, "report.json")))
    figures = report["figures"]
    print("report_power: power at the workload, mW")
    for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        print(f"  {name:24s} {figure(figures, name):8.2f}")
    core_mm2 = figure(figures, "core_area_um2") / 1e6
    print(f"  density over the core    {figure(figures, 'power_mw') / 1000 / core_mm2:8.2f} W/mm2")
    print(f"  workload window          {figure(figures, 'workload_ns'):8.0f} ns")

    # Each SRAM, Liberty and counted
    macros = []
    with open(os.path.join(args.out, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("fakeram"):
                macros.append(row)
    if len(macros) != 8:
        sys.exit(f"report_power: {len(macros)} SRAMs in instances.tsv, expected 8")
    print("report_power: SRAM power, mW (Liberty, counted; internal, switching, leakage)")
    for row in sorted(macros, key=lambda row: row["instance"]):
        liberty = float(row["total_w"]) * 1000
        print(f"  {row['instance']:32s} {liberty:6.3f} {liberty + args.macro_extra_mw:6.3f}"
              f"  {float(row['internal_w']) * 1000:6.3f} {float(row['switching_w']) * 1000:6.3f}"
              f" {float(row['leakage_w']) * 1000:6.3f}")
    sram_names = {row["instance"] for row in macros}

    # Static drop of each net
    print("report_power: static IR drop, mV and % of the supply (at 1.25 x)")
    for net in ("VDD", "VSS"):
        path = os.path.join(args.out, "ir", f"{net}.voltage.csv")
        drops = []
        sram_drops = []
        worst = None
        with open(path) as handle:
            for row in csv.DictReader(handle):
                voltage = float(row["Voltage"])
                drop = (args.supply - voltage if net == "VDD" else voltage) * 1000
                drops.append(drop)
                if row["Instance"].replace("\\", "") in sram_names:
                    sram_drops.append(drop)
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], row["X location"], row["Y location"])
        if not drops or not sram_drops:
            sys.exit(f"report_power: no pins or no SRAM pins in {path}")
        percent = worst[0] / args.supply / 10
        print(f"  {net}: worst {worst[0]:.2f} mV, {percent:.2f}% ({1.25 * percent:.2f}% at 1.25 x) "
              f"at {worst[1]} ({float(worst[2]):.1f}, {float(worst[3]):.1f})")
        print(f"  {net}: median pin {statistics.median(drops):.2f} mV, SRAM pins at most {max(sram_drops):.2f} mV, "
              f"{len(drops)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
