#!/usr/bin/env python3
"""Estimated against extracted parasitics, net by net"""

import argparse
import statistics
import sys


UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def unit_value(words):
    return float(words[1]) * UNITS[words[2].upper()]


def read_spef(path):
    """Return {net: (total cap in fF, total resistance in ohm)}."""
    names = {}
    nets = {}
    cap_unit = 1e-12
    res_unit = 1.0
    net = None
    section = None
    cap = 0.0
    res = 0.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = unit_value(words)
            elif key == "*R_UNIT":
                res_unit = unit_value(words)
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                section = None
                net = names.get(words[1], words[1]).replace("\\", "")
                cap = float(words[2]) * cap_unit * 1e15
                res = 0.0
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                if net is None:
                    raise ValueError(f"{path}: *END outside a net")
                nets[net] = (cap, res)
                net = None
                section = None
            elif section == "res" and net is not None:
                if len(words) != 4:
                    raise ValueError(f"{path}: unparsed resistor line: {line.strip()}")
                res += float(words[3]) * res_unit
    if net is not None:
        raise ValueError(f"{path}: net {net} has no *END")
    if not nets:
        raise ValueError(f"{path}: no nets read")
    return nets


def quantiles(values):
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * len(values)))]
    return pick(0.1), statistics.median(values), pick(0.9)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimated", help="SPEF written by estimate_parasitics")
    parser.add_argument("extracted", help="SPEF written by extract_parasitics")
    parser.add_argument("--nets", help="file with one net name a line, reported one by one")
    parser.add_argument("--min-cap", type=float, default=2.0, help="fF below which a net is left out of the summary")
    args = parser.parse_args()

    print(f"reading {args.estimated}")
    estimated = read_spef(args.estimated)
    print(f"reading {args.extracted}")
    extracted = read_spef(args.extracted)
    common = sorted(set(estimated) & set(extracted))
    print(f"nets: {len(estimated)} estimated, {len(extracted)} extracted, {len(common)} in both")
    if not common:
        print("RC CORRELATION FAIL: no net in both files")
        return 1

    # Summarize the ratios over nets with some wire
    cap_ratio = []
    res_ratio = []
    for net in common:
        est_c, est_r = estimated[net]
        ext_c, ext_r = extracted[net]
        if est_c >= args.min_cap and ext_c >= args.min_cap:
            cap_ratio.append(ext_c / est_c)
        if est_r > 1.0 and ext_r > 1.0:
            res_ratio.append(ext_r / est_r)
    for label, values in (("capacitance", cap_ratio), ("resistance", res_ratio)):
        if not values:
            print(f"RC CORRELATION FAIL: no net with {label} in both files")
            return 1
        low, middle, high = quantiles(values)
        print(f"{label:12s} extracted/estimated over {len(values)} nets: p10 {low:.3f}  median {middle:.3f}  p90 {high:.3f}")

    # Report the listed nets
    if args.nets:
        with open(args.nets) as handle:
            listed = [line.strip().replace("\\", "") for line in handle if line.strip()]
        print(f"{'net':50s} {'C est':>8s} {'C ext':>8s} {'R est':>8s} {'R ext':>8s}")
        missing = 0
        for net in listed:
            if net not in estimated or net not in extracted:
                print(f"{net:50s} missing from {'the estimate' if net not in estimated else 'the extraction'}")
                missing += 1
                continue
            est_c, est_r = estimated[net]
            ext_c, ext_r = extracted[net]
            print(f"{net:50s} {est_c:8.2f} {ext_c:8.2f} {est_r:8.1f} {ext_r:8.1f}")
        if missing:
            print(f"RC CORRELATION FAIL: {missing} listed nets missing")
            return 1
    print("RC CORRELATION DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
