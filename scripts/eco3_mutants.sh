#!/usr/bin/env bash
set -u -o pipefail

[ $# -eq 2 ] || { echo "usage: $0 SOURCES WORK"; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
runs=("+test=registers,release_flag,config_error")
run_seconds=300
started=$SECONDS

fail() {
  echo "eco3 mutants: FAIL, $1"
  exit 1
}

# INPUTS
for tool in verilator python3 patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
sources=$(cd "$1" 2> /dev/null && pwd) || fail "no source folder $1"
[ -d "$sources/rtl" ] && [ -d "$sources/tb" ] || fail "$sources holds no rtl and tb folders"
mkdir -p "$2" || fail "cannot make the work folder $2"
work=$(cd "$2" && pwd)
shopt -s nullglob
patches=("$root"/tests/cases/eco3_mutants/*.patch)
[ ${#patches[@]} -gt 0 ] || fail "no mutant patch in tests/cases/eco3_mutants"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json") ||
  fail "cannot read the first clock from design.json"

# The ASAP7 clock gate has no RTL of its own, so a behavioural model stands in for the kit's.
cat > "$work/kit_cells.sv" << 'EOF'
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
EOF

# BUILD
# Files and include folders follow the bench entry of design.json, with rtl/ and tb/ taken from the tree.
bench_arguments() {
  python3 - "$root/design.json" "$1" << 'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
tree = sys.argv[2]


def place(path):
    return f"{tree}/{path}" if path.startswith(("rtl/", "tb/")) else path


bench = design["bench"]
print("--top-module")
print(bench["top"])
for folder in bench["inc"] + design["inc"]:
    print(f"-I{place(folder)}")
for path in design["files"] + bench["files"]:
    print(place(path))
EOF
}

build() {
  local tree=$1
  local folder=$2
  local arguments
  rm -rf "$folder"
  mapfile -t arguments < <(bench_arguments "$tree")
  [ ${#arguments[@]} -gt 2 ] || return 1
  # -O1 rather than Verilator's -Os halves the compile of the bench's long initial process.
  (cd "$root" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$folder" -o bench "${arguments[@]}" "$work/kit_cells.sv") > "$folder.log" 2>&1 && [ -x "$folder/bench" ]
}

# RUNS
# A run passes when its last line, Verilator's own report aside, is BENCH PASS and nothing failed.
# A crash or a hang that the watchdog misses is a failure.
run_passes() {
  local program=$1
  local log=$2
  local plusargs
  read -r -a plusargs <<< "$3"
  (cd "$root" && timeout "$run_seconds" "$program" "${plusargs[@]}" "+period_ns=$period") > "$log" 2>&1 || return 1
  grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log" && return 1
  [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]
}

# Runs up to four at once and prints each run that fails.
failing_runs() {
  local program=$1
  local prefix=$2
  local index
  local pids=()
  local statuses=()
  for index in "${!runs[@]}"; do
    if [ "$index" -ge 4 ]; then
      wait "${pids[$((index - 4))]}"
      statuses[$((index - 4))]=$?
    fi
    run_passes "$program" "$prefix.run$index.log" "${runs[$index]}" &
    pids[$index]=$!
  done
  for index in "${!runs[@]}"; do
    if [ -z "${statuses[$index]:-}" ]; then
      wait "${pids[$index]}"
      statuses[$index]=$?
    fi
    [ "${statuses[$index]}" -eq 0 ] || echo "${runs[$index]}"
  done
}

# CLEAN RUN
build "$sources" "$work/clean" || fail "the bench does not build from $sources (see $work/clean.log)"
clean_start=$SECONDS
failed=$(failing_runs "$work/clean/bench" "$work/clean")
[ -z "$failed" ] || fail "without a mutant, runs fail: $(echo $failed) (logs in $work)"
echo "eco3 mutants: ${#runs[@]} run(s) pass without a mutant in $((SECONDS - clean_start)) s"

# PROOFS
# A survivor counts as equivalent only where a proof beside its patch shows
# that the changed signal never differs on the unmutated 1.3 RTL. The proof
# passes, every cover is reached, and the same proof with its assumption
# relaxed must fail, so that a proof that cannot fail counts for nothing.
proved_equivalent() {
  local name=$1
  local proof=$root/tests/cases/eco3_mutants/$name.sby
  local folder=$work/$name.proof
  [ -f "$proof" ] || return 1
  command -v sby > /dev/null || { echo "ERROR $name: sby not found for its proof"; return 1; }
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$proof" "$root/tests/cases/eco3_mutants/$name.sv" "$sources/rtl/tess_sync.sv" "$sources/rtl/tess_ahb_slave.sv" \
    "$sources/rtl/tess_reg_bridge.sv" "$folder/" || return 1
  (cd "$folder" && timeout 1800 sby -f "$name.sby" prove) > "$folder/prove.log" 2>&1
  grep -q 'DONE (PASS, rc=0)' "$folder/prove.log" || { echo "$name: proof did not pass (see $folder/prove.log)"; return 1; }
  (cd "$folder" && timeout 1800 sby -f "$name.sby" cover) > "$folder/cover.log" 2>&1
  grep -q 'DONE (PASS, rc=0)' "$folder/cover.log" || { echo "$name: a cover was not reached (see $folder/cover.log)"; return 1; }
  (cd "$folder" && timeout 1800 sby -f "$name.sby" relaxed) > "$folder/relaxed.log" 2>&1
  grep -q 'DONE (FAIL, rc=2)' "$folder/relaxed.log" || { echo "$name: the relaxed proof did not fail (see $folder/relaxed.log)"; return 1; }
  return 0
}

# MUTANTS
equivalent=0
killed=0
survived=0
broken=0
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  tree=$work/$name
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r "$sources/rtl" "$sources/tb" "$tree/"
  if ! patch -p1 -s -d "$tree" --dry-run < "$patch_file" > "$tree.patch.log" 2>&1 ||
     ! patch -p1 -s -d "$tree" < "$patch_file" >> "$tree.patch.log" 2>&1; then
    echo "ERROR $name: the patch does not apply (see $tree.patch.log)"
    broken=$((broken + 1))
    continue
  fi
  if ! diff -r -q "$sources/tb" "$tree/tb" > /dev/null; then
    echo "ERROR $name: the patch changes the bench"
    broken=$((broken + 1))
    continue
  fi
  if ! build "$tree" "$tree.build"; then
    echo "ERROR $name: the mutant does not build (see $tree.build.log)"
    broken=$((broken + 1))
    continue
  fi
  failed=$(failing_runs "$tree.build/bench" "$tree")
  if [ -n "$failed" ]; then
    echo "killed $name"
    killed=$((killed + 1))
  elif proved_equivalent "$name"; then
    echo "equivalent $name: proved by ${name}.sby on the 1.3 RTL, and its relaxed task fails as it must"
    equivalent=$((equivalent + 1))
  else
    echo "SURVIVED $name"
    survived=$((survived + 1))
  fi
done

# VERDICT
summary="$killed killed, $equivalent proved equivalent, $survived survived, $broken not judged, of ${#patches[@]} mutants in $((SECONDS - started)) s"
[ $survived -eq 0 ] && [ $broken -eq 0 ] || fail "$summary"
echo "eco3 mutants: PASS, $summary"
