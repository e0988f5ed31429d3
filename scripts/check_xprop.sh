#!/usr/bin/env bash
set -uo pipefail

rtl=rtl
out=build/checks/xprop
engines=${ENGINES:-6}
seconds=300
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --engines) engines=$2; shift 2 ;;
    *) echo "X CHECK FAIL: unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "X CHECK FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in iverilog vvp timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

source "$(dirname "$0")/sim_models.sh" || fail "scripts/sim_models.sh could not be read"
bench=tests/xcheck/acl_xcheck_tb.sv
for file in "$bench" design.json; do
  [ -f "$file" ] || fail "$file not found"
done
design_sources "$rtl"

rm -rf "$out"
mkdir -p "$out"
kit_models "$out"

# BUILD
if ! iverilog -g2012 -s acl_xcheck_tb -P acl_xcheck_tb.ENGINES=$engines -o "$out/xcheck.vvp" \
     "$bench" "${sources[@]}" "$out/icg.v" "$out/fakeram7_256x256.v" > "$out/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/build.log" | head -20
  fail "iverilog could not build the testbench, see $out/build.log"
fi

# RUN
timeout $seconds vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
grep '^XCHECK' "$out/run.log"
[ $status -eq 124 ] && fail "simulation timed out after $seconds s"
[ $status -eq 0 ] || fail "vvp exited with status $status, see $out/run.log"

verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$out/run.log" | tail -1)
case $verdict in
  "XCHECK PASS")
    echo "X CHECK PASS: no unknown control output after reset"
    ;;
  "XCHECK FAIL"*)
    fail "${verdict#XCHECK FAIL }"
    ;;
  *)
    fail "no verdict in $out/run.log"
    ;;
esac
