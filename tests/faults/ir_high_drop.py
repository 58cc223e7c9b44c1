# deliberate test bug
# ============================================================================
# ir_high_drop.py
# Sign-off IR results of a level with its drop raised
# ============================================================================

# Run by python3 with the clean sign-off folder, the faulty copy and the drop
# in percent. Report and pin voltages are scaled alike, so the copy agrees
# with itself and only the sum of both levels must fail.

import csv
import json
import os
import re
import shutil
import sys

clean, faulty, target_pct = sys.argv[1], sys.argv[2], float(sys.argv[3])

os.makedirs(os.path.join(faulty, "ir"), exist_ok=True)
shutil.copy(os.path.join(clean, "ir", "VDD.log"), os.path.join(faulty, "ir", "VDD.log"))

with open(os.path.join(clean, "ir", "VDD.log")) as handle:
    supply = float(re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)", handle.read()).group(1))

with open(os.path.join(clean, "report.json")) as handle:
    report = json.load(handle)

for item in report["checks"]["ir"]["items"]:
    rail = item["name"].split("/")[1]
    percent, millivolts = re.match(r"\s*([0-9.eE+-]+)\s*%.*?([0-9.eE+-]+)\s*mV", item["text"]).groups()
    scale = target_pct / float(percent)
    item["text"] = f"{target_pct:g} % (raised), {float(millivolts) * scale:.2f} mV"

    # Every pin's drop grows by the same factor, towards 0 V on VSS.
    rail_volts = 0.0 if rail == "VSS" else supply
    with open(os.path.join(clean, "ir", f"{rail}.voltage.csv"), newline="") as source:
        rows = list(csv.DictReader(source))
    for row in rows:
        voltage = float(row["Voltage"])
        row["Voltage"] = f"{rail_volts - (rail_volts - voltage) * scale:.6f}"
    with open(os.path.join(faulty, "ir", f"{rail}.voltage.csv"), "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=rows[0].keys())
        writer.writeheader()
        writer.writerows(rows)

with open(os.path.join(faulty, "report.json"), "w") as handle:
    json.dump(report, handle, indent=1)

print(f"{faulty}: drop raised to {target_pct:g}% on every rail")
