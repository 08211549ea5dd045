#!/usr/bin/env python3
# Clock crossing bounds of a routed design

import argparse
import json
import os
import re
import sys
import tempfile
from collections import defaultdict


def clock_of(event):
    """'posedge $glbnet$clk_core' -> 'clk_core'; '<async>' stays."""
    if event == "<async>":
        return event
    name = event.split()[-1]
    name = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return name


def bundle_of(cell):
    """Register name without the bit suffixes that synthesis adds."""
    name = re.sub(r"_TRELLIS_FF_Q.*$", "", cell)
    name = re.sub(r"\$.*$", "", name)
    return name


# Inputs of LUTs and carry cells. A path goes on through these, and ends at
# any other input (flip-flop, RAM, I/O register).
COMBINATIONAL_INPUTS = {"A", "B", "C", "D", "FCI", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"}

# Upper figures for the speed grade 7 cell delays in the nextpnr log: clock to
# Q of a flip-flop, and one LUT4 or carry step.
CLOCK_TO_Q_NS = 0.52
CELL_NS = 0.45

# Synchronizer kinds and the bound of each on the longest routed path:
#   reset  asynchronous assertion into a domain, one destination period
#   bit    single bit or independent levels into a sync_bit, one destination period
#   gray   Gray-coded bus into a sync_bit, the smaller of the two periods
#   word   word sampled after its request crossed a two-stage sync_bit, two
#          destination periods
#   phase  SDRAM read capture, the SDRAM period less the read phase
KINDS = ("reset", "bit", "gray", "word", "phase")

# sync_bit instances that carry a Gray count, by instance path
GRAY_SYNCS = [
    r"\.(wr|rd)_gray_sync$",
    r"^host\.\w+_bridge\.(write|read)_sync$",
    r"^host\.master\.(wptr|taken)_sync$",
    r"^host\.qspi\.(rptr|count|gen)_sync$",
]

# Files whose registers take a word from another clock only after the word's
# request, toggle or write pointer has crossed a two-stage sync_bit.
WORD_FILES = {
    "rtl/lib/handshake_sync.sv",
    "rtl/host/host_bridge.sv",
    "rtl/host/host_master.sv",
    "rtl/host/host_stream.sv",
    "rtl/capture/capture_port.sv",
}

PHASE_FILES = {"rtl/capture/capture_phy.sv"}


def read_netlist(netlist_path):
    """Memory PLL parameters and the RTL file of every cell."""
    netlist = json.load(open(netlist_path))
    phase_ns = None
    files = {}
    for module in netlist["modules"].values():
        for name, cell in module.get("cells", {}).items():
            source = cell.get("attributes", {}).get("src", "")
            files[name] = source.split("|")[0].split(":")[0]
            if cell["type"] == "EHXPLLL" and name.endswith("memory_pll"):
                p = {k: int(v, 2) if set(v) <= {"0", "1"} else v for k, v in cell["parameters"].items()}
                vco_ns = 1000.0 / (25.0 * p["CLKFB_DIV"] * p["CLKOP_DIV"] / p["CLKI_DIV"])
                eighths = (8 * (p["CLKOS_CPHASE"] - p["CLKOS_DIV"] + 1) + p["CLKOS_FPHASE"]
                           - 8 * (p["CLKOP_CPHASE"] - p["CLKOP_DIV"] + 1) - p["CLKOP_FPHASE"])
                # without CLKOS the read data are captured on clk_sdram itself
                phase_ns = vco_ns * eighths / 8.0 if p["CLKOS_ENABLE"] == "ENABLED" else 0.0
    if phase_ns is None:
        raise KeyError("no memory_pll EHXPLLL in the netlist")
    return phase_ns, files


def read_drivers(netlist_path):
    """Top module cells, the driving cell of every net bit, and clock net names."""
    top = json.load(open(netlist_path))["modules"]["tpa_top"]
    driver = {}
    for name, cell in top["cells"].items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver[bit] = name
    names = {}
    for name, net in top.get("netnames", {}).items():
        for bit in net["bits"]:
            names.setdefault(bit, name)
    return top["cells"], driver, names


def kind_of(cell, port, files):
    """Synchronizer kind of a crossing endpoint, or None when no rule covers it."""
    if port == "LSR":
        return "reset"
    source = files.get(cell, "")
    if source == "rtl/lib/sync_bit.sv":
        instance = re.match(r"^(.*)\.chain(_|$)", cell)
        if instance is None:
            return None
        gray = any(re.search(pattern, instance.group(1)) for pattern in GRAY_SYNCS)
        return "gray" if gray else "bit"
    if source in WORD_FILES:
        return "word"
    if source in PHASE_FILES:
        return "phase"
    return None


# Cells that compute rather than hold a value. The walk back from a
# synchronizer goes on through the first four and stops at a RAM read.
LOGIC_CELLS = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4"}
WALKED_CELLS = LOGIC_CELLS - {"TRELLIS_DPR16X4"}


def first_stages(netlist_path):
    """First stage of every sync_bit bit, with the logic cells and registers behind it."""
    netlist = json.load(open(netlist_path))
    top = netlist["modules"]["tpa_top"]
    cells = top["cells"]
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver[bit] = name
    names = {}
    for name, net in top.get("netnames", {}).items():
        for bit in net["bits"]:
            names.setdefault(bit, name)

    def clock_name(cell):
        bits = cells[cell].get("connections", {}).get("CLK", [])
        return names.get(bits[0], "?").split(".")[-1] if bits else "?"

    # walk back from a bit to the registers, pins or constants that feed it
    def cone(bit, logic, sources, depth=0):
        if depth > 200:
            raise RecursionError(f"combinational path into {bit} is too deep")
        if isinstance(bit, str):
            if depth == 0:
                sources.add(f"constant {bit}")
            return
        name = driver.get(bit)
        if name is None:
            sources.add(f"port {names.get(bit, bit)}")
            return
        kind = cells[name]["type"]
        if kind not in LOGIC_CELLS:
            sources.add(f"{name} ({clock_name(name)})" if kind == "TRELLIS_FF" else f"{name} ({kind})")
            return
        if name in logic:
            return
        logic.add(name)
        if kind not in WALKED_CELLS:
            return
        for port, bits in cells[name].get("connections", {}).items():
            if cells[name].get("port_directions", {}).get(port) == "input":
                for source_bit in bits:
                    cone(source_bit, logic, sources, depth + 1)

    stages = []
    for name, cell in sorted(cells.items()):
        source = cell.get("attributes", {}).get("src", "").split("|")[0].split(":")[0]
        if cell["type"] != "TRELLIS_FF" or source != "rtl/lib/sync_bit.sv":
            continue
        data = cell.get("connections", {}).get("DI", [])
        if len(data) != 1:
            raise KeyError(f"sync_bit flip-flop {name} has no data input")
        # a stage fed by another stage is not the first; synthesis names some
        # last stages after their output net
        feeder = driver.get(data[0]) if not isinstance(data[0], str) else None
        if feeder is not None and cells[feeder]["type"] == "TRELLIS_FF" and \
                cells[feeder].get("attributes", {}).get("src", "").startswith("rtl/lib/sync_bit.sv"):
            continue
        instance = re.match(r"^(.*)\.chain(_|$)", name)
        if instance is None:
            raise KeyError(f"sync_bit first stage {name} has no chain name")
        logic, sources = set(), set()
        cone(data[0], logic, sources)
        stages.append({"instance": instance.group(1), "cell": name, "clock": clock_name(name),
                       "logic": sorted(logic), "sources": sorted(sources)})
    return stages


def check_structure(netlist_path):
    """Fail every Gray synchronizer whose first stage is fed through logic."""
    try:
        stages = first_stages(netlist_path)
    except (OSError, ValueError, KeyError, RecursionError) as error:
        print(f"crossings: FAIL: cannot trace the synchronizer inputs ({type(error).__name__}: {error})")
        return 1
    if not stages:
        print("crossings: FAIL: the netlist holds no sync_bit first stage")
        return 1

    # group the bits of one synchronizer
    bundles = defaultdict(list)
    for stage in stages:
        bundles[stage["instance"]].append(stage)
    failed = 0
    gray = 0
    for instance, bits in sorted(bundles.items()):
        is_gray = any(re.search(pattern, instance) for pattern in GRAY_SYNCS)
        gray += is_gray
        logic = sorted({cell for stage in bits for cell in stage["logic"]})
        if not logic:
            continue
        sources = sorted({source for stage in bits if stage["logic"] for source in stage["sources"]})
        fed = sum(1 for stage in bits if stage["logic"])
        if is_gray:
            print(f"crossings: FAIL: gray {instance}: {fed} of {len(bits)} bits pass through logic before the"
                  f" first stage: {', '.join(logic)}; from {', '.join(sources)}")
            failed += 1
        else:
            print(f"crossings: bit {instance}: {fed} of {len(bits)} bits pass through logic, not judged:"
                  f" {', '.join(logic)}; from {', '.join(sources)}")
    print(f"crossings: {len(stages)} first stages in {len(bundles)} synchronizers, {gray} of them gray,"
          f" {failed} gray fed through logic")
    return 1 if failed else 0


def check(report_path, netlist_path, out_path=None):
    try:
        report = json.load(open(report_path))
        fmax = report["fmax"]
        paths = report["critical_paths"]
        nets = report["detailed_net_timings"]
        phase_ns, files = read_netlist(netlist_path)
    except (OSError, ValueError, KeyError) as error:
        print(f"crossings: FAIL: cannot read the inputs ({type(error).__name__}: {error})")
        return 1

    # periods from the constraints
    period = {clock_of(net): 1000.0 / figures["constraint"] for net, figures in fmax.items()}
    period.setdefault("clk_sdram_rd", period.get("clk_sdram"))

    def bound(kind, source, destination):
        if source not in period or destination not in period:
            return None
        if kind == "gray":
            return min(period[source], period[destination])
        if kind == "word":
            return 2.0 * period[destination]
        if kind == "phase":
            return period[destination] - phase_ns
        return period[destination]

    # longest delay from a cell's inputs to the next register, through logic
    driven = defaultdict(list)
    for net in nets:
        driven[net["driver"]].append(net)
    longest = {}

    def to_register(cell, depth=0):
        if cell in longest:
            return longest[cell]
        if depth > 200:
            raise RecursionError(f"combinational path through {cell} is too deep")
        worst = 0.0
        for net in driven.get(cell, []):
            for endpoint in net["endpoints"]:
                hop = max(endpoint["delay"])
                if endpoint["port"] in COMBINATIONAL_INPUTS:
                    hop += to_register(endpoint["cell"], depth + 1)
                worst = max(worst, hop)
        longest[cell] = CELL_NS + worst
        return longest[cell]

    # The registers of one clock that reach a logic cell, traced back through
    # the synthesized netlist, since nextpnr reports no net inside a slice
    try:
        cells, driver, names = read_drivers(netlist_path)
    except (OSError, ValueError, KeyError) as error:
        print(f"crossings: FAIL: cannot read the netlist's connections ({type(error).__name__}: {error})")
        return 1
    launches = {}

    def launch(cell, clock, depth=0):
        key = (cell, clock)
        if key in launches:
            return launches[key]
        if depth > 200:
            raise RecursionError(f"combinational path through {cell} is too deep")
        launches[key] = set()
        registers = set()
        for port, bits in cells.get(cell, {}).get("connections", {}).items():
            if port not in COMBINATIONAL_INPUTS:
                continue
            for bit in bits:
                source_cell = driver.get(bit)
                if source_cell is None:
                    continue
                kind = cells[source_cell]["type"]
                if kind in ("LUT4", "CCU2C", "PFUMX", "L6MUX21"):
                    registers |= launch(source_cell, clock, depth + 1)
                elif kind == "TRELLIS_FF":
                    clock_bits = cells[source_cell]["connections"].get("CLK", [])
                    if clock_bits and names.get(clock_bits[0], "").split(".")[-1] == clock:
                        registers.add(source_cell)
        launches[key] = registers
        return registers

    # nextpnr's longest path of each clock pair bounds every path of the pair
    pair_worst = {}
    for path in paths:
        pair = (clock_of(path["from"]), clock_of(path["to"]))
        pair_worst[pair] = max(pair_worst.get(pair, 0.0), sum(step["delay"] for step in path["path"]))

    # every path that leaves one clock for another, bundled by destination register
    failed = 0
    bundles = defaultdict(list)
    unclassified = set()
    try:
        for net in nets:
            source = clock_of(net["event"])
            for endpoint in net["endpoints"]:
                destination = clock_of(endpoint["event"])
                if source == destination or "<async>" in (source, destination):
                    continue
                delay = CLOCK_TO_Q_NS + max(endpoint["delay"])
                if endpoint["port"] in COMBINATIONAL_INPUTS:
                    delay += to_register(endpoint["cell"])
                kind = kind_of(endpoint["cell"], endpoint["port"], files)
                # A held handshake word read through logic into a register of
                # another unit takes the word bound of its source. The path
                # from the word's register is not in the report, so nextpnr's
                # longest path of the clock pair stands for it.
                if kind is None and (source, destination) in pair_worst:
                    registers = launch(net["driver"], source) if net["driver"] in cells else set()
                    if registers and all(files.get(name, "") in WORD_FILES for name in registers):
                        kind = "word"
                        delay = max(delay, pair_worst[(source, destination)])
                if kind is None:
                    unclassified.add((source, destination, endpoint["cell"], files.get(endpoint["cell"], "?")))
                    continue
                bundles[(source, destination, kind, bundle_of(endpoint["cell"]))].append(delay)
    except RecursionError as error:
        print(f"crossings: FAIL: {error}")
        return 1
    for source, destination, cell, rtl in sorted(unclassified):
        print(f"crossings: FAIL: no synchronizer rule for {source} -> {destination} at {cell} ({rtl})")
    failed += len(unclassified)

    # nextpnr's own worst path of each clock pair, judged by the kind of its endpoint
    print(f"crossings: SDRAM read clock {phase_ns:.3f} ns behind the SDRAM clock")
    print(f"crossings: {'from':16} {'to':16} {'kind':6} {'nextpnr ns':>10} {'bound ns':>9}")
    for path in paths:
        source, destination = clock_of(path["from"]), clock_of(path["to"])
        if source == destination or "<async>" in (source, destination):
            continue
        # A held word read through logic into a register of another unit
        # has no rule at its end, and takes the word bound of its source
        end = path["path"][-1]["to"]
        start = path["path"][0]["from"]
        kind = kind_of(end["cell"], end["port"], files)
        if kind is None and files.get(start["cell"], "") in WORD_FILES:
            kind = "word"
        delay = sum(step["delay"] for step in path["path"])
        limit = bound(kind, source, destination) if kind else None
        if limit is None:
            print(f"crossings: FAIL: no bound for nextpnr's {source} -> {destination} path to {end['cell']}")
            failed += 1
            continue
        verdict = "pass" if delay < limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"crossings: {source:16} {destination:16} {kind:6} {delay:10.3f} {limit:9.3f}  {verdict}")

    # every bundle, longest path against the bound of its kind
    lines = []
    worst = {}
    for (source, destination, kind, name), delays in sorted(bundles.items()):
        limit = bound(kind, source, destination)
        longest_ns, skew = max(delays), max(delays) - min(delays)
        if limit is None:
            verdict = "FAIL"
            limit = float("nan")
        else:
            verdict = "pass" if longest_ns < limit else "FAIL"
            if kind not in worst or limit - longest_ns < worst[kind][1] - worst[kind][0]:
                worst[kind] = (longest_ns, limit)
        failed += verdict == "FAIL"
        lines.append(f"{source:16} {destination:16} {kind:6} {len(delays):4} {longest_ns:7.3f} {skew:7.3f}"
                     f" {limit:8.3f}  {verdict}  {name}")
    if out_path:
        with open(out_path, "w") as out:
            out.write(f"{'from':16} {'to':16} {'kind':6} {'bits':>4} {'path ns':>7} {'skew ns':>7}"
                      f" {'bound ns':>8}  verdict  bundle\n")
            out.write("\n".join(lines) + "\n")
    for line in lines:
        if "FAIL" in line:
            print(f"crossings: FAIL: {line}")
    for kind in KINDS:
        if kind in worst:
            count = sum(1 for key in bundles if key[2] == kind)
            longest_ns, limit = worst[kind]
            print(f"crossings: {kind:6} {count:4} bundles, least margin {limit - longest_ns:.3f} ns"
                  f" ({longest_ns:.3f} of {limit:.3f} ns)")
    pairs = len({(key[0], key[1]) for key in bundles})
    print(f"crossings: {pairs} clock pairs, {len(bundles)} crossing bundles")
    if pairs == 0:
        print("crossings: FAIL: the report holds no crossing")
        failed += 1
    print(f"crossings: {failed} problem(s)")
    return 1 if failed else 0


def self_check():
    """Judge planted reports, so that the check is seen to fail."""
    core, track = 1000.0 / 93.75, 1000.0 / 75.0
    fmax = {"$glbnet$clk_core": {"constraint": 93.75, "achieved": 100.0},
            "$glbnet$clk_track": {"constraint": 75.0, "achieved": 80.0},
            "$glbnet$clk_sdram": {"constraint": 100.0, "achieved": 110.0}}
    cells = {
        "core_a.event_queue.wr_gray_sync.chain_TRELLIS_FF_Q": "rtl/lib/sync_bit.sv:16.3",
        "core_a.event_queue.wr_req_sync.chain_TRELLIS_FF_Q": "rtl/lib/sync_bit.sv:16.3",
        "host.stream.op_TRELLIS_FF_Q": "rtl/host/host_stream.sv:245.3",
        "core_a.stray_TRELLIS_FF_Q": "rtl/core/core_port.sv:10.3",
    }
    netlist = {"modules": {"tpa_top": {"cells": {
        **{name: {"type": "TRELLIS_FF", "attributes": {"src": src}, "parameters": {}} for name, src in cells.items()},
        "clocks.memory_pll": {"type": "EHXPLLL", "attributes": {}, "parameters": {
            name: format(value, "032b") for name, value in (
                ("CLKI_DIV", 1), ("CLKFB_DIV", 4), ("CLKOP_DIV", 6), ("CLKOP_CPHASE", 5), ("CLKOP_FPHASE", 0),
                ("CLKOS_DIV", 6), ("CLKOS_CPHASE", 5), ("CLKOS_FPHASE", 0))}
            | {"CLKOS_ENABLE": "DISABLED"}}}}}}

    def planted_path(source_cell, end_cell, ns):
        step = lambda kind, cell, delay: {"type": kind, "from": {"cell": cell, "port": "Q"},
                                          "to": {"cell": cell, "port": "DI"}, "delay": delay}
        path = [step("clk-to-q", source_cell, CLOCK_TO_Q_NS), {"type": "routing", "from": {"cell": source_cell, "port": "Q"},
                "to": {"cell": end_cell, "port": "DI"}, "delay": ns - CLOCK_TO_Q_NS}, step("setup", end_cell, 0.0)]
        path[-1]["to"] = {"cell": end_cell, "port": "DI"}
        report = planted([("clk_reg", "clk_track", "host.stream.op_TRELLIS_FF_Q", 1.0)])
        report["critical_paths"] = [{"from": "posedge $glbnet$clk_reg", "to": "posedge $glbnet$clk_track",
                                     "path": path}]
        return report

    def planted(endpoints):
        nets = [{"driver": f"source{i}", "port": "Q", "event": f"posedge $glbnet${source}", "net": f"n{i}",
                 "sources": [], "endpoints": [{"cell": cell, "port": "M", "event": f"posedge $glbnet${dest}",
                                               "delay": [ns - CLOCK_TO_Q_NS, ns - CLOCK_TO_Q_NS]}]}
                for i, (source, dest, cell, ns) in enumerate(endpoints)]
        return {"fmax": fmax, "critical_paths": [], "detailed_net_timings": nets}

    def planted_lut(source_cell, ns):
        # a register inside the LUT's slice, so only the LUT's output net is
        # reported, and nextpnr's longest path of the pair over the whole way
        lut = "lut_" + source_cell
        nets = [{"driver": lut, "port": "F", "event": "posedge $glbnet$clk_reg", "net": "choice", "sources": [],
                 "endpoints": [{"cell": "tracker_a.read_address_TRELLIS_FF_Q", "port": "DI",
                                "event": "posedge $glbnet$clk_track", "delay": [1.0, 1.0]}]}]
        report = planted_path(source_cell, "tracker_a.read_address_TRELLIS_FF_Q", ns)
        report["detailed_net_timings"] = nets
        return report

    gray = "core_a.event_queue.wr_gray_sync.chain_TRELLIS_FF_Q"
    cases = [
        ("Gray pointer inside the core period", "pass", [("clk_core", "clk_track", gray, core - 0.5)]),
        ("Gray pointer over the core period, inside the tracker period", "FAIL",
         [("clk_core", "clk_track", gray, (core + track) / 2)]),
        ("request bit over the tracker period", "FAIL",
         [("clk_core", "clk_track", "core_a.event_queue.wr_req_sync.chain_TRELLIS_FF_Q", track + 0.5)]),
        ("handshake word inside two tracker periods", "pass",
         [("clk_reg", "clk_track", "host.stream.op_TRELLIS_FF_Q", 1.5 * track)]),
        ("handshake word over two tracker periods", "FAIL",
         [("clk_reg", "clk_track", "host.stream.op_TRELLIS_FF_Q", 2 * track + 0.5)]),
        ("crossing with no synchronizer rule", "FAIL", [("clk_core", "clk_track", "core_a.stray_TRELLIS_FF_Q", 1.0)]),
    ]
    held = ("host.stream.hold_TRELLIS_FF_Q", "tracker_a.read_address_TRELLIS_FF_Q")
    cases += [
        ("held word through a LUT inside two tracker periods", "pass", ("lut", "host.stream.hold_TRELLIS_FF_Q",
                                                                        1.5 * track)),
        ("held word through a LUT over two tracker periods", "FAIL", ("lut", "host.stream.hold_TRELLIS_FF_Q",
                                                                      2 * track + 0.5)),
        ("register without a rule through a LUT", "FAIL", ("lut", "core_a.stray_TRELLIS_FF_Q", 1.0)),
        ("held word read into another unit inside two tracker periods", "pass", ("path", held, 1.5 * track)),
        ("held word read into another unit over two tracker periods", "FAIL", ("path", held, 2 * track + 0.5)),
    ]
    cells["host.stream.hold_TRELLIS_FF_Q"] = "rtl/host/host_stream.sv:250.3"
    cells["tracker_a.read_address_TRELLIS_FF_Q"] = "rtl/tracker/tracker_port.sv:300.3"
    netlist["modules"]["tpa_top"]["cells"].update(
        {name: {"type": "TRELLIS_FF", "attributes": {"src": cells[name]}, "parameters": {}} for name in held})
    # the LUTs of the planted slices, each fed by one register on clk_reg
    top = netlist["modules"]["tpa_top"]
    top["netnames"] = {"clk_reg": {"bits": [1]}}
    for bit, name in enumerate(("host.stream.hold_TRELLIS_FF_Q", "core_a.stray_TRELLIS_FF_Q"), start=10):
        top["cells"][name]["connections"] = {"CLK": [1], "Q": [bit]}
        top["cells"][name]["port_directions"] = {"CLK": "input", "Q": "output"}
        top["cells"]["lut_" + name] = {"type": "LUT4", "attributes": {"src": "rtl/tracker/tracker_port.sv:90.3"},
                                       "parameters": {}, "connections": {"A": [bit], "Z": [bit + 10]},
                                       "port_directions": {"A": "input", "Z": "output"}}
    fmax["$glbnet$clk_reg"] = {"constraint": 50.0, "achieved": 60.0}
    bad = 0
    with tempfile.TemporaryDirectory() as scratch:
        netlist_path = os.path.join(scratch, "netlist.json")
        json.dump(netlist, open(netlist_path, "w"))
        for label, want, endpoints in cases:
            report_path = os.path.join(scratch, "report.json")
            if endpoints[0] == "path":
                report = planted_path(endpoints[1][0], endpoints[1][1], endpoints[2])
            elif endpoints[0] == "lut":
                report = planted_lut(endpoints[1], endpoints[2])
            else:
                report = planted(endpoints)
            json.dump(report, open(report_path, "w"))
            with open(os.devnull, "w") as quiet:
                stdout, sys.stdout = sys.stdout, quiet
                try:
                    got = "FAIL" if check(report_path, netlist_path) else "pass"
                finally:
                    sys.stdout = stdout
            if got == want:
                print(f"crossings: self-check: {label}: {got}, as planted")
            else:
                print(f"crossings: self-check: FAIL: {label} gave {got}, planted {want}")
                bad += 1
    print("crossings: self-check passed" if bad == 0 else f"crossings: self-check: {bad} failure(s)")
    return 1 if bad else 0


def self_check_netlists(folder):
    """Judge the planted netlists of FOLDER/cases.tsv, each with its verdict."""
    try:
        rows = [line.split("\t") for line in open(os.path.join(folder, "cases.tsv")).read().splitlines()
                if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"crossings: self-check: FAIL: cannot read the planted netlists ({error})")
        return 1
    if not rows:
        print("crossings: self-check: FAIL: no planted netlist")
        return 1
    bad = 0
    for row in rows:
        if len(row) != 3 or row[1] not in ("pass", "FAIL"):
            print(f"crossings: self-check: FAIL: unparsed case line {row}")
            bad += 1
            continue
        netlist, want, label = row
        with open(os.devnull, "w") as quiet:
            stdout, sys.stdout = sys.stdout, quiet
            try:
                got = "FAIL" if check_structure(os.path.join(folder, netlist)) else "pass"
            finally:
                sys.stdout = stdout
        if got == want:
            print(f"crossings: self-check: {label}: {got}, as planted")
        else:
            print(f"crossings: self-check: FAIL: {label} gave {got}, planted {want}")
            bad += 1
    print(f"crossings: self-check of {len(rows)} planted netlists passed" if bad == 0
          else f"crossings: self-check: {bad} of {len(rows)} planted netlists wrong")
    return 1 if bad else 0


def main():
    if sys.argv[1:2] == ["--self-check"]:
        if len(sys.argv) != 3:
            print("crossings: FAIL: usage: crossings.py --self-check FOLDER")
            return 1
        return 1 if self_check() | self_check_netlists(sys.argv[2]) else 0
    parser = argparse.ArgumentParser(description="bound every clock crossing from a nextpnr report")
    parser.add_argument("report", nargs="?", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the RTL of every register")
    parser.add_argument("--structure-only", action="store_true",
                        help="judge only what feeds each synchronizer, from the netlist, with no report")
    parser.add_argument("--out", help="write the full bundle list here")
    args = parser.parse_args()
    if args.structure_only == (args.report is not None):
        parser.error("give either a report or --structure-only")
    if args.structure_only:
        print("crossings: synthesized netlist only, so no routed path is bounded")
        status = check_structure(args.netlist)
        print("crossings: structure passed" if status == 0 else "crossings: structure failed")
        return status
    status = check(args.report, args.netlist, args.out)
    return 1 if status | check_structure(args.netlist) else 0


if __name__ == "__main__":
    sys.exit(main())
