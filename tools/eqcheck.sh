#!/usr/bin/env bash
# prove a level's placed netlist equal to its rtl: tools/eqcheck.sh LEVEL [RESULTS]
# with EQCHECK_FAULT=1 the same job runs on the netlist with one output buffer made an inverter, and passes
# only when the checker finds the two unequal
set -euo pipefail

level=$1
root=$(pwd -P)
build=$(realpath build)
fault=${EQCHECK_FAULT:-0}
work=$build/$level/eqcheck
[ "$fault" = 1 ] && work=$build/$level/eqcheck-fault
results=${2:-$build/$level/flow/results/asap7/$level/base}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in $SYNTH_VT; do
  libs+=("$kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
  done
done
libs+=("$kit/fakeram_256x128.lib" "$kit/fakeram7_64x256.lib")

boxes=()
clocks="clk"
resets="rst_n: 0"
rules=""
if [ "$level" = bsa ]; then
  boxes=(--blackbox bsa_acc)
  clocks="clk, cfg_clk"
  resets="rst_n: 0, cfg_rst_n: 0"
  rules="control_rule: off"
fi

# reference without the scan outputs, which the rtl ties low
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_words[@]}" "${boxes[@]}" --remove-port scan_out \
  -o "$work/in/reference.v" --findings "$work/in/reference.found" $SYNTH_SOURCES 2>&1 | tail -3

# an x of the rtl (a read past the end of an array, say) may take any value in the netlist, as the
# language leaves it free; the job says so only where the reference's findings name one
golden_x=free
if grep -q '^x ' "$work/in/reference.found"; then
  golden_x=dont_care
  echo "eqcheck.sh: the rtl leaves values free, which the netlist may fill as it likes:"
  grep '^x ' "$work/in/reference.found" | sed 's/^/  /'
fi

# placed netlist, with the scan outputs turned into wires
cat > "$work/write.tcl" <<TCL
read_db $results/3_place.odb
write_verilog -remove_cells {TAPCELL*} $work/placed.v
TCL
laypnr -exit "$work/write.tcl" > "$work/write.log" 2>&1
python3 - "$work/placed.v" "$work/in/netlist.v" "$level" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"^(\s*)output (\[\d+:\d+\] )?scan_out;", r"\1wire \2scan_out;", rest, count=1, flags=re.M)
open(target, "w").write(head + ";" + rest)
PY
if [ "$fault" = 1 ]; then
  python3 - "$work/in/netlist.v" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
pattern = r"^(\s*)BUFx2_ASAP7_75t_([RL]) (output\d+) (\(\.A\(\S+\),\s*\.Y\((?!scan_out)[^)]+\)\);)"
match = re.search(pattern, text, flags=re.M)
if not match:
    sys.exit("eqcheck.sh: no output buffer to change in " + path)
indent, vt, name, pins = match.groups()
text = text[:match.start()] + f"{indent}INVx2_ASAP7_75t_{vt} {name} {pins}" + text[match.end():]
open(path, "w").write(text)
print(f"eqcheck.sh: output buffer {name} {' '.join(pins.split())} made an inverter")
PY
fi
cp -r "$build/$level/synth/stages" "$work/in/stages"

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
reset: {$resets}
reset_cycles: 2
unset_registers: chosen_after_reset
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: ${EQCHECK_BUDGET_S:-900}
threads: ${NUM_CORES:-8}
$rules
YAML

cd "$work"
if [ "$fault" != 1 ]; then
  eqcheck --config job.yaml
  exit
fi
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -eq 1 ]; then
  echo "eqcheck.sh: the changed netlist was found unequal (exit 1), as it must be"
  exit 0
fi
echo "eqcheck.sh: the changed netlist was not found unequal (exit $status)"
exit 1
