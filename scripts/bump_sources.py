#!/usr/bin/env python3
"""Supply bump points of the top, for the sign-off drop analysis, from the M9 straps of a DEF."""
import argparse
import re
import sys

ROW_START_UM = 24.0
ROW_PITCH_UM = 49.0
BUMP_PITCH_UM = 43.2
POINT_OFFSETS_UM = (-8.0, -4.0, 0.0, 4.0, 8.0)


def strap_centres(def_path, layer):
    """Return {net: sorted x centres} of the vertical stripes on one layer."""
    centres = {}
    net = None
    units = None
    in_special = False
    stripe = re.compile(r"\b" + layer + r"\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                net = found.group(1)
            found = stripe.search(line)
            if found and net is not None:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                if x0 != x1:
                    continue
                centres.setdefault(net, set()).add((x0, min(y0, y1), max(y0, y1)))
    if units is None:
        sys.exit(f"bump_sources: no UNITS in {def_path}")
    result = {}
    for name, stripes in centres.items():
        result[name] = sorted((x / units, bottom / units, top / units) for x, bottom, top in stripes)
    return result


def bump_points(straps, first_pick):
    """Points under the bumps of one net: a bump every BUMP_PITCH_UM along a
    row, on the strap nearest its place, each row shifted by half a pitch."""
    points = []
    bottom = max(strap[1] for strap in straps)
    top = min(strap[2] for strap in straps)
    first = straps[0][0]
    last = straps[-1][0]
    row = 0
    y = ROW_START_UM
    while y + max(POINT_OFFSETS_UM) <= top:
        if y + min(POINT_OFFSETS_UM) >= bottom:
            x = first + ((first_pick + row) % 2) * BUMP_PITCH_UM / 2.0
            while x <= last + 1e-6:
                nearest = min(straps, key=lambda strap: abs(strap[0] - x))[0]
                points.extend((nearest, y + offset) for offset in POINT_OFFSETS_UM)
                x += BUMP_PITCH_UM
        row += 1
        y += ROW_PITCH_UM
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    straps = strap_centres(args.def_path, args.layer)
    for net in (args.power, args.ground):
        if len(straps.get(net, [])) < 2:
            sys.exit(f"bump_sources: fewer than two {args.layer} straps of {net} in {args.def_path}")

    # VDD bumps on every other strap, VSS bumps on the straps between, and
    # each row shifted by one strap pair.
    lines = [
        "# Supply bumps of pws_engine, written by scripts/bump_sources.py from the",
        "# top's DEF (make bumps). Bump rows lie 49 um apart from y = 24 um. In each",
        "# row the bumps of a net stand 43.2 um apart, on its M9 strap nearest that",
        "# place, VDD and VSS alternating, and the next row is shifted by 21.6 um.",
        "# Each bump is a 16 um pad, fed at five points over 16 um of the strap",
        "# under it.",
        "[power]",
    ]
    for net, first_pick in ((args.power, 0), (args.ground, 1)):
        points = bump_points(straps[net], first_pick)
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 5):
            chunk = points[start:start + 5]
            lines.append("  " + ", ".join(f'["{args.layer}", {x:.2f}, {y:.1f}]' for x, y in chunk) + ",")
        lines.append("]")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
