#!/bin/bash
# four-state reset check in Icarus: no control output unknown after the minimum resets
set -euo pipefail
out=${1:-build/four_state}
shift || true
sources=("$@")
if [ ${#sources[@]} -eq 0 ]; then
    sources=(rtl/lib/*.v rtl/slice/*.v rtl/top/*.v)
fi
bench=${FOUR_STATE_BENCH:-tests/four_state/hfc_four_state_tb.v}
command -v iverilog >/dev/null || { echo "FOUR-STATE FAIL: iverilog missing"; exit 1; }
for source in "$bench" "${sources[@]}"; do
    [ -f "$source" ] || { echo "FOUR-STATE FAIL: $source missing"; exit 1; }
done
mkdir -p "$out"

iverilog -g2012 -I rtl/slice ${FOUR_STATE_FLAGS:-} -o "$out/tb.vvp" -s "$(basename "$bench" .v)" "$bench" "${sources[@]}" tb/models/*.v
start=$SECONDS
timeout 600 vvp -n "$out/tb.vvp" | tee "$out/four_state.log"
echo "vvp: $((SECONDS - start)) s"
grep -q '^FOUR-STATE PASS' "$out/four_state.log"
