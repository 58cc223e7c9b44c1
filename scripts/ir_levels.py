#!/usr/bin/env python3
# ============================================================================
# ir_levels.py
# Static IR drop of tile and top added per rail
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="sign-off folder of the tile")
parser.add_argument("--top", required=True, help="sign-off folder of the top")
parser.add_argument("--tile-design", required=True)
parser.add_argument("--top-design", required=True)
parser.add_argument("--max-pct", type=float, required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


def shown(path):
    """A path under the checkout, counted from it."""
    absolute = os.path.abspath(path)
    return os.path.relpath(absolute) if absolute.startswith(os.getcwd() + os.sep) else path


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# Drop of one level
# ----------------------------------------------------------------------------

def reported_drops(folder):
    """Percent and millivolts of each rail as the sign-off report gives them."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Missing(f"no readable {path} ({error})")
    check = report.get("checks", {}).get("ir")
    # A check whose misses all stand on the pending list ends "open".
    if not check or check.get("status") not in ("pass", "fail", "open"):
        raise Missing(f"{path} has no finished ir check")
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        figures = re.match(r"\s*([0-9.eE+-]+)\s*%.*?([0-9.eE+-]+)\s*mV", item.get("text", ""))
        if found and figures:
            drops[found.group(1)] = (float(figures.group(1)), float(figures.group(2)))
    for rail in RAILS:
        if rail not in drops:
            raise Missing(f"{path} gives no drop for {rail}")
    return report.get("top", "?"), drops


def supply_volts(folder):
    """Supply of the analysis, as the VDD run states it."""
    path = os.path.join(folder, "ir", "VDD.log")
    try:
        with open(path) as handle:
            found = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", handle.read())
    except OSError as error:
        raise Missing(f"no readable {path} ({error})")
    if not found or float(found.group(1)) <= 0.0:
        raise Missing(f"{path} states no supply voltage")
    return float(found.group(1))


def csv_drop_mv(folder, rail, supply_v):
    """Worst drop of a rail from its pin voltages, in millivolts."""
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    try:
        with open(path, newline="") as handle:
            voltages = [float(row["Voltage"]) for row in csv.DictReader(handle)]
    except (OSError, KeyError, ValueError) as error:
        raise Missing(f"no readable {path} ({error})")
    if not voltages:
        raise Missing(f"{path} holds no pin voltage")
    # A ground rail rises above 0 V, a supply rail falls below its supply.
    if rail == "VSS":
        return 1e3 * max(voltages)
    return 1e3 * (supply_v - min(voltages))


lines = []
failures = []
levels = {}
for level, folder, expected in (("tile", arguments.tile, arguments.tile_design),
                                ("top", arguments.top, arguments.top_design)):
    try:
        design, drops = reported_drops(folder)
        if design != expected:
            raise Missing(f"{folder} is a run of {design}, not {expected}")
        supply_v = supply_volts(folder)
        rails = {}
        for rail in RAILS:
            percent, millivolts = drops[rail]
            measured_mv = csv_drop_mv(folder, rail, supply_v)
            if abs(measured_mv - millivolts) > 0.01 + 0.01 * millivolts:
                failures.append(f"{level} {rail}: voltage file gives {measured_mv:.2f} mV, "
                                f"report {millivolts:.2f} mV, so they come from different runs")
            rails[rail] = (percent, millivolts, supply_v)
        levels[level] = (design, folder, rails)
    except Missing as error:
        failures.append(f"{level}: {error}")

# ----------------------------------------------------------------------------
# Sum per rail
# ----------------------------------------------------------------------------

lines.append("Static IR drop of both levels, worst pin of each level added per rail")
lines.append("")
for level, (design, folder, rails) in levels.items():
    lines.append(f"  {level:<5} {design:<10} {shown(folder)}")
lines.append("")

if len(levels) == 2:
    lines.append(f"  {'rail':<5} {'tile %':>8} {'top %':>8} {'sum %':>8} {'limit %':>8}")
    for rail in RAILS:
        tile_pct = levels["tile"][2][rail][0]
        top_pct = levels["top"][2][rail][0]
        total = tile_pct + top_pct
        lines.append(f"  {rail:<5} {tile_pct:>8.3f} {top_pct:>8.3f} {total:>8.3f} {arguments.max_pct:>8g}")
        if total > arguments.max_pct:
            failures.append(f"{rail}: tile {tile_pct:.3f}% and top {top_pct:.3f}% "
                            f"add to {total:.3f}% (at most {arguments.max_pct:g}%)")
    lines.append("")

for failure in failures:
    lines.append(f"FAIL  {failure}")
if not failures:
    lines.append("PASS  IR drop of both levels")

os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
