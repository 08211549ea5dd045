#!/usr/bin/env python3
"""Compare what the host read on the netlist with what it read on the RTL.

usage: observed_diff.py EXPECTED.json RTL_OBSERVED.json NETLIST_OBSERVED.json

Every word must be equal, except the links' training outcomes (RETRAINS,
RETRAIN_TIME and LANE_TAP), which follow the simulation's start state: the
netlist's flip-flops start at 0 and the RTL's at random. Such a word is
exempted only where the model's expected results check it at the same path,
and both values are printed. The first-cycle log is left out, because the
netlist has no such nets. Exit status 0 when equal under these rules.
"""

import json
import sys

TRAINING = ("retrains", "retrain_time", "lane_tap")


def without_first_cycle(value):
    if isinstance(value, dict):
        return {key: without_first_cycle(item) for key, item in value.items() if key != "first_cycle"}
    if isinstance(value, list):
        return [without_first_cycle(item) for item in value]
    return value


def at(tree, path):
    for key in path:
        if not isinstance(tree, dict) or key not in tree:
            return None
        tree = tree[key]
    return tree


def differences(rtl, netlist, path=()):
    if isinstance(rtl, dict) and isinstance(netlist, dict):
        for key in sorted(set(rtl) | set(netlist)):
            if key not in rtl or key not in netlist:
                yield path + (key,), rtl.get(key), netlist.get(key)
            else:
                yield from differences(rtl[key], netlist[key], path + (key,))
    elif rtl != netlist:
        yield path, rtl, netlist


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2])
        return 2
    try:
        expected, rtl, netlist = (json.load(open(name)) for name in sys.argv[1:])
    except (OSError, ValueError) as error:
        print(f"observed_diff: FAIL: cannot read the inputs: {error}")
        return 1
    rtl, netlist = without_first_cycle(rtl), without_first_cycle(netlist)
    failed = 0
    for path, old, new in differences(rtl, netlist):
        name = "/" + "/".join(str(key) for key in path)
        training = len(path) >= 4 and path[0] == "links" and path[3] in TRAINING
        if training and at(expected, path) is not None:
            print(f"exempt {name}: RTL {json.dumps(old)}, netlist {json.dumps(new)}, "
                  f"both checked by the model")
        elif training:
            print(f"DIFFER {name}: RTL {json.dumps(old)}, netlist {json.dumps(new)}, "
                  f"a training word that the model does not check")
            failed += 1
        else:
            print(f"DIFFER {name}: RTL {json.dumps(old)}, netlist {json.dumps(new)}")
            failed += 1
    print(f"observed_diff: {failed} word(s) differ")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
