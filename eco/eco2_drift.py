#!/usr/bin/env python3
# ============================================================================
# eco2_drift.py    Drift of setup slack from estimates to extraction
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--near-ns", type=float, default=3.0,
                        help="only endpoints with extracted slack under this count")
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    drifts = {}
    with open(args.table) as stream:
        header = stream.readline().split()
        if header != ["endpoint", "clock", "estimate_ns", "extracted_ns"]:
            sys.exit(f"eco2_drift: {args.table}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"eco2_drift: {args.table}:{number}: unreadable line")
            endpoint, clock, estimate, extracted = fields[0], fields[1], float(fields[2]), float(fields[3])
            if extracted >= args.near_ns:
                continue
            drifts.setdefault(clock, []).append((estimate - extracted, endpoint, extracted))
    if not drifts:
        sys.exit(f"eco2_drift: {args.table}: no endpoint under {args.near_ns} ns")

    print(f"Setup slack at placement estimates less extracted, ss, endpoints under {args.near_ns} ns "
          f"({args.source})")
    print(f"{'clock':10s} {'endpoints':>9s} {'median':>8s} {'p99':>8s} {'max':>8s}  worst endpoint")
    for clock in sorted(drifts):
        values = sorted(drifts[clock])
        median = values[len(values) // 2][0]
        p99 = values[min(len(values) - 1, int(0.99 * len(values)))][0]
        worst = values[-1]
        print(f"{clock:10s} {len(values):9d} {median:+8.3f} {p99:+8.3f} {worst[0]:+8.3f}  {worst[1]}")


if __name__ == "__main__":
    main()
