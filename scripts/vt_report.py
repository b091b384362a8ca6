#!/usr/bin/env python3
"""Vt mix, leakage and worst slack of each level before and after leakage recovery."""

import re
import sys

FLAVOURS = ("slvt", "lvt", "rvt")


def figures(path):
    found = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"FIGURE (\S+) (\S+)$", line.strip())
            if match:
                found[match.group(1)] = match.group(2)
    needed = ["vt_cells", "leakage_ss_uw", "leakage_tt_uw", "setup_func_SS_ps", "hold_func_FF_ps"]
    needed += [f"vt_{flavour}_cells" for flavour in FLAVOURS]
    missing = [name for name in needed if name not in found]
    if missing:
        sys.exit(f"vt_report: {path} has no {', '.join(missing)}")
    return found


def level_table(name, before, after):
    lines = [name, ""]
    row = "{:<34} {:>12} {:>12} {:>12}"
    lines.append(row.format("", "before", "after", "change"))
    cells = int(before["vt_cells"])
    if int(after["vt_cells"]) != cells:
        sys.exit(f"vt_report: {name} has {cells} cells before and {after['vt_cells']} after recovery")
    for flavour in FLAVOURS:
        first = int(before[f"vt_{flavour}_cells"])
        last = int(after[f"vt_{flavour}_cells"])
        lines.append(row.format(f"{flavour.upper()} cells", first, last, f"{last - first:+d}"))
        lines.append(row.format(f"{flavour.upper()} share of {cells} cells",
                                f"{100.0 * first / cells:.1f}%", f"{100.0 * last / cells:.1f}%", ""))
    for corner in ("ss", "tt"):
        for flavour in FLAVOURS:
            key = f"vt_{flavour}_leakage_{corner}_uw"
            first = float(before[key])
            last = float(after[key])
            lines.append(row.format(f"{flavour.upper()} leakage {corner.upper()} uW",
                                    f"{first:.3f}", f"{last:.3f}", f"{last - first:+.3f}"))
        first = float(before[f"leakage_{corner}_uw"])
        last = float(after[f"leakage_{corner}_uw"])
        lines.append(row.format(f"leakage {corner.upper()} uW", f"{first:.3f}", f"{last:.3f}",
                                f"{last - first:+.3f} ({100.0 * (last - first) / first:+.1f}%)"))
    for scene in sorted(key[len("setup_"):-len("_ps")] for key in before if key.startswith("setup_")):
        for check in ("setup", "hold"):
            key = f"{check}_{scene}_ps"
            lines.append(row.format(f"worst {check} {scene} ps", before[key], after.get(key, "missing"), ""))
    recovered = float(before["leakage_ss_uw"]) - float(after["leakage_ss_uw"])
    lines.append("")
    lines.append(f"FIGURE {name}_leakage_recovered_ss_uw {recovered:.3f}")
    lines.append(f"FIGURE {name}_leakage_recovered_tt_uw "
                 f"{float(before['leakage_tt_uw']) - float(after['leakage_tt_uw']):.3f}")
    return lines


def main(arguments):
    if not arguments or len(arguments) % 3:
        sys.exit("usage: vt_report.py LEVEL BEFORE AFTER [LEVEL BEFORE AFTER ...]")
    lines = []
    for index in range(0, len(arguments), 3):
        name, before, after = arguments[index:index + 3]
        lines += level_table(name, figures(before), figures(after))
        lines.append("")
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1:])
