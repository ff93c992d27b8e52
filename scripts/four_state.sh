#!/usr/bin/env bash
set -u -o pipefail

rtl_dir=rtl
[ $# -le 1 ] || { echo "four-state: FAIL, usage: $0 [RTL_DIRECTORY]"; exit 1; }
[ $# -eq 1 ] && rtl_dir=$1

cd "$(dirname "$0")/.." || { echo "four-state: FAIL, cannot enter the project directory"; exit 1; }
work=${FOUR_STATE_WORK:-build/dft/four_state}
bench=scripts/four_state_tb.sv
models="sim/fakeregfile_128x64.v sim/fakeregfile_32x46.v"
started=$SECONDS

fail() {
  echo "four-state: FAIL, $1"
  exit 1
}

# TOOLS AND FILES
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
shopt -s nullglob
sources=("$rtl_dir"/*.sv)
[ ${#sources[@]} -gt 0 ] || fail "no RTL in $rtl_dir"
for file in $bench $models; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$work"

# ELABORATION
timeout 120 iverilog -g2012 -gno-assertions -o "$work/four_state.vvp" -s four_state_tb \
  "${sources[@]}" $models $bench > "$work/iverilog.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  errors=$(grep -c -E 'error|assert|Abort' "$work/iverilog.log")
  files=$(grep -E 'error|assert' "$work/iverilog.log" | cut -d: -f1 | xargs -rn1 basename | sort -u | tr '\n' ' ')
  fail "Icarus cannot elaborate the RTL in $rtl_dir: $errors errors in ${files% } (exit $status, see $work/iverilog.log)"
fi

# SIMULATION
timeout 240 vvp -n "$work/four_state.vvp" > "$work/vvp.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp exited with $status (see $work/vvp.log)"
grep '^UNKNOWN' "$work/vvp.log" | head -5
result=$(grep '^FOUR STATE checked' "$work/vvp.log" | sed 's/^FOUR STATE //')
if grep -q '^FOUR STATE FAIL' "$work/vvp.log"; then
  reason=$(grep '^FOUR STATE FAIL' "$work/vvp.log" | head -1 | sed 's/^FOUR STATE FAIL *//')
  fail "${result:-no summary}${reason:+, $reason} (RTL in $rtl_dir, see $work/vvp.log)"
fi
grep -q '^FOUR STATE PASS$' "$work/vvp.log" || fail "no verdict in $work/vvp.log"
echo "four-state: PASS, $result (RTL in $rtl_dir, $((SECONDS - started)) s)"
