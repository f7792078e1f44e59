#!/usr/bin/env python3

import argparse
import glob
import os
import sys

SLVT_LIMIT_PCT = 35.0
FLAVOURS = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"), ("_SRAM", "SRAM")]
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP"}
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    return sorted(glob.glob(os.path.join(platform, "*.lef")))


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": "", "area": 0.0}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def_components(path):
    declared = None
    statement = []
    components = []
    inside = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            # a component may span several lines up to its semicolon
            for word in words:
                if word != ";":
                    statement.append(word.rstrip(";"))
                if word.endswith(";"):
                    if len(statement) >= 3 and statement[0] == "-":
                        components.append(statement[2])
                    statement = []
    if declared is None:
        sys.exit("FAIL %s has no COMPONENTS section" % path)
    if len(components) != declared:
        sys.exit("FAIL %s declares %d components and lists %d" % (path, declared, len(components)))
    return components


def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", help="LEF files, by default every LEF of the platform")
    parser.add_argument("--output", help="file for the table in reStructuredText")
    args = parser.parse_args()

    lef_files = args.lef or default_lefs()
    if not lef_files:
        sys.exit("FAIL no LEF file given or found under $FLOW_HOME")
    for path in lef_files + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit("FAIL cannot read " + path)
    masters = read_lef_masters(lef_files)

    # standard cells only: fill, decap and tap cells and macros are left out
    counts = {}
    areas = {}
    physical = 0
    macros = 0
    for master in read_def_components(args.def_file):
        if master not in masters:
            sys.exit("FAIL master %s is in no LEF file" % master)
        lef_class = masters[master]["class"]
        if not lef_class.startswith("CORE") and lef_class != "ENDCAP":
            macros += 1
            continue
        if lef_class in PHYSICAL_CLASSES or master.startswith(PHYSICAL_PREFIXES):
            physical += 1
            continue
        name = flavour(master)
        if name is None:
            sys.exit("FAIL standard cell %s has no threshold flavour suffix" % master)
        counts[name] = counts.get(name, 0) + 1
        areas[name] = areas.get(name, 0.0) + masters[master]["area"]

    total = sum(counts.values())
    total_area = sum(areas.values())
    if not total:
        sys.exit("FAIL %s holds no standard cell" % args.def_file)

    rows = []
    for _, name in FLAVOURS:
        count = counts.get(name, 0)
        area = areas.get(name, 0.0)
        rows.append((name, count, 100.0 * count / total, area, 100.0 * area / total_area))

    print("Standard cells of %s, without %d fill, decap and tap cells and %d macros" % (args.def_file, physical, macros))
    print()
    print("%-8s %9s %8s %12s %8s" % ("flavour", "cells", "share", "area (um2)", "share"))
    for name, count, share, area, area_share in rows:
        print("%-8s %9d %7.2f%% %12.1f %7.2f%%" % (name, count, share, area, area_share))
    print("%-8s %9d %8s %12.1f" % ("total", total, "", total_area))
    print()

    if args.output:
        with open(args.output, "w") as table:
            table.write(".. list-table:: Standard cells by threshold flavour\n")
            table.write("   :header-rows: 1\n\n")
            table.write("   * - Flavour\n     - Cells\n     - Share (%)\n     - Area (um2)\n     - Area share (%)\n")
            for name, count, share, area, area_share in rows:
                table.write("   * - %s\n     - %d\n     - %.2f\n     - %.1f\n     - %.2f\n"
                            % (name, count, share, area, area_share))

    slvt_share = 100.0 * counts.get("SLVT", 0) / total
    if slvt_share > SLVT_LIMIT_PCT:
        print("FAIL cell_share_slvt  %.2f%% of standard cells against at most %.0f%%" % (slvt_share, SLVT_LIMIT_PCT))
        return 1
    print("PASS SLVT share %.2f%% of standard cells, at most %.0f%%" % (slvt_share, SLVT_LIMIT_PCT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
