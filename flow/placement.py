#!/usr/bin/env python3
# Placement picture by unit

import os
import sys
from collections import Counter, defaultdict

# unit colours, one per unit kind, both ports alike
UNITS = [
    ("link", ("link_a", "link_b"), "#1f77b4"),
    ("core", ("core_a", "core_b"), "#2ca02c"),
    ("capture engine", ("capture_a", "capture_b"), "#ff7f0e"),
    ("tracker", ("tracker_a", "tracker_b"), "#d62728"),
    ("host", ("host",), "#9467bd"),
    ("SDRAM controller", ("capture_sdram",), "#8c564b"),
    ("clocks and resets", ("clocks",), "#e377c2"),
]
COLOURS = {unit: colour for _, units, colour in UNITS for unit in units}
OTHER = "#7f7f7f"
OTHER_LABEL = "no unit recorded"

# region outlines, in the order of flow/floorplan.py's table
OUTLINES = [("black", ""), ("black", "8,4"), ("#17becf", "3,3"), ("#bcbd22", "12,4,3,4")]

SCALE = 7
LEGEND_WIDTH = 260


def dump(ctx, path):
    """Write the regions of this run, then one line per placed cell: unit, type, x, y,
    and r when a region holds it."""
    # nextpnr runs this file without __file__, from the checkout root
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)) if "__file__" in globals() else "flow")
    import floorplan

    with open(path, "w") as out:
        for region, ((x0, y0, x1, y1), units) in floorplan.regions().items():
            out.write(f"# region {region} {x0} {y0} {x1} {y1} {','.join(units)}\n")
        for name, cell in ctx.cells:
            location = ctx.getBelLocation(cell.bel)
            if "FLOORPLAN_UNIT" in cell.attrs:
                unit, held = cell.attrs["FLOORPLAN_UNIT"], "r"
            else:
                unit, held = (name.split(".", 1)[0] if "." in name else "-"), "-"
            out.write(f"{unit} {cell.type} {location.x} {location.y} {held}\n")


def draw(placement, picture):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import floorplan

    # count the cells of every tile by unit, and take the regions of the run
    tiles = defaultdict(Counter)
    recorded = {}
    for number, line in enumerate(open(placement), 1):
        fields = line.split()
        if fields[:2] == ["#", "region"] and len(fields) == 8:
            recorded[fields[2]] = (tuple(int(value) for value in fields[3:7]), tuple(fields[7].split(",")))
            continue
        if len(fields) not in (4, 5):
            raise SystemExit(f"placement: FAIL: {placement}:{number} is not 'unit type x y [r|-]'")
        unit, kind, x, y = fields[:4]
        if kind in floorplan.FABRIC:
            tiles[(int(x), int(y))][unit] += 1
    if not tiles:
        raise SystemExit(f"placement: FAIL: no fabric cell in {placement}")

    # shade every tile by its main unit and how full it is
    width, height = 127 * SCALE, 96 * SCALE
    shapes = [f'<rect width="{width + LEGEND_WIDTH}" height="{height}" fill="white"/>']
    seen = set()
    for (x, y), units in tiles.items():
        unit, count = units.most_common(1)[0]
        seen.add(unit)
        shade = min(1.0, 0.25 + sum(units.values()) / 16.0)
        shapes.append(f'<rect x="{x * SCALE}" y="{y * SCALE}" width="{SCALE}" height="{SCALE}" '
                      f'fill="{COLOURS.get(unit, OTHER)}" fill-opacity="{shade:.2f}"/>')

    # Outline the regions, each in its own stroke, since the port halves
    # overlap at the centre. A label sits inside the top edge on the side of
    # the die the region leans to.
    regions = recorded
    if not regions:
        regions = floorplan.regions()
        print(f"placement: {placement} records no regions, so the outlines are today's flow/floorplan.py")
    centre = 63
    for index, (region, ((x0, y0, x1, y1), units)) in enumerate(regions.items()):
        colour, dashes = OUTLINES[index % len(OUTLINES)]
        dash = f' stroke-dasharray="{dashes}"' if dashes else ""
        shapes.append(f'<rect x="{x0 * SCALE}" y="{y0 * SCALE}" width="{(x1 - x0 + 1) * SCALE}" '
                      f'height="{(y1 - y0 + 1) * SCALE}" fill="none" stroke="{colour}" stroke-width="2"{dash}/>')
        middle = (x0 + x1) / 2
        if middle < centre - 5:
            anchor, text_x = "start", x0 * SCALE + 4
        elif middle > centre + 5:
            anchor, text_x = "end", (x1 + 1) * SCALE - 4
        else:
            anchor, text_x = "middle", (x0 + x1 + 1) * SCALE / 2
        text_y = y0 * SCALE + 16
        label_width = 8 * len(region) + 6
        box_x = {"start": text_x - 3, "end": text_x - label_width + 3, "middle": text_x - label_width / 2}[anchor]
        shapes.append(f'<rect x="{box_x:.0f}" y="{text_y - 13}" width="{label_width}" height="17" '
                      f'fill="white" fill-opacity="0.85" stroke="{colour}"/>')
        shapes.append(f'<text x="{text_x:.0f}" y="{text_y}" font-size="13" font-family="sans-serif" '
                      f'text-anchor="{anchor}" fill="black">{region}</text>')

    # legend: unit colours, then the regions with their units
    left = width + 14
    row = 24
    shapes.append(f'<text x="{left}" y="{row}" font-size="14" font-weight="bold" '
                  f'font-family="sans-serif">Unit</text>')
    entries = [(label, colour) for label, units, colour in UNITS if any(unit in seen for unit in units)]
    if seen - set(COLOURS):
        entries.append((OTHER_LABEL, OTHER))
    for label, colour in entries:
        row += 22
        shapes.append(f'<rect x="{left}" y="{row - 12}" width="14" height="14" fill="{colour}"/>')
        shapes.append(f'<text x="{left + 22}" y="{row}" font-size="13" font-family="sans-serif">{label}</text>')
    row += 34
    shapes.append(f'<text x="{left}" y="{row}" font-size="14" font-weight="bold" '
                  f'font-family="sans-serif">Region</text>')
    for index, (region, (_, units)) in enumerate(regions.items()):
        colour, dashes = OUTLINES[index % len(OUTLINES)]
        dash = f' stroke-dasharray="{dashes}"' if dashes else ""
        row += 22
        shapes.append(f'<line x1="{left}" y1="{row - 5}" x2="{left + 30}" y2="{row - 5}" stroke="{colour}" '
                      f'stroke-width="2"{dash}/>')
        shapes.append(f'<text x="{left + 38}" y="{row}" font-size="13" font-family="sans-serif">{region}</text>')
        row += 17
        shapes.append(f'<text x="{left + 38}" y="{row}" font-size="11" font-family="sans-serif" '
                      f'fill="#444">{", ".join(units)}</text>')
    row += 34
    for note in ("Shade: cells in the tile", "Row 0 (banks 0 and 1) at the top"):
        shapes.append(f'<text x="{left}" y="{row}" font-size="11" font-family="sans-serif" fill="#444">{note}</text>')
        row += 16

    with open(picture, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width + LEGEND_WIDTH}" height="{height}">\n')
        out.write("\n".join(shapes) + "\n</svg>\n")
    print(f"placement: {sum(sum(u.values()) for u in tiles.values())} fabric cells in {len(tiles)} tiles,"
          f" {len(regions)} regions outlined")


if "ctx" in globals():
    dump(ctx, os.path.join(os.environ.get("PNR_OUT", "."), "placement.txt"))  # noqa: F821 (nextpnr --post-route)
elif __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: flow/placement.py placement.txt picture.svg")
    draw(sys.argv[1], sys.argv[2])
