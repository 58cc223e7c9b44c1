#!/usr/bin/env python3
# ============================================================================
# power_ratios.py
# Idle and half-rate power against the workload
# ============================================================================

import argparse
import os
import sys


def shown(path):
    """A path under the checkout, counted from it."""
    absolute = os.path.abspath(path)
    return os.path.relpath(absolute) if absolute.startswith(os.getcwd() + os.sep) else path


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if len(fields) == 2:
                figures[fields[0]] = fields[1].strip()
    return figures


parser = argparse.ArgumentParser()
parser.add_argument("--workload", required=True)
parser.add_argument("--idle", required=True)
parser.add_argument("--half-rate", required=True)
parser.add_argument("--max-idle-pct", type=float, required=True)
parser.add_argument("--max-half-rate-pct", type=float, required=True)
parser.add_argument("--min-annotated-pct", type=float, required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Figures of each load
# ----------------------------------------------------------------------------

lines = []
failures = []
loads = {}
for name, path in (("workload", arguments.workload),
                   ("idle", arguments.idle),
                   ("half_rate", arguments.half_rate)):
    try:
        loads[name] = read_figures(path)
    except OSError:
        failures.append(f"{name}: no power figures in {path}")

if failures:
    lines = [f"FAIL  {failure}" for failure in failures]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1)

macros = loads["workload"].get("macros", "?")
lines.append(f"Standard-cell power at TT, with the {macros} SRAM macros left out by instance")
lines.append("")
lines.append(f"  {'load':<10} {'cells mW':>10} {'macros mW':>10} {'clock mW':>10} "
             f"{'leakage mW':>11} {'annotated':>10}  activity")
for name, figures in loads.items():
    lines.append(f"  {name:<10} {float(figures['standard_cell_mw']):>10.3f} "
                 f"{float(figures['macro_mw']):>10.3f} {float(figures['clock_mw']):>10.3f} "
                 f"{float(figures['leakage_mw']):>11.3f} {float(figures['annotated_pct']):>9.2f}%  "
                 f"{shown(figures['activity'])}")
    annotated = float(figures["annotated_pct"])
    if annotated < arguments.min_annotated_pct:
        failures.append(f"{name}: {annotated:.2f}% of {figures['pins']} pins annotated "
                        f"(at least {arguments.min_annotated_pct:g}%)")

# ----------------------------------------------------------------------------
# Ratios
# ----------------------------------------------------------------------------

workload_mw = float(loads["workload"]["standard_cell_mw"])
if workload_mw <= 0.0:
    failures.append("workload: no standard-cell power")
    workload_mw = float("nan")

lines.append("")
for name, limit in (("idle", arguments.max_idle_pct),
                    ("half_rate", arguments.max_half_rate_pct)):
    ratio = 100.0 * float(loads[name]["standard_cell_mw"]) / workload_mw
    if ratio <= limit:
        lines.append(f"ok    {name}/workload {ratio:.1f}% (at most {limit:g}%)")
    else:
        failures.append(f"{name}/workload {ratio:.1f}% (at most {limit:g}%)")

for failure in failures:
    lines.append(f"FAIL  {failure}")
if not failures:
    lines.append("PASS  power ratios")

with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
