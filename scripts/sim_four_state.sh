#!/usr/bin/env bash
# Four-state reset simulation in Icarus
set -uo pipefail

# Take other folders and the time-out from the environment if given
# SOURCE_DIR names another source tree, such as an ECO's patched copy, whose
# design.json, RTL and bench are read in place of the repository's.
root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$(cd "${SOURCE_DIR:-$root}" && pwd) || { echo "FAIL four_state: no folder $SOURCE_DIR"; exit 1; }
rtl_dir=${RTL_DIR:-$source_dir/rtl}
work=${WORK_DIR:-$root/build/four_state}
bench=$source_dir/tests/four_state/four_state_tb.sv
limit=${SIM_TIMEOUT:-600}
engine_rtl=${ENGINE_RTL:-0}
# SIM_PLUSARGS passes plusargs to the bench, such as +old_rule

fail() {
  echo "FAIL four_state: $1"
  exit 1
}

# Check the tools and the kit models
for tool in iverilog vvp yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${models[@]}" "$bench" "$cell_lib"; do
  [ -f "$file" ] || fail "missing $file"
done

# Take the RTL list from design.json, with rtl/ mapped to RTL_DIR
mapfile -t sources < <(cd "$source_dir" && python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)
') || fail "cannot read design.json"
[ "${#sources[@]}" -gt 0 ] || fail "design.json lists no RTL"
rtl_files=()
engine_files=()
shared_files=()
for name in "${sources[@]}"; do
  file=$rtl_dir/${name#rtl/}
  [ -f "$file" ] || fail "missing $file"
  case "$(basename "$name")" in
    scr_engine*.sv) engine_files+=("$file") ;;
    scr_pkg.sv | scr_twiddle_pkg.sv | scr_clock_gate.sv) shared_files+=("$file"); rtl_files+=("$file") ;;
    *) rtl_files+=("$file") ;;
  esac
done
[ "${#engine_files[@]}" -gt 0 ] || fail "design.json lists no engine files"
echo "four_state: ${#sources[@]} RTL files from $rtl_dir"

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/four_state.vvp" "$work/sim.log" "$work/scr_engine_yosys.v"

# Translate the engine to plain Verilog with Yosys, because Icarus 13 cannot
# read its RTL. The translation is word-level, and its multiplexers pass X
# where the RTL's if statements would pick a branch, so it is pessimistic.
if [ "$engine_rtl" = 1 ]; then
  echo "four_state: engine from its RTL"
  rtl_files+=("${engine_files[@]}")
else
  echo "four_state: engine from a Yosys translation of ${#engine_files[@]} files (ENGINE_RTL=1 reads the RTL)"
  yosys -q -l "$work/translate.log" -p "read_liberty -lib $cell_lib;
    read_slang --top scr_engine ${shared_files[*]} ${engine_files[*]};
    hierarchy -check -top scr_engine;
    write_verilog -noattr $work/scr_engine_yosys.v" > /dev/null 2>&1 \
    || { tail -n 20 "$work/translate.log"; fail "Yosys translation of the engine failed"; }
  [ "$(grep -c '^module ' "$work/scr_engine_yosys.v")" -eq 1 ] || fail "the engine translation is not one module"
  rtl_files+=("$work/scr_engine_yosys.v")
fi

# Compile, bench first so that its timescale covers the RTL.
# FUNCTIONAL selects the SRAM models without timing checks.
echo "four_state: compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
    "$bench" "${rtl_files[@]}" "${models[@]}" > "$work/build.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$work/build.log" | grep -v '^ *:' | sort -u | head -n 30
  fail "Icarus compile failed, see $work/build.log"
fi

# The kit cell models use ifnone edge paths, which Icarus reports and skips
skipped=$(grep -c 'ifnone with an edge-sensitive path' "$work/build.log")
other=$(grep -v 'ifnone with an edge-sensitive path' "$work/build.log" | grep -c .)
echo "four_state: compiled, $skipped specify paths skipped, $other other compiler lines in build.log"

# Simulate
echo "four_state: simulating, time-out $limit s"
start=$(date +%s)
timeout "$limit" vvp -n "$work/four_state.vvp" ${SIM_PLUSARGS:-} > "$work/sim.log" 2>&1
status=$?
grep -v '^ERROR:\|^ *Time:' "$work/sim.log"
echo "four_state: simulation took $(( $(date +%s) - start )) s"

[ "$status" -ne 124 ] || fail "simulation timed out after $limit s"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
grep -q '^FAIL' "$work/sim.log" && fail "see the lines above and $work/sim.log"
grep -q '^PASS four_state:' "$work/sim.log" || fail "no PASS line from the bench"

# Count RTL assertion failures from the core reset release on. Earlier ones
# are expected, because the assertions see X until the reset reaches them.
assert_start=$(sed -nE 's/^four_state: assertions count from ([0-9]+) ps$/\1/p' "$work/sim.log")
[ -n "$assert_start" ] || fail "the bench gave no start time for the assertions"
read -r early late < <(awk -v start="$assert_start" '
  /^ERROR:/ { file = $2; next }
  /^ *Time:/ { if ($2 + 0 < start) early++; else { late++; print "FAIL four_state: assertion " file " at " $2 " ps" > "/dev/stderr" } }
  END { print early + 0, late + 0 }' "$work/sim.log")
echo "four_state: $early RTL assertion failures before the core reset release, $late after"
[ "$late" -eq 0 ] || fail "$late RTL assertion failures after the reset"

echo "PASS four_state: $(grep -c '^WARN' "$work/sim.log") data outputs with X bits listed"
