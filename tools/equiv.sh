#!/usr/bin/env bash
set -euo pipefail

usage="usage: equiv.sh [--layout] [--against SYNTHESIZED.v] [--expect-difference] NAME NETLIST|DEF"
layout=0
expect=0
against=""
while [[ $# -gt 2 ]]; do
    case $1 in
        --layout) layout=1 ;;
        --against)
            against=$(realpath -e "$2") || { echo "FAIL equiv: $2 cannot be read"; exit 1; }
            shift ;;
        --expect-difference) expect=1 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
    shift
done
[[ $# -eq 2 ]] || { echo "$usage" >&2; exit 2; }
name=$1
design=$(realpath -e "$2")
tools=$(dirname "$(realpath -e "$0")")
: "${PLATFORM_DIR:?}" "${EQUIV_BUILD:?}" "${EQUIV_LIBERTY:?}" "${EQUIV_HINTS:?}" "${RTL_FILES:?}"
: "${EQUIV_THREADS:?}" "${EQUIV_BUDGET:?}"
hints=$(realpath -e "$EQUIV_HINTS") || { echo "FAIL equiv $name: no stages of synthesis in $EQUIV_HINTS"; exit 1; }

# WORK FOLDER
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# path of the work folder and reads everything from the folder below.
mkdir -p "$EQUIV_BUILD/$name"
work=$(realpath -e "$EQUIV_BUILD/$name")
rm -rf "${work:?}"/*
mkdir "$work/in"
cd "$work"
echo "equiv $name: $design against $(wc -w <<< "$RTL_FILES") RTL files in $work"

# NETLIST
# A layout is written out as a netlist without its scan outputs, which the stitched chains drive and the
# RTL ties low.
if [[ $layout -eq 1 ]]; then
    EQUIV_LAYOUT=$design EQUIV_NETLIST=$work/in/net.v \
      laypnr -exit -no_init -no_splash -threads "$EQUIV_THREADS" "$tools/equiv_netlist.tcl" > netlist.log 2>&1 \
      || { tail -20 netlist.log; echo "FAIL equiv $name: no netlist from $design"; exit 1; }
    remove_ports=(--remove-port scan_out)
    constants="scan_en: 0"
else
    cp "$design" in/net.v
    remove_ports=()
    constants=""
fi

# REFERENCE
libraries=()
quoted=()
for liberty in $EQUIV_LIBERTY; do
    liberty=$(realpath -e "$liberty")
    libraries+=(--lib "$liberty")
    quoted+=("'$liberty'")
done

# With --against, a synthesized netlist whose registers keep the layout's names is the reference, without its
# tied scan outputs, and the registers pair by name. That proof goes register by register in seconds, where
# one from the RTL stayed open on a layout that mixes two syntheses. A run without --against proves that
# netlist against the RTL.
if [[ -n $against ]]; then
    python3 - "$against" in/ref.v <<'PYTHON' || { echo "FAIL equiv $name: no reference from $against"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
text, ties = re.subn(r"^  TIE\w+ (\\\S+|\w+)\s*\(\s*\.\w+\(scan_out\[\d+\]\)\s*\);\n", "", text, flags=re.M)
text, declarations = re.subn(r"^  output \[\d+:0\] scan_out;\n", "", text, flags=re.M)
text, ports = re.subn(r",\s*scan_out\)", ")", text, count=1)
if ties == 0 or (declarations, ports) != (1, 1):
    sys.exit(f"the tied scan outputs of {sys.argv[1]} are not where they were expected")
open(sys.argv[2], "w").write(text)
PYTHON
    : > in/findings.txt
else
    gatesyn ref --top hsce "${libraries[@]}" "${remove_ports[@]}" --findings in/findings.txt -o in/ref.v \
      $RTL_FILES > ref.log 2>&1 || { tail -20 ref.log; echo "FAIL equiv $name: no reference"; exit 1; }
fi

# JOB
# An x of the reference (an index past the end of an array) may take any value in the netlist, so with
# such findings the check lets the netlist choose it.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' in/findings.txt > in/unknowns.txt; then
    golden_x=dont_care
    echo "equiv $name: golden_x dont_care for $(wc -l < in/unknowns.txt) unknowns of the RTL (in/unknowns.txt)"
fi
liberty_list=$(IFS=,; echo "${quoted[*]}")
sed -e "s|@LIBERTY@|$liberty_list|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@CONSTANTS@|$constants|" -e "s|@HINTS@|$hints|" \
  -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET@|$EQUIV_BUDGET|" "$tools/equiv_job.yaml" > job.yaml
if [[ -n $against ]]; then
    sed -i -e "s|^mode: replace|registers: paired|" -e "/^golden_x:/d" -e "/^coarse_cells:/d" -e "/^hints:/d" \
      -e "s|'in/ref.v', 'in/ref.v.boxes'|'in/ref.v'|" -e "s|'in/net.v', 'in/ref.v.boxes'|'in/net.v'|" job.yaml
fi

# CHECK
# The outer limit only catches a run that overstays its own budget.
status=0
timeout --kill-after=60 $((EQUIV_BUDGET + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.out || tail -5 eqcheck.out
python3 - report.json <<'EOF' || true
import json, sys
resources = json.load(open(sys.argv[1]))["resources"]
print(f"wall {resources['wall_s']} s, cpu {resources['cpu_s']} s, peak memory {resources['peak_rss_mb']} MB")
EOF

if [[ $expect -eq 1 ]]; then
    [[ $status -eq 1 ]] && { echo "PASS equiv $name: the changed netlist is caught"; exit 0; }
    echo "FAIL equiv $name: exit $status where a difference (exit 1) was expected"
    exit 1
fi
[[ $status -eq 0 ]] && { echo "PASS equiv $name: $design equals ${against:-the RTL}"; exit 0; }
echo "FAIL equiv $name: exit $status, see $work/eqcheck.out"
exit 1
