#!/usr/bin/env python3
"""Cell count and area of a Yosys netlist, by kind of cell."""

import re
import sys

KINDS = [
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("inverter", re.compile(r"^INV")),
    ("tie", re.compile(r"^TIE")),
    ("flop", re.compile(r"^(DFF|SDF)")),
    ("clock gate", re.compile(r"^ICG")),
]


def kind_of(cell):
    for kind, pattern in KINDS:
        if pattern.match(cell):
            return kind
    return "logic"


def main():
    stat_path, report_path = sys.argv[1], sys.argv[2]
    row = re.compile(r"^\s+(\d+)\s+([\d.]+(?:[eE][+-]?\d+)?)\s+(\S+_ASAP7_75t_(\w+))\s*$")
    count = {}
    area = {}
    vt_count = {}
    with open(stat_path) as stat:
        for line in stat:
            match = row.match(line)
            if not match:
                continue
            number, cell_area, cell, vt = int(match[1]), float(match[2]), match[3], match[4]
            kind = kind_of(cell)
            count[kind] = count.get(kind, 0) + number
            area[kind] = area.get(kind, 0.0) + cell_area
            vt_count[vt] = vt_count.get(vt, 0) + number

    total_count = sum(count.values())
    total_area = sum(area.values())
    if total_count == 0:
        sys.exit(f"no mapped cells found in {stat_path}")

    lines = [f"{'kind':<12} {'cells':>8} {'area_um2':>10}"]
    for kind in [name for name, _ in KINDS] + ["logic"]:
        lines.append(f"{kind:<12} {count.get(kind, 0):>8} {area.get(kind, 0.0):>10.2f}")
    lines.append(f"{'total':<12} {total_count:>8} {total_area:>10.2f}")
    plain = total_area - area.get("buffer", 0.0) - area.get("tie", 0.0)
    plain_count = total_count - count.get("buffer", 0) - count.get("tie", 0)
    lines.append(f"{'w/o buf,tie':<12} {plain_count:>8} {plain:>10.2f}")
    for vt, number in sorted(vt_count.items()):
        lines.append(f"flavour {vt:<4} {number:>8} {100.0 * number / total_count:>9.1f}%")
    text = "\n".join(lines) + "\n"
    with open(report_path, "w") as report:
        report.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
