#!/usr/bin/env bash
set -euo pipefail
netlist=$(realpath "$1")
stages=$(realpath "$2")
file_list=$3
work=$(realpath -m "$4")
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${THREADS:-8}

# eqcheck refuses paths through links and inputs in its working folder, so the job runs in the real folder
# with its inputs one level below
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for flavor in L R SL; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib.gz | head -1)")
  done
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib")
done
for macro in fakeram7_64x256 fakeregfile_128x64 fakeram7_128x64 fakeram_256x128; do
  libs+=("$platform/lib/NLDM/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

# reference without the scan outputs, which only the layout's chains drive
gatesyn ref --top ipcd "${lib_flags[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(grep -v '^\s*#' "$file_list")

# the same port comes off a copy of the netlist, whose drivers stay as dangling logic. before the chains are
# stitched, open scan inputs are tied low in the copy, where under scan_en 0 no output can see them
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(SDFH\w+\s+\S+\s*\()((?:(?!\);).)*?)\);", lambda m: m.group(0) if ".SI(" in m.group(2)
              else m.group(1) + m.group(2) + ",\n    .SI(1'b0));", text, flags=re.S)
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"^\s*output\s*\[15:0\]\s*scan_out\s*;", "  wire [15:0] scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PY
cp -r "$stages" "$work/in/stages"

libs_yaml=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ipcd'
verilog_design2_top: 'ipcd'
liberty_files: [${libs_yaml%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'pclk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
