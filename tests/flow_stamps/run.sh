#!/usr/bin/env bash
# Stage stamps and the placement of the stage settings, on copies of the
# flow files with a stand-in for the flow
set -euo pipefail

# The copies must not see the settings of a make that runs this script
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
scratch=$(mktemp -d "${TMPDIR:-/tmp}/flow_stamps.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

for tool in make python3 sha256sum cmp awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

failures=0
fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

# Settings placement
# Every setting must sit in the file of the first stage that reads it. The
# flow's variables.yaml names the stages of its own variables, and the
# project's variables are read by the hooks in each stage's input list.
make -s -C "$root" --no-print-directory stage-inputs > "$scratch/stage_inputs.txt"
if ! python3 - "$root" "$flow_home/scripts/variables.yaml" "$scratch/stage_inputs.txt" <<'EOF'
import os, re, sys, yaml

root, yaml_path, inputs_path = sys.argv[1:]
order = ["synth", "floorplan", "place", "cts", "route", "finish"]
flow_stages = {"synth": "synth", "floorplan": "floorplan", "place": "place", "cts": "cts",
               "grt": "route", "route": "route", "final": "finish"}
stamp_stages = {"global_place": "place", "place": "place"}
known = yaml.safe_load(open(yaml_path))

stage_inputs = {}
for line in open(inputs_path):
    stage, path = line.split()
    stage_inputs.setdefault(stamp_stages.get(stage, stage), []).append(path)

def settings(path):
    return re.findall(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=", open(path).read(), re.M)

errors = []
config = os.path.join(root, "flow", "config")
files = sorted(name for name in os.listdir(config) if name.endswith(".mk"))
if files != sorted(stage + ".mk" for stage in order):
    errors.append(f"flow/config holds {files}, expected one file for each of {order}")
included = re.search(r"^include .*config/,([^)]*)\)", open(os.path.join(root, "flow", "config.mk")).read(), re.M)
if not included or included.group(1).split() != [stage + ".mk" for stage in order]:
    errors.append("flow/config.mk does not include the stage files in flow order")

for stage in order:
    own = f"flow/config/{stage}.mk"
    for path in ("flow/config.mk", own):
        if path not in stage_inputs.get(stage, []):
            errors.append(f"{path} is not an input of {stage}")
    if stage == "synth":
        continue
    for name in settings(os.path.join(root, own)):
        if name in known and "stages" in known[name]:
            readers = ["synth" if s == "All stages" else flow_stages.get(s) for s in known[name]["stages"]]
            readers = [s for s in readers if s]
            source = "variables.yaml"
        else:
            readers = [s for s, paths in stage_inputs.items() for path in paths
                       if not path.endswith(".mk") and os.path.isfile(os.path.join(root, path))
                       and re.search(rf"\b{name}\b", open(os.path.join(root, path)).read())]
            source = "the stage inputs"
        if not readers:
            errors.append(f"{name} in {own}: no stage reads it according to {source}")
            continue
        first = min(readers, key=order.index)
        if order.index(first) < order.index(stage):
            errors.append(f"{name} in {own}: {first} reads it first ({source})")
        else:
            print(f"PASS {name} in {own}, read first by {first}")

for error in errors:
    print("FAIL " + error)
sys.exit(1 if errors else 0)
EOF
then
  fail "settings placement"
fi

# Stand-in for the flow. The last target of each stage writes the stage's
# result and logs the stage. The result is new on every run, or the same
# with SAME=1. FAIL names a target that fails.
cat > "$scratch/flow.mk" <<'EOF'
FLOW_VARIANT ?= base
RESULTS = $(WORK_HOME)/results/asap7/moorhen_det/$(FLOW_VARIANT)

result = test "$@" != "$(FAIL)" && mkdir -p $(RESULTS) && \
	echo "$@ $(if $(SAME),,$$(date +%s%N))" > $(RESULTS)/$(1) && echo "$(FLOW_VARIANT) $(2)" >> $(STAGE_LOG)

do-1_synth: ; @$(call result,1_synth.odb,synth)
do-floorplan: ; @$(call result,2_floorplan.odb,floorplan)
do-3_3_place_gp: ; @$(call result,3_3_place_gp.odb,global_place)
do-3_place: ; @$(call result,3_place.odb,place)
do-4_cts: ; @$(call result,4_cts.odb,cts)
do-route: ; @$(call result,5_route.odb,route)
do-gds: ; @$(call result,6_1_merged.gds,$(if $(filter base,$(FLOW_VARIANT)),finish,eco)) && \
	cp $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds
# The filled block, and each route round of the ECO (a run of eco_repair.tcl)
do-finish run: ; @test "$@" != "$(FAIL)" && mkdir -p $(RESULTS) && echo "$@ $$(date +%s%N)" > $(RESULTS)/6_1_fill.odb
.DEFAULT: ; @:
EOF

# Stand-in for the pin drawing, which fails while pins.fail exists
cat > "$scratch/draw_pins.sh" <<'EOF'
log=$1 source=$2 target=$3
test ! -e "$(dirname "$log")/pins.fail" && cp "$source" "$target" && echo pinned >> "$target" &&
  echo "$(basename "$(dirname "$target")") pins" >> "$log"
EOF

work=$scratch/work
log=$scratch/stages.log

copy() {
  mkdir -p "$1"
  (cd "$root" && cp -r Makefile mk flow design.json rtl constraints "$1/")
}

# flow_make TREE [MAKE ARGUMENTS]
flow_make() {
  local tree=$1
  shift
  : > "$log"
  make -C "$tree" --no-print-directory WORK_HOME="$work" STAGE_LOG="$log" \
    ORFS="\$(MAKE) --no-print-directory -f $scratch/flow.mk" DRAW_PINS="bash $scratch/draw_pins.sh $log" \
    "$@" > "$scratch/make.log" 2>&1
}

# check NAME "EXPECTED STAGES" TREE TARGET [MAKE ARGUMENTS]
check() {
  local name=$1 expected=$2 tree=$3 target=$4
  shift 4
  if ! flow_make "$tree" "$@" "$target"; then
    fail "$name: make $target failed"
    sed 's/^/  /' "$scratch/make.log"
    return
  fi
  local ran
  ran=$(awk '{ printf "%s%s", sep, ($1 == "base" ? $2 : $1 "/" $2); sep = " " }' "$log")
  if [ "$ran" = "$expected" ]; then
    echo "PASS $name: ran [$ran]"
  else
    fail "$name: ran [$ran], expected [$expected]"
    grep -E '^[a-z_]+: ' "$scratch/make.log" | sed 's/^/  /'
  fi
}

all="synth floorplan global_place place cts route finish"
copy "$scratch/first"
check "new build" "$all" "$scratch/first" finish
check "second run" "" "$scratch/first" finish

# A new checkout on the kept build, with every file newer than the results
copy "$scratch/second"
find "$scratch/second" -type f -exec touch {} +
check "new checkout, same content" "" "$scratch/second" finish

sed -i 's/^export SKIP_CTS_REPAIR_TIMING = 1$/export SKIP_CTS_REPAIR_TIMING = 0/' "$scratch/second/flow/config/cts.mk"
grep -q "SKIP_CTS_REPAIR_TIMING = 0" "$scratch/second/flow/config/cts.mk" || fail "cts.mk edit did not apply"
check "clock tree setting" "cts route finish" "$scratch/second" finish

echo "# Comment" >> "$scratch/second/flow/config/floorplan.mk"
echo >> "$scratch/second/flow/config/floorplan.mk"
check "comment in a settings file" "" "$scratch/second" finish

# Content changed, date older than every result
echo "# Edited" >> "$scratch/second/flow/scripts/post_detail_place.tcl"
touch -d 2000-01-01 "$scratch/second/flow/scripts/post_detail_place.tcl"
check "older detailed placement hook" "place cts route finish" "$scratch/second" finish

rtl=$(cd "$scratch/second" && python3 -c 'import json; print(json.load(open("design.json"))["files"][-1])')
echo "// Edited" >> "$scratch/second/$rtl"
check "RTL file ($rtl)" "$all" "$scratch/second" finish

# The bench's part of design.json is no flow input, the rest is
edit_design() {
  python3 - "$scratch/second/design.json" "$1" <<'EOF'
import json, sys
path, change = sys.argv[1:]
design = json.load(open(path))
if change == "bench":
    design["bench"]["plusargs"].append("+test=extra")
else:
    design["defines"] = {"EXTRA": 1}
json.dump(design, open(path, "w"), indent=2)
EOF
}
edit_design bench
check "bench in design.json" "" "$scratch/second" finish
edit_design defines
check "defines in design.json" "$all" "$scratch/second" finish

sed -i 's/^export ABC_AREA = 0$/export ABC_AREA = 1/' "$scratch/second/flow/config/synth.mk"
check "synthesis setting" "$all" "$scratch/second" finish
check "make command line" "$all" "$scratch/second" finish DONT_USE='*x1p*_ASAP7*'
check "make command line back" "$all" "$scratch/second" finish

ci="FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"
check "CI variant" "ci/synth ci/floorplan ci/global_place" "$scratch/second" global-place $ci
check "CI variant again" "" "$scratch/second" global-place $ci
check "CI placement switch" "ci/global_place" "$scratch/second" global-place FLOW_VARIANT=ci GPL_TIMING_DRIVEN=1

# A failed stage keeps no stamp and runs again
echo "export GLOBAL_ROUTE_ARGS = -verbose" >> "$scratch/second/flow/config/route.mk"
if flow_make "$scratch/second" FAIL=do-route finish; then
  fail "failing route: make passed"
else
  echo "PASS failing route: make failed"
fi
check "after the failed route" "route finish" "$scratch/second" finish

# make -n names the stages that would run and runs none
echo "export MACRO_ROWS_HALO_Y = 1.08" >> "$scratch/second/flow/config/floorplan.mk"
flow_make "$scratch/second" -n finish || fail "make -n failed"
pending=$(awk '$2 == "running," { printf "%s%s", sep, substr($1, 1, length($1) - 1); sep = " " }' "$scratch/make.log")
if [ "$pending" = "floorplan global_place place cts route finish" ] && [ ! -s "$log" ]; then
  echo "PASS make -n: would run [$pending]"
else
  fail "make -n: would run [$pending], ran [$(tr '\n' ' ' < "$log")]"
fi
check "after make -n" "floorplan global_place place cts route finish" "$scratch/second" finish

# Under make -n a stage whose command is no make (the cone diff's script)
# prints the command and runs nothing
(cd "$scratch/second" && MAKEFLAGS=n bash mk/stage.sh "$scratch/script_stage" script result.txt - - '' \
  design.json -- env TMPDIR=/tmp touch "$scratch/script_stage/result.txt") > "$scratch/script_stage.log" 2>&1
if [ ! -e "$scratch/script_stage/result.txt" ] && grep -q "touch $scratch/script_stage/result.txt" "$scratch/script_stage.log"; then
  echo "PASS make -n, script command: printed, not run"
else
  fail "make -n, script command: ran or printed nothing"
fi

# A stage that writes the same result again still passes the change on
echo "export MACRO_ROWS_HALO_X = 1.08" >> "$scratch/second/flow/config/floorplan.mk"
check "floorplan setting" "floorplan global_place place cts route finish" "$scratch/second" finish SAME=1
echo "export MACRO_ROWS_HALO_Y = 1.08" >> "$scratch/second/flow/config/floorplan.mk"
check "floorplan setting, same results" "floorplan global_place place cts route finish" "$scratch/second" finish SAME=1

# ADOPT=1 stamps the results of a build from before the stamps and runs
# nothing, so it stops at a stage without a result
results=$work/results/asap7/moorhen_det/base
rm "$results"/*.inputs
check "build without stamps, ADOPT=1" "" "$scratch/second" finish ADOPT=1
check "after ADOPT=1" "" "$scratch/second" finish
rm "$results"/*.inputs "$results/5_route.odb"
if flow_make "$scratch/second" ADOPT=1 finish; then
  fail "ADOPT=1 without a routed result: make passed"
elif [ -s "$log" ]; then
  fail "ADOPT=1 without a routed result: ran [$(tr '\n' ' ' < "$log")]"
else
  echo "PASS ADOPT=1 without a routed result: make failed, ran []"
fi
check "after the failed ADOPT=1" "route finish" "$scratch/second" finish

# The ECO stage follows the finish stage and its own scripts and settings,
# and the pin stage follows the ECO stage
check "ECO stage" "eco/eco eco/pins" "$scratch/second" eco
check "ECO stage again" "" "$scratch/second" eco
echo "# Edited" >> "$scratch/second/flow/scripts/eco_util.tcl"
check "ECO script" "eco/eco eco/pins" "$scratch/second" eco
check "ECO setting" "eco/eco eco/pins" "$scratch/second" eco ECO_HOLD_MARGIN=7
check "ECO setting back" "eco/eco eco/pins" "$scratch/second" eco
echo "export GLOBAL_ROUTE_ARGS = -verbose -congestion_iterations 10" >> "$scratch/second/flow/config/route.mk"
check "route setting before the ECO" "route finish eco/eco eco/pins" "$scratch/second" eco
if flow_make "$scratch/second" FAIL=run ECO_HOLD_MARGIN=6 eco; then
  fail "failing ECO round: make passed"
else
  echo "PASS failing ECO round: make failed"
fi
check "after the failed ECO round" "eco/eco eco/pins" "$scratch/second" eco ECO_HOLD_MARGIN=6

# The pin stage runs alone when its script or the ECO's stream changes, and a
# failed drawing leaves the ECO stage up to date
eco_results=$work/results/asap7/moorhen_det/eco
echo "# Edited" >> "$scratch/second/flow/scripts/draw_pins.py"
check "pin script" "eco/pins" "$scratch/second" eco ECO_HOLD_MARGIN=6
grep -q pinned "$eco_results/6_final.gds" || fail "pin script: 6_final.gds is not the pinned stream"
echo "edited" >> "$eco_results/6_1_merged.gds"
check "ECO stream" "eco/pins" "$scratch/second" eco ECO_HOLD_MARGIN=6
echo "# Edited again" >> "$scratch/second/flow/scripts/draw_pins.py"
touch "$scratch/pins.fail"
if flow_make "$scratch/second" ECO_HOLD_MARGIN=6 eco; then
  fail "failing pin drawing: make passed"
else
  echo "PASS failing pin drawing: make failed"
fi
rm "$scratch/pins.fail"
check "after the failed pin drawing" "eco/pins" "$scratch/second" eco ECO_HOLD_MARGIN=6

# make -n runs no drawing
echo "# Edited once more" >> "$scratch/second/flow/scripts/draw_pins.py"
flow_make "$scratch/second" -n ECO_HOLD_MARGIN=6 eco || fail "make -n eco failed"
if grep -q "^pins: running, changed flow/scripts/draw_pins.py" "$scratch/make.log" && [ ! -s "$log" ]; then
  echo "PASS make -n eco: pins would run, ran []"
else
  fail "make -n eco: ran [$(tr '\n' ' ' < "$log")]"
fi
check "after make -n eco" "eco/pins" "$scratch/second" eco ECO_HOLD_MARGIN=6

# Another ECO variant keeps its own ECO and pin stamps
check "second ECO variant" "llr_clip/eco llr_clip/pins" "$scratch/second" eco ECO_VARIANT=llr_clip ECO_HOLD_MARGIN=6
check "first ECO variant after it" "" "$scratch/second" eco ECO_HOLD_MARGIN=6

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures stamp checks failed"
  exit 1
fi
echo "PASS: stage stamps"
