#!/usr/bin/env bash
# Equivalence of a placed netlist with the RTL
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
libs=$4
sources=$5
parameters=${6:-}

# Inputs one folder below the working folder, copied, since eqcheck takes no path through a link
echo "Equivalence: preparing $work"
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_flags=()
for lib in $libs; do
  lib_flags+=(--lib "$lib")
done
parameter_flags=()
for parameter in $parameters; do
  parameter_flags+=(-G "$parameter")
done

# Reference from the RTL, without the scan outputs that the chains drive
echo "Equivalence: writing the reference"
gatesyn ref --top psc "${lib_flags[@]}" "${parameter_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Job
# Both clocks are listed, so the check of pulses on clocks and crossings is off, and scan_en is held at its
# functional value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
  golden_x=dont_care
fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'psc'"
  echo "verilog_design2_top: 'psc'"
  echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${EQUIV_THREADS:-8}"
  echo "budget_wall_s: ${EQUIV_WALL:-1800}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

echo "Equivalence: proving the netlist against the RTL"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -15 run.log
echo "Equivalence: exit $status ($( [ $status -eq 0 ] && echo equivalent || echo not proved ))"
exit $status
