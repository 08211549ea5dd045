#!/usr/bin/env python3
"""Power-up start values at the RTL"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


STATELESS_CELLS = {"DP16KD", "BB", "TRELLIS_IO", "DCCA"}


def elaborate(image, tree, netlist):
    """Elaborate tpa_top from the RTL under tree, flattened, without mapping."""
    cells_lib = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                               check=True).stdout.strip() + "/lattice/cells_bb_ecp5.v"
    if not os.path.isfile(cells_lib):
        sys.exit("start_values: FAIL: no ECP5 cell library at %s" % cells_lib)
    library = open(cells_lib).read()

    # package first, then every other RTL file
    package = os.path.join(tree, "rtl/pkg/tpa_pkg.sv")
    rtl = [package] + sorted(
        os.path.join(folder, name)
        for folder, _, names in os.walk(os.path.join(tree, "rtl"))
        for name in names if name.endswith(".sv") and os.path.join(folder, name) != package)

    # device primitives stay black boxes, as in synthesis
    blackboxes, declared = [], []
    models = sorted(name for name in os.listdir(os.path.join(tree, "sim/ecp5")) if name.endswith(".v"))
    for name in models:
        module = name[:-2]
        blackboxes += ["--blackboxed-module", module]
        if not re.search(r"^module %s\b" % module, library, re.M):
            declared.append(os.path.join(tree, "sim/ecp5", name))

    script = ("read_slang %s -I %s -G UPGRADE=%d --top tpa_top %s %s %s; "
              "hierarchy -check -top tpa_top; proc; flatten; opt_clean; write_json %s"
              % (" ".join(blackboxes), os.path.join(tree, "rtl/pkg"), image == "upgrade",
                 " ".join(rtl), cells_lib, " ".join(declared), netlist))
    log = netlist + ".log"
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist):
        sys.exit("start_values: FAIL: yosys stopped, see %s" % log)


def bit_name(name, index):
    return name if index is None else "%s[%d]" % (name, index)


def check(netlist):
    """Return the findings of one elaborated netlist."""
    top = json.load(open(netlist))["modules"]["tpa_top"]
    cells, nets = top["cells"], top["netnames"]

    # names and declared start values of every bit, user names first
    names, start, aliases = {}, {}, collections.defaultdict(list)
    for name, net in sorted(nets.items(), key=lambda item: (item[0].startswith("$"), item[0])):
        value = net["attributes"].get("init")
        value = value[::-1] if isinstance(value, str) else ""
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            names.setdefault(bit, bit_name(name, index if len(net["bits"]) > 1 else None))
            if not name.startswith("$"):
                aliases[bit].append(name)
            if index < len(value) and value[index] in "01":
                start[bit] = value[index]

    # drivers, and the flip-flops with their clocks and resets
    driver, flops = {}, {}
    for cell in cells.values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = cell
        if cell["type"] in ("$dff", "$aldff"):
            flops[id(cell)] = cell
    known = {"$dff", "$aldff", "$memwr_v2", "$meminit_v2", "$memrd_v2"}
    strange = sorted({cell["type"] for cell in cells.values()
                      if cell["type"].startswith("$") and ("dff" in cell["type"] or "latch" in cell["type"]
                                                           or "mem" in cell["type"])} - known)
    if strange:
        sys.exit("start_values: FAIL: state cells of unhandled types %s" % ", ".join(strange))

    def has_reset(cell):
        return cell["type"] == "$aldff" and any(bit != "0" for bit in cell["connections"]["ALOAD"])

    clock_of, reset_value = {}, {}
    for cell in flops.values():
        for index, bit in enumerate(cell["connections"]["Q"]):
            clock_of[bit] = cell["connections"]["CLK"][0]
            if has_reset(cell):
                reset_value[bit] = cell["connections"]["AD"][index]

    def is_state(cell):
        if cell["type"] in ("$dff", "$aldff"):
            return True
        if cell["type"] == "$memrd_v2":
            return cell["parameters"].get("CLK_ENABLE", "0").strip("0") != ""
        return not cell["type"].startswith("$")

    # reset flip-flops without a declared start in the fan-in of a bit
    sys.setrecursionlimit(200000)
    memo = {}

    def sources(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        found = set()
        cell = driver.get(bit)
        if cell is not None:
            if is_state(cell):
                if bit in reset_value and bit not in start:
                    found.add(bit)
            else:
                for port, direction in cell["port_directions"].items():
                    if direction == "input":
                        for source in cell["connections"][port]:
                            found |= sources(source)
        memo[bit] = frozenset(found)
        return memo[bit]

    # A flip-flop with a declared start relies on it. At the first clock its
    # data must not depend on an unknown start if it has no reset, its reset
    # must not depend on one, and it must not sample another clock's unknown
    # start, since that clock may not run at all.
    findings = collections.defaultdict(set)
    mismatched = []
    for cell in flops.values():
        outputs, data = cell["connections"]["Q"], cell["connections"]["D"]
        clock = cell["connections"]["CLK"][0]
        for index, bit in enumerate(outputs):
            if bit not in start:
                continue
            if bit in reset_value and reset_value[bit] in "01" and reset_value[bit] != start[bit]:
                mismatched.append(names[bit])
            checked = [source for source in cell["connections"]["ALOAD"]] if has_reset(cell) else []
            for source in sources(data[index]):
                if not has_reset(cell) or clock_of.get(source) != clock:
                    findings[source].add(names[bit])
            for reset in checked:
                for source in sources(reset):
                    findings[source].add(names[bit])

    # The device cells with state of their own (delay lines, gearboxes,
    # output registers, clock dividers, PLLs) start from configuration, so
    # their inputs count as declared state too. Block RAM contents and pads
    # have no start that the design relies on.
    for name, cell in cells.items():
        if cell["type"].startswith("$") or cell["type"] in STATELESS_CELLS:
            continue
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "input":
                continue
            for bit in cell["connections"][port]:
                for source in sources(bit):
                    findings[source].add("%s.%s" % (name, port))
    return findings, mismatched, names, reset_value, aliases


def report(image, findings, mismatched, names, reset_value, aliases):
    grouped = collections.defaultdict(set)
    values = collections.defaultdict(set)
    for bit, sinks in findings.items():
        name = re.sub(r"\[\d+\]$", "", names[bit])
        grouped[name] |= {re.sub(r"\[\d+\]$", "", sink) for sink in sinks}
        if os.environ.get("START_VALUES_ALIASES"):
            print("start_values: %s: %s is also %s" % (image, names[bit], ", ".join(aliases[bit])))
        values[name].add(reset_value[bit])
    for name in sorted(grouped):
        sinks = sorted(grouped[name])
        shown = ", ".join(sinks[:3]) + (" and %d more" % (len(sinks) - 3) if len(sinks) > 3 else "")
        print("start_values: %s: %s (reset %s) has no declared start and feeds %s"
              % (image, name, "/".join(sorted(values[name])), shown))
    for name in sorted(mismatched):
        print("start_values: %s: %s starts at a value other than its reset value" % (image, name))
    print("start_values: %s: %d reset flip-flops without a declared start feed declared state, "
          "%d declared starts differ from their reset" % (image, len(grouped), len(mismatched)))
    return not grouped and not mismatched


def main():
    parser = argparse.ArgumentParser(description="find reset flip-flops whose unknown start reaches declared state")
    parser.add_argument("--image", choices=["shipping", "upgrade"], required=True)
    parser.add_argument("--rtl-from", help="take rtl/ and sim/ from this commit instead of the working tree")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/start_values"))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.join(args.out, "%s.json" % args.image)
    with tempfile.TemporaryDirectory() as folder:
        tree = ROOT
        if args.rtl_from:
            tree = folder
            archive = subprocess.run(["git", "-C", ROOT, "archive", args.rtl_from, "rtl", "sim"],
                                     capture_output=True, check=True).stdout
            subprocess.run(["tar", "-x", "-C", tree], input=archive, check=True)
            print("start_values: RTL from %s" % args.rtl_from)
        print("start_values: elaborating the %s image" % args.image)
        elaborate(args.image, tree, netlist)

    findings, mismatched, names, reset_value, aliases = check(netlist)
    if report(args.image, findings, mismatched, names, reset_value, aliases):
        print("start_values: %s: PASS" % args.image)
        return 0
    print("start_values: %s: FAIL" % args.image)
    return 1


if __name__ == "__main__":
    sys.exit(main())
