#!/usr/bin/env bash
# Four-state reset simulation

# FOUR_STATE_OVERRIDE names a copy of one RTL file that replaces the file of
# the same name, so that a broken copy can be shown to fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/four_state

# Collect the engine sources
sources="rtl/fab_pkg.sv $(ls rtl/lib/*.sv rtl/models/*.sv rtl/tile/*.sv rtl/top/*.sv) rtl/fab_engine.sv"
if [ -n "${FOUR_STATE_OVERRIDE:-}" ]; then
  override_name=$(basename "$FOUR_STATE_OVERRIDE")
  replaced=""
  found=0
  for file in $sources; do
    if [ "$(basename "$file")" = "$override_name" ]; then
      replaced="$replaced $FOUR_STATE_OVERRIDE"
      found=1
    else
      replaced="$replaced $file"
    fi
  done
  if [ "$found" -eq 0 ]; then
    echo "FAIL four-state: no RTL file named $override_name to replace"
    exit 1
  fi
  sources=$replaced
  build=build/four_state/override_${override_name%.sv}
  echo "four-state: $override_name replaced by $FOUR_STATE_OVERRIDE"
fi
mkdir -p "$build"

# Skip the RTL's concurrent assertions
# Icarus 13 stops at them by default. -gsupported-assertions skips them
# and still runs immediate assertions, which -gno-assertions would drop.
flags="-g2012 -gsupported-assertions"

# List the clock gates of an elaborated design
# Each scope line of the vvp file names the instance, its module and its
# parent scope. Paths start below the design's top scope, and the bench's
# instance name is removed so that both lists compare.
list_gates() {
  awk '
  /^S_0x[0-9a-f]+ \.scope / {
    address = $1
    match($0, /"[^"]*" "[^"]*"/)
    split(substr($0, RSTART, RLENGTH), quoted, "\"")
    name[address] = quoted[2]
    module_name[address] = quoted[4]
    count = split($0, field, ", ")
    last = field[count]
    sub(/;$/, "", last)
    parent[address] = (last ~ /^S_0x/) ? last : ""
  }
  END {
    for (address in module_name) {
      if (module_name[address] != "fab_clock_gate") continue
      path = name[address]
      scope = parent[address]
      while (scope != "" && parent[scope] != "") {
        path = name[scope] "." path
        scope = parent[scope]
      }
      sub(/^dut\./, "", path)
      print path
    }
  }' "$1" | sort
}

# Check a list against the scope count of its vvp file
check_list() {
  local scopes
  local gates
  scopes=$(grep -c '^S_0x[0-9a-f]* \.scope module, "[^"]*" "fab_clock_gate"' "$1" || true)
  gates=$(wc -l < "$2")
  if [ "$gates" -eq 0 ] || [ "$gates" -ne "$scopes" ]; then
    echo "FAIL four-state: $gates gate paths for $scopes fab_clock_gate scopes in $1"
    exit 1
  fi
}

# Write the bench's gate includes
# The register block is the only unit on hclk.
write_includes() {
  grep '^u_ahb_regs\.' "$build/gates.txt" > "$build/gates_hclk.txt" || true
  grep -v '^u_ahb_regs\.' "$build/gates.txt" > "$build/gates_clk.txt" || true
  {
    echo "localparam int CLK_GATES = $(wc -l < "$build/gates_clk.txt");"
    echo "localparam int HCLK_GATES = $(wc -l < "$build/gates_hclk.txt");"
  } > "$build/fab_four_state_gate_count.svh"
  awk '{ printf "`FAB_CLK_GATE(%d, %s, \"%s\")\n", NR - 1, $0, $0 }' "$build/gates_clk.txt" > "$build/fab_four_state_gates.svh"
  awk '{ printf "`FAB_HCLK_GATE(%d, %s, \"%s\")\n", NR - 1, $0, $0 }' "$build/gates_hclk.txt" >> "$build/fab_four_state_gates.svh"
  echo "four-state: $(wc -l < "$build/gates.txt") clock gates ($(wc -l < "$build/gates_clk.txt") on clk, $(wc -l < "$build/gates_hclk.txt") on hclk)"
}

compile_bench() {
  echo "four-state: compiling the bench"
  iverilog $flags -I "$build" -s fab_four_state_tb -o "$build/bench.vvp" $sources tests/four_state/fab_four_state_tb.sv > "$build/bench_compile.log" 2>&1
}

# Elaborate the engine alone for a gate list
list_engine_gates() {
  echo "four-state: elaborating fab_engine for its clock gates"
  iverilog $flags -s fab_engine -o "$build/engine.vvp" $sources > "$build/engine_compile.log" 2>&1 || {
    cat "$build/engine_compile.log"
    echo "FAIL four-state: fab_engine does not elaborate"
    exit 1
  }
  list_gates "$build/engine.vvp" > "$build/gates.txt"
  check_list "$build/engine.vvp" "$build/gates.txt"
}

# Build the bench from the list of an earlier run if there is one
# A list that names a gate the RTL no longer has stops the compile, and a
# list that misses a gate differs from the built bench. Either way the
# list is taken again from the engine and the bench rebuilt.
built=0
if [ -s "$build/gates.txt" ]; then
  write_includes
  if compile_bench; then
    list_gates "$build/bench.vvp" > "$build/gates_bench.txt"
    if cmp -s "$build/gates.txt" "$build/gates_bench.txt"; then
      built=1
    else
      echo "four-state: clock gates changed, listing them again"
    fi
  else
    echo "four-state: the bench does not compile with the kept gate list, listing the gates again"
  fi
fi

if [ "$built" -eq 0 ]; then
  list_engine_gates
  write_includes
  compile_bench || {
    cat "$build/bench_compile.log"
    echo "FAIL four-state: the bench does not compile"
    exit 1
  }
  list_gates "$build/bench.vvp" > "$build/gates_bench.txt"
fi

# Check that the bench watches every gate it contains
check_list "$build/bench.vvp" "$build/gates_bench.txt"
if ! cmp -s "$build/gates.txt" "$build/gates_bench.txt"; then
  echo "FAIL four-state: the gate list does not match the bench"
  exit 1
fi

# Run the bench once per start state
# Phases 1 to 3 share one run. Phases 4 and 5 each start from power-up with
# the address-phase capture deposited, so each has a run of its own.
failed=""
run_bench() {
  local name=$1
  local pass_line=$2
  local status=0
  shift 2
  echo "four-state: running $name $*"
  vvp -n "$build/bench.vvp" "$@" | tee "$build/$name.log" || status=$?
  if [ "$status" -ne 0 ]; then
    echo "FAIL four-state: $name: vvp exited with $status"
    failed="$failed $name"
  elif grep -q '^FAIL' "$build/$name.log" || ! grep -q "^$pass_line" "$build/$name.log"; then
    failed="$failed $name"
  fi
}

run_bench run "PASS four-state reset simulation"
run_bench capture_valid "PASS four-state power-up capture, phase 4" +capture=valid
run_bench capture_write "PASS four-state power-up capture, phase 5" +capture=ctrl_write

if [ -n "$failed" ]; then
  echo "FAIL four-state: failed runs:$failed"
  exit 1
fi
echo "PASS four-state: phases 1 to 3, 4 and 5"
exit 0
