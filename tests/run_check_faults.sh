#!/usr/bin/env bash
set -u

cases=tests/cases/checks
build=build/checks/faults
passed=0
failed=0

# run_fault NAME TARGET "EXPECTED LINE|..." MAKE_VARIABLES...
run_fault() {
  local name=$1 target=$2 expected=$3
  shift 3
  rm -rf "$build/$name"
  make --no-print-directory -f tools/checks.mk "$target" CHECK_BUILD="$build/$name" "$@" > "$build/$name.out" 2>&1
  local status=$?
  local missing=""
  if [ $status -eq 0 ] || ! grep -q "^CHECK $name FAIL" "$build/$name.out"; then
    missing="a failing verdict"
  fi
  local line
  IFS='|' read -r -a lines <<< "$expected"
  for line in "${lines[@]}"; do
    if ! grep -rqF -- "$line" "$build/$name" "$build/$name.out"; then
      missing="$missing${missing:+, }'$line'"
    fi
  done
  if [ -z "$missing" ]; then
    echo "fault $name: seen"
    passed=$((passed + 1))
  else
    echo "fault $name: missing $missing (see $build/$name.out)"
    failed=$((failed + 1))
  fi
}

mkdir -p "$build"

if [ "${1:-}" != views ]; then
  run_fault floorplan check-floorplan \
    "outline: core aspect|utilization: 38.08%|sram: bank_2 (bottom row, column C) is R0, MY expected|keep-out: near_sram lies within the keep-out of bank_0|pins: dr_valid is on the west edge, east expected|pins: eq_last is not placed|pins: thru_out_data[0] at x 60.096 is not above|layers: the flow settings route signals on 'M2' to 'M9'|layers: net high_wire is routed on M8|scan: chain 0 ends on scan_tail|scan: scan_axi on chain 15 is clocked from 'clk', axi_clk expected" \
    CHECK_PLACED_DEF=$cases/floorplan_faults.def CHECK_FLOORPLAN_DEF=$cases/floorplan_faults.def \
    CHECK_CONFIG=$cases/floorplan_faults.mk

  run_fault through_bus check-through-bus \
    "thru_ctrl[1] between first_1 and second_1: passes stray (INVx1_ASAP7_75t_L)|first_2 is clocked through a clock gate" \
    CHECK_BUS_NETLIST=$cases/through_bus_faults.v

  run_fault slvt_share check-slvt-share \
    "SLVT share 50.00% is above 32%" \
    CHECK_SLVT_DESIGN=$cases/slvt_share_faults.v

  run_fault port_skew check-port-skew \
    "fail: clk u_extractor/in_reg: clock arrives" \
    CHECK_FINAL_DEF=$cases/timing_faults.def CHECK_FUNC_SDC=$cases/timing_faults.sdc CHECK_SPEF=

  run_fault acc_loop_slack check-acc-loop-slack \
    "set_multicycle_path names the accumulators|setup: capture edge 1882.00 after launch 0.00" \
    CHECK_FINAL_DEF=$cases/timing_faults.def CHECK_FUNC_SDC=$cases/timing_faults.sdc CHECK_SPEF=

  run_fault clock_slew check-clock-slew \
    "at u_core/wide_reg_7/CLK is over" \
    CHECK_FINAL_DEF=$cases/timing_faults.def CHECK_FUNC_SDC=$cases/timing_faults.sdc \
    CHECK_SHIFT_SDC=$cases/timing_faults.sdc CHECK_SPEF=

  run_fault scan_flush check-scan-flush \
    "fail: chain 3, cycle 2: scan_out is x" \
    CHECK_FINAL_NETLIST=$cases/scan_flush_gate_off.v

  run_fault fourstate check-fourstate \
    "fail: eq_ready is unknown" \
    CHECK_FOURSTATE_SOURCES=$cases/fourstate_unreset.sv
fi

# The hand-off views are never committed, so their bad inputs are damaged copies of the last make handoff, and
# this case runs only when asked for (make check-views-faults), after make handoff.
if [ "${1:-}" = views ]; then
  python3 tests/cases/checks/views/damage_views.py build/handoff "$build/views_input" > "$build/views_input.log" 2>&1
  run_fault views check-views \
    "pin dr_valid: LEF|fail: supply VDD:|SS: eq_valid setup fall against clk: view|port dr_spare is not in the netlist|SPEF net ghost_net is not in the netlist" \
    CHECK_VIEWS="$build/views_input"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
