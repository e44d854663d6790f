#!/usr/bin/env bash
# Runs one flow stage when the content of its inputs differs from its stamp
#
#   stage.sh RESULTS STAGE RESULT PREVIOUS PREVIOUS_RESULT SETTINGS INPUT... -- COMMAND...
#
# PREVIOUS and PREVIOUS_RESULT are "-" for the first stage. Run from the
# repository's root, which the input paths are relative to.
set -euo pipefail

results=$1 stage=$2 result=$3 previous=$4 previous_result=$5 settings=$6
shift 6
inputs=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "$stage: no command given" >&2
  exit 2
fi
shift

stamp=$results/$stage.inputs
mkdir -p "$results"
rm -f "$stamp.new"

# Under make -n (or -q, -t) the command only prints, and the new list stays
# behind as the mark of a pending stage for the stages after it. The first
# word of MAKEFLAGS holds the short flags.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
dry_run=0

# Under make -n a make command goes on printing, and any other command (the
# cone diff's script) is only printed, since it would run for real.
dry_command() {
  local word
  for word in "$@"; do
    case $word in
      env | *=*) continue ;;
      make | */make) "$@"; return ;;
      *) break ;;
    esac
  done
  echo "$*"
}

if [[ $flags != -* && $flags == *[nqt]* ]]; then
  dry_run=1
  if [ "$previous" != - ] && [ -e "$results/$previous.inputs.new" ]; then
    echo "$stage: running, $previous is to be run"
    touch "$stamp.new"
    dry_command "$@"
    exit 0
  fi
fi

# design.json brings the RTL files it lists
for file in "${inputs[@]}"; do
  if [ "$file" = design.json ]; then
    rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    mapfile -t rtl_files <<< "$rtl"
    inputs+=("${rtl_files[@]}")
  fi
done

# Input list. Comment lines and blank lines of the settings files do not count.
{
  for file in "${inputs[@]}"; do
    case $file in
      *.mk) hash=$(sed -e '/^[[:space:]]*#/d' -e '/^[[:space:]]*$/d' "$file" | sha256sum) ;;
      # The bench's part of a design file is read by sign-off alone, so a new
      # test does not build the block again.
      design.json | */design.json)
        hash=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design.pop("bench", None); print(json.dumps(design, sort_keys=True))' "$file" | sha256sum) ;;
      *) hash=$(sha256sum < "$file") ;;
    esac
    echo "${hash%% *}  $file"
  done
  echo "settings  $settings"
  if [ "$previous" != - ]; then
    (cd "$results" && sha256sum "$previous.inputs" "$previous_result")
  fi
} > "$stamp.new.tmp"
mv "$stamp.new.tmp" "$stamp.new"

reason=
if [ ! -e "$results/$result" ]; then
  reason="no $result"
elif [ ! -e "$stamp" ]; then
  reason="no stamp"
elif ! cmp -s "$stamp" "$stamp.new"; then
  changed=$(awk 'NR == FNR { old[$0] = 1; next } !($0 in old) { printf "%s%s", sep, ($1 == "settings" ? $1 : $2); sep = " " }' "$stamp" "$stamp.new")
  reason="changed ${changed:-input list}"
fi

if [ -z "$reason" ]; then
  echo "$stage: up to date"
  rm "$stamp.new"
  exit 0
fi

# ADOPT=1 takes the results of a build from before the stamps as they are,
# and runs nothing
if [ "${MOORHEN_ADOPT:-0}" = 1 ] && [ $dry_run = 0 ]; then
  if [ "$reason" != "no stamp" ]; then
    echo "$stage: nothing to adopt, $reason" >&2
    exit 1
  fi
  echo "$stage: stamp written for the existing $result"
  mv "$stamp.new" "$stamp"
  exit 0
fi

echo "$stage: running, $reason"
if [ $dry_run = 1 ]; then
  dry_command "$@"
  exit 0
fi

rm -f "$stamp" "$results/$result"
"$@"
if [ ! -e "$results/$result" ]; then
  echo "$stage: $result was not written" >&2
  exit 1
fi
mv "$stamp.new" "$stamp"
