# Table of the drop check's figures over the bump grid offsets of an ir-sweep run
import json
import pathlib
import sys


def find(node, key):
    """Every value of key in a nested report."""
    if isinstance(node, dict):
        for name, value in node.items():
            if name == key:
                yield value
            else:
                yield from find(value, key)
    elif isinstance(node, list):
        for value in node:
            yield from find(value, key)


def main():
    sweep = pathlib.Path(sys.argv[1])
    limit = float(sys.argv[2])
    rows = []
    failed = False
    for config in sweep.glob("config_x*"):
        if not (sweep / config.name[len("config_"):] / "report.json").is_file():
            print(f"ir_sweep: no report for {config.name}")
            failed = True
    for report in sorted(sweep.glob("x*/report.json"), key=lambda path: float(path.parent.name[1:])):
        figures = json.loads(report.read_text())
        percent = [float(value) for value in find(figures, "ir_drop_pct") if isinstance(value, (int, float))]
        millivolts = [float(value) for value in find(figures, "ir_drop_mv") if isinstance(value, (int, float))]
        if not percent or not millivolts:
            print(f"ir_sweep: {report} has no ir_drop_pct or ir_drop_mv")
            failed = True
            continue
        rows.append((float(report.parent.name[1:]), max(percent), max(millivolts)))
    if not rows:
        print(f"ir_sweep: no report under {sweep}")
        sys.exit(1)
    print(f"{'VDD bump x (um)':>16} {'drop %':>8} {'drop mV':>8}")
    for offset, percent, millivolts in rows:
        print(f"{offset:16.2f} {percent:8.2f} {millivolts:8.1f}")
    worst = max(rows, key=lambda row: row[1])
    print(f"worst: {worst[1]:.2f}% ({worst[2]:.1f} mV) with VDD bumps at x = {worst[0]:.2f} um, limit {limit}%")
    if failed or worst[1] > limit:
        sys.exit(1)


main()
