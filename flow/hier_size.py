#!/usr/bin/env python3
# Cell counts by hierarchy of a synthesized netlist

import argparse
import glob
import json
import re
import sys
from collections import Counter, defaultdict

KINDS = ("LUT4", "CCU2C", "TRELLIS_FF")


def rtl_file(attributes):
    """RTL file of a cell's src attribute, or None for library and techmap sources."""
    source = attributes.get("src", "").split("|")[0].split(":")[0]
    return source if source.startswith("rtl/") else None


def common(paths):
    """Deepest instance path that holds every path given."""
    parts = [path.split(".") if path else [] for path in paths]
    shared = []
    for level in zip(*parts):
        if len(set(level)) != 1:
            break
        shared.append(level[0])
    return ".".join(shared)


def under(path, prefix):
    return prefix == "" or path == prefix or path.startswith(prefix + ".")


def instance_files(instances):
    """RTL file of every instance path, from the instantiations in the RTL."""
    module_file = {}
    children = defaultdict(dict)
    pattern = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?\s*(\w+)\s*\(\s*\.", re.M)
    for path in sorted(glob.glob("rtl/**/*.sv", recursive=True)):
        text = re.sub(r"//.*", "", open(path).read())
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            module_file[module] = path
        for kind, instance in pattern.findall(text):
            children[path][instance] = kind
    if "tpa_top" not in module_file:
        raise FileNotFoundError("no rtl/ tree with tpa_top here, run from the checkout root")

    files = {"": module_file["tpa_top"]}
    for path in sorted(instances, key=lambda item: item.count(".")):
        if not path:
            continue
        parent, _, leaf = path.rpartition(".")
        scope = files.get(parent)
        kind = children.get(scope, {}).get(leaf)
        # a generate block is a scope of its parent's module, not an instance
        files[path] = module_file.get(kind, "library" if kind else scope)
    return files


def attribute(module):
    """Instance path of every LUT4, CCU2C and flip-flop, and how each was found."""
    # instance paths, from the hierarchical net names
    instances = {""}
    for net in module["netnames"].values():
        words = net["attributes"].get("hdlname", "").split(" ")
        for depth in range(1, len(words)):
            instances.add(".".join(words[:depth]))

    def by_name(name):
        words = name.split(".")
        for depth in range(len(words) - 1, 0, -1):
            path = ".".join(words[:depth])
            if path in instances:
                return path
        return ""

    files = instance_files(instances)
    instances_of = defaultdict(list)
    for path, source in files.items():
        if source:
            instances_of[source].append(path)

    # Take the instance from the name, narrowed or corrected by the cell's
    # RTL file. Synthesis names a cell after a net it drives, and a net at a
    # boundary may carry either side's name.
    owner, method = {}, {}
    for name, cell in module["cells"].items():
        if cell["type"] not in KINDS:
            continue
        named = by_name(name)
        source = rtl_file(cell["attributes"])
        if source is None:
            if named:
                owner[name], method[name] = named, "name"
            continue
        candidates = instances_of.get(source, [])
        inside = [path for path in candidates if under(path, named)]
        above = [path for path in candidates if under(named, path)]
        if len(candidates) == 1:
            owner[name], method[name] = candidates[0], "source"
        elif inside:
            owner[name], method[name] = common(inside), "name and source"
        elif above:
            owner[name], method[name] = max(above, key=len), "name and source"

    # Attribute what is left by its neighbours on data nets: the common
    # instance of the attributed cells that drive it or that it drives.
    # Clock, reset and enable nets reach every unit, so they are left out.
    drivers, sinks = defaultdict(set), defaultdict(set)
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if port in ("CLK", "LSR", "CE"):
                continue
            output = cell.get("port_directions", {}).get(port) == "output"
            for bit in bits:
                if isinstance(bit, int):
                    (drivers if output else sinks)[bit].add(name)
    neighbours = defaultdict(set)
    for bit, driving in drivers.items():
        if len(sinks.get(bit, ())) > 32:
            continue
        for driver in driving:
            for sink in sinks.get(bit, ()):
                neighbours[driver].add(sink)
                neighbours[sink].add(driver)
    for _ in range(4):
        settled = {}
        for name, cell in module["cells"].items():
            if cell["type"] not in KINDS or name in owner:
                continue
            known = [owner[other] for other in neighbours[name] if other in owner]
            if known:
                near = common(known)
                source = rtl_file(cell["attributes"])
                inside = [path for path in instances_of.get(source, []) if under(path, near)]
                settled[name] = inside[0] if len(inside) == 1 else near
        for name, path in settled.items():
            owner[name], method[name] = path, "neighbours"
        if not settled:
            break
    unattributed = [name for name, cell in module["cells"].items() if cell["type"] in KINDS and name not in owner]
    return files, owner, method, unattributed


def main():
    parser = argparse.ArgumentParser(description="LUT4, CCU2C and flip-flop counts by instance path")
    parser.add_argument("netlist", help="netlist JSON from flow/synth.sh (synth_ecp5, flattened)")
    parser.add_argument("prefix", nargs="*", help="instance paths to report, default every unit and its children")
    args = parser.parse_args()

    try:
        netlist = json.load(open(args.netlist))
        module = netlist["modules"]["tpa_top"]
    except (OSError, ValueError, KeyError) as error:
        print(f"hier: FAIL: cannot read {args.netlist} ({type(error).__name__}: {error})")
        return 1
    submodules = {name for name, body in netlist["modules"].items()
                  if name != "tpa_top" and not body.get("attributes", {}).get("blackbox")}
    if any(cell["type"] in submodules for cell in module["cells"].values()):
        print("hier: FAIL: the netlist is not flattened")
        return 1
    print(f"hier: {args.netlist}")

    try:
        files, owner, method, unattributed = attribute(module)
    except OSError as error:
        print(f"hier: FAIL: {error}")
        return 1
    total = Counter(cell["type"] for cell in module["cells"].values() if cell["type"] in KINDS)
    ways = Counter(method.values())
    print(f"hier: {len(files) - 1} instances, {sum(total.values())} cells: "
          + ", ".join(f"{count} by {way}" for way, count in sorted(ways.items())))

    failed = 0
    if unattributed:
        print(f"hier: FAIL: {len(unattributed)} cells cannot be attributed, for example {unattributed[:3]}")
        failed += 1

    # counts of every instance with everything below it
    below = defaultdict(Counter)
    for name, path in owner.items():
        kind = module["cells"][name]["type"]
        words = path.split(".") if path else []
        for depth in range(len(words) + 1):
            below[".".join(words[:depth])][kind] += 1

    prefixes = args.prefix or sorted(path for path in files if path and path.count(".") <= 1)
    print(f"hier: {'instance':40} {'LUT4':>7} {'CCU2C':>7} {'FF':>7}  {'RTL file'}")
    for prefix in [""] + prefixes:
        if prefix not in files:
            print(f"hier: FAIL: no instance {prefix} in the netlist")
            failed += 1
            continue
        counts = below[prefix]
        label = prefix or "(whole design)"
        print(f"hier: {label:40} {counts['LUT4']:7} {counts['CCU2C']:7} {counts['TRELLIS_FF']:7}"
              f"  {files[prefix] or ''}")
    print(f"hier: {failed} problem(s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
