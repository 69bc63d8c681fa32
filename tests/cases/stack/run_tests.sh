#!/bin/bash
# Stack simulations, then planted bugs that the testbench must catch
# usage: run_tests.sh BUILD_DIR JOBS [quick]
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=$1/sim
jobs=$2
mode=${3:-full}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
passed=0
failed=0
mkdir -p "$build"

rtl_files() {
  local rtl=$1 lanes=$2
  echo "$rtl/stack_pkg.sv $rtl/reset_sync.sv $rtl/fifo.sv $rtl/secded.sv $rtl/sram_1rw.sv" \
       "$rtl/ram_queue.sv $rtl/lane.sv $rtl/bank.sv $rtl/lsu.sv" \
       "$here/tops/lanes$lanes/compute_die.sv $here/tops/lanes$lanes/memory_die.sv" \
       "$here/tops/lanes$lanes/stack.sv $here/tb/stack_ref.sv $here/tb/tb_stack.sv"
}

# A run passes with a summary line and no failure, fails with a summary line
# that counts failures, and is broken when it has no summary line.
result() {
  local name=$1 log=$2 expect=$3 line outcome
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [[ -z $line ]]; then
    outcome=broken
  elif [[ $line == *" 0 failed" ]]; then
    outcome=pass
  else
    outcome=fail
  fi
  if [[ $outcome == "$expect" ]]; then
    passed=$((passed + 1))
    echo "PASS $name: $line (expected $expect)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: ${line:-no summary line}, $outcome where $expect was expected, see $log"
  fi
}

# verilator_run NAME RTL_DIR LANES REDUCED CHECK_BITS COMMANDS EXPECT
verilator_run() {
  local name=$1 rtl=$2 lanes=$3 reduced=$4 check=$5 commands=$6 expect=$7
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! command -v verilator > /dev/null; then
    echo "verilator not found" > "$dir/run.log"
  elif ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
         --timescale 1ps/1ps --top-module tb_stack -Mdir "$dir/obj" \
         -GNUM_LANES="$lanes" -GREDUCED="$reduced" -GCHECK_BITS="$check" -GCOMMANDS="$commands" \
         $(rtl_files "$rtl" "$lanes") "$models/fakeram7_256x32.v" "$models/fakeram7_64x21.v" \
         > "$dir/build.log" 2>&1; then
    cp "$dir/build.log" "$dir/run.log"
  else
    timeout 900 "$dir/obj/Vtb_stack" > "$dir/run.log" 2>&1
  fi
  result "$name" "$dir/run.log" "$expect"
}

# Icarus cannot parse the specify blocks of the fakeram models, so it reads
# copies without them, made in the build folder.
icarus_run() {
  local name=$1 lanes=$2 reduced=$3 check=$4 commands=$5
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/models"
  for model in fakeram7_256x32 fakeram7_64x21; do
    sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$models/$model.v" > "$dir/models/$model.v"
  done
  if ! command -v iverilog > /dev/null; then
    echo "iverilog not found" > "$dir/run.log"
  elif ! iverilog -g2012 -o "$dir/tb.vvp" -s tb_stack -P tb_stack.NUM_LANES="$lanes" \
         -P tb_stack.REDUCED="$reduced" -P tb_stack.CHECK_BITS="$check" -P tb_stack.COMMANDS="$commands" \
         "$here/tb/timescale.sv" $(rtl_files "$here/rtl" "$lanes") "$dir"/models/*.v \
         > "$dir/build.log" 2>&1; then
    cp "$dir/build.log" "$dir/run.log"
  else
    timeout 900 vvp -n "$dir/tb.vvp" > "$dir/run.log" 2>&1
  fi
  result "$name" "$dir/run.log" pass
}

# planted NAME REDUCED FILE OLD NEW: copy the RTL, replace one line and expect
# the testbench to fail on a two-lane stack
planted() {
  local name=$1 reduced=$2 file=$3 old=$4 new=$5
  local rtl=$build/$name.rtl
  rm -rf "$rtl"
  mkdir -p "$rtl"
  cp "$here"/rtl/*.sv "$rtl/"
  if ! grep -qF -- "$old" "$rtl/$file"; then
    failed=$((failed + 1))
    echo "FAIL $name: line to change not found in $file"
    return
  fi
  python3 -c 'import sys; p, o, n = sys.argv[1:4]; t = open(p).read(); open(p, "w").write(t.replace(o, n, 1))' \
    "$rtl/$file" "$old" "$new"
  verilator_run "$name" "$rtl" 2 "$reduced" 0 600 fail
}

# stacks
verilator_run ci "$here/rtl" 2 1 0 2000 pass
verilator_run ci_check "$here/rtl" 2 1 1 2000 pass
icarus_run ci_four_state 2 1 0 600
if [[ $mode != quick ]]; then
  verilator_run stack_a "$here/rtl" 4 0 0 3000 pass
  verilator_run stack_a_check "$here/rtl" 4 0 1 3000 pass
  verilator_run stack_b "$here/rtl" 5 0 0 3000 pass
  verilator_run stack_b_check "$here/rtl" 5 0 1 3000 pass
fi

# planted bugs
planted bug_credit 1 lane.sv "else rd_credit <= op_pop && link_up;" \
  "else rd_credit <= op_pop && link_up && !op_head[0];"
# The reduced lsu has only four ids per bank, too few to leave flits in a
# bank's command buffer when the compute die resets, so this one runs full size.
planted bug_flush 0 bank.sv ".flush(!lsu_ready_q)," ".flush(1'b0),"
planted bug_hazard 1 bank.sv "pend_dst[i] == cmd_addr) hazard = 1'b1;" "pend_dst[i] == cmd_addr) hazard = 1'b0;"
planted bug_ecc 1 secded.sv "assign data[j] = received[j] ^ (parity && " "assign data[j] = received[j] ^ (1'b0 && "
planted bug_abort 1 lsu.sv "entry_abort[b][i] <= entry_valid[b][i];" "entry_abort[b][i] <= 1'b0;"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
