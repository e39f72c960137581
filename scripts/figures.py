#!/usr/bin/env python3
"""Vt share, outline, utilization, slice channels and IR split of both levels."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.realpath(__file__)))
from shown_paths import shown  # noqa: E402

CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT_PCT = 25.0
IR_SHARE_PCT = {"pws_slice": 0.8, "pws_engine": 1.7}
IR_LIMIT_PCT = 2.5
SLICES = 8
REPAIR_BUFFER_LIMIT = 6000
REPAIR_STEPS = re.compile(r"^\\?(load_slew|rebuffer|hold|wire|max_length|split)\d+$")
LOAD_POWER_LIMIT_MW = 71.9
IDLE_POWER_LIMIT_MW = 9.95
PHYSICAL = re.compile(r"^(FILLER|DECAP)")


def read_lefs(paths):
    """Sizes of sites and macros in um, and each macro's class."""
    sites, macros = {}, {}
    for path in paths:
        kind = name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("SITE", "MACRO") and len(words) == 2:
                    kind, name = words
                    if kind == "MACRO":
                        macros[name] = {"class": "", "size": None}
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    kind = name = None
                elif words[0] == "SIZE" and name and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "SITE":
                        sites[name] = size
                    else:
                        macros[name]["size"] = size
                elif words[0] == "CLASS" and kind == "MACRO":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    return sites, macros


def read_def(path):
    """Die, rows and placed components of a DEF, in database units."""
    design = {"rows": [], "components": []}
    statement = ""
    section = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    xs, ys = points[0::2], points[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                           "count": int(words[7]), "step": int(words[11])})
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", statement)
            statement = ""
            if not match:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            design["components"].append({
                "name": match.group(1), "master": match.group(2),
                "x": int(place.group(1)) if place else None, "y": int(place.group(2)) if place else None,
                "orient": place.group(3) if place else None})
    for key in ("units", "die"):
        if key not in design:
            raise ValueError(f"{path} has no {key.upper()}")
    if not design["rows"]:
        raise ValueError(f"{path} has no rows")
    return design


def outline(design, sites, macros):
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    figures = {"die_w": (x2 - x1) / units, "die_h": (y2 - y1) / units}
    left = bottom = None
    right = top = None
    for row in design["rows"]:
        width, height = sites[row["site"]]
        row_right = row["x"] / units + row["count"] * row["step"] / units
        row_top = row["y"] / units + height
        left = row["x"] / units if left is None else min(left, row["x"] / units)
        bottom = row["y"] / units if bottom is None else min(bottom, row["y"] / units)
        right = row_right if right is None else max(right, row_right)
        top = row_top if top is None else max(top, row_top)
    figures.update(core_w=right - left, core_h=top - bottom, core=(left, bottom, right, top))

    area = {"cells": 0.0, "macros": 0.0}
    count = {"cells": 0, "macros": 0}
    missing = set()
    for component in design["components"]:
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            missing.add(component["master"])
            continue
        if PHYSICAL.match(component["master"]):
            continue
        kind = "macros" if master["class"].startswith("BLOCK") else "cells"
        area[kind] += master["size"][0] * master["size"][1]
        count[kind] += 1
    if missing:
        raise ValueError(f"no LEF size for {len(missing)} masters, first {sorted(missing)[:3]}")
    core_area = figures["core_w"] * figures["core_h"]
    figures.update(cell_area=area["cells"], macro_area=area["macros"], cell_count=count["cells"], macro_count=count["macros"],
                   core_area=core_area, utilization=100.0 * (area["cells"] + area["macros"]) / core_area)
    return figures


def vt_share(path):
    """Counts of each Vt flavour from scripts/vt_share.py."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "vt_share.py")
    result = subprocess.run([sys.executable, script, path], capture_output=True, text=True)
    counts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(LVT|RVT|SLVT|SRAM|cells)\s+(\d+)", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "cells" not in counts:
        raise ValueError(f"vt_share.py found no cells in {path}: {result.stderr.strip()}")
    return counts


def slice_placements(design, macros):
    units = design["units"]
    width, height = macros["pws_slice"]["size"]
    placed = []
    for component in design["components"]:
        if component["master"] == "pws_slice":
            x, y = component["x"] / units, component["y"] / units
            placed.append({"name": component["name"], "orient": component["orient"],
                           "x1": x, "y1": y, "x2": x + width, "y2": y + height})
    return sorted(placed, key=lambda one: (-one["y1"], one["x1"]))


def ir_drop(path):
    with open(path) as text:
        report = json.load(text)
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        raise ValueError(f"{path} gives no ir_drop_pct (verdict {report.get('verdict')})")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--slice-lefs", nargs="+", required=True)
    parser.add_argument("--engine-lefs", nargs="+", required=True)
    parser.add_argument("--slice-report", required=True, help="the slice's sign-off report.json")
    parser.add_argument("--engine-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--power-report", required=True, help="the idle-power check's report")
    parser.add_argument("--origin", default="final layouts")
    parser.add_argument("--output")
    args = parser.parse_args()

    lines = [f"FIGURES pws_engine with eight pws_slice", f"inputs: {args.origin}"]
    missed, errors = [], []

    # OUTLINE, UTILIZATION AND VT SHARE
    levels = {}
    for level, def_path, lefs in (("pws_slice", args.slice_def, args.slice_lefs),
                                  ("pws_engine", args.engine_def, args.engine_lefs)):
        try:
            sites, macros = read_lefs(lefs)
            design = read_def(def_path)
            levels[level] = {"design": design, "macros": macros, **outline(design, sites, macros),
                             "vt": vt_share(def_path)}
            lines.append(f"  {level:10s} {os.path.abspath(def_path)}")
        except (OSError, ValueError) as error:
            errors.append(f"{level}: {error}")
    if len(levels) == 2:
        table = [("die (um)", lambda f: f"{f['die_w']:.2f} x {f['die_h']:.2f}"),
                 ("die aspect (w/h)", lambda f: f"{f['die_w'] / f['die_h']:.3f}"),
                 ("core (um)", lambda f: f"{f['core_w']:.2f} x {f['core_h']:.2f}"),
                 ("core area (um2)", lambda f: f"{f['core_area']:.0f}"),
                 ("cells and taps", lambda f: f"{f['cell_count']} ({f['cell_area']:.0f} um2)"),
                 ("macros", lambda f: f"{f['macro_count']} ({f['macro_area']:.0f} um2)"),
                 ("utilization", lambda f: f"{f['utilization']:.1f}%"),
                 ("SLVT share", lambda f: f"{100.0 * f['vt'].get('SLVT', 0) / f['vt']['cells']:.1f}% "
                                          f"of {f['vt']['cells']}")]
        lines += ["", f"{'':22s} {'pws_slice':>24s} {'pws_engine':>24s}"]
        for label, show in table:
            lines.append(f"{label:22s} {show(levels['pws_slice']):>24s} {show(levels['pws_engine']):>24s}")

        slvt = levels["pws_engine"]["vt"].get("SLVT", 0) + SLICES * levels["pws_slice"]["vt"].get("SLVT", 0)
        cells = levels["pws_engine"]["vt"]["cells"] + SLICES * levels["pws_slice"]["vt"]["cells"]
        share = 100.0 * slvt / cells
        lines.append(f"SLVT share of the whole engine, top and {SLICES} slices: {share:.1f}% of {cells} cells "
                     f"(limit {SLVT_LIMIT_PCT:.0f}%)")
        if share > SLVT_LIMIT_PCT:
            missed.append(f"slvt_share_pct {share:.1f}")

        # SLICES AT THE TOP
        engine = levels["pws_engine"]
        placed = slice_placements(engine["design"], engine["macros"])
        lines += ["", "slice placements at the top (um)",
                  f"{'placement':10s} {'orient':6s} {'x':>9s} {'y':>9s}"]
        for one in placed:
            lines.append(f"{one['name']:10s} {one['orient']:6s} {one['x1']:9.3f} {one['y1']:9.3f}")
        if len(placed) != SLICES:
            errors.append(f"the top places {len(placed)} slices, not {SLICES}")
        rows = {}
        for one in placed:
            rows.setdefault(round(one["y1"], 3), []).append(one)
        left, bottom, right, top = engine["core"]
        for y, row in sorted(rows.items(), reverse=True):
            row.sort(key=lambda one: one["x1"])
            gaps = [later["x1"] - earlier["x2"] for earlier, later in zip(row, row[1:])]
            lines.append(f"row at y {y:.3f}: channels {', '.join(f'{gap:.3f}' for gap in gaps)} um "
                         f"(limit {CHANNEL_LIMIT_UM:.0f}), end strips {row[0]['x1'] - left:.3f} and "
                         f"{right - row[-1]['x2']:.3f} um")
            for gap in gaps:
                if gap > CHANNEL_LIMIT_UM:
                    missed.append(f"slice_channel_um {gap:.3f}")
        if len(rows) == 2:
            upper, lower = sorted(rows, reverse=True)
            spine = upper - max(one["y2"] for one in rows[lower])
            lines.append(f"spine between the rows: {spine:.3f} um")

    # REPAIR BUFFERS AT THE TOP
    if "pws_engine" in levels:
        names = [component["name"] for component in levels["pws_engine"]["design"]["components"]]
        repair = sum(1 for name in names if REPAIR_STEPS.match(name))
        lines.append(f"repair buffers at the top: {repair} (limit {REPAIR_BUFFER_LIMIT})")
        if repair > REPAIR_BUFFER_LIMIT:
            missed.append(f"repair_buffers {repair}")

    # STANDARD-CELL POWER
    try:
        with open(args.power_report) as text:
            report = text.read()
        rows = dict(re.findall(r"^(load|idle)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s", report, re.M))
        if set(rows) != {"load", "idle"}:
            raise ValueError(f"{args.power_report} gives no load and idle rows")
        load, idle = float(rows["load"]), float(rows["idle"])
        lines.append(f"standard-cell power at full load {load:.2f} mW (limit {LOAD_POWER_LIMIT_MW}), "
                     f"idle {idle:.2f} mW (limit {IDLE_POWER_LIMIT_MW})")
        if load > LOAD_POWER_LIMIT_MW:
            missed.append(f"load_power_mw {load:.2f}")
        if idle > IDLE_POWER_LIMIT_MW:
            missed.append(f"idle_power_mw {idle:.2f}")
    except (OSError, ValueError) as error:
        errors.append(f"power: {error}")

    # IR SPLIT
    lines += ["", f"{'static IR drop (% of supply)':30s} {'measured':>9s} {'share':>7s}"]
    drops = {}
    for level, path in (("pws_slice", args.slice_report), ("pws_engine", args.engine_report)):
        try:
            drops[level] = ir_drop(path)
            lines.append(f"{level:30s} {drops[level]:9.3f} {IR_SHARE_PCT[level]:7.1f}")
            if drops[level] > IR_SHARE_PCT[level]:
                missed.append(f"ir_drop_{level}_pct {drops[level]:.3f}")
        except (OSError, ValueError) as error:
            lines.append(f"{level:30s} {'-':>9s} {IR_SHARE_PCT[level]:7.1f}")
            errors.append(f"IR drop of {level}: {error}")
    if len(drops) == 2:
        total = sum(drops.values())
        lines.append(f"{'sum':30s} {total:9.3f} {IR_LIMIT_PCT:7.1f}")
        if total > IR_LIMIT_PCT:
            missed.append(f"ir_drop_sum_pct {total:.3f}")

    lines.append("")
    for error in errors:
        lines.append(f"FIGURES ERROR: {error}")
    for miss in missed:
        lines.append(f"FIGURES FAIL {miss}")
    if not errors and not missed:
        lines.append("FIGURES PASS")

    text = shown("\n".join(lines))
    print(text)
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as out:
            out.write(text + "\n")
    return 2 if errors else 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
