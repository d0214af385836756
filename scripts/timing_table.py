#!/usr/bin/env python3
"""Timing and IR excerpt of a signoff run, for the run records.

python3 scripts/timing_table.py build/signoff/NAME/report.json

Prints, from the signoff command's own report.json, the slack items (setup,
hold, output setup and hold) of every mode and corner and the static IR drop,
as an RST table. It formats what the command measured and judges nothing; it
exits 1 when the report lacks the slack or ir check, or an item it prints
cannot be read.
"""
import json
import re
import sys

KINDS = ("setup", "hold", "output_setup", "output_hold")


def main(path):
    with open(path) as stream:
        report = json.load(stream)
    checks = report.get("checks", {})
    for name in ("slack", "ir"):
        if name not in checks or "items" not in checks[name]:
            print(f"no {name} check in {path}", file=sys.stderr)
            return 1
    rows = []
    for item in checks["slack"]["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in KINDS:
            continue
        match = re.match(r"(-?[0-9.eE+-]+) ns \(at least [^)]*\), (.*)", item["text"])
        if not match:
            print(f"unreadable slack item: {item}", file=sys.stderr)
            return 1
        rows.append((parts[1], parts[2], parts[0], float(match.group(1)) * 1000.0,
                     item["status"], match.group(2)))
    if not rows:
        print(f"no setup or hold item in {path}", file=sys.stderr)
        return 1
    width = max(len(row[5]) for row in rows)
    rule = f"===== ====== ============ ========= ====== {'=' * width}"
    print(f"{report.get('name', '?')}: {report.get('verdict', '?')}")
    print()
    print(rule)
    print(f"Mode  Corner Check        Slack, ps Status {'Path':<{width}}")
    print(rule)
    for mode, corner, kind, slack, status, where in sorted(rows, key=lambda r: (r[0], r[2], r[1])):
        print(f"{mode:<5} {corner:<6} {kind:<12} {slack:>9.1f} {status:<6} {where}")
    print(rule)
    print()
    for item in checks["ir"]["items"]:
        print(f"IR {item['name']}: {item['text']} [{item['status']}]")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
