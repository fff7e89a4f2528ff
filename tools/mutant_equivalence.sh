#!/bin/bash
# Usage: tools/mutant_equivalence.sh NAME FILE OLD NEW [BUDGET_S]
# Replaces the text OLD, which must occur once in FILE, by NEW in a copy of the RTL, synthesizes the
# copy and asks eqcheck whether every power-up of the mutant acts as one of the unchanged RTL, for every
# input sequence. Exit 0 only when eqcheck proves that.
set -euo pipefail

name=$1
file=$2
old=$3
new=$4
budget=${5:-900}

top=nene_edch
threads=4
platform=/opt/orfs/flow/platforms/ihp-sg13g2
sram=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_libs=""
for macro in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  macro_libs="$macro_libs $sram/lib/${macro}_slow_1p08V_125C.lib"
done
rtl_files=$(python3 scripts/design_field.py design.json files)

# COPIES
# eqcheck refuses a path through a symbolic link, and build is one
mkdir -p build/mutant_equivalence
dir=$(realpath build/mutant_equivalence)/$name
rm -rf "$dir"
mkdir -p "$dir/in/golden" "$dir/in/mutant"
cp --parents $rtl_files "$dir/in/golden/"
cp --parents $rtl_files "$dir/in/mutant/"
python3 - "$dir/in/mutant/$file" "$old" "$new" <<'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: '{old}' occurs {text.count(old)} times, not once")
open(path, 'w').write(text.replace(old, new))
EOF
diff "$dir/in/golden/$file" "$dir/in/mutant/$file" > "$dir/mutation.diff" || true

# REFERENCE AND MUTANT NETLIST
lib_args="--lib $cell_lib"
for lib in $macro_libs; do lib_args="$lib_args --lib $lib"; done
(cd "$dir/in/golden" && gatesyn ref --top $top $lib_args --remove-port scan_out \
  --findings ../golden.findings -o ../golden.v $rtl_files) > "$dir/golden.log" 2>&1
(cd "$dir/in/mutant" && gatesyn --top $top $lib_args --threads $threads --same-polarity \
  --dont-use sg13g2_lgcp_1 --dont-use sg13g2_slgcp_1 --dont-use sg13g2_sighold --dont-use sg13g2_dfrbp_2 \
  --lef $platform/lef/sg13g2_tech.lef -o ../mutant_full.v $rtl_files) > "$dir/mutant.log" 2>&1
python3 tools/drop_port.py scan_out "$dir/in/mutant_full.v" > "$dir/in/mutant.v"

# PROOF
# Mode replace, as for the layout, because synthesis turns registers that no reset sets into
# constants, which a proof from reset finds different from the RTL even with no mutant.
if grep -qE '^(x|z|undriven|full_case|parallel_case) ' "$dir/in/golden.findings"; then golden_x=dont_care; else golden_x=free; fi
cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib'$(for lib in $macro_libs; do printf ", '%s'" "$lib"; done)]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0, scan_mode: 0}
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: equivalence.log
EOF
cd "$dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
echo "$name: eqcheck exit $status"
exit $status
