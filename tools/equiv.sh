#!/usr/bin/env bash
# ============================================================================
# equiv.sh    eqcheck of a layout netlist against the RTL
# ============================================================================

set -euo pipefail

top=$1
netlist=$2
work=$3
clocks=$4
sources=$5
liberty=$6
stages=$7
scan_enable=$8
scan_outputs=$9
resets=${10}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs
removed=()
for port in $scan_outputs; do
    removed+=(--remove-port "$port")
done
lib_flags=()
for library in $liberty; do
    lib_flags+=(--lib "$library")
done
gatesyn ref --top "$top" "${lib_flags[@]}" "${removed[@]}" \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" $sources

# Netlist copy whose scan outputs are inner wires
python3 - "$netlist" "$work/in/netlist.v" $scan_outputs <<'PY'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
text = open(source).read()
head_end = text.index(");") + 2
head, body = text[:head_end], text[head_end:]
name, names = re.match(r"(\s*module\s+\S+\s*\()(.*)\);", head, re.S).groups()
kept = [port.strip() for port in names.split(",") if port.strip() not in ports]
head = name + ",\n    ".join(kept) + ");"
for port in ports:
    body = re.sub(r"^(\s*)output(\s+(\[[^]]*\]\s*)?)%s;" % re.escape(port), r"\1wire\2%s;" % port, body, flags=re.M)
open(target, "w").write(head + body)
PY
cp -r "$(realpath "$stages")" "$work/in/stages"

# The proof starts from reset, each reset held low for the specification's
# minimum length of 16 clk cycles, since power-up states that no reset
# reaches have no counterpart in the RTL.

# An x of the reference lets any value pass where the RTL leaves it open
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
    golden_x=dont_care
fi

libraries=$(printf "'%s', " $liberty)
clock_list=$(printf "'%s', " $clocks)
reset_map=$(printf "%s: 0, " $resets)

# With several clocks the guard against pulses is left out; glitches and
# crossings are then for the other checks.
control_rule=on
if [ $(echo $clocks | wc -w) -gt 1 ]; then
    control_rule=off
fi
cat > "$work/job.yaml" <<JOB
input_paths: ['in/reference.v', 'in/netlist.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
control_rule: $control_rule
reset: {${reset_map%, }}
reset_cycles: 16
constants: {$scan_enable: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: ${EQUIV_WALL_S:-900}
threads: ${THREADS:-8}
JOB

cd "$work"
eqcheck --config job.yaml
