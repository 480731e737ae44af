#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/xcheck"
mkdir -p "$build"

# Each option leaves one reset unapplied, and the check must then fail.
defines=()
case "${1:-}" in
  "") ;;
  --skip-core-reset) defines+=(-DSKIP_CORE_RESET) ;;
  --skip-control-reset) defines+=(-DSKIP_CONTROL_RESET) ;;
  *) echo "unknown option $1 (--skip-core-reset or --skip-control-reset)"; exit 2 ;;
esac

sources=("$root/rtl/sgw_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$(basename "$file")" = sgw_pkg.sv ] || sources+=("$file")
done

if ! iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb "${defines[@]}" \
    "${sources[@]}" "$root"/sim/*.v "$root/tests/xcheck/xcheck_tb.sv" > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" | head -20
  echo "xcheck: FAIL (Icarus could not compile the design)"
  exit 1
fi

timeout 900 vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1
status=$?
grep -v "^VCD" "$build/run.log" | tail -15
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$build/run.log"; then
  echo "xcheck: FAIL"
  exit 1
fi
echo "xcheck: PASS"
