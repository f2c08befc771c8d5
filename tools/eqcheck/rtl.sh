#!/bin/sh
# ==============================================================
# rtl.sh
# Equivalence of two RTL versions, both ways
# ==============================================================

# tools/eqcheck/rtl.sh RELEASE_DIR DESIGN_DIR WORK_DIR [DEFINE]
#
# Each folder holds rtl/files.f with paths from that folder. DEFINE
# (such as LOG_BANKS=8) is given to the design's RTL only. Exit 0 when
# both proofs pass, 1 when a proof finds a difference, and 2 when an
# input is missing or a proof ends without an answer.
set -u
release=$1
design=$2
work=$3
define=${4:-}

top=anchovy_wlb
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${TOOL_THREADS:-8}

fail() {
    echo "$1"
    exit 2
}

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

for dir in "$release" "$design"; do
    [ -f "$dir/rtl/files.f" ] || fail "$dir/rtl/files.f is missing"
    for source in $(sed -e 's://.*::' -e 's:#.*::' -e '/^ *+incdir+/d' "$dir/rtl/files.f"); do
        [ -f "$dir/$source" ] || fail "$dir/$source is missing"
    done
done

libraries=""
for vt in R L SL; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libraries="$libraries $(ls $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib* 2>/dev/null)"
    done
done
macros="fakeram7_256x256 fakeram7_64x256"
for macro in $macros; do
    libraries="$libraries $lib_dir/$macro.lib"
done
lib_flags=""
for library in $libraries; do
    [ -f "$library" ] || fail "$library is missing"
    lib_flags="$lib_flags --lib $library"
done
[ $(echo $libraries | wc -w) -eq 17 ] || fail "the ASAP7 libraries under $lib_dir are incomplete"

# eqcheck refuses paths through links and inputs in its own folder, so
# it runs in the real folder with the inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# --------------------------------------------------------------
# Reference and netlist of each side
# --------------------------------------------------------------

# The candidate of a proof has to be a netlist, so each side is written
# once as a reference and once synthesized. The stages guide the proof.
build_side() {
    name=$1
    dir=$2
    shift 2
    (cd "$dir" && gatesyn ref --top $top $lib_flags --threads $threads "$@" -f rtl/files.f \
        --findings "$work/in/$name.findings" -o "$work/in/${name}_ref.v") \
        > "$work/${name}_ref.log" 2>&1 || { tail -5 "$work/${name}_ref.log"; fail "no reference of $dir"; }
    (cd "$dir" && gatesyn --top $top $lib_flags --threads $threads "$@" --same-polarity --provable \
        --stages "$work/in/${name}_stages" -o "$work/in/${name}_net.v" -f rtl/files.f) \
        > "$work/${name}_synth.log" 2>&1 || { tail -5 "$work/${name}_synth.log"; fail "no netlist of $dir"; }
}

build_side release "$release"
if [ -n "$define" ]; then
    build_side design "$design" -D "$define"
else
    build_side design "$design"
fi

# --------------------------------------------------------------
# Proofs
# --------------------------------------------------------------

quoted=$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')

# No input is held, so scan_en stays free. With four clocks the checker
# needs control_rule off, and glitches on clocks and resets go unchecked.
prove() {
    golden=$1
    candidate=$2
    job=${candidate}_against_$golden
    rm -f "$work/$job.json" "$work/$job.log" "$work/$job.detail.log"
    cat > "$work/$job.yaml" <<EOF
input_paths:
  - ['in/${golden}_ref.v', 'in/${golden}_ref.v.boxes']
  - ['in/${candidate}_net.v', 'in/${golden}_ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted]
clock: ['clk_core', 'clk_lrx', 'pclk', 'scan_clk']
mode: replace
golden_x: free
coarse_cells: true
control_rule: off
hints: ['in/${candidate}_stages']
report_json: '$job.json'
log_file: '$job.detail.log'
threads: $threads
budget_wall_s: 1200
EOF
    echo "the $candidate netlist against the $golden RTL"
    (cd "$work" && eqcheck --config $job.yaml > $job.log 2>&1) && status=0 || status=$?
    grep "Verdict:" "$work/$job.log" || tail -5 "$work/$job.log"
    case $status in
        0) ;;
        1) echo "not equivalent, see $work/$job.log"; exit 1 ;;
        *) fail "no proof (exit $status), see $work/$job.log" ;;
    esac

    # A pass must cover every output bit and every macro at its pins.
    gatesyn ports --top $top -o "$work/in/${golden}_ports.json" "$work/in/${golden}_ref.v" \
        > "$work/${golden}_ports.log" 2>&1 || fail "no port list of the $golden RTL"
    boxes=0
    for macro in $macros; do
        boxes=$((boxes + $(grep -c "^ *$macro " "$work/in/${golden}_ref.v")))
    done
    python3 - "$work/$job.json" "$work/in/${golden}_ports.json" $top $boxes <<'PYTHON' || fail "$job: compare points left out"
import json, sys
report = json.load(open(sys.argv[1]))
ports = json.load(open(sys.argv[2]))["modules"][sys.argv[3]]["ports"]
outputs = sum(len(port["bits"]) for port in ports.values() if port["direction"] == "output")
boxes = int(sys.argv[4])
counted = report["counted"]
comparison = report["comparison"]

problems = []
if counted["outputs_compared"] != outputs:
    problems.append(f"{counted['outputs_compared']} of {outputs} output bits compared")
if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    problems.append("compare points left uncompared")
for design in report["designs"]:
    points = design["compare_points"]
    if points["one_sided"] or points["open"] or points["broken"] or any(points["skipped"].values()):
        problems.append(f"{design['role']}: compare points one-sided, open, broken or skipped")
if f"boxes, compared at their pins alone: {boxes}" not in report["assumes"]:
    problems.append(f"not every one of the {boxes} macros compared at its pins")
if any("constant" in line for line in report["assumes"]):
    problems.append("inputs held at constants")

for line in problems:
    print(line)
if not problems:
    print(f"compared: {outputs} output bits, {counted['box_pins_compared']} pins of {boxes} macros")
sys.exit(1 if problems else 0)
PYTHON
}

prove release design
prove design release
