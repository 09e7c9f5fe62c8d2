#!/usr/bin/env python3
"""Grade and release columns of the sign-off record, by configuration."""

import argparse
import csv
import sys

# Configuration name: speed grade and the release whose record run wrote its rows.
# Sign-off rewrites the file with its own three columns on --record, so these are
# added again after every record run.
ROWS = {
    "howse_eq_eco": ("850 MHz", "1.2"),
    "howse_eq": ("850 MHz", "1.3"),
    "rls_engine": ("850 MHz", "1.3"),
    "howse_eq_1ghz": ("1 GHz", "1.7"),
    "rls_engine_1ghz": ("1 GHz", "1.5"),
}
COLUMNS = ["name", "figure", "value", "grade", "release"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="runs/signoff.csv, rewritten in place")
    args = parser.parse_args()

    with open(args.record, newline="") as source:
        rows = list(csv.DictReader(source))
    if not rows or any(column not in rows[0] for column in COLUMNS[:3]):
        sys.exit(f"record_rows: {args.record} has no name, figure and value columns")
    unknown = sorted({row["name"] for row in rows} - ROWS.keys())
    if unknown:
        sys.exit(f"record_rows: no grade and release for {', '.join(unknown)}")

    with open(args.record, "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            grade, release = ROWS[row["name"]]
            writer.writerow({"name": row["name"], "figure": row["figure"], "value": row["value"],
                             "grade": grade, "release": release})
    print(f"record_rows: {len(rows)} rows of {len({row['name'] for row in rows})} configurations")


if __name__ == "__main__":
    main()
