#!/usr/bin/env bash
# Revision tie check
set -u

name=check_revision_ties

fail() {
  echo "FAIL $name: $*"
  exit 1
}

usage() {
  echo "usage: $0 [--work DIR] [--address HEX] [--expect HEX] NETLIST SPARE_LIST DESIGN_JSON"
  fail "wrong arguments"
}

work=${BUILD_DIR:-build/flow}/revision_ties
address=0005
expect=0104
while [ $# -gt 0 ]; do
  case $1 in
    --work | --address | --expect)
      [ $# -ge 2 ] || usage
      case $1 in
        --work) work=$2 ;;
        --address) address=$2 ;;
        --expect) expect=$2 ;;
      esac
      shift 2
      ;;
    -*)
      usage
      ;;
    *)
      break
      ;;
  esac
done
[ $# -eq 3 ] || usage
netlist=$1
spares=$2
design=$3
[[ $address =~ ^(0x)?[0-9a-fA-F]{1,4}$ ]] || fail "cannot read the address $address"
[[ $expect =~ ^(0x)?[0-9a-fA-F]{1,4}$ ]] || fail "cannot read the expected value $expect"
address=$(printf '%04x' "0x${address#0x}")
expect=$(( 0x${expect#0x} ))

root=$(cd "$(dirname "$0")/.." && pwd)
here=$root/tests/revision
bench=revision_read_tb
jobs=4
limit=${SIM_TIMEOUT:-300}
start=$(date +%s)

# Check the tools, inputs and kit models
for tool in iverilog vvp python3 timeout diff; do
  command -v $tool > /dev/null || fail "$tool not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$netlist" "$spares" "$design" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$here/$bench.sv" "$here/move_tie.py"; do
  [ -f "$file" ] || fail "$file not found"
done
read -r top macros < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"], " ".join(design["macros"]))' "$design" 2> /dev/null) || fail "cannot read top and macros from $design"
[ -n "$macros" ] || fail "no SRAM masters in $design"

# Check the Icarus version
# Icarus 12 leaves the delayed signals of the kit's timing checks undriven,
# so that every flip-flop of the netlist stays at X.
icarus=$(iverilog -V 2>&1 | sed -nE '1s/^Icarus Verilog version ([0-9]+)\..*/\1/p')
[ -n "$icarus" ] && [ "$icarus" -ge 13 ] || fail "$(command -v iverilog) is not Icarus Verilog 13 or later"

# Take each SRAM model with the behavioural core that it instantiates
sram_models=()
for macro in $macros; do
  [ -f "$srams/$macro.v" ] || fail "$srams/$macro.v not found"
  sram_models+=("$srams/$macro.v")
  for core in $(grep -ohE '\bSRAM_[A-Za-z0-9_]+' "$srams/$macro.v" | sort -u); do
    mapfile -t found < <(grep -lE "^module\s+$core\b" "$srams"/*.v)
    [ ${#found[@]} -eq 1 ] || fail "model of $core found in ${#found[@]} files of $srams"
    sram_models+=("${found[0]}")
  done
done

mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
spares=$(cd "$(dirname "$spares")" && pwd)/$(basename "$spares")
echo "$name: $netlist with the minor lines of $spares in $work"

# Copy the kit models for this run
# Each case compiles the same copies, so that a kit change during the run
# cannot give two cases different models.
rm -rf "$work/models"
mkdir -p "$work/models"
models=()
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" $(printf '%s\n' "${sram_models[@]}" | sort -u); do
  cp "$file" "$work/models/" || fail "cannot copy $file"
  models+=("$work/models/$(basename "$file")")
done
echo "$name: kit models ${models[*]##*/}"

# Read the ties of the minor byte
python3 "$here/move_tie.py" --cells "$work/models/sg13g2_stdcell.v" --top "$top" "$netlist" "$spares" \
  > "$work/ties.log" 2>&1
status=$?
cat "$work/ties.log"
[ $status -eq 0 ] || fail "cannot read the minor ties, see $work/ties.log"

# Edit, build and simulate one case
# A case's verdict file holds PASS or FAIL and a reason. Every way out of
# the function writes one, so a case that stops early still counts.
run_case() {
  local id=$1 bit=$2 want=$3
  local dir=$work/$1 label
  local verdict=FAIL reason
  [ "$id" = baseline ] && label=baseline || label="bit $bit"
  rm -rf "$dir"
  mkdir -p "$dir"

  # Make the scratch copy and the move
  if [ "$id" = baseline ]; then
    cp "$netlist" "$dir/netlist.v" || reason="cannot copy the netlist"
  elif python3 "$here/move_tie.py" --cells "$work/models/sg13g2_stdcell.v" --top "$top" --bit "$bit" \
      --out "$dir/netlist.v" "$netlist" "$spares" > "$dir/move.log" 2>&1; then
    diff "$netlist" "$dir/netlist.v" > "$dir/netlist.diff"
  else
    reason="tie move failed: $(tail -n 1 "$dir/move.log")"
  fi

  # Build, with implicit nets reported, so that a misspelt net fails
  if [ -z "${reason:-}" ]; then
    if ! iverilog -g2012 -Wimplicit -DFUNCTIONAL -s $bench -o "$dir/sim.vvp" "$here/$bench.sv" "$dir/netlist.v" \
        "${models[@]}" > "$dir/build.log" 2>&1; then
      reason="build failed, see $dir/build.log"
    elif grep -q "^$dir/netlist.v:[0-9]*: .*implicit" "$dir/build.log"; then
      reason="implicit nets in the netlist, see $dir/build.log"
    fi
  fi

  # Simulate
  if [ -z "${reason:-}" ]; then
    timeout $limit vvp -n "$dir/sim.vvp" "+read=$address" > "$dir/sim.log" 2>&1
    local status=$?
    rm -f "$dir/sim.vvp"
    local line code data
    line=$(grep -E "^read 0x$address: " "$dir/sim.log")
    code=$(sed -nE "s/^read 0x$address: code ([01]{2}) data 0x([0-9a-f]{4})$/\1/p" <<< "$line")
    data=$(sed -nE "s/^read 0x$address: code ([01]{2}) data 0x([0-9a-f]{4})$/\2/p" <<< "$line")
    if [ $status -eq 124 ]; then
      reason="simulation timed out after $limit s"
    elif [ $status -ne 0 ]; then
      reason="vvp exited with status $status, see $dir/sim.log"
    elif grep -q "^ERROR" "$dir/sim.log"; then
      reason=$(grep -m 1 "^ERROR" "$dir/sim.log")
    elif [ -z "$code" ] || [ -z "$data" ]; then
      reason="no read of 0x$address in $dir/sim.log"
    elif [ "$code" != 00 ] || [ $(( 0x$data )) -ne "$want" ]; then
      reason=$(printf 'read 0x%s with code %s, expected 0x%04x with code 00' "$data" "$code" "$want")
    else
      verdict=PASS
      reason=$(printf 'read 0x%s, expected 0x%04x' "$data" "$want")
    fi
  fi

  echo "$verdict $reason" > "$dir/verdict"
  if [ $verdict = PASS ]; then
    echo "$label: $reason"
  else
    echo "$label: FAIL $reason"
  fi
}

# Run the baseline and the eight moves, four at a time
printf -v shown '0x%04x' $expect
echo "$name: reading 0x$address, expecting $shown and one flipped bit for each move, $jobs cases at a time"
cases=(baseline bit0 bit1 bit2 bit3 bit4 bit5 bit6 bit7)
for id in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n
  done
  if [ "$id" = baseline ]; then
    run_case baseline - $expect &
  else
    bit=${id#bit}
    run_case "$id" "$bit" $(( expect ^ (1 << bit) )) &
  fi
done
wait

# Collect the verdicts
failed=()
for id in "${cases[@]}"; do
  if ! grep -q "^PASS" "$work/$id/verdict" 2> /dev/null; then
    failed+=("$id")
  fi
done
elapsed=$(( $(date +%s) - start ))
if [ ${#failed[@]} -ne 0 ]; then
  fail "${#failed[@]} of ${#cases[@]} cases failed (${failed[*]}) in $elapsed s, see $work"
fi
echo "PASS $name: baseline $shown and all 8 minor bits flip, ${#cases[@]} cases in $elapsed s"
