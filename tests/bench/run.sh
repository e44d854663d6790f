#!/usr/bin/env bash
# Quick local build and runs of the testbench (all runs, or those named)
set -euo pipefail

cd "$(dirname "$0")/../.."
nctx=${NCTX:-4}
tb_dir=${TB_DIR:-tb}
build_dir=${BUILD_DIR:-build/tb}
jobs=${JOBS:-4}
mkdir -p "$build_dir/log"

runs=(
  "workload:+test=workload"
  "idle:+test=idle"
  "gaps:+test=gaps"
  "lanes:+test=lanes"
  "protocol:+test=protocol"
  "rst_core:+test=rst_core"
  "rst_axi:+test=rst_axi"
  "rst_both:+test=rst_both +verilator+rand+reset+2 +verilator+seed+44"
  "flush:+test=flush"
  "axi:+test=axi"
  "highsnr:+test=highsnr"
  "random:+test=random +seed=1"
)

# Build
rtl_dir=${RTL_DIR:-rtl}

# The bench reads NCTX from CONFIG and sets no parameter of the design, so
# the other size is built from a copy of the RTL with the default changed.
if [[ "$nctx" != 4 ]]; then
  copy="$build_dir/rtl_nctx$nctx"
  rm -rf "$copy"
  cp -r "$rtl_dir" "$copy"
  sed -i "s/parameter int NCTX = 4\b/parameter int NCTX = $nctx/" "$copy/moorhen_det.sv"
  grep -q "parameter int NCTX = $nctx\b" "$copy/moorhen_det.sv" || {
    echo "no NCTX default found in $rtl_dir/moorhen_det.sv"
    exit 1
  }
  rtl_dir=$copy
fi

sources=()
if [[ -f "$rtl_dir/det_pkg.sv" ]]; then
  sources+=("$rtl_dir/det_pkg.sv")
fi
for file in "$rtl_dir"/*.sv; do
  [[ "$file" == "$rtl_dir/det_pkg.sv" ]] || sources+=("$file")
done
for file in "$tb_dir"/models/*.sv; do
  if [[ -e "$file" ]]; then sources+=("$file"); fi
done

# The sign-off tool brings its own model of the kit clock gate.
if [[ -f tests/smoke/icg_model.sv ]]; then
  sources+=(tests/smoke/icg_model.sv)
fi
sources+=("$tb_dir/moorhen_det_tb.sv")

# X handling as in the sign-off build, so that +verilator+rand+reset+2 on a
# run starts every flop without a reset from a random value
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
  --x-initial unique --x-assign unique --top-module moorhen_det_tb -I"$tb_dir" -Mdir "$build_dir/obj" -o moorhen_det_tb \
  "${sources[@]}" > "$build_dir/log/build.log" 2>&1 || {
  tail -n 30 "$build_dir/log/build.log"
  echo "build failed, see $build_dir/log/build.log"
  exit 1
}

# Runs
period_ns=${PERIOD_NS:-0.943}
extra=()
if [[ -n "${CASES:-}" ]]; then
  extra+=("+cases=$CASES")
fi
selected=("$@")
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=${entry%%:*}
  read -r -a plusargs <<< "${entry#*:}"
  if [[ ${#selected[@]} -gt 0 && ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  log="$build_dir/log/$name.log"
  start=$(date +%s.%N)
  "$build_dir/obj/moorhen_det_tb" "${plusargs[@]}" "${extra[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator adds its own report lines, starting with "- ", after $finish.
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ "$verdict" == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    printf '%-10s PASS %6.2f s\n' "$name" "$seconds"
  else
    printf '%-10s FAIL %6.2f s  (%s)\n' "$name" "$seconds" "$log"
    failed=1
  fi
done
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
