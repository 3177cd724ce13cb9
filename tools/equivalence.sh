#!/bin/sh
###############################################################################
# equivalence.sh  Placed, stitched netlist against the RTL
###############################################################################

# equivalence.sh TOP FILE_LIST NETLIST STAGES DIR

set -e
top=$1
file_list=$2
netlist=$3
stages=$4
dir=$5
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

for input in "$file_list" "$netlist"; do
    if [ ! -s "$input" ]; then
        echo "equivalence: $input is missing or empty" >&2
        exit 1
    fi
done

rm -rf "$dir"
mkdir -p "$dir/in"

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

libs=""
for vt in LVT RVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
    done
done
for macro in fakeram_256x64 fakeram7_64x28 fakeram7_64x21; do
    libs="$libs $lib_dir/$macro.lib"
done
lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done

# -----------------------------------------------------------------------------
# Reference and netlist
# -----------------------------------------------------------------------------

# The RTL ties scan_out low and the layout stitches the chains to it, so the
# port leaves both sides; scan_en is held low below. The checker refuses
# links and inputs in its own folder: plain copies go one folder down.
gatesyn ref --top "$top" $lib_args --remove-port scan_out -o "$dir/in/ref.v" $(cat "$file_list") > "$dir/ref.log" 2>&1
python3 - "$netlist" "$dir/in/net.v" "$top" <<'EOF'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not head:
    sys.exit("equivalence: no module " + top + " in " + source)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text, count = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("equivalence: no scan_out output in " + source)
open(target, "w").write(text)
EOF
if [ -d "$stages" ]; then cp -r "$stages" "$dir/in/stages"; fi

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    first=1
    for lib in $libs; do
        [ $first = 1 ] || printf ", "
        printf "'%s'" "$lib"
        first=0
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'hclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    [ -d "$dir/in/stages" ] && echo "hints: ['in/stages']"
    echo "report_json: eqcheck_report.json"
    echo "budget_wall_s: 900"
} > "$dir/job.yaml"

# Only exit 0 is a proof: 2 is no answer, and can hide a real difference.
cd "$(realpath "$dir")"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
if [ $status -ne 0 ]; then
    echo "equivalence: eqcheck exit $status, see $dir/eqcheck.log" >&2
    exit 1
fi
touch passed
