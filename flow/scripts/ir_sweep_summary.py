# Table of the drop check's results over the bump grid offsets of an ir-sweep run
import json
import pathlib
import re
import sys

RAILS = ("VDD", "VSS")


def rail_drops(report):
    """Drop of each rail in % from the ir check's items, or None where one is missing."""
    check = json.loads(report.read_text()).get("checks", {}).get("ir", {})
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %.*?([0-9.]+) mV", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = (float(value.group(1)), float(value.group(2)))
    return drops if all(rail in drops for rail in RAILS) else None


def main():
    sweep = pathlib.Path(sys.argv[1])
    limit = float(sys.argv[2])
    failed = False
    rows = []
    for config in sorted(sweep.glob("config_x*"), key=lambda path: float(path.name[len("config_x"):])):
        offset = float(config.name[len("config_x"):])
        report = sweep / config.name[len("config_"):] / "report.json"
        drops = rail_drops(report) if report.is_file() else None
        if drops is None:
            print(f"ir_sweep: no drop of both rails in {report}")
            failed = True
            continue
        rows.append((offset, drops))
    if not rows:
        print(f"ir_sweep: no configuration under {sweep}")
        sys.exit(1)
    print(f"{'VDD bump x (um)':>16} {'VDD %':>7} {'VDD mV':>7} {'VSS %':>7} {'VSS mV':>7}")
    for offset, drops in rows:
        print(f"{offset:16.2f} " + " ".join(f"{drops[rail][0]:7.2f} {drops[rail][1]:7.1f}" for rail in RAILS))
    offset, drops = max(rows, key=lambda row: max(value[0] for value in row[1].values()))
    rail = max(RAILS, key=lambda name: drops[name][0])
    print(f"worst: {drops[rail][0]:.2f}% ({drops[rail][1]:.1f} mV) on {rail} with VDD bumps at x = {offset:.2f} um, "
          f"limit {limit}%")
    if failed or drops[rail][0] > limit:
        sys.exit(1)


main()
