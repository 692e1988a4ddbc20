#!/usr/bin/env bash
# ============================================================================
# check_make_deps.sh : make redoes a step only for changed content
# ============================================================================

set -euo pipefail

source_dir=$(cd "${1:-$(dirname "$0")/..}" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

levels="raim_port raim_top"
goals="level-finish level-views level-gds"
stages="synth.v 2_floorplan.odb 3_pins.odb 4_macros.odb 5_power.odb 6_scan_swap.odb 7_place_global.odb
        8_scan_stitch.odb 9_place_detail.odb 10_clock_tree.odb 11_clock_repair.odb 12_global_route.odb
        13_detail_route.odb 14_clock_trim.odb 15_eco.odb 16_input_hold.odb 17_output_eco.odb final.odb"
modes="fast slow shift"
corners="ss tt ff"

# ----------------------------------------------------------------------------
# Copy of the sources
# ----------------------------------------------------------------------------

tar -C "$source_dir" --exclude=./build --exclude=./.git -cf - . | tar -C "$work" -xf -
mkdir "$work/build"

# Every file goes a minute back after each case, so that a file written by
# the next case is newer by a margin that any file system resolves.
settle() {
  find "$work" -exec touch -h -d "@$(( $(date +%s) - 60 ))" {} +
}
settle

# Each tool run is replaced by a copy of the step's stamp, so that an output
# changes exactly when the content of its inputs does. The GDS stand-in also
# prints the line that its recipe looks for.
stand_ins=(
  'layout=cp $< $@'
  'SYNTHESIZE=cp $< $@'
  'synthesis_summary=true'
  'PYTHON_EXE=sh -c "cp $< $@ && echo def_to_gds: stand-in" sh'
)

flow() {
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$work" --no-print-directory "${stand_ins[@]}" "$@"
}

# Outputs that make remakes at both levels, or would remake with -n, in
# the order of the run. A failed run adds an output that no case expects.
steps() {
  local level
  for level in $levels; do
    if ! flow --debug=b "$@" LEVEL=$level $goals > "$work/make.log" 2>&1; then
      tail -5 "$work/make.log" >&2
      echo "$level/make-failed"
    fi
    sed -n "s/^ *Must remake target 'build\/\([^']*\)'\.$/\1/p" "$work/make.log"
  done | grep -v '\.stamp$' | awk '!seen[$0]++'
}

up_to_date() {
  local level
  for level in $levels; do
    flow -q LEVEL=$level $goals > /dev/null 2>&1 || return 1
  done
}

# Every output of a level, stages first, then abstract, views and GDS
outputs() {
  local level=$1 stage mode corner
  for stage in $stages; do echo "$level/$stage"; done
  echo "$level/$level.lef"
  if [ "$level" = raim_port ]; then
    for corner in slow typical fast; do echo "$level/$level.$corner.lib"; done
  fi
  for mode in $modes; do
    for corner in $corners; do echo "$level/views/$level.$mode.$corner.lib"; done
    echo "$level/views/$level.$mode.sdc"
  done
  echo "$level/final.gds"
}

# A level's outputs from one stage on: the stages from there, and every
# abstract, view and GDS
outputs_from() {
  local level=$1 first=$2
  outputs "$level" | awk -v first="$level/$first" '$0 == first { on = 1 } on || !/\.(odb|v)$/'
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

failed=0
cases=0

brief() {
  local level list text=""
  for level in $levels; do
    list=$(grep "^$level/" <<< "$1" | cut -d/ -f2- || true)
    [ -n "$list" ] || continue
    text="${text:+$text, }$level $(head -1 <<< "$list") .. $(tail -1 <<< "$list") ($(wc -l <<< "$list"))"
  done
  echo "${text:-nothing}"
}

# $1 case, $2 expected outputs, $3 outputs remade
judge() {
  cases=$((cases + 1))
  if [ "$(sort <<< "$2")" = "$(sort <<< "$3")" ]; then
    echo "PASS  $1: $(brief "$3")"
  else
    failed=$((failed + 1))
    echo "FAIL  $1: remade $(brief "$3"), expected $(brief "$2")"
  fi
}

# $1 case, $2 expected first output of a dry run
judge_plan() {
  local plan
  cases=$((cases + 1))
  plan=$(steps -n)
  if [ "$(head -1 <<< "$plan")" = "$2" ]; then
    echo "PASS  $1: $(wc -l <<< "$plan") planned, first $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $1: first planned ${plan%%$'\n'*}, expected $2"
  fi
}

judge_query() {
  cases=$((cases + 1))
  if up_to_date; then
    echo "PASS  $1: make -q finds both levels up to date"
  else
    failed=$((failed + 1))
    echo "FAIL  $1: make -q finds work to do"
  fi
}

# $1 file, rewritten with the same content
rewrite() {
  cat "$work/$1" > "$work/$1.copy"
  mv "$work/$1.copy" "$work/$1"
}

# ----------------------------------------------------------------------------
# Empty build
# ----------------------------------------------------------------------------

everything=$(for level in $levels; do outputs $level; done)

plan=$(steps -n)
missing=$(comm -23 <(sort <<< "$everything") <(sort <<< "$plan"))
cases=$((cases + 1))
if [ -z "$missing" ] && ! grep -q make-failed <<< "$plan"; then
  echo "PASS  empty build, dry run: $(brief "$plan")"
else
  failed=$((failed + 1))
  echo "FAIL  empty build, dry run: $(echo $(grep make-failed <<< "$plan")) not planned $(echo $missing)"
fi

# Files that the last stage writes beside its database
for file in raim_port/final.def raim_port/final.spef raim_port/final.v raim_port/clock_shares.tcl raim_top/final.def raim_top/final.spef; do
  mkdir -p "$(dirname "$work/build/$file")"
  echo "stand-in $file" > "$work/build/$file"
done

judge "empty build" "$everything" "$(steps)"
settle
judge_query "built"
CHECK_MAKE_DEPS_EXTRA=1 judge_query "one variable more in the environment"

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

views="raim_port.lef raim_port.slow.lib raim_port.typical.lib raim_port.fast.lib clock_shares.tcl final.gds"

for view in $views; do
  rewrite build/raim_port/$view
done
judge_query "views rewritten with equal content"
judge "views rewritten with equal content" "" "$(steps)"
settle

printf ' ' >> "$work/build/raim_port/raim_port.lef"
judge_plan "abstract one byte longer" raim_top/2_floorplan.odb
judge "abstract one byte longer" "$(outputs_from raim_top 2_floorplan.odb)" "$(steps)"
settle

sed -i '1s/^/ /' "$work/build/raim_port/clock_shares.tcl"
judge_plan "clock shares one byte longer" raim_top/10_clock_tree.odb
judge "clock shares one byte longer" "$(outputs_from raim_top 10_clock_tree.odb)" "$(steps)"
settle

# ----------------------------------------------------------------------------
# Scripts and RTL
# ----------------------------------------------------------------------------

rewrite flow/clock_tree.tcl
rewrite flow/raim_top/clock_pads.tcl
judge "stage scripts rewritten with equal content" "" "$(steps)"
settle

echo "# changed" >> "$work/flow/raim_top/clock_pads.tcl"
judge_plan "top's clock pad script edited" raim_top/10_clock_tree.odb
judge "top's clock pad script edited" "$(outputs_from raim_top 10_clock_tree.odb)" "$(steps)"
settle

# The partition's views change with it, so the top follows from its floorplan.
echo "# changed" >> "$work/flow/detail_place.tcl"
judge "detailed placement script edited" \
  "$(outputs_from raim_port 9_place_detail.odb; outputs_from raim_top 2_floorplan.odb)" "$(steps)"
settle

# A file of the top's own RTL, which the partition does not read
top_rtl=$(cd "$work" && python3 -c '
import json
top, port = (json.load(open(f"designs/{name}.json"))["files"] for name in ("raim_top", "raim_port"))
print(next(name for name in top if name not in port))')
echo "// changed" >> "$work/$top_rtl"
judge "top RTL edited ($top_rtl)" "$(outputs_from raim_top synth.v)" "$(steps)"

echo "check-make-deps: $((cases - failed)) of $cases passed"
[ $failed -eq 0 ]
