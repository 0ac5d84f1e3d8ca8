#!/usr/bin/env bash
# Patched source copy of an ECO
set -uo pipefail

usage() {
  echo "usage: $0 COPY_DIR PATCH..."
  exit 2
}

[ $# -ge 2 ] || usage
copy=$1
shift
patches=("$@")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
  echo "FAIL eco_source: $*"
  exit 1
}

# Check the tools and the patches
for tool in patch python3 diff; do
  command -v $tool > /dev/null || fail "$tool not on PATH"
done
for file in "${patches[@]}"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# Copy the sources and every other file that a patch names
work=$copy.tmp
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
cp -r rtl tb model tests design.json "$work"/ || fail "cannot copy the sources into $work"
find "$work" -name __pycache__ -prune -exec rm -rf {} +
for name in $(sed -nE 's#^(\+\+\+|---) [ab]/([^[:space:]]+).*#\2#p' "${patches[@]}" | sort -u); do
  if [ -f "$name" ] && [ ! -e "$work/$name" ]; then
    cp --parents "$name" "$work"/ || fail "cannot copy $name"
    echo "eco_source: copied $name"
  fi
done

# Apply the patches in order, with no fuzz
for file in "${patches[@]}"; do
  echo "eco_source: applying $file"
  patch -d "$work" -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i "$(realpath "$file")" < /dev/null ||
    fail "$file does not apply to the sources, see the lines above and the .rej files in $work"
done
rejects=$(find "$work" -name '*.rej' -o -name '*.orig' | head -5)
[ -z "$rejects" ] || fail "rejected or left-over hunks: $rejects"

# Generate the cases, which must keep every committed case
if [ -f "$work/model/gen_cases.py" ]; then
  patched=$(mktemp -d)
  trap 'rm -rf "$patched"' EXIT
  cp -r "$work/tests/cases" "$patched/cases"
  echo "eco_source: generating the cases with the patched model"
  (cd "$work" && python3 model/gen_cases.py) > "$copy.cases.log" 2>&1 ||
    { tail -n 20 "$copy.cases.log"; fail "gen_cases.py failed, see $copy.cases.log"; }
  changed=0
  while read -r case_file; do
    if ! cmp -s "tests/cases/$case_file" "$work/tests/cases/$case_file"; then
      echo "eco_source: committed case $case_file differs after generation"
      changed=$((changed + 1))
    fi
  done < <(find tests/cases -type f -printf "%P\n" | sort)
  [ $changed -eq 0 ] || fail "$changed committed cases differ from the generated ones"

  # Compare the cases that the patches carry with the generated ones
  report=$(diff -r -q "$patched/cases" "$work/tests/cases")
  if grep -v "^Only in $work/tests/cases" <<< "$report" | grep -q .; then
    grep -v "^Only in $work/tests/cases" <<< "$report"
    fail "the patched cases differ from the generated ones"
  fi
  grep "^Only in $work/tests/cases" <<< "$report" | sed -E 's/^Only in [^:]*: /eco_source: new generated case /'
  echo "eco_source: $(find tests/cases -type f | wc -l) committed case files unchanged"
fi

# Replace the copy
rm -rf "$copy"
mv "$work" "$copy" || fail "cannot move $work to $copy"
echo "eco_source: $copy made with ${patches[*]}"
