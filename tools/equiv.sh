#!/bin/bash
# Usage: tools/equiv.sh NETLIST FOLDER [scan]
set -euo pipefail

netlist=$1
mkdir -p "$2"
work=$(readlink -f "$2")
scan=${3:-}

# eqcheck refuses inputs in its working folder and paths through links, so the
# inputs go one folder below the real working folder.
rm -rf "$work/in" "$work/report.json" "$work/eq.log"
mkdir -p "$work/in"
cp -r "$SYNTH_DIR/stages" "$work/in/stages"

libs=()
for lib in $LIB_FILES_SLOW $MACRO_LIB_FILES; do
    libs+=(--lib "$lib")
done

# REFERENCE
removed=()
constants=""
if [ "$scan" = scan ]; then
    removed=(--remove-port scan_out)
    constants="scan_en: 0"
fi
gatesyn ref --top "$DESIGN_TOP" "${libs[@]}" -G "POLY_ORDER=$POLY_ORDER" "${removed[@]}" \
    --threads "$THREADS" --findings "$work/findings.txt" -o "$work/in/ref.v" $RTL_FILES

# Where the RTL leaves a value open (a read past the end of an array, say), any value of the
# netlist may stand for it.
# EQUIV_UNKNOWNS=free keeps every value of the reference, findings or not.
golden_x=free
if grep -Eq "^(x|undriven|full_case|parallel_case) " "$work/findings.txt"; then
    grep -E "^(x|undriven|full_case|parallel_case) " "$work/findings.txt"
    if [ "${EQUIV_UNKNOWNS:-}" != free ]; then
        golden_x=dont_care
    fi
fi
echo "golden_x: $golden_x"

# CANDIDATE
# Cells with no pin at all (taps, fillers) carry no function and have no Liberty view, so they
# are left out of the copy. With scan stitched, scan_out is no function of the RTL, and it
# becomes an inner wire of the copy.
python3 - "$netlist" "$work/in/net.v" "$scan" <<'EOF'
import re
import sys

source, target, scan = sys.argv[1:]
text = open(source).read()
text = re.sub(r"(?m)^[ \t]*[\w$]+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;\n", "", text)
if scan == "scan":
    start = re.search(r"\bmodule\s+\w+\s*\(", text)
    end = text.index(");", start.end())
    ports = [name.strip() for name in text[start.end():end].split(",")]
    text = text[:start.end()] + ", ".join(name for name in ports if name != "scan_out") + text[end:]
    text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
    if count != 1:
        sys.exit(f"{source}: no single output declaration of scan_out")
open(target, "w").write(text)
EOF

# JOB
names=$(printf "'%s', " $LIB_FILES_SLOW $MACRO_LIB_FILES)
clocks=$(printf "%s, " $CLOCK_PORTS)
sed -e "s|@TOP@|$DESIGN_TOP|" \
    -e "s|@LIBS@|${names%, }|" \
    -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@WALL@|$EQUIV_WALL_S|" \
    tools/eq_job.yaml > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "equivalence of $netlist: eqcheck exit $status"
exit $status
