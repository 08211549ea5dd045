#!/usr/bin/env python3
# System PLL input and global clocks of a routed design

import json
import os
import re
import sys

TRELLIS = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
PLL_TILE = "MIB_R4C0:PLL0_UL"
CIB_TILE = "CIB_R4C1:CIB_PLL0"
BALL = "A2"


def fail(message):
    print(f"pll: FAIL: {message}")
    sys.exit(1)


def tile_arcs(config, tile):
    """Arcs of one tile in a textual configuration, sink -> source."""
    match = re.search(r"^\.tile " + re.escape(tile) + r"\n(.*?)(?=^\.|\Z)", config, re.M | re.S)
    if match is None:
        fail(f"no tile {tile} in the configuration")
    return dict(line.split()[1:3] for line in match.group(1).splitlines() if line.startswith("arc: "))


def check_globals(log_path):
    """Every placed DCCA must have been routed onto a global."""
    try:
        log = open(log_path).read()
    except OSError as error:
        fail(f"cannot read the nextpnr log ({error})")
    placed = re.findall(r"^Info:\s+DCCA:\s+(\d+)/", log, re.M)
    routed = re.findall(r"^Info:\s+routing clock net (\S+) using global (\d+)$", log, re.M)
    if not placed:
        fail(f"no DCCA count in {log_path}")
    if int(placed[-1]) != len(routed):
        fail(f"{placed[-1]} DCCA placed, {len(routed)} routed onto a global"
             f" ({', '.join(name for name, _ in routed) or 'none'}), so a clock is left unrouted")
    print(f"pll: {len(routed)} global clocks routed, one for every DCCA")


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: flow/pll_input.py tpa_top.config [nextpnr.log]")
        return 1
    check_globals(sys.argv[2] if len(sys.argv) == 3 else os.path.join(os.path.dirname(sys.argv[1]), "nextpnr.log"))
    try:
        config = open(sys.argv[1]).read()
        tiledata = open(f"{TRELLIS}/ECP5/tiledata/PLL0_UL/bits.db").read()
        iodb = json.load(open(f"{TRELLIS}/ECP5/LFE5U-85F/iodb.json"))
    except OSError as error:
        fail(f"cannot read the inputs ({error})")

    # The PLL takes CLKI from a two-way reference select in its routing tile,
    # and each side of the select has its own input mux in the PLL tile.
    select = tile_arcs(config, CIB_TILE).get("PLLCSOUT_PLLREFCS")
    side = re.fullmatch(r"CLK([01])_PLLREFCS", select or "")
    if side is None:
        fail(f"no reference select arc (PLLCSOUT_PLLREFCS) in {CIB_TILE}")
    side = side.group(1)

    # the input that the ball's pad drives on that side, by its offset from the PLL tile
    site = iodb["packages"]["CABGA554"][BALL]
    pad = f"85K_N{4 - site['row']}E{site['col']}_JPADDI{site['pio']}_PIO"
    dedicated = re.findall(rf"^\.fixed_conn E1_(JREFCLK{side}_\d) {pad}$", tiledata, re.M)
    if len(dedicated) != 1:
        fail(f"no REFCLK{side} input for {BALL} ({pad}) in the Trellis tile data")
    dedicated = dedicated[0]

    # the input that the routed REFCLK mux of that side selects
    chosen = tile_arcs(config, PLL_TILE).get(f"E1_REFCLK{side}")
    if chosen is None:
        fail(f"no REFCLK{side} arc in {PLL_TILE}")
    chosen = chosen.removeprefix("E1_")
    if chosen == dedicated:
        print(f"pll: system PLL takes {BALL} through its dedicated input (REFCLK{side}, {chosen})")
        return 0

    # any other input comes from the PLL's routing tile
    source = tile_arcs(config, CIB_TILE).get(f"JCLK{side}") if chosen == f"JREFCLK{side}_0" else None
    if source is None:
        fail(f"REFCLK{side} takes {chosen}, whose source is not decoded here, not {BALL}'s dedicated input")
    network = "the primary clock network" if source.startswith("G_HPBX") else "fabric routing"
    fail(f"system PLL takes its input from {network} ({chosen} <- JCLK{side} <- {source}),"
         f" not from {BALL}'s dedicated input ({dedicated})")


if __name__ == "__main__":
    sys.exit(main())
