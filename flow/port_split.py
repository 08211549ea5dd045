#!/usr/bin/env python3
# Port-half split check

import argparse
import json
import os
import subprocess
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

HALVES = ("port_a", "port_b")

# Yosys cell type -> the fabric type that nextpnr packs it into
PACKED = {
    "LUT4": "TRELLIS_COMB",
    "CCU2C": "TRELLIS_COMB",
    "PFUMX": "TRELLIS_COMB",
    "L6MUX21": "TRELLIS_COMB",
    "TRELLIS_FF": "TRELLIS_FF",
    "TRELLIS_DPR16X4": "TRELLIS_RAMW",
    "DP16KD": "DP16KD",
}

# cells on their own sites, tristate buffers that become I/O cells, and scope
# records that hold no logic, none of which the floorplan holds
SITED = {
    "$scopeinfo", "$_TBUF_", "TRELLIS_IO", "BB", "IB", "OB", "OBZ", "IDDRX1F", "ODDRX1F", "IDDR71B", "ODDR71B",
    "IDDRX2F", "ODDRX2F", "DELAYF", "DELAYG", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF",
    "EHXPLLL", "DCCA", "DCSC", "DQSBUFM", "OSCG", "GSR", "SGSR", "USRMCLK", "JTAGG",
    "IFS1P3BX", "IFS1P3DX", "OFS1P3BX", "OFS1P3DX", "OFS1P3IX", "OFS1P3JX",
    "IFS1P3IX", "IFS1P3JX", "MULT18X18D", "ALU54B",
}


def fail(message):
    print(f"port_split: FAIL: {message}")
    sys.exit(1)


def load_netlist(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read netlist {path}: {error}")
    tops = [name for name, module in design.get("modules", {}).items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        fail(f"{path} names {len(tops)} top modules, expected one")
    module = design["modules"][tops[0]]
    if not module.get("cells"):
        fail(f"{path} holds no cells")
    return module


def load_exceptions(path, image):
    """(image, net) -> reason, with every line's form checked."""
    listed = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read exceptions {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 2)
        if len(fields) < 3 or fields[0] not in ("shipping", "upgrade", "both"):
            fail(f"{path}:{number}: expected 'shipping|upgrade|both NET REASON', got '{text}'")
        if fields[0] in (image, "both"):
            listed[fields[1]] = fields[2]
    return listed


def net_names(module):
    """Bit -> a readable name, public names first."""
    names = {}
    for name, entry in sorted(module.get("netnames", {}).items(),
                              key=lambda item: (item[1].get("hide_name", 0), len(item[0]), item[0])):
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(bits) == 1 else f"{name}[{index}]"
    return names


def assign(module, owner):
    """Cell name -> unit, for every cell that the floorplan would constrain."""
    cells = module["cells"]
    drivers = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in PACKED and kind not in SITED:
            fail(f"cell {name} has type {kind}, which this check does not know")
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        drivers[bit] = name

    # Leave carry chains to the placer with the flip-flops they feed, as the
    # floorplan does with the packed chains.
    chained = {name for name, cell in cells.items() if cell["type"] == "CCU2C"}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "input" and any(drivers.get(bit) in chained
                                            for bit in cell["connections"].get(port, [])):
                chained.add(name)
                break

    # Give a LUT the unit of the flip-flops that its output feeds.
    votes = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or name in chained:
            continue
        for bit in cell["connections"].get("DI", []):
            driver = drivers.get(bit)
            if driver is None or PACKED.get(cells[driver]["type"]) != "TRELLIS_COMB" or driver in chained:
                continue
            unit = floorplan.unit_of(name, owner) or floorplan.unit_of(driver, owner)
            if unit:
                votes.setdefault(driver, Counter())[unit] += 1

    # Place LUTs by their loads, as the floorplan does
    users = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        users.setdefault(bit, set()).add(name)
    units = {}
    for name, cell in cells.items():
        if cell["type"] not in PACKED or name in chained:
            continue
        vote = votes[name].most_common(1)[0][0] if name in votes else None
        unit = vote or floorplan.unit_of(name, owner)
        if cell["type"] == "LUT4":
            loads = set()
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        loads |= {floorplan.unit_of(user, owner) for user in users.get(bit, ())}
            unit = floorplan.lut_unit(loads, vote, floorplan.unit_of(name, owner), owner)
        if unit:
            units[name] = unit
    return units, drivers, len(chained)


def self_check(folder):
    """Run the planted cases and require each one's verdict."""
    try:
        rows = [line.split("\t") for line in open(os.path.join(folder, "cases.tsv")).read().splitlines()
                if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read the planted cases: {error}")
    bad = 0
    for row in rows:
        if len(row) != 4 or row[2] not in ("pass", "FAIL"):
            fail(f"unparsed case line {row}")
        netlist, exceptions, expected, label = row
        run = subprocess.run([sys.executable, os.path.abspath(__file__), os.path.join(folder, netlist),
                              "--image", "shipping", "--exceptions", os.path.join(folder, exceptions)],
                             capture_output=True, text=True)
        got = "pass" if run.returncode == 0 else "FAIL"
        # a crash is no verdict
        if "Traceback" in run.stderr:
            got = "crash"
        if got == expected:
            print(f"port_split: self-check: {label}: {got}, as planted")
        else:
            bad += 1
            print(f"port_split: self-check: FAIL: {label} gave {got}, planted {expected}")
            print(run.stdout + run.stderr)
    if not rows:
        fail("no planted case")
    if bad:
        fail(f"self-check: {bad} of {len(rows)} case(s) wrong")
    print(f"port_split: self-check passed, {len(rows)} cases")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Fail on a net from one port half into the other.")
    parser.add_argument("netlist", nargs="?", help="synthesized Yosys JSON netlist (build/<image>/tpa_top.json)")
    parser.add_argument("--self-check", metavar="FOLDER", help="run the planted cases of FOLDER instead")
    parser.add_argument("--image", help="shipping or upgrade, by default the netlist's folder name")
    parser.add_argument("--exceptions", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                             "port_split_exceptions.txt"))
    parser.add_argument("--loads", type=int, default=4, help="loads named per offending net")
    args = parser.parse_args()
    if args.self_check:
        return self_check(args.self_check)
    if not args.netlist:
        parser.error("no netlist")

    image = args.image or os.path.basename(os.path.dirname(os.path.abspath(args.netlist)))
    if image not in ("shipping", "upgrade"):
        fail(f"image '{image}' is neither shipping nor upgrade, give --image")
    table = floorplan.regions(image)
    owner = {unit: region for region, (_, units) in table.items() for unit in units}
    for half in HALVES:
        if half not in table:
            fail(f"the floorplan has no region {half}")
    listed = load_exceptions(args.exceptions, image)
    module = load_netlist(args.netlist)
    print(f"port_split: {image}: {args.netlist}, {len(module['cells'])} cells")

    units, drivers, chained = assign(module, owner)
    held = Counter(owner[unit] for unit in units.values())
    print(f"port_split: {image}: " + ", ".join(f"{held[region]} cells held in {region}" for region in sorted(table))
          + f", {chained} carry chain cells and {len(module['cells']) - len(units) - chained} others free")
    for half in HALVES:
        if not held[half]:
            fail(f"{image}: no cell name places a cell in {half}, so the netlist does not match the floorplan")

    # collect the loads of every bit that a held cell drives
    loads = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "input":
                continue
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int) and drivers.get(bit) in units:
                    loads.setdefault(bit, []).append(name)

    # find every net from one port half into the other
    names = net_names(module)
    crossing = []
    for bit, cells in sorted(loads.items()):
        driver = drivers[bit]
        source = owner[units[driver]]
        if source not in HALVES:
            continue
        far = sorted({cell for cell in cells if cell in units and owner[units[cell]] in HALVES
                      and owner[units[cell]] != source})
        if far:
            crossing.append((names.get(bit, f"bit {bit}"), driver, units[driver], source, far))

    # report each crossing, listed or not
    misses = 0
    seen = set()
    for net, driver, unit, source, far in crossing:
        seen.add(net)
        shown = ", ".join(f"{cell} ({units[cell]})" for cell in far[:args.loads])
        more = f" and {len(far) - args.loads} more" if len(far) > args.loads else ""
        if net in listed:
            print(f"port_split: listed: net {net} from {driver} ({unit}, {source}) to {len(far)} cell(s): {listed[net]}")
            continue
        misses += 1
        print(f"port_split: FAIL: net {net} driven by {driver} ({unit}, {source})"
              f" loads {len(far)} cell(s) of the other half: {shown}{more}")

    # every listed exception must still exist
    for net in sorted(set(listed) - seen):
        misses += 1
        print(f"port_split: FAIL: listed exception {net} no longer crosses between the halves")

    if misses:
        print(f"port_split: FAIL: {image}: {misses} problem(s), {len(crossing)} net(s) cross between the port halves")
        return 1
    print(f"port_split: {image}: pass, no net crosses between the port halves"
          f" other than {len(crossing)} listed exception(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
