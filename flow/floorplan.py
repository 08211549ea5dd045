# Full-device floorplan

import os
import sys
from collections import Counter

# Each port's data path takes one half of the die, beside its link's bank. The
# halves overlap by three block RAM sites a row at the centre (x 60 to 66), so
# that either tracker can reach the 84 RAMs of the upgrade image. Port B's
# rectangle mirrors port A's about the centre column, x = 63. Smaller regions
# inside a half stall the static placer's legaliser, which walks every cell
# in from where the unconstrained solution left it.
PORT_A = {
    "port_a": ((2, 2, 66, 93), ("link_a", "core_a", "capture_a", "tracker_a")),
}

# On the upgrade image the halves hold only the links and cores. With the
# trackers and capture engines held as well, the static legaliser stalled on
# seeds 2 and 3, and with them left to the placer it finished on both.
PORT_UNITS = {
    "shipping": ("link", "core", "capture", "tracker"),
    "upgrade": ("link", "core"),
}

# The clock and reset unit sits in the top band, because each domain's reset
# request reaches both halves and must arrive within one period of that
# domain. The host and SDRAM controller are left to the placer, which puts
# them under banks 0 and 1 by their pins. Holding them in the band as well
# stalled the static legaliser on the upgrade image for over 30 minutes.
SHARED = {
    "top": ((30, 2, 96, 33), ("clocks",)),
}

# Only fabric cells are constrained. The link's I/O cells, edge clock and
# divider, the SDRAM pin registers and the PLLs sit on their own sites.
FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# A region fuller than this leaves the placer too little room to spread.
LIMIT = 0.85

# Trial settings: FLOORPLAN_PORT_A gives port A's rectangle as "x0,y0,x1,y1",
# and FLOORPLAN_PORT_UNITS the unit prefixes that the port regions hold
# (link,core,capture,tracker). The committed runs use neither.
if os.environ.get("FLOORPLAN_PORT_A"):
    PORT_A["port_a"] = (tuple(int(value) for value in os.environ["FLOORPLAN_PORT_A"].split(",")),
                        PORT_A["port_a"][1])
if os.environ.get("FLOORPLAN_PORT_UNITS"):
    PORT_A["port_a"] = (PORT_A["port_a"][0],
                        tuple(f"{unit}_a" for unit in os.environ["FLOORPLAN_PORT_UNITS"].split(",")))


def mirror(rectangle):
    x0, y0, x1, y1 = rectangle
    return (126 - x1, y0, 126 - x0, y1)


def regions(image=None):
    """Region name -> (rectangle, unit instance names) of an image, by default
    the image that PNR_IMAGE names."""
    image = image or os.environ.get("PNR_IMAGE")
    if image not in PORT_UNITS:
        raise RuntimeError(f"floorplan: FAIL: image '{image}' is not one of {', '.join(PORT_UNITS)}")
    table = {}
    for name, (rectangle, units) in PORT_A.items():
        if not os.environ.get("FLOORPLAN_PORT_UNITS"):
            units = tuple(unit for unit in units if unit[:-2] in PORT_UNITS[image])
        table[name] = (rectangle, units)
        table[name[:-1] + "b"] = (mirror(rectangle), tuple(unit[:-1] + "b" for unit in units))
    table.update(SHARED)
    return table


def unit_of(cell_name, units):
    """Instance name of the top-level unit that holds a cell, or None."""
    head = cell_name.split(".", 1)[0]
    return head if head in units and "." in cell_name else None


def lut_unit(loads, vote, own, owner):
    """Unit of a LUT: none when its loads lie in both port halves, else the
    unit of the flip-flops it feeds, else the one unit its loads share, none
    when every load is free, and the unit of its own name when it has no
    load."""
    named = {unit for unit in loads if unit}
    halves = {owner[unit] for unit in named if owner[unit] in ("port_a", "port_b")}
    if len(halves) > 1:
        return None
    if vote:
        return vote
    if len(named) == 1:
        return named.pop()
    if len(named) > 1 or loads:
        return None
    return own


def apply(ctx):
    table = regions()
    owner = {unit: region for region, (_, units) in table.items() for unit in units}

    # count the sites of every rectangle
    capacity = {region: Counter() for region in table}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in FABRIC:
            continue
        location = ctx.getBelLocation(bel)
        for region, ((x0, y0, x1, y1), _) in table.items():
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                capacity[region][kind] += 1

    # declare the regions
    for region, ((x0, y0, x1, y1), _) in table.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)

    # Leave every carry chain to the placer, with the flip-flops that its sums
    # feed. The packer clusters those flip-flops with the chain, and the HeAP
    # legaliser drops a cluster whose solver position lies outside the region
    # of any of its cells (10,001 failed attempts on a 34-cell chain of
    # capture_a). A chain follows the cells it connects to anyway.
    chained = set()
    for name, cell in ctx.cells:
        for port_name, port in cell.ports:
            if port_name in ("FCI", "FCO") and port.net is not None:
                chained.add(name)
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF":
            continue
        for port_name, port in cell.ports:
            net = port.net
            if net is not None and net.driver.cell is not None and net.driver.cell.name in chained:
                chained.add(name)

    # The packer also pairs a LUT with the flip-flop that its output feeds.
    # Such a pair goes to the flip-flop's unit, or the unit of most of the
    # flip-flops when the LUT feeds several, because two regions that share no
    # slice could never hold it.
    votes = {}
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or name in chained:
            continue
        for port_name, port in cell.ports:
            net = port.net
            if port_name != "DI" or net is None or net.driver.cell is None:
                continue
            driver = net.driver.cell
            if driver.type == "TRELLIS_COMB" and driver.name not in chained:
                unit = unit_of(name, owner) or unit_of(driver.name, owner)
                if unit:
                    votes.setdefault(driver.name, Counter())[unit] += 1

    # Leave a LUT whose loads lie in both halves to the placer, and give one
    # that feeds no flip-flop's data input the unit of its loads. Synthesis
    # names a LUT after any net it touches, so a LUT of the host or of a
    # domain reset can carry one port's name and drive the other port.
    loads = {}
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_COMB" or name in chained:
            continue
        for port_name, port in cell.ports:
            net = port.net
            if net is None or net.driver.cell is None or net.driver.cell.name != name:
                continue
            for user in net.users:
                loads.setdefault(name, set()).add(unit_of(user.cell.name, owner))

    placed = {}
    loose = []
    for name, cell in ctx.cells:
        if cell.type not in FABRIC or name in chained:
            continue
        unit = unit_of(name, owner)
        vote = votes[name].most_common(1)[0][0] if name in votes else None
        if cell.type == "TRELLIS_COMB":
            unit = lut_unit(loads.get(name, set()), vote, unit, owner)
        if unit is None:
            loose.append(name)
        else:
            placed[name] = unit

    # constrain every fabric cell of each unit
    demand = {region: Counter() for region in table}
    for name, cell in ctx.cells:
        if name in placed:
            ctx.constrainCellToRegion(name, owner[placed[name]])
            cell.setAttr("FLOORPLAN_UNIT", placed[name])
            demand[owner[placed[name]]][cell.type] += 1

    # report use against the sites, and stop on a region that cannot hold its cells
    problems = 0
    print("floorplan: region       x0  y0  x1  y1  type          cells  sites   use")
    for region, ((x0, y0, x1, y1), _) in sorted(table.items()):
        if not demand[region]:
            print(f"floorplan: FAIL: region {region} holds no cell")
            problems += 1
        for kind in FABRIC:
            count, sites = demand[region][kind], capacity[region][kind]
            if count == 0:
                continue
            use = count / sites if sites else float("inf")
            verdict = "" if use <= LIMIT else "  FAIL"
            problems += use > LIMIT
            print(f"floorplan: {region:11} {x0:3} {y0:3} {x1:3} {y1:3}  {kind:12} {count:6} {sites:6} {use:5.0%}{verdict}")
    if problems:
        raise RuntimeError(f"floorplan: {problems} problem(s)")
    print(f"floorplan: {len(table)} regions, {len(placed)} cells constrained, {len(chained)} carry chain cells"
          f" and {len(loose)} others left to the placer")


if "ctx" in globals():
    apply(ctx)  # noqa: F821 (nextpnr --pre-place)
elif __name__ == "__main__":
    for region, (rectangle, units) in sorted(regions(sys.argv[1] if len(sys.argv) > 1 else None).items()):
        print(f"{region:11} {rectangle}  {' '.join(units)}")
    sys.exit(0)
