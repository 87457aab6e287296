#!/usr/bin/env bash
# equivalence of a level's netlist with its RTL
# usage: tools/equiv.sh LEVEL NETLIST WORK_DIR "LIB_FILES" "RTL_FILES" "BLACKBOXES" "CLOCKS" STAGES_DIR THREADS
set -euo pipefail

level=$1
netlist=$2
work=$3
libs=$4
rtl=$5
boxes=$6
clocks=$7
stages=$8
threads=$9

# the checker refuses a path through a link, and wants its inputs one folder below its own
root=$(pwd)
mkdir -p "$work"
work=$(realpath "$work")
stages=$(realpath "$stages")
rm -rf "$work/in"
mkdir -p "$work/in"

# the libraries are read from the work folder, so their paths are made absolute
absolute_libs=""
for lib in $libs; do absolute_libs="$absolute_libs $(realpath "$lib")"; done
libs=$absolute_libs

ref_args=()
for lib in $libs; do ref_args+=(--lib "$lib"); done
for box in $boxes; do ref_args+=(--blackbox "$box"); done
rtl_paths=()
for file in $rtl; do rtl_paths+=("$root/$file"); done

# the scan outputs exist only once the chains are stitched, so both sides drop them
gatesyn ref --top "$level" "${ref_args[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${rtl_paths[@]}"
python3 "$root/tools/drop_port.py" "$netlist" "$level" scan_out > "$work/in/net.v"

lib_list=$(printf "'%s', " $libs)
clock_list=$(printf "'%s', " $clocks)
control_rule=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  # the crossings are judged by the sign-off's crossing check
  control_rule="control_rule: off"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0, test_mode: 0}
hints: ['$stages']
budget_wall_s: 1800
threads: $threads
$control_rule
JOB

cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
grep -h "Verdict" eqcheck.log || echo "no verdict in $work/eqcheck.log"
exit $status
