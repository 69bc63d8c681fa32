#!/usr/bin/env bash
# Planner chain on one stack, from RTL to routed blocks and the mating checks
# usage: run_stack.sh ci|full (settings in STACK_* variables, set by mk/flow-stack.mk)
set -uo pipefail

mode=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/flow/stack
stack=$STACK
work=$STACK_WORK
cores=$STACK_CORES
tools="python3 $here/stack_files.py"
rm -rf "$work/logs"
mkdir -p "$work/logs" "$work/stamps"

passed=0
failed=0
broken=

# A stage is redone when the digest of its inputs' content differs from the
# one stored after its last good run, so touched but unchanged files do not
# count and edited ones always do. The text of the calling stage function is
# part of the digest, so editing a stage redoes that stage only.
digest() {
  {
    declare -f "${FUNCNAME[1]}"
    printf '%s\n' "$@"
    for path in "$@"; do
      [ -e "$path" ] && find -L "$path" -type f ! -name '*.log' -print0 | sort -z | xargs -0 -r sha256sum
    done
  } | sha256sum | cut -d' ' -f1
}

current() {
  [ -f "$work/stamps/$1" ] && [ "$(cat "$work/stamps/$1")" = "$2" ]
}

# Runs one step with its log; after a failure every later step is reported
# as not run and counts as failed.
step() {
  local name=$1
  shift
  if [ -n "$broken" ]; then
    echo "FAIL $name (not run, $broken failed)"
    failed=$((failed + 1))
    return 1
  fi
  local start=$SECONDS
  if "$@" > "$work/logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $work/logs/$name.log"
    tail -n 15 "$work/logs/$name.log" | sed 's/^/  /'
    failed=$((failed + 1))
    broken=$name
    return 1
  fi
}

# Runs a check on a broken copy, which must fail with status 1.
expect_fail() {
  local name=$1
  shift
  if [ -n "$broken" ]; then
    echo "FAIL $name (not run, $broken failed)"
    failed=$((failed + 1))
    return
  fi
  "$@" > "$work/logs/$name.log" 2>&1
  local status=$?
  if [ $status -eq 1 ]; then
    echo "PASS $name (refused the broken copy)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: status $status on a broken copy, 1 expected, see $work/logs/$name.log"
    failed=$((failed + 1))
  fi
}

floorplan_db() { echo "$work/blocks/$stack/$1/results/asap7/$1/floorplan/2_floorplan.odb"; }
floorplan_netlist() { echo "$work/blocks/$stack/$1/results/asap7/$1/floorplan/1_2_yosys.v"; }
hard_results() { echo "$work/blocks/$stack/$1/results/asap7/$1/hard"; }
die_masters() {
  python3 -c 'import json, sys; print(" ".join(sorted({i["master"] for i in json.load(open(sys.argv[1]))["instances"]})))' \
    "$STACK_DIR/$1.placement.json"
}
dies="compute memory"

# Planner binary
build_planner() {
  make -C "$root" --no-print-directory d2dplan D2DPLAN_BUILD="$STACK_PLANNER_BUILD" D2DPLAN_JOBS="$cores"
}

# Synthesis and floorplan of every master, side by side
floorplan_masters() {
  local key
  key=$(digest $STACK_RTL "$root/flow/block" "$STACK_DIR/flow.mk" "$STACK_DIR"/*.macros "params $STACK_PARAMS")
  if current floorplan "$key"; then
    echo "master floorplans are current"
    return 0
  fi
  for master in $STACK_MASTERS; do rm -rf "$work/blocks/$stack/$master"; done
  mkdir -p "$work/blocks/$stack"
  rm -f "$work/stamps/floorplan"
  make -C "$root" --no-print-directory block-floorplan-all STACK="$stack" \
    FLOW_BLOCK_BUILD="$work/blocks" FLOW_BLOCK_CORES="$cores" || return 1
  echo "$key" > "$work/stamps/floorplan"
}

# Structural die tops with the partitions as black boxes
die_netlists() {
  local key
  key=$(digest $STACK_RTL "$STACK_DIE_TOPS" "$here/stack_files.py" "$root/flow/baseline/baseline_plan.py" \
    "params $STACK_SLANG_PARAMS")
  current netlists "$key" && { echo "die netlists are current"; return 0; }
  rm -f "$work/stamps/netlists"
  mkdir -p "$work/netlists"
  for die in $dies; do
    yosys -q -l "$work/netlists/yosys_$die.log" \
      -p "read_slang --keep-hierarchy --top ${die}_die $STACK_SLANG_PARAMS $STACK_SRAM_MODELS $STACK_RTL $STACK_DIE_TOPS/${die}_die.sv" \
      -p "hierarchy -top ${die}_die" \
      -p "proc; opt_clean; write_json $work/netlists/${die}_die.json" || return 1
    $tools die-netlist --json "$work/netlists/${die}_die.json" --design "${die}_die" \
      --out "$work/netlists/${die}_die.v" --export-out "$work/netlists/${die}_die.export.v" || return 1
  done
  echo "$key" > "$work/stamps/netlists"
}

# Die floorplan databases and the planner's floorplan exports, one session a die
die_floorplans() {
  local key masters inputs=()
  for master in $STACK_MASTERS; do inputs+=("$(floorplan_db "$master")"); done
  key=$(digest "${inputs[@]}" "$work/netlists" "$STACK_DIR"/*.placement.json "$root/src/tcl" \
    "$here/die_floorplan.tcl" "$here/master_lef.tcl")
  current floorplans "$key" && { echo "die floorplans are current"; return 0; }
  rm -f "$work/stamps/floorplans"
  mkdir -p "$work/floorplan"
  for master in $STACK_MASTERS; do
    MASTER_DB=$(floorplan_db "$master") MASTER_LEF=$work/floorplan/$master.lef \
      openroad -exit -no_init "$here/master_lef.tcl" > "$work/floorplan/lef_$master.log" 2>&1 \
      || { echo "abstract LEF of $master failed"; return 1; }
  done
  local pids=()
  for die in $dies; do
    masters=$(die_masters "$die")
    local lefs="$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef" pairs=
    for master in $masters; do
      lefs+=" $work/floorplan/$master.lef"
      pairs+=" $master $(floorplan_db "$master")"
    done
    rm -f "$work/floorplan/$die.odb" "$work/floorplan/$die.fp.json"
    D2D_TCL=$root/src/tcl DIE_NAME=$die DIE_PLACEMENT=$STACK_DIR/$die.placement.json \
      DIE_NETLIST=$work/netlists/${die}_die.export.v DIE_LEFS=$lefs DIE_MASTERS=$pairs \
      DIE_ODB=$work/floorplan/$die.odb DIE_EXPORT=$work/floorplan/$die.fp.json \
      openroad -exit -no_init "$here/die_floorplan.tcl" > "$work/floorplan/$die.log" 2>&1 &
    pids+=($!)
  done
  local status=0
  for pid in "${pids[@]}"; do wait "$pid" || status=1; done
  grep -h "^d2d:\|rror" "$work"/floorplan/{compute,memory}.log
  for die in $dies; do [ -s "$work/floorplan/$die.fp.json" ] || status=1; done
  [ $status -eq 0 ] && echo "$key" > "$work/stamps/floorplans"
  return $status
}

# Planner and the list of masters to harden
plan() {
  local key
  key=$(digest "$STACK_DIR/bumpplan.json" "$work/floorplan/compute.fp.json" "$work/floorplan/memory.fp.json" \
    "$STACK_PLANNER_BUILD/d2dplan" "$work/netlists" "$STACK_DIR"/*.placement.json "$STACK_DIR/clock_trees.json" \
    "$here/clock_estimate.py" ${STACK_CLOCKS:+"$STACK_CLOCKS"} ${previous:+"$previous"} "replan ${STACK_FULL_REPLAN:-}")
  current plan "$key" && { echo "plan is current"; return 0; }
  rm -f "$work/stamps/plan"
  $tools bumpplan --bumpplan "$STACK_DIR/bumpplan.json" --out "$work/floorplan/bumpplan.json" \
    --export compute="$work/floorplan/compute.fp.json" --export memory="$work/floorplan/memory.fp.json" || return 1
  # STACK_CLOCKS replaces the floorplan estimate with measured arrivals, such
  # as clocks.routed.json of an earlier run's check_clock.
  if [ -n "${STACK_CLOCKS:-}" ]; then
    cp "$STACK_CLOCKS" "$work/floorplan/clocks.json" || return 1
  else
    python3 "$here/clock_estimate.py" --bumpplan "$STACK_DIR/bumpplan.json" \
      --placements "$STACK_DIR/compute.placement.json" "$STACK_DIR/memory.placement.json" \
      --trees "$STACK_DIR/clock_trees.json" --out "$work/floorplan/clocks.json" || return 1
  fi
  rm -rf "$work/plan"
  "$STACK_PLANNER_BUILD/d2dplan" plan --bumpplan "$work/floorplan/bumpplan.json" --clocks "$work/floorplan/clocks.json" \
    ${previous:+--previous "$previous"} ${STACK_FULL_REPLAN:+--full-replan} --out "$work/plan" || return 1
  $tools harden-list --changes "$work/plan/changes.json" --out "$work/harden.txt" || return 1
  sed -n '/^Summary/,/^$/p' "$work/plan/report.txt"
  echo "$key" > "$work/stamps/plan"
}

# After a netlist drop, every signal kept from the earlier run must keep its
# bump and its pins.
kept_signals() {
  python3 "$here/kept_signals.py" --before-plan "$STACK_PREVIOUS_WORK/plan" --before-pins "$STACK_PREVIOUS_WORK/pins" \
    --after-plan "$work/plan" --after-pins "$work/pins" --out "$work/checks/kept_signals.txt"
}

# Change list onto the floorplans, then pins for the ports the plan leaves free
apply_plan() {
  local key masters=() inputs=()
  for master in $STACK_MASTERS; do
    masters+=("$master" "$(floorplan_db "$master")")
    inputs+=("$(floorplan_db "$master")")
  done
  key=$(digest "$work/plan" "$work/floorplan" "${inputs[@]}" "$root/src/tcl" "$here/apply.tcl" \
    "$here/stack_files.py" "$root/flow/common/d2d_bump.lef")
  current apply "$key" && { echo "applied plan is current"; return 0; }
  rm -f "$work/stamps/apply"
  D2D_TCL=$root/src/tcl APPLY_CHANGES=$work/plan/changes.json APPLY_OUT=$work/applied \
    APPLY_EXPORTS="compute $work/floorplan/compute.fp.json memory $work/floorplan/memory.fp.json" \
    APPLY_MASTERS="${masters[*]}" APPLY_LEFS=$root/flow/common/d2d_bump.lef \
    APPLY_DIES="compute $work/floorplan/compute.odb memory $work/floorplan/memory.odb" \
    openroad -exit -no_init "$here/apply.tcl" || return 1
  $tools free-pins --changes "$work/plan/changes.json" --bumpplan "$STACK_DIR/bumpplan.json" \
    --export compute="$work/floorplan/compute.fp.json" --export memory="$work/floorplan/memory.fp.json" \
    --pins "$work/applied/pins" --out "$work/pins" || return 1
  echo "$key" > "$work/stamps/apply"
}

# Every hardened master to a routed block, side by side. A wrapper is
# hardened from the master's floorplan netlist and the wrapper netlist in one
# file, because the wrapper instances standard cells that the RTL reader
# does not know and the master keeps its own parameters that way.
harden_one() {
  local master=$1 hardened=$2 wrapper=$3 netlist
  netlist=$(floorplan_netlist "$master")
  if [ "$wrapper" != - ]; then
    netlist=$work/netlists/$hardened.netlist.v
    cat "$(floorplan_netlist "$master")" "$work/plan/wrappers/$wrapper" > "$netlist" || return 1
  fi
  make -C "$root" --no-print-directory block-harden STACK="$stack" MASTER="$master" HARDENED="$hardened" \
    PINS="$work/pins/$hardened.pins.tcl" BUDGET="$work/plan/sdc/$hardened.budget.sdc" \
    FLOW_BLOCK_BUILD="$work/blocks" FLOW_BLOCK_CORES="$4" floorplan_netlist="$netlist"
}

# After a netlist drop, a block whose pins, budget, wrapper and synthesized
# netlist all equal those of the run before the drop is taken from that run
# (a copy) instead of being hardened again. The block flow's own files
# are not compared, so the run before the drop must come from a checkout with
# the same flow/block and stack settings.
keep_previous() {
  local master=$1 hardened=$2 wrapper=$3 old=$STACK_PREVIOUS_WORK file
  [ -n "$old" ] && [ -f "$old/stamps/harden_$hardened" ] && [ -s "$old/blocks/$stack/$hardened/results/asap7/$hardened/hard/6_final.odb" ] \
    || return 1
  for file in "pins/$hardened.pins.tcl" "plan/sdc/$hardened.budget.sdc"; do
    cmp -s "$work/$file" "$old/$file" || return 1
  done

  # Yosys writes the source path of every cell, which differs between checkouts
  file=blocks/$stack/$master/results/asap7/$master/floorplan/1_2_yosys.v
  [ -s "$work/$file" ] && [ -s "$old/$file" ] || return 1
  cmp -s <(grep -v '^ *(\* src = ' "$work/$file") <(grep -v '^ *(\* src = ' "$old/$file") || return 1
  if [ "$wrapper" != - ]; then
    cmp -s "$work/plan/wrappers/$wrapper" "$old/plan/wrappers/$wrapper" || return 1
  fi
  for folder in results logs objects reports; do
    rm -rf "$work/blocks/$stack/$hardened/$folder/asap7/$hardened/hard"
    if [ -d "$old/blocks/$stack/$hardened/$folder/asap7/$hardened/hard" ]; then
      mkdir -p "$work/blocks/$stack/$hardened/$folder/asap7/$hardened"
      cp -a "$old/blocks/$stack/$hardened/$folder/asap7/$hardened/hard" "$work/blocks/$stack/$hardened/$folder/asap7/$hardened/hard"
    fi
  done
}

harden() {
  local share pids=() names=() keys=() status=0 recipe rows=() row
  recipe=$(declare -f harden_one)
  while read -r master hardened wrapper; do
    local key
    key=$(digest "$recipe" "$work/pins/$hardened.pins.tcl" "$work/plan/sdc/$hardened.budget.sdc" \
      "$work/plan/wrappers/$wrapper" "$(floorplan_netlist "$master")" "$root/flow/block" \
      "$STACK_DIR/flow.mk" "$STACK_DIR/$master.macros")
    if current "harden_$hardened" "$key" && [ -s "$(hard_results "$hardened")/6_final.odb" ]; then
      echo "$hardened is current"
      continue
    fi
    rm -f "$work/stamps/harden_$hardened"
    if keep_previous "$master" "$hardened" "$wrapper"; then
      echo "$key" > "$work/stamps/harden_$hardened"
      echo "$hardened is kept from $STACK_PREVIOUS_WORK, its inputs unchanged"
      continue
    fi
    rows+=("$master $hardened $wrapper $key")
  done < "$work/harden.txt"
  [ ${#rows[@]} -gt 0 ] || return 0
  share=$(( cores / ${#rows[@]} > 0 ? cores / ${#rows[@]} : 1 ))
  for row in "${rows[@]}"; do
    read -r master hardened wrapper key <<< "$row"
    for folder in results logs objects reports; do
      rm -rf "$work/blocks/$stack/$hardened/$folder/asap7/$hardened/hard"
    done
    echo "hardening $hardened on $share cores"
    harden_one "$master" "$hardened" "$wrapper" "$share" > "$work/logs/harden_$hardened.log" 2>&1 &
    pids+=($!)
    names+=("$hardened")
    keys+=("$key")
  done
  for k in "${!pids[@]}"; do
    if wait "${pids[$k]}"; then
      echo "${keys[$k]}" > "$work/stamps/harden_${names[$k]}"
      echo "${names[$k]} routed"
    else
      echo "${names[$k]} failed, see $work/logs/harden_${names[$k]}.log"
      tail -n 10 "$work/logs/harden_${names[$k]}.log"
      status=1
    fi
  done
  return $status
}

# Checks on the written assembly and the routed blocks
blocks_setting() {
  awk '{ print $2 }' "$work/harden.txt" | while read -r hardened; do
    printf '%s %s ' "$hardened" "$(hard_results "$hardened")/6_final.odb"
  done
}

check_pins() {
  local dies_setting=${2:-"compute $work/applied/dies/compute.odb memory $work/applied/dies/memory.odb"}
  CHECK_CHANGES=$1/changes.json CHECK_PINS_DIR=$work/pins CHECK_BUMPPLAN=$STACK_DIR/bumpplan.json \
    CHECK_BLOCKS=$(blocks_setting) CHECK_DIES="$dies_setting" \
    openroad -python -exit "$here/check_pins.py"
}

mating() {
  "$root/src/d2dcheck/d2dcheck" "$1/assembly/$stack.3dbx" > "$work/checks/$2.json"
  local status=$?
  python3 -c 'import json, sys
r = json.load(open(sys.argv[1]))
print(r.get("frame", r.get("error")))
for i in r.get("interfaces", []):
    print("%s: %d matched of %d top and %d bottom bumps, %s"
          % (i["connection"], i["matched"], i["top_bumps"], i["bottom_bumps"], i["by_kind"]))
    for finding in i["findings"][:5]:
        print("  " + finding["message"])
print("read_3dbx:", {k: v for k, v in r.get("read_3dbx", {}).items() if k != "findings"})' \
    "$work/checks/$2.json" || return 2
  return $status
}

structure() {
  ASSEMBLY=$1/assembly/$stack.3dbx openroad -exit -no_init "$here/check_3dblox.tcl"
}

broken_copy() {
  $tools break --plan "$work/plan" --fault "$1" --out "$work/checks/$1"
}

# Die tops, and at full size flat STA, interface length and the baseline
# figures. They run in run/, laid out as the die-top targets expect, with the
# planner's die-top netlists given back the port-to-port assigns that the
# floorplan export could not carry. The plan itself stays as written.
run=$work/run

die_tops() {
  local inputs=() key
  while read -r master hardened wrapper; do
    inputs+=("$(hard_results "$hardened")/$hardened.lef" "$(hard_results "$hardened")/6_final.odb")
  done < "$work/harden.txt"
  key=$(digest "${inputs[@]}" "$work/plan" "$work/netlists" "$root/flow/die" \
    "$STACK_DIR"/*.placement.json "$STACK_DIR/bumpplan.json")
  current die_tops "$key" && [ -s "$run/die/memory/2_route.odb" ] && { echo "die tops are current"; return 0; }
  rm -f "$work/stamps/die_tops"
  rm -rf "$run"
  mkdir -p "$run"
  cp -r "$work/plan" "$run/plan"
  cp "$work/harden.txt" "$run/plan/harden.txt"
  cp "$work/floorplan/clocks.json" "$run/plan/clocks.json"
  ln -s ../blocks "$run/blocks"
  for die in $dies; do
    $tools restore-assigns --source "$work/netlists/${die}_die.v" --netlist "$run/plan/verilog/${die}_die.v" \
      || return 1
  done
  make -C "$root" --no-print-directory die-tops STACK="$stack" RUN="$run" DIE_CORES="$cores" || return 1
  echo "$key" > "$work/stamps/die_tops"
}

routed_clean() {
  local status=0
  for die in $dies; do
    echo "$die: $(tr '\n' ' ' < "$run/die/$die/route.summary")"
    grep -qx "unrouted_nets 0" "$run/die/$die/route.summary" \
      && grep -qx "drc_violations 0" "$run/die/$die/route.summary" || status=1
  done
  return $status
}

driven() {
  make -C "$root" --no-print-directory check-driven STACK="$stack" RUN="$run"
}

driven_case() {
  python3 "$here/check_driven.py" --netlist "$root/tests/cases/driven/$1.v" --design compute_die \
    --verilog "$root/tests/cases/driven/masters.v"
}

timing() {
  make -C "$root" --no-print-directory sta STACK="$stack" RUN="$run"
}

length() {
  make -C "$root" --no-print-directory length STACK="$stack" RUN="$run"
}

clock_check() {
  make -C "$root" --no-print-directory clock-check STACK="$stack" RUN="$run"
}

compare() {
  python3 "$here/compare.py" --planner "$run" --baseline "$STACK_BASELINE" --out "$work/compare.md"
}

# A replay after a netlist drop reads the earlier run's decision file.
previous=
if [ -n "${STACK_PREVIOUS_WORK:-}" ]; then
  previous=$STACK_PREVIOUS_WORK/plan/decisions.json
  [ -s "$previous" ] || { echo "no decision file at $previous to replay"; exit 2; }
fi

echo "stack $stack, $mode run in $work on $cores cores${previous:+, replaying $previous}"
step planner-build build_planner
step floorplan-masters floorplan_masters
step die-netlists die_netlists
step die-floorplans die_floorplans
step plan plan
step apply-changes apply_plan
mkdir -p "$work/checks"
if [ -n "$previous" ]; then
  step kept-signals kept_signals
fi

# STACK_PLAN_ONLY=1 stops before hardening, to judge a replay on its own.
if [ "${STACK_PLAN_ONLY:-}" = 1 ]; then
  grep -h "kept_signals:" "$work/logs/kept-signals.log" 2>/dev/null | tail -1
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi
step harden-blocks harden
step d2dcheck mating "$work/plan" d2dcheck
step check-3dblox structure "$work/plan"
step bump-over-pin check_pins "$work/plan"

# The checks must refuse a broken copy of the plan.
step broken-copies eval 'broken_copy move-pin && broken_copy swap-nets && broken_copy float-die'
expect_fail d2dcheck-swapped-nets mating "$work/checks/swap-nets" d2dcheck_swapped
expect_fail check-3dblox-floating-die structure "$work/checks/float-die"
expect_fail bump-over-pin-moved-pin check_pins "$work/checks/move-pin"

step die-tops die_tops
step die-tops-clean routed_clean
step driven-inputs driven
step driven-inputs-tied-case driven_case tied
expect_fail driven-inputs-open-channel driven_case open_channel

if [ "$mode" = full ]; then
  step bump-over-pin-routed check_pins "$work/plan" \
    "compute $run/die/compute/2_route.odb memory $run/die/memory/2_route.odb"
  step flat-sta timing
  step clock-check clock_check
  step interface-length length
  step baseline-compare compare
fi

for name in kept-signals d2dcheck check-3dblox bump-over-pin bump-over-pin-routed flat-sta clock-check interface-length; do
  [ -f "$work/logs/$name.log" ] && grep -h "kept_signals:\|check_pins:\|check_3dblox:\|check_clock:\|matched of\|^read_3dbx\|^compute \|^memory \|^total" \
    "$work/logs/$name.log" | sed "s/^/$name: /"
done
for name in die-tops-clean driven-inputs; do
  [ -f "$work/logs/$name.log" ] && grep -h "^compute: \|^memory: \|^check_driven:" \
    "$work/logs/$name.log" | sed "s/^/$name: /"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
