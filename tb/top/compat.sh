#!/bin/bash
# Register compatibility of two RTL versions
#
# usage: tb/top/compat.sh [-c CASE.yaml]... [--all-v1] [--swap-images] [--compare-only] OLD [NEW]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PATH=/usr/local/bin:/usr/bin:$PATH

case_files=()
all_v1=0
swap=0
compare_only=0
while [ $# -gt 0 ]; do
  case "$1" in
    -c) [ $# -ge 2 ] || { echo "compat: -c needs a case file"; exit 2; }
        case_files+=("$2"); shift 2 ;;
    --all-v1) all_v1=1; shift ;;
    --swap-images) swap=1; shift ;;
    --compare-only) compare_only=1; shift ;;
    -*) echo "compat: unknown option $1"; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tb/top/compat.sh [-c CASE.yaml]... [--all-v1] [--swap-images] [--compare-only] OLD [NEW]"
  echo "OLD and NEW are a commit, . for the working tree, or a folder that holds a checkout"
  echo "--all-v1 adds every case of OLD that sends version 1 signatures only"
  echo "--swap-images runs each case on the other image than the one it names"
  echo "--compare-only compares the runs already in the output folder again"
  exit 2
fi
old=$1
new=${2:-.}
[ "$old" != . ] && [ -d "$old" ] && old=$(cd "$old" && pwd)
[ "$new" != . ] && [ -d "$new" ] && new=$(cd "$new" && pwd)
out=$(mkdir -p "${OUT:-build/compat}" && cd "${OUT:-build/compat}" && pwd)

# Pick the version 1 cases that the old side has. A case sends a version 2
# signature when one of its frame groups asks for version 2, corrupts the magic
# into the version 2 magic or plants that magic. Cases newer than the old side
# are left out, because they may use host operations that it lacks.
if [ "$all_v1" = 1 ]; then
  if [ "$old" = . ]; then
    old_cases=$(ls tests/cases)
  elif [ -d "$old" ]; then
    old_cases=$(ls "$old/tests/cases")
  else
    old_cases=$(git ls-tree --name-only "$old" tests/cases/ | xargs -r -n1 basename)
  fi || { echo "compat: FAIL, cannot list the cases of $old"; exit 1; }
  candidates=()
  for case_file in tests/cases/*.yaml; do
    grep -qx "$(basename "$case_file")" <<< "$old_cases" && candidates+=("$case_file")
  done
  [ ${#candidates[@]} -gt 0 ] || { echo "compat: FAIL, no case of $old in tests/cases"; exit 1; }
  selected=$(python3 - "${candidates[@]}" <<'EOF'
import sys

import yaml

MAGIC_V2 = 0x7A5C1E02


def sends_v2(group):
    versions = group.get("version", 1)
    if 2 in (versions if isinstance(versions, list) else [versions]):
        return True
    if "magic_v2" in (group.get("corrupt") or []):
        return True
    for item in group.get("plant") or []:
        if (item.get("signature") or {}).get("magic") == MAGIC_V2:
            return True
        if "%08x" % MAGIC_V2 in str(item.get("bytes", "")).lower():
            return True
    return False


for path in sys.argv[1:]:
    try:
        case = yaml.safe_load(open(path))
        groups = [item for step in case["steps"] for items in (step.get("traffic") or {}).values()
                  for item in (items or []) if isinstance(item, dict) and "frames" in item]
    except (OSError, yaml.YAMLError, KeyError, TypeError, AttributeError) as error:
        sys.exit("compat: cannot read %s: %s" % (path, error))
    if not any(sends_v2(group) for group in groups):
        print(path)
EOF
) || { echo "compat: FAIL, cannot pick the version 1 cases"; exit 1; }
  case_files+=($selected)
fi
[ ${#case_files[@]} -eq 0 ] && case_files=(tests/cases/frame_errors.yaml)

# With --swap-images each case runs on the image it does not name: a copy of
# the case with its image line changed is written under the output folder and
# given to both sides, so that together with a run without the option every
# case is compared on both images.
if [ "$swap" = 1 ]; then
  mkdir -p "$out/swapped"
  swapped=()
  for case_file in "${case_files[@]}"; do
    [ -f "$case_file" ] || { echo "compat: no case file $case_file"; exit 2; }
    copy=$out/swapped/$(basename "$case_file")
    python3 - "$case_file" "$copy" <<'EOF' || { echo "compat: FAIL, cannot swap the image of $case_file"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
line = re.search(r"^image: *(\w+) *$", text, re.M)
image = line.group(1) if line else "shipping"
if image not in ("shipping", "upgrade"):
    sys.exit("compat: unknown image %s in %s" % (image, sys.argv[1]))
other = "shipping" if image == "upgrade" else "upgrade"
# The histogram edges reset to undefined values, so a case moved to the
# upgrade image sets them first, as host software for that image must
added = ""
if other == "upgrade" and not re.search(r"^edges:", text, re.M):
    added = "edges:\n  A: [100, 200, 400, 800, 1600, 3200, 6400]\n  B: [100, 200, 400, 800, 1600, 3200, 6400]\n"
if line:
    text = text[:line.start()] + "image: " + other + ("\n" + added.rstrip("\n") if added else "") + text[line.end():]
else:
    text = "image: %s\n" % other + added + text
open(sys.argv[2], "w").write(text)
print("compat: %s runs on the %s image%s" % (sys.argv[1], other, ", histogram edges set" if added else ""))
EOF
    swapped+=("$copy")
  done
  case_files=("${swapped[@]}")
fi
names=()
for case_file in "${case_files[@]}"; do
  [ -f "$case_file" ] || { echo "compat: no case file $case_file"; exit 2; }
  names+=("$(basename "$case_file" .yaml)")
done
jobs=${JOBS:-1}
echo "compat: ${#names[@]} cases, old side $old, new side $new, $jobs at a time on each side, output in $out"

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
python3 - "$out/interface_old.rst" "$out/registers.list" "$out/names.list" <<'EOF' || { echo "compat: FAIL, cannot read the register map"; exit 1; }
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
names = []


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
for port, base in zip("AB", bases("Links", r"[Ll]ink [AB] at (0x[0-9A-F]+)")):
    rows = row.findall(units["Links"])
    if not rows:
        sys.exit("no link registers")
    for offset, name, _, contents in rows:
        bursts.append(("Links", base + int(offset, 16), words_of(contents)))
        names += [(base + int(offset, 16) + 4 * k, "link %s %s" % (port, name)) for k in range(words_of(contents))]
counters = re.findall(r"^   (\d+)\s+([a-z_]+)$", units["Port counters"], re.M)
if [int(index) for index, _ in counters] != list(range(len(counters))) or not counters:
    sys.exit("port counter indices not read")
for port, base in zip("AB", bases("Port counters", r"[Pp]ort [AB] at (0x[0-9A-F]+)")):
    bursts.append(("Port counters", base, 2 * len(counters)))
    names += [(base + 8 * int(index) + 4 * half, "port %s %s" % (port, name))
              for index, name in counters for half in (0, 1)]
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
with open(sys.argv[3], "w") as handle:
    for address, name in names:
        handle.write("%08x %s\n" % (address, name))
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

# Freeze the testbench, model and cases that a commit side runs with: the
# other side's when that is a folder, the working tree's otherwise. A commit
# side then gets them with its own rtl/ and sim/, so that edits made to the
# working tree during a long run reach neither side.
driver=.
[ "$new" != . ] && [ -d "$new" ] && driver=$new
[ "$driver" = . ] && [ "$old" != . ] && [ -d "$old" ] && driver=$old

# Words exempted from the exact comparison, by case, from the driver's tree
exemptions=${EXEMPTIONS:-$driver/tests/cases/compat/exemptions.yaml}
[ -f "$exemptions" ] || { echo "compat: FAIL, no exemption list $exemptions"; exit 1; }
exemptions=$(cd "$(dirname "$exemptions")" && pwd)/$(basename "$exemptions")
echo "compat: exemptions from $exemptions"
commit_side() {
  local label=$1 side=$2 tree=$out/$1-tree
  rm -rf "$tree"
  mkdir -p "$tree"
  tar -c -C "$driver" tb model tests | tar -x -C "$tree" || return 1
  git archive "$side" rtl sim | tar -x -C "$tree" || return 1
  echo "$tree"
}
# Judge the runs of an earlier call again, for example with another exemption list
if [ "$compare_only" = 1 ]; then
  echo "compat: comparing the runs already in $out"
else
for label in old new; do
  side=$old
  [ "$label" = new ] && side=$new
  if [ "$side" != . ] && [ ! -d "$side" ]; then
    tree=$(commit_side "$label" "$side") || { echo "compat: FAIL, cannot export $side"; exit 1; }
    echo "compat: $label side runs rtl/ and sim/ of $(git rev-parse --short "$side") with the testbench, model and cases of $driver"
    if [ "$label" = old ]; then old_tree=$tree; else new_tree=$tree; fi
  fi
done

# Run the cases on one side
run_side() {
  local label=$1 side=$2 dir=$out/$1 list=()
  if [ "$side" != . ] && [ ! -d "$side" ]; then
    side=$old_tree
    [ "$label" = new ] && side=$new_tree
  fi
  if [ "$side" = . ]; then
    OUT=$dir JOBS=$jobs SIM_ARGS="+dump_registers=$out/registers.list" bash tb/top/run.sh "${case_files[@]}"
  else
    for case_file in "${case_files[@]}"; do
      case $case_file in /*) list+=("$case_file") ;; *) list+=("$side/$case_file") ;; esac
    done
    OUT=$dir JOBS=$jobs SIM_ARGS="+dump_registers=$out/registers.list" bash "$side/tb/top/run.sh" "${list[@]}"
  fi > "$out/$label.log" 2>&1
}

# Print the progress lines that a side's log gained since the last call
shown_old=0
shown_new=0
progress() {
  local label=$1 count=0 shown
  [ -f "$out/$label.log" ] && count=$(wc -l < "$out/$label.log")
  if [ "$label" = old ]; then
    shown=$shown_old; shown_old=$count
  else
    shown=$shown_new; shown_new=$count
  fi
  [ "$count" -gt "$shown" ] || return 0
  sed -n "$((shown + 1)),${count}p" "$out/$label.log" \
    | grep -E '^tb: (.* passed in|.* FAILED|building|.* built|.*up to date|RTL and models)' \
    | sed "s/^/compat: $label side: /"
}

# Run both sides at once, the second build once the first has finished
for label in old new; do
  for name in "${names[@]}"; do rm -rf "$out/$label/cases/$name" "$out/$label/cases/$name.report"; done
  rm -f "$out/$label.log"
done
echo "compat: running ${#names[@]} cases on both sides"
run_side old "$old" &
first=$!
until grep -qE 'testbench (built|is up to date)|build failed|cannot export' "$out/old.log" 2>/dev/null \
      || ! kill -0 "$first" 2>/dev/null; do
  sleep 5
done
run_side new "$new" &
second=$!
while kill -0 "$first" 2>/dev/null || kill -0 "$second" 2>/dev/null; do
  progress old
  progress new
  sleep 10
done
wait "$first" "$second"
progress old
progress new
fi

# Compare the two sides, case by case
summary=$out/summary.txt
: > "$summary"
failed=()
for name in "${names[@]}"; do
  echo "compat: case $name"
  verdicts="$(cat "$out/old/cases/$name/verdict" 2>/dev/null || echo none) $(cat "$out/new/cases/$name/verdict" 2>/dev/null || echo none)"
  missing=0
  for label in old new; do
    grep -h 'dumped' "$out/$label/cases/$name/sim.log" 2>/dev/null | sed "s/^/    $label: /"
    if [ ! -f "$out/$label/cases/$name/registers.txt" ] || [ ! -f "$out/$label/cases/$name/observed.json" ]; then
      echo "compat: FAIL, the $label side gave no register dump for $name, see $out/$label.log"
      missing=1
    fi
  done
  if [ "$missing" = 1 ]; then
    echo "$name $verdicts 0 0 0 FAIL, no register dump" >> "$summary"
    failed+=("$name")
    continue
  fi
  python3 - "$out/registers.list" "$out/old/cases/$name" "$out/new/cases/$name" "$expect_old" "$expect_new" \
    "$summary" "$name" "$verdicts" "$out/names.list" "$exemptions" <<'EOF' || failed+=("$name")
import json
import sys

import yaml

list_path, old_dir, new_dir = sys.argv[1:4]
expect = {"old": int(sys.argv[4]), "new": int(sys.argv[5])}
summary_path, name, verdicts, names_path, exemptions_path = sys.argv[6:11]
wanted = []
for line in open(list_path):
    address, words = line.split()
    wanted += [int(address, 16) + 4 * k for k in range(int(words))]
names = {}
for line in open(names_path):
    address, label = line.rstrip("\n").split(" ", 1)
    names[int(address, 16)] = label

failures = []
# A side whose run failed against the model gives no comparison to trust
for side, verdict in zip(("old", "new"), verdicts.split()):
    if verdict != "passed":
        failures.append("%s: the case itself %s against the model" % (side, verdict))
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

expected = {}
for side, folder in (("old", old_dir), ("new", new_dir)):
    try:
        expected[side] = json.load(open(folder + "/expected.json"))
    except (OSError, ValueError) as error:
        failures.append("%s: expected.json unreadable: %s" % (side, error))
        expected[side] = {}


def model_check(side, path):
    node = expected[side]
    for key in path:
        if not isinstance(node, dict) or key not in node:
            return None
        node = node[key]
    return node


def absolute(check):
    # An exact value, a range narrower than the register, the lane rule, or a
    # count placed from the training length
    if isinstance(check, int) and not isinstance(check, bool):
        return True
    if isinstance(check, dict) and set(check) == {"min", "max"}:
        return not (check["min"] <= 0 and check["max"] >= 2**31 - 1)
    return isinstance(check, dict) and len(check) == 1 and set(check) <= {"lane_phase", "after_training"}


def check_path(label):
    # The dump reads the link registers live and the counter shadows of the last
    # snapshot, which the end step takes
    unit, port, field = label.split()
    return ("links" if unit == "link" else "counters", "end", port, field.lower())


# Words exempted in this case, each with its reason and a model check of its
# absolute value on both sides
try:
    listing = yaml.safe_load(open(exemptions_path)) or {}
    entries = (listing.get("cases") or {}).get(name) or []
except (OSError, yaml.YAMLError, AttributeError) as error:
    sys.exit("compat: cannot read the exemption list %s: %s" % (exemptions_path, error))
exempt = {}
for entry in entries:
    if not isinstance(entry, dict) or not entry.get("reason") or not entry.get("words"):
        failures.append("exemption without words or reason: %r" % (entry,))
        continue
    for label in entry["words"]:
        addresses = [address for address, known in names.items() if known == label]
        if not addresses:
            failures.append("exempted word %r is not a link register or port counter of the map" % label)
            continue
        path = check_path(label)
        for side in ("old", "new"):
            check = model_check(side, path)
            if check is None or not absolute(check):
                failures.append("exempted word %s is not checked by the model in %s (%s: /%s %s)" % (
                    label, name, side, "/".join(path), "absent" if check is None else "holds no absolute value"))
        for address in addresses:
            exempt[address] = (label, path)

# Compare the dumps, exempted words printed only
differ = 0
exempted = 0
for address in wanted:
    if address == 0x000C:
        continue
    old, new = dumps["old"].get(address), dumps["new"].get(address)
    if address in exempt:
        exempted += 1
        print("compat: exempt 0x%04x %-24s old %s, new %s%s" % (
            address, exempt[address][0], "%08x" % old if old is not None else "-",
            "%08x" % new if new is not None else "-", "" if old == new else ", differs"))
        continue
    if old is not None and new is not None and old != new:
        differ += 1
        failures.append("0x%04x %s: old %08x, new %08x" % (address, names.get(address, ""), old, new))


def leaves(node, path=()):
    if isinstance(node, dict):
        for key, value in node.items():
            yield from leaves(value, path + (key,))
    else:
        yield path, node


# The case's own reads, records and captures must match too. A link or
# counter field is skipped only where its word is exempted and the model
# checks that very field's absolute value.
observed = {}
for side, folder in (("old", old_dir), ("new", new_dir)):
    try:
        observed[side] = json.load(open(folder + "/observed.json"))
    except ValueError as error:
        failures.append("%s: observed.json unreadable: %s" % (side, error))
exempt_fields = {(path[0], path[2], path[3]) for _, path in exempt.values()}
skipped = 0
if len(observed) == 2:
    for section in sorted(set(observed["old"]) | set(observed["new"])):
        # Arrival times of accesses after resets are logged, not register values
        if section in ("first_access", "first_cycle"):
            continue
        old_leaves = dict(leaves(observed["old"].get(section), (section,)))
        new_leaves = dict(leaves(observed["new"].get(section), (section,)))
        for path in sorted(set(old_leaves) | set(new_leaves), key=str):
            if old_leaves.get(path) == new_leaves.get(path):
                continue
            if (len(path) == 4 and (path[0], path[2], path[3]) in exempt_fields
                    and all(absolute(model_check(side, path)) for side in ("old", "new"))):
                skipped += 1
                print("compat: exempt /%s old %s, new %s, differs" % ("/".join(path), old_leaves.get(path),
                                                                      new_leaves.get(path)))
                continue
            failures.append("observed /%s: old %s, new %s" % ("/".join(path), old_leaves.get(path),
                                                             new_leaves.get(path)))
    for side in ("old", "new"):
        if observed[side].get("outcome") != "finished":
            failures.append("%s: simulation outcome %s" % (side, observed[side].get("outcome")))

compared = len(wanted) - 1 - exempted
print("compat: %d registers compared, %d differ, %d exempted, %d observed fields exempted" % (
    compared, differ, exempted, skipped))
for failure in failures[:40]:
    print("compat: MISMATCH %s" % failure)
verdict = "passed" if not failures else "FAIL, %d mismatches" % len(failures)
print("compat: %s %s" % (name, verdict))
with open(summary_path, "a") as handle:
    handle.write("%s %s %d %d %d %s\n" % (name, verdicts, compared, differ, exempted, verdict))
sys.exit(1 if failures else 0)
EOF
done

echo "compat: case, case verdict on the old and new side, registers compared, differing, exempted, result"
sed 's/^/    /' "$summary"
[ ${#failed[@]} -gt 0 ] && echo "compat: failed: ${failed[*]}"
echo "compat: $(( ${#names[@]} - ${#failed[@]} )) passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
