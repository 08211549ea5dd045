#!/bin/bash
# Register compatibility of two RTL versions
#
# usage: tb/top/compat.sh [-c CASE.yaml] OLD [NEW]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PATH=/usr/local/bin:$PATH

case_file=tests/cases/frame_errors.yaml
if [ "${1:-}" = -c ]; then
  case_file=$2
  shift 2
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tb/top/compat.sh [-c CASE.yaml] OLD [NEW]"
  echo "OLD and NEW are a commit, . for the working tree, or a folder that holds a checkout"
  exit 2
fi
old=$1
new=${2:-.}
[ "$old" != . ] && [ -d "$old" ] && old=$(cd "$old" && pwd)
[ "$new" != . ] && [ -d "$new" ] && new=$(cd "$new" && pwd)
out=$(mkdir -p "${OUT:-build/compat}" && cd "${OUT:-build/compat}" && pwd)
name=$(basename "$case_file" .yaml)
[ -f "$case_file" ] || { echo "compat: no case file $case_file"; exit 2; }
echo "compat: case $name, old side $old, new side $new, output in $out"

# Interface document of a side
side_document() {
  if [ "$1" = . ]; then
    cat doc/interface.rst
  elif [ -d "$1" ]; then
    cat "$1/doc/interface.rst"
  else
    git show "$1:doc/interface.rst"
  fi
}

# Register list from OLD's register map, one burst a line
side_document "$old" > "$out/interface_old.rst" || { echo "compat: FAIL, no interface document in $old"; exit 1; }
side_document "$new" > "$out/interface_new.rst" || { echo "compat: FAIL, no interface document in $new"; exit 1; }
python3 - "$out/interface_old.rst" "$out/registers.list" <<'EOF' || { echo "compat: FAIL, cannot read the register map"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\nRegister map\n")
sections = re.split(r"\n([A-Z][A-Za-z ]+)\n~+\n", text[start:])
units = dict(zip(sections[1::2], sections[2::2]))
needed = ["General", "Links", "Port counters", "Stream records", "Capture", "Latency histogram"]
missing = [unit for unit in needed if unit not in units]
if missing or len(units) != len(needed):
    sys.exit("register map sections %s, expected %s" % (sorted(units), needed))

row = re.compile(r"^   (0x[0-9A-F]+)\s+([A-Z_0-9]+)\s+(R|W|RW|RW1C)\s+(.*)$", re.M)
bursts = []


def words_of(contents):
    # A register that covers several words says so in its contents
    span = re.search(r"\((0x[0-9A-F]+) to (0x[0-9A-F]+)\)", contents)
    if span:
        return (int(span.group(2), 16) - int(span.group(1), 16)) // 4 + 1
    count = re.match(r"(\d+) words", contents)
    return int(count.group(1)) if count else 1


def absolute(unit):
    rows = row.findall(units[unit])
    if not rows:
        sys.exit("no registers in section %s" % unit)
    for offset, _, _, contents in rows:
        bursts.append((unit, int(offset, 16), words_of(contents)))


def bases(unit, pattern):
    found = [int(value, 16) for value in re.findall(pattern, units[unit])]
    if len(found) != 2:
        sys.exit("no port or link bases in section %s" % unit)
    return found


absolute("General")
for base in bases("Links", r"[Ll]ink [AB] at (0x[0-9A-F]+)"):
    rows = row.findall(units["Links"])
    if not rows:
        sys.exit("no link registers")
    for offset, _, _, contents in rows:
        bursts.append(("Links", base + int(offset, 16), words_of(contents)))
counters = re.findall(r"^   (\d+)\s+[a-z_]+$", units["Port counters"], re.M)
if [int(index) for index in counters] != list(range(len(counters))) or not counters:
    sys.exit("port counter indices not read")
for base in bases("Port counters", r"[Pp]ort [AB] at (0x[0-9A-F]+)"):
    bursts.append(("Port counters", base, 2 * len(counters)))
absolute("Stream records")
absolute("Capture")
spans = re.findall(r"at (0x[0-9A-F]+) to (0x[0-9A-F]+)", units["Latency histogram"])
if len(spans) != 2:
    sys.exit("histogram edges not read")
for first, last in spans:
    bursts.append(("Latency histogram", int(first, 16), (int(last, 16) - int(first, 16)) // 4 + 1))

# Merge neighbours of one unit into bursts, and add SIGNATURES where the map has none
merged = []
for unit, address, words in sorted(bursts, key=lambda item: item[1]):
    if merged and merged[-1][0] == unit and merged[-1][1] + 4 * merged[-1][2] == address:
        merged[-1][2] += words
    elif merged and merged[-1][0] == unit and merged[-1][1] + 4 * merged[-1][2] > address:
        sys.exit("overlapping registers at 0x%04x" % address)
    else:
        merged.append([unit, address, words])
addresses = {address + 4 * k for _, address, words in merged for k in range(words)}
with open(sys.argv[2], "w") as handle:
    for _, address, words in merged:
        handle.write("%08x %d\n" % (address, words))
    if 0x000C not in addresses:
        handle.write("0000000c 1\n")
for unit in needed:
    count = sum(words for name, _, words in merged if name == unit)
    print("compat: %-18s %3d words" % (unit, count))
print("compat: %d words in %d bursts, and SIGNATURES" % (len(addresses - {0x000C}), len(merged)))
EOF

# SIGNATURES as a side's own document gives it, zero where it has no such register
signatures() {
  python3 - "$1" <<'EOF'
import re
import sys
match = re.search(r"^   0x000C\s+SIGNATURES\s+R\s+(.*\n(?:\s{30,}.*\n)*)", open(sys.argv[1]).read(), re.M)
values = re.findall(r"0x([0-9A-F]{8})", match.group(1)) if match else []
print(int(values[-1], 16) if values else 0)
EOF
}
expect_old=$(signatures "$out/interface_old.rst")
expect_new=$(signatures "$out/interface_new.rst")
echo "compat: SIGNATURES expected $expect_old on the old side and $expect_new on the new"

# Run the case on one side
run_side() {
  local label=$1 side=$2 dir=$out/$1
  if [ "$side" = . ]; then
    OUT=$dir JOBS=1 SIM_ARGS="+dump_registers=$out/registers.list" bash tb/top/run.sh "$case_file"
  elif [ -d "$side" ]; then
    OUT=$dir JOBS=1 SIM_ARGS="+dump_registers=$out/registers.list" bash "$side/tb/top/run.sh" "$side/$case_file"
  else
    RTL_FROM=$side OUT=$dir JOBS=1 SIM_ARGS="+dump_registers=$out/registers.list" bash tb/top/run.sh "$case_file"
  fi > "$out/$label.log" 2>&1
}

# Run both sides at once, the second build once the first has finished, then
# check that each side gave its dump
for label in old new; do rm -rf "$out/$label/cases/$name" "$out/$label.log"; done
echo "compat: running $name on both sides"
run_side old "$old" &
first=$!
until grep -qE 'testbench (built|is up to date)|build failed|cannot export' "$out/old.log" 2>/dev/null \
      || ! kill -0 "$first" 2>/dev/null; do
  sleep 5
done
run_side new "$new" &
wait
for label in old new; do
  echo "compat: $label side"
  grep -E 'tb: (RTL and models|building|.* built|.*up to date|.*passed|.*FAILED)|simulation' "$out/$label.log" | sed 's/^/    /'
  grep -h 'dumped' "$out/$label/cases/$name/sim.log" 2>/dev/null | sed 's/^/    /'
  if [ ! -f "$out/$label/cases/$name/registers.txt" ] || [ ! -f "$out/$label/cases/$name/observed.json" ]; then
    echo "compat: FAIL, the $label side gave no register dump, see $out/$label.log"
    exit 1
  fi
done

# Compare the two sides
python3 - "$out/registers.list" "$out/old/cases/$name" "$out/new/cases/$name" "$expect_old" "$expect_new" <<'EOF'
import json
import sys

list_path, old_dir, new_dir = sys.argv[1:4]
expect = {"old": int(sys.argv[4]), "new": int(sys.argv[5])}
wanted = []
for line in open(list_path):
    address, words = line.split()
    wanted += [int(address, 16) + 4 * k for k in range(int(words))]

failures = []
dumps = {}
for side, folder in (("old", old_dir), ("new", new_dir)):
    values = {}
    status = None
    for line in open(folder + "/registers.txt"):
        fields = line.split()
        if fields[0] == "status":
            status = int(fields[1], 16)
        elif len(fields) == 2:
            values[int(fields[0], 16)] = int(fields[1], 16)
        else:
            failures.append("%s: unreadable dump line %r" % (side, line))
    if status is None:
        failures.append("%s: dump has no status line" % side)
    elif status & 0x0A:
        failures.append("%s: status %02x after the dump (underrun or error)" % (side, status))
    absent = [address for address in wanted if address not in values]
    if absent:
        failures.append("%s: %d registers missing from the dump, first 0x%04x" % (side, len(absent), absent[0]))
    if values.get(0x000C) != expect[side]:
        failures.append("%s: SIGNATURES reads %s, expected %d" % (side, values.get(0x000C), expect[side]))
    dumps[side] = values

differ = 0
for address in wanted:
    if address == 0x000C:
        continue
    old, new = dumps["old"].get(address), dumps["new"].get(address)
    if old is not None and new is not None and old != new:
        differ += 1
        failures.append("0x%04x: old %08x, new %08x" % (address, old, new))

# The case's own reads, records and captures must match too
observed = {}
for side, folder in (("old", old_dir), ("new", new_dir)):
    try:
        observed[side] = json.load(open(folder + "/observed.json"))
    except ValueError as error:
        failures.append("%s: observed.json unreadable: %s" % (side, error))
if len(observed) == 2:
    for section in sorted(set(observed["old"]) | set(observed["new"])):
        # Arrival times of accesses after resets are logged, not register values
        if section in ("first_access", "first_cycle"):
            continue
        if observed["old"].get(section) != observed["new"].get(section):
            failures.append("observed section %s differs" % section)
    for side in ("old", "new"):
        if observed[side].get("outcome") != "finished":
            failures.append("%s: simulation outcome %s" % (side, observed[side].get("outcome")))

print("compat: %d registers compared, %d differ" % (len(wanted) - 1, differ))
for failure in failures[:40]:
    print("compat: MISMATCH %s" % failure)
print("compat: %s" % ("passed" if not failures else "FAIL, %d mismatches" % len(failures)))
sys.exit(1 if failures else 0)
EOF
