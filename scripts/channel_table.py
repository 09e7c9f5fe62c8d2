#!/usr/bin/env python3
"""One channel's average use by 20 um band in two channel reports, as a reStructuredText table."""

import argparse
import sys


def bands(path, channel):
    rows = {}
    try:
        with open(path) as report:
            for line in report:
                if line.startswith("#") or not line.startswith(channel + " "):
                    continue
                words = line[len(channel):].split()
                if len(words) != 4:
                    sys.exit(f"channel_table: unreadable line in {path}: {line.strip()}")
                start, end, cells, share = words
                rows[float(start)] = (float(end), None if share == "-" else float(share))
    except OSError as error:
        sys.exit(f"channel_table: cannot read {path}: {error.strerror}")
    if not rows:
        sys.exit(f"channel_table: {path} has no bands of {channel}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel", default="west spine")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("reports", nargs=2, help="two *_channels.rpt files")
    args = parser.parse_args()

    first, second = (bands(path, args.channel) for path in args.reports)
    print(".. list-table::\n   :header-rows: 1\n   :widths: 30 35 35\n")
    print(f"   * - Band (um)\n     - {args.labels[0]}\n     - {args.labels[1]}")
    for start in sorted(set(first) | set(second)):
        end = max(row[0] for row in (first.get(start), second.get(start)) if row)
        cells = []
        for table in (first, second):
            share = table.get(start, (None, None))[1]
            cells.append("-" if share is None else f"{share:.1f}%")
        print(f"   * - {start:.0f} to {end:.0f}\n     - {cells[0]}\n     - {cells[1]}")


if __name__ == "__main__":
    main()
