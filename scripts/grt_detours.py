#!/usr/bin/env python3
"""Global routes that leave the spine band"""

import argparse
import sys


def read_segments(path):
    """Return {net: [(x1, y1, x2, y2)]} in database units."""
    nets = {}
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
                nets[net] = []
            elif len(words) == 6:
                nets[net].append((int(words[0]), int(words[1]), int(words[3]), int(words[4])))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("segments", help="file of write_global_route_segments")
    parser.add_argument("--band", nargs=2, type=float, required=True, metavar=("Y0", "Y1"),
                        help="spine band in um")
    parser.add_argument("--west-of", type=float, required=True, metavar="X",
                        help="count nets that lie wholly west of X um (the tile columns)")
    parser.add_argument("--margin", nargs=2, type=float, required=True, metavar=("Y0", "Y1"),
                        help="die margins: below Y0 or above Y1 um")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--list", type=int, default=10, help="print the longest N")
    args = parser.parse_args()

    # Read the routes
    nets = read_segments(args.segments)
    if not nets:
        sys.exit(f"grt_detours: no routes in {args.segments}")
    print(f"grt_detours: {len(nets)} nets in {args.segments}")

    # Find nets that leave the band
    band_low, band_high = (value * args.dbu for value in args.band)
    margin_low, margin_high = (value * args.dbu for value in args.margin)
    west = args.west_of * args.dbu
    leaving = []
    for net, segments in nets.items():
        if not segments:
            continue
        xs = [x for segment in segments for x in (segment[0], segment[2])]
        ys = [y for segment in segments for y in (segment[1], segment[3])]
        if max(xs) > west or (min(ys) >= band_low and max(ys) <= band_high):
            continue
        length = sum(abs(s[0] - s[2]) + abs(s[1] - s[3]) for s in segments) / args.dbu
        span = (max(xs) - min(xs) + max(ys) - min(ys)) / args.dbu
        in_margin = min(ys) < margin_low or max(ys) > margin_high
        leaving.append((length, span, in_margin, net))

    # Report
    margin_count = sum(1 for entry in leaving if entry[2])
    print(f"grt_detours: {len(leaving)} nets leave the band west of {args.west_of} um, "
          f"{margin_count} of them through the die margins")
    for length, span, in_margin, net in sorted(leaving, reverse=True)[:args.list]:
        where = "margin" if in_margin else "band"
        print(f"  {length:8.1f} um routed, {span:7.1f} um span, {where:6s} {net}")


if __name__ == "__main__":
    main()
