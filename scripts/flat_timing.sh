#!/bin/bash
set -uo pipefail

corner=${1:?corner ss or ff}
mode=${2:?mode func or shift}
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=${FLAT_DIR:-build/flat}
results_top=build/hfc_top/results/asap7/hfc_top/base
export TOP_NETLIST=${TOP_NETLIST:-$results_top/6_final.v}
export SLICE_NETLIST=${SLICE_NETLIST:-build/views/hfc_slice.v}
export TOP_SPEF=${TOP_SPEF:-$results_top/6_final.spef}
export SLICE_SPEF=${SLICE_SPEF:-build/views/hfc_slice.spef}
export FLAT_CORNER=$corner
export FLAT_MODE=$mode
export FLAT_CONSTRAINTS=${FLAT_CONSTRAINTS:-$root/constraints}
export FLAT_WORK=$out/${corner}_$mode
report=$out/${corner}_$mode.rpt
summary=$out/${corner}_$mode.summary
mkdir -p "$FLAT_WORK"
rm -f "$report" "$summary"

fail() {
    echo "flat $corner $mode: FAIL ($1)" | tee "$summary"
    exit 1
}

case $corner in
    ss) list=WC_NLDM_LIB_FILES ;;
    ff) list=BC_NLDM_LIB_FILES ;;
    *) fail "corner '$corner' is neither ss nor ff" ;;
esac
case $mode in
    func|shift) ;;
    *) fail "mode '$mode' is neither func nor shift" ;;
esac
command -v sta >/dev/null || fail "sta is not installed"

# The cell libraries are the flow's own list for the top's threshold voltages.
settings=$(make -s --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/hfc_top/config.mk" \
    print-$list print-LIB_DIR) || fail "the flow's library list could not be read"
cells=$(sed -n "s/^$list: //p" <<< "$settings")
lib_dir=$(sed -n 's/^LIB_DIR: //p' <<< "$settings")
[ -n "$cells" ] && [ -n "$lib_dir" ] || fail "the flow's library list is empty"

# The slice is linked from its netlist, so its own Liberty model is never read.
export FLAT_LIBS="$cells $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib"

timeout "${FLAT_TIMEOUT:-3600}" sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" \
    > "$report" 2>&1
status=$?
line=$(grep '^flat '"$corner $mode"': ' "$report" | tail -1)
if [ -z "$line" ]; then
    fail "sta ended with status $status and no result, see $report"
fi
echo "$line" | tee "$summary"
if [ $status -eq 0 ] && [[ $line != *" PASS" ]]; then
    fail "sta ended with status 0 but the result is not a pass"
fi
exit $status
