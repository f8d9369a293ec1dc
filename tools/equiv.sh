#!/bin/bash
# Equivalence of a layout's netlist to the RTL
#
#   tools/equiv.sh NETLIST STAGES_DIR WORK_DIR LANES THREADS [RTL_DIR]
#
# Writes the RTL as a reference with gatesyn ref, copies the netlist beside it without the scan outputs, and
# proves the two equal with eqcheck: scan_en and test_mode held at 0, from a reset on rst_n, the macros compared
# at their pins. A layout pass first compares the netlist with the synthesized netlist beside STAGES_DIR,
# register by register, and stops at the first difference. Only eqcheck's exit 0 in the proof against the RTL
# passes; 1 is a difference and 2 no answer, and both fail here.
set -euo pipefail
netlist=$1 stages=$2 work=$3 lanes=$4 threads=$5
root=$(pwd)
rtl_dir=$(realpath "${6:-$root/rtl}")
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
lib=$platform/lib/NLDM

# eqcheck refuses a path through a symbolic link and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/eqcheck.log" "$work/report.json" "$work/layout_eqcheck.log" "$work/layout.json"
mkdir -p "$work/in"

libs=(
  $lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  $lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  $lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  $lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
  $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  $lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
  $lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
  $lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
  $lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
  $lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
  $lib/fakeram_256x64.lib
  $lib/fakeram_256x128.lib
  $lib/fakeram7_256x256.lib
)
for f in "${libs[@]}"; do
  [ -f "$f" ] || { echo "equiv: missing library $f"; exit 5; }
done

# Reference from the RTL, without the scan outputs that the layout drives
gatesyn ref --top efi_slice -G LANES=$lanes $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(ls "$rtl_dir"/*.sv) > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 4; }

# The netlist and the synthesized netlist without their scan outputs, and the synthesis stages as hints
synthesized=$(dirname "$stages")/efi_slice.v
[ -f "$synthesized" ] || { echo "equiv: missing synthesized netlist $synthesized"; exit 5; }
python3 "$root/scripts/drop_ports.py" "$netlist" "$work/in/net.v" --top efi_slice --port scan_out
python3 "$root/scripts/drop_ports.py" "$synthesized" "$work/in/synth.v" --top efi_slice --port scan_out
cp -r "$stages" "$work/in/stages"

list=$(printf "'%s', " "${libs[@]}")

# Layout pass against the synthesized netlist
# Registers keep their names through the layout, so they pair one to one and a wrong gate shows at the next
# register's pins within seconds. Against the RTL the registers are free, and the same fault used up the whole
# budget without a trace.
cat > "$work/layout.yaml" <<JOB
input_paths:
  - ['in/synth.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'efi_slice'
verilog_design2_top: 'efi_slice'
liberty_files: [${list%, }]
registers: paired
clock: ['core_clk']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
report_json: 'layout.json'
log_file: 'layout_eqcheck.log'
threads: $threads
budget_wall_s: 300
JOB

cd "$work"
status=0
eqcheck --config layout.yaml > layout.log 2>&1 || status=$?
echo "equiv: layout pass against $synthesized"
grep -h 'Verdict' layout.log | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //' | cut -c1-400 || true
if [ $status -eq 1 ]; then
  grep -h 'Found difference\|diagnosis: suspect' layout.log | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //' | head -8 \
    | cut -c1-300 || true
  echo "equiv: FAIL (eqcheck exit 1 in the layout pass, log in $work/layout.log)"
  exit 1
fi

# Proof against the RTL
# The layout pass only stops early. Whatever else it ends with, this proof decides.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'efi_slice'
verilog_design2_top: 'efi_slice'
liberty_files: [${list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk']
reset: {rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 1500
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //' | cut -c1-400 || true
if [ $status -ne 0 ]; then
  grep -h 'Found difference\|diagnosis: points' run.log | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //' | cut -c1-300 || true
  echo "equiv: FAIL (eqcheck exit $status, log in $work/run.log)"
  exit 1
fi
echo "equiv: PASS ($netlist equal to the RTL in ${6:-rtl} at LANES = $lanes)"
