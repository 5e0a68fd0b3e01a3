#!/usr/bin/env python3
"""Port-only models of the physical cells in a netlist"""

import argparse
import collections
import re
import sys

# LEF classes of cells that carry no logic
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "COVER")
SUPPLY_USES = ("POWER", "GROUND")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    names.add(match.group(1))
    return names


def instantiated_cells(paths):
    counts = collections.Counter()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    counts[match.group(1)] += 1
    return counts


def lef_macros(paths):
    """Class and signal pins of every macro, as {name: (class, [(pin, direction)])}"""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = ["", []]
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif pin is None and words[0] == "CLASS":
                    macros[macro][0] = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = [words[1], "INPUT", "SIGNAL"]
                elif pin is not None and words[0] == "DIRECTION":
                    pin[1] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin[2] = words[1]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin[0]:
                    if pin[2] not in SUPPLY_USES:
                        macros[macro][1].append((pin[0], pin[1]))
                    pin = None
    return {name: (kind, pins) for name, (kind, pins) in macros.items()}


def physical(kind, pins):
    return kind.startswith(PHYSICAL_CLASSES) or not pins


def port_only_module(name, pins):
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    ports = ", ".join(f"{directions.get(direction, 'input')} {pin}" for pin, direction in pins)
    return f"module {name} ({ports});\nendmodule\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="Verilog file for the models")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files of the platform")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog files that model the other cells")
    parser.add_argument("--netlists", nargs="+", required=True, help="netlists to simulate")
    args = parser.parse_args()

    # Find the cells that no model file and no netlist defines
    defined = defined_modules(args.models + args.netlists)
    cells = instantiated_cells(args.netlists)
    missing = sorted(name for name in cells if name not in defined)
    macros = lef_macros(args.lef)
    print(f"physical cells: {len(cells)} cell types in the netlists, {len(missing)} without a model")

    # Model the physical ones and refuse the rest
    modules = []
    unknown = []
    for name in missing:
        kind, pins = macros.get(name, ("", None))
        if pins is not None and physical(kind, pins):
            pin_text = ", ".join(pin for pin, _ in pins) or "no signal pin"
            print(f"physical cells: {name} ({kind or 'no class'}), instances {cells[name]}, ports only: {pin_text}")
            modules.append(port_only_module(name, pins))
        elif pins is None:
            unknown.append(f"{name} (instances {cells[name]}, not in the platform's LEF)")
        else:
            unknown.append(f"{name} (instances {cells[name]}, LEF class {kind or 'none'} with signal pins)")
    if unknown:
        for text in unknown:
            print(f"physical cells: no model for {text}")
        print(f"PHYSICAL CELLS FAIL: {len(unknown)} cell types have no simulation model")
        return 1

    with open(args.output, "w") as handle:
        handle.write("// Port-only models of physical cells\n")
        handle.writelines(modules)
    print(f"physical cells: {len(modules)} port-only models in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
