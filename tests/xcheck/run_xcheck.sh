#!/usr/bin/env bash
# Four-state reset check

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XCHECK_WORK:-$root/build/xcheck}
rtl=${XCHECK_RTL:-$root/rtl}
mkdir -p "$work"

# list the bench, the packages, every other module and the macro models
sources=("$root/tests/xcheck/xcheck_tb.sv" "$rtl/fce_pkg.sv" "$rtl/fce_twiddle_pkg.sv")
for file in "$rtl"/*.sv; do
  case $(basename "$file") in
    fce_pkg.sv | fce_twiddle_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=("$rtl"/macro_models/*.v)

# compile and run, passing any plusargs on to the bench
echo "xcheck: compiling ${#sources[@]} files with Icarus"
iverilog -g2012 -gsupported-assertions -s xcheck_tb -o "$work/xcheck.vvp" "${sources[@]}"

echo "xcheck: running"
vvp -n "$work/xcheck.vvp" "$@" | tee "$work/xcheck.log"

# pass only on the bench's own verdict
if ! grep -q '^xcheck: PASS' "$work/xcheck.log"; then
  echo "xcheck: no PASS line in $work/xcheck.log"
  exit 1
fi
