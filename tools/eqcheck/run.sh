#!/bin/sh
# ==============================================================
# run.sh
# Equivalence of the placed netlist and the RTL
# ==============================================================

# tools/eqcheck/run.sh FILE_LIST NETLIST WORK_DIR LOG_BANKS [SYNTHESIS_STAGES]
set -eu
file_list=$1
netlist=$2
work=$3
log_banks=$4

top=anchovy_wlb
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
stages=${5:-build/flow/synth/stages}

# eqcheck refuses paths through links and inputs in its own folder, so
# it runs in the real folder with the inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

libraries=""
for vt in R L SL; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libraries="$libraries $(ls $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*)"
    done
done
libraries="$libraries $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_64x256.lib"

# Reference from the RTL, without the scan outputs
lib_flags=""
for library in $libraries; do
    lib_flags="$lib_flags --lib $library"
done
gatesyn ref --top $top $lib_flags -G LOG_BANKS=$log_banks -f "$file_list" \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" > "$work/reference.log" 2>&1

# Netlist copy with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(");", text.index("module ")) + 2
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:head_end], count=1)
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text[head_end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(head + body)
PYTHON

cp -r "$stages" "$work/in/stages"

quoted=$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')
sed "s|@LIBERTY@|$quoted|" tools/eqcheck/job.yaml.in > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equivalence not proved (exit $status), see $work/run.log"
    exit 1
fi
