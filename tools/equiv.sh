#!/bin/sh
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below.
set -eu
level=$1
build=$2
rtl=$3

work=$(realpath "$build")/equiv
rm -rf "$work"
mkdir -p "$work/in"

libs=$(tclsh <<EOF
set ::env(FLOW_HOME) $FLOW_HOME
source flow/platform.tcl
puts [join [concat [corner_libs SS] \$macro_libs] " "]
EOF
)
blocks=$(tclsh <<EOF
source flow/$level/design.tcl
puts [join \$hardened_blocks " "]
EOF
)
block_libs=""
clocks="clk"
control=""
if [ -n "$blocks" ]; then
  block_libs=$(realpath "$build/../mdu_slice/mdu_slice_SS.lib")
fi
if [ "$level" = mdu_top ]; then
  clocks="clk, hclk, tck"
  control="control_rule: off"
fi

# REFERENCE
# The scan outputs are added by the flow, so they leave the reference and a copy of the
# netlist, and scan_en is held at 0 to compare the functional logic.
lib_words=""
for lib in $libs $block_libs; do
  lib_words="$lib_words --lib $lib"
done
box_words=""
for block in $blocks; do
  box_words="$box_words --blackbox $block"
done
gatesyn ref --top "$level" $lib_words $box_words --remove-port scan_out --ignore-assertions \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $rtl > "$work/ref.log" 2>&1

perl -0pe 's/\n\s*scan_out,//; s/,\s*\n\s*scan_out\)/)/; s/output (\[\d+:0\] )?scan_out;/wire $1scan_out;/' \
  "$build/placed.v" > "$work/in/net.v"
cp -r "$build/stages" "$work/in/stages"

# JOB
lib_list=$(for lib in $libs $block_libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
$control
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: $level not proved (eqcheck exit $status), see $work"
  exit 1
fi
echo "equivalence: $level placed netlist equals the RTL"
