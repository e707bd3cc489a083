"""Write a design's sign-off figures into runs/signoff.csv.

Reads the main figures of the last whole sign-off run of NAME from
build/signoff/NAME/report.json and replaces that design's rows in the
record, keeping the other designs' rows. Only a whole run is recorded. The
main figures are those that a whole run prints on its figures line, with the
testbench's and synthesis's.
"""

import argparse
import csv
import json
import sys

MAIN = ("bench_cycles", "bench_fetch_bits_per_cycle", "bench_lanes", "bench_spill_bits_per_cycle",
        "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions",
        "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells",
        "timed_endpoints", "wire_length_um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="design name, as in signoff/NAME.toml")
    parser.add_argument("--report", help="report.json (default build/signoff/NAME/report.json)")
    parser.add_argument("--record", default="runs/signoff.csv")
    args = parser.parse_args()

    report_path = args.report or f"build/signoff/{args.name}/report.json"
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("name") != args.name:
        sys.exit(f"record: {report_path} is the report of {report.get('name')}, not {args.name}")
    if report.get("not_run"):
        sys.exit(f"record: {report_path} is not a whole run (not run: {', '.join(report['not_run'])})")
    figures = {key: value for key, value in (report.get("figures") or {}).items() if key in MAIN}
    if not figures:
        sys.exit(f"record: {report_path} has no main figures")

    with open(args.record, newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if row["name"] != args.name]
    rows += [{"name": args.name, "figure": key, "value": f"{value:g}" if isinstance(value, float) else str(value)}
             for key, value in sorted(figures.items())]
    rows.sort(key=lambda row: (row["name"], row["figure"]))
    with open(args.record, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"record: {len(figures)} figures of {args.name} from {report_path}")


if __name__ == "__main__":
    main()
