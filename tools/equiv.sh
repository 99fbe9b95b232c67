#!/bin/bash
# A layout netlist against the RTL: tools/equiv.sh WORK_DIR NETLIST (exit 0 equal, 1 different, 2 no answer)

set -u -o pipefail

work=$1
netlist=$2
lib_dir=$PLATFORM_DIR/lib/NLDM
threads=${EQUIV_THREADS:-4}
wall_s=${EQUIV_WALL_S:-1200}

fail() {
  echo "equiv: FAIL, $*"
  exit 2
}

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with the inputs in in/.
rm -rf "$work"
mkdir -p "$work/in" || fail "no folder $work"
work=$(realpath "$work")

# Libraries as synthesis reads them
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libraries+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -n 1)")
  done
  libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34; do
  libraries+=("$lib_dir/$macro.lib")
done
for library in "${libraries[@]}"; do
  test -f "$library" || fail "no library $library"
done

# Reference from the RTL
gatesyn ref --top $DESIGN_NAME $(printf -- '--lib %s ' "${libraries[@]}") \
  --ignore-assertions --threads $threads --findings "$work/in/findings.txt" \
  -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 \
  || { tail -n 20 "$work/reference.log"; fail "the reference was not written"; }

# Fill, decap and tap cells have no pins and no Liberty view, so the copy
# leaves out every instance without connections.
test -s "$netlist" || fail "no netlist $netlist"
awk '!/^ +[A-Za-z0-9_]+ [^ ]+ \(\);$/' "$netlist" > "$work/in/netlist.v" || fail "the netlist was not copied"
echo "equiv: $(grep -c -E '^ +[A-Za-z0-9_]+ [^ ]+ \(\);$' "$netlist") cells without connections left out of $netlist"

# Stages of the synthesis run, as search hints
cp -r "$STAGES_DIR" "$work/in/stages" || fail "no stages in $STAGES_DIR"

# Job
# scan_en and test_mode are held low, as in the functional and BIST modes.
# The scan outputs stay compared, where the netlist must give the RTL's zeros.
# Two clocks, so control_rule is off: glitches and crossings are left to the
# sign-off's clock-domain check.
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_NAME'"
  echo "verilog_design2_top: '$DESIGN_NAME'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'fabric_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall_s"
  echo "report_json: 'report.json'"
  echo "log_file: 'detail.log'"
} > "$work/job.yaml"

# Run
# The outer time-out covers a hung process. A verdict line must back exit 0 and
# exit 1, since a shell error also ends with 1.
start=$(date +%s)
(cd "$work" && timeout --kill-after=60 $((wall_s + 300)) eqcheck --config job.yaml > run.log 2>&1)
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E "Verdict:|Found difference for|diagnosis:" "$work/run.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'

case $status in
  0)
    grep -q "Verdict: EQUIVALENT (exit 0)" "$work/run.log" || fail "exit 0 without a verdict line"
    echo "equiv: PASS, $netlist equals the RTL ($elapsed s)"
    exit 0
    ;;
  1)
    grep -q "Verdict: NOT-EQUIVALENT (exit 1)" "$work/run.log" || fail "exit 1 without a verdict line"
    echo "equiv: FAIL, $netlist differs from the RTL ($elapsed s)"
    exit 1
    ;;
  124)
    fail "no answer within $((wall_s + 300)) s"
    ;;
  *)
    fail "no answer, exit $status after $elapsed s (see $work/run.log)"
    ;;
esac
