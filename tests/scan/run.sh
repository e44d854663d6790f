#!/usr/bin/env bash
# Scan shift simulation of a database: run.sh ODB CHAIN_REPORT
# (NETLIST in the environment simulates that netlist instead of the database's)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
odb=$(realpath "${1:?database}")
report=$(realpath "${2:?chain report from check_scan.tcl}")
out=${SCAN_OUT:-$root/build/scan/sim}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
seed=${SEED:-1}
mkdir -p "$out"

# Chain lengths, only from a passing report of this database
reported_odb=$(sed -n 's/^Scan chains of //p' "$report")
if [[ -z $reported_odb || $(realpath "$reported_odb") != "$odb" ]]; then
  echo "SCAN FAIL: $report is not the chain report of $odb" >&2
  exit 1
fi
if ! grep -q "^check_scan: passed" "$report"; then
  echo "SCAN FAIL: $report shows failed chains" >&2
  exit 1
fi
mapfile -t chains < <(awk '$1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ && $4 ~ /^[0-9]+$/ {
  printf "+length%d=%d\n+inversions%d=%d\n", $1, $3, $1, $4 }' "$report")
if (( ${#chains[@]} != 16 )); then
  echo "SCAN FAIL: $(( ${#chains[@]} / 2 )) chain rows in $report, 8 expected" >&2
  exit 1
fi

# Netlist
netlist=${NETLIST:-$out/netlist.v}
if [[ -z ${NETLIST:-} ]]; then
  MOORHEN_ODB=$odb MOORHEN_NETLIST=$netlist \
    openroad -no_splash -exit "$root/tests/scan/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
    || { tail -20 "$out/netlist.log"; exit 1; }
fi

# Cell models for the three Vt flavours, from the kit's RVT files. The kit's
# UDPs stand in several files and are kept once. Scan flops get a _kit
# suffix for the wrappers in scan_flop_delay.v.
cells=("$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v "$platform"/verilog/stdcell/empty.v)
for vt in R L SL; do
  awk -v vt="$vt" '
    /^[ \t]*primitive[ \t]/ {
      name = $2
      sub(/\(.*/, "", name)
      skip = vt != "R" || (name in seen)
      seen[name] = 1
      inside = 1
    }
    inside && skip { if ($0 ~ /endprimitive/) inside = 0; next }
    /endprimitive/ { inside = 0 }
    /^module / {
      sub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt)
      if ($2 ~ /^SDF/) sub(/ *\(/, "_kit (")
    }
    { print }' "${cells[@]}"
done > "$out/cells.v"

# Build and run
iverilog -g2012 -o "$out/scan_tb.vvp" -s scan_tb \
  "$out/cells.v" "$root/tests/scan/scan_flop_delay.v" "$root"/tb/models/fakeram7_*.sv \
  "$netlist" "$root/tests/scan/scan_tb.sv" > "$out/build.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/build.log" | tail -40; exit 1; }

vvp -n "$out/scan_tb.vvp" "${chains[@]}" +seed="$seed" | tee "$out/run.log"
grep -q "^SCAN PASS" "$out/run.log" && ! grep -q -e "SCAN FAIL" -e "ERROR" "$out/run.log"
