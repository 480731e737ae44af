#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/face_latency"
widths=("$@")
if [ ${#widths[@]} -eq 0 ]; then
  widths=(128 64)
fi

passed=0
failed=0

# RTL SOURCES
sources=()
for file in "$root"/rtl/*.sv; do
  case "$(basename "$file")" in
    sgw_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done

for width in "${widths[@]}"; do
  work="$build/w$width"
  rm -rf "$work"
  mkdir -p "$work"

  # The 64-bit case takes a generated copy of the package, because FACE_WIDTH
  # is a package parameter and the RTL itself is never edited.
  package="$work/sgw_pkg.sv"
  sed -E "s/(parameter int FACE_WIDTH *= *)[0-9]+;/\1$width;/" "$root/rtl/sgw_pkg.sv" > "$package"
  if ! grep -Eq "parameter int FACE_WIDTH *= *$width;" "$package"; then
    echo "FACE_WIDTH $width: could not set the width in the package copy"
    failed=$((failed + 1))
    continue
  fi

  # BUILD
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module face_latency_tb -Mdir "$work/obj" -o face_latency_tb \
      "$package" "${sources[@]}" "$root"/sim/*.v "$root/tests/face_latency/face_latency_tb.sv" \
      > "$work/build.log" 2>&1; then
    echo "FACE_WIDTH $width: build failed, see $work/build.log"
    grep -m 5 "%Error" "$work/build.log"
    failed=$((failed + 1))
    continue
  fi

  # RUN
  ( cd "$root" && timeout 600 "$work/obj/face_latency_tb" ) > "$work/run.log" 2>&1
  status=$?
  grep -E "^offset|first row|window period|worst|ERROR|BENCH" "$work/run.log" | head -40
  summary=$(grep -E "^FACE_WIDTH $width: " "$work/run.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "FACE_WIDTH $width: the simulation ended without a result (exit $status), see $work/run.log"
    failed=$((failed + 1))
    continue
  fi
  run_passed=$(echo "$summary" | sed -E 's/.* ([0-9]+) passed.*/\1/')
  run_failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed.*/\1/')
  run_errors=$(echo "$summary" | sed -E 's/.* ([0-9]+) errors.*/\1/')
  if { ! grep -q "^BENCH PASS" "$work/run.log" || [ "$run_errors" -gt 0 ]; } && [ "$run_failed" -eq 0 ]; then
    run_failed=1
  fi
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
