#!/usr/bin/env bash
set -euo pipefail
position=$1
work=$(realpath -m "$2")
source_file=$(realpath rtl/ipcd_framer.sv)
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${THREADS:-8}

rm -rf "$work"
mkdir -p "$work/in"
cp "$source_file" "$work/in/framer.sv"

# mutant: the last-lane term at one position stuck at 0 in the logic of end_partial
# end_position keeps the term, because the sign-off draw mutates the logic of end_partial alone
python3 - "$work/in/framer.sv" "$work/in/mutant.sv" "$position" <<'PY'
import sys
text = open(sys.argv[1]).read()
position = int(sys.argv[3])
term = "3'(i) < window_count && window[i].last"
block = ("      if (" + term + ") begin\n"
         "        end_position = 3'(i);\n"
         "        end_partial = window[i].partial;\n"
         "      end\n")
if text.count(term) != 1 or text.count(block) != 1:
    print("mutant: the last-lane term is not found exactly once", file=sys.stderr)
    sys.exit(3)
mutant = ("      begin\n"
          "        if (" + term + ")\n"
          "          end_position = 3'(i);\n"
          f"        if (i == {position} ? 1'b0 : " + term + ")\n"
          "          end_partial = window[i].partial;\n"
          "      end\n")
open(sys.argv[2], "w").write(text.replace(block, mutant))
PY
diff "$work/in/framer.sv" "$work/in/mutant.sv" > "$work/mutation.diff" || true

libs=()
for flavor in L R SL; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib.gz | head -1)")
  done
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib")
done

# references of both framers
gatesyn ref --top ipcd_framer --threads "$threads" --findings "$work/in/framer.findings" \
  -o "$work/in/framer.v" "$work/in/framer.sv" > "$work/ref.log" 2>&1
gatesyn ref --top ipcd_framer --threads "$threads" --findings "$work/in/mutant.findings" \
  -o "$work/in/mutant.v" "$work/in/mutant.sv" >> "$work/ref.log" 2>&1

# eqcheck takes only a gate netlist as its second design, so the mutant is synthesized and proved twice.
# every register stays by name, because on a netlist where synthesis had merged lost_reported into padding
# the search for a relation from reset found none within its 600 s
gatesyn -e "read_liberty ${libs[*]}" \
  "read_rtl -top ipcd_framer $work/in/mutant.sv" \
  "set_register_policy keep" \
  "set_keep_registers" \
  "set_design_rules -same_polarity" \
  "set_thread_count $threads" \
  "synthesize -stages $work/in/stages" \
  "write_netlist $work/in/mutant_net.v" > "$work/synth.log" 2>&1

libs_yaml=$(printf "'%s', " "${libs[@]}")
prove() {
  cat > "$work/$1.yaml" <<YAML
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/mutant_net.v', 'in/$2.v.boxes']
verilog_design1_top: 'ipcd_framer'
verilog_design2_top: 'ipcd_framer'
liberty_files: [${libs_yaml%, }]
mode: reset
reset: {core_reset: 1}
reset_cycles: 1
golden_x: free
coarse_cells: true
clock: ['clk_core']
hints: ['in/stages']
threads: $threads
budget_wall_s: 600
report_json: '$1.json'
log_file: '$1.log'
YAML
  local start=$SECONDS status=0
  (cd "$work" && eqcheck --config "$1.yaml" > /dev/null 2>&1) || status=$?
  echo "$1: exit $status in $((SECONDS - start)) s: $(grep -h 'Verdict:' "$work/$1.log" | sed 's/.*Verdict: //' | cut -c1-160)"
  return $status
}

# the netlist against the mutant as written, then against the framer as written
# both proofs run from reset, because synthesis optimizes for the states that the reset reaches and the
# netlist's registers therefore do not pair with those of the text
cd "$work"
prove netlist mutant || { echo "mutant proof: the netlist does not follow the mutant, no verdict"; exit 2; }
status=0
prove mutant framer || status=$?
case $status in
  0) echo "mutant proof: pass, the mutant at position $position is equal to the framer" ;;
  1) echo "mutant proof: fail, the mutant at position $position differs from the framer" ;;
  *) echo "mutant proof: fail, no answer for the mutant at position $position" ;;
esac
exit $status
