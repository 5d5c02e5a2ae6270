#!/usr/bin/env bash
# ECO ROUTE PROBE
# Routes the platform's small design (gcd) to detailed routing in
# build/eco_probe, then runs the ECO stage's route (flow/eco_route.tcl, with
# the untouched wires kept) on two ECO databases of the same repair: one
# written by a session that ran the extractor, which must fail, and one
# whose session read the SPEF of flow/eco_extract.tcl, which must route with
# no violation. Then the route of the changed nets alone with every other
# wire held (flow/eco_held_route.tcl) on the second database must route with
# no violation and give every held net its wire back, and the same route with
# two held nets' wires swapped before they are given back must fail on the
# comparison. Passes only if all four do as expected.
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
work=$root/build/eco_probe
mkdir -p "$work"
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" FLOW_HOME="$FLOW_HOME"
  DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" WORK_HOME="$work" NUM_CORES=4
  PROJECT_ROOT="$root")
results=$work/results/asap7/gcd/base
"${orfs[@]}" route > "$work/flow.log" 2>&1 || { tail -20 "$work/flow.log"; echo "probe: gcd flow failed"; exit 1; }
"${orfs[@]}" run RUN_SCRIPT="$root/flow/eco_extract.tcl" RUN_LOG_NAME_STEM=probe_rcx \
  ECO_EXTRACT_ODB=5_2_route.odb ECO_SPEF="$results/probe.spef" > "$work/rcx.log" 2>&1 \
  || { tail -20 "$work/rcx.log"; echo "probe: extraction failed"; exit 1; }
status=0
for mode in extract spef; do
  "${orfs[@]}" run RUN_SCRIPT="$root/tests/eco_route/eco_probe.tcl" RUN_LOG_NAME_STEM=probe_$mode \
    PROBE_PARASITICS=$mode PROBE_SPEF="$results/probe.spef" > "$work/repair_$mode.log" 2>&1 \
    || { tail -20 "$work/repair_$mode.log"; echo "probe: repair session ($mode) failed"; exit 1; }
  grep '^probe:' "$work/repair_$mode.log"
  "${orfs[@]}" run RUN_SCRIPT="$root/flow/eco_route.tcl" RUN_LOG_NAME_STEM=probe_route_$mode \
    ECO_ROUTE_INPUT=probe_$mode.odb ECO_ROUTE_CHANGES=probe_$mode.changes ECO_ROUTE_FULL=0 \
    > "$work/route_$mode.log" 2>&1
  rc=$?
  grep -E '^ECO route|DRT-0206' "$work/route_$mode.log" | head -3
  if [ $mode = extract ]; then
    if [ $rc -ne 0 ] && grep -q 'DRT-0206' "$work/route_$mode.log"; then
      echo "probe: route after extraction in the repair session fails with DRT-0206, as expected"
    else
      echo "probe: route after extraction in the repair session did not fail with DRT-0206 (rc $rc)"; status=1
    fi
  else
    if [ $rc -eq 0 ] && grep -q '^ECO route: 0 violations' "$work/route_$mode.log"; then
      echo "probe: route after reading the SPEF is clean, as expected"
    else
      echo "probe: route after reading the SPEF failed (rc $rc)"; status=1
    fi
  fi
done
for mode in held broken; do
  break_flag=0
  [ $mode = broken ] && break_flag=1
  "${orfs[@]}" run RUN_SCRIPT="$root/flow/eco_held_route.tcl" RUN_LOG_NAME_STEM=probe_route_$mode \
    ECO_ROUTE_INPUT=probe_spef.odb ECO_ROUTE_CHANGES=probe_spef.changes ECO_HELD_ROUTE_BREAK=$break_flag \
    > "$work/route_$mode.log" 2>&1
  rc=$?
  grep -E '^ECO held route: [0-9]+ (nets held|violations|held nets)|did not get its wire' "$work/route_$mode.log" | head -4
  if [ $mode = held ]; then
    if [ $rc -eq 0 ] && grep -q '^ECO held route: 0 violations' "$work/route_$mode.log" \
      && grep -q '^ECO held route: [0-9]* held nets took their wires back' "$work/route_$mode.log"; then
      echo "probe: route of the changed nets with the other wires held is clean and gives them back, as expected"
    else
      echo "probe: route of the changed nets with the other wires held failed (rc $rc)"; status=1
    fi
  else
    if [ $rc -ne 0 ] && grep -q 'did not get its wire back whole' "$work/route_$mode.log"; then
      echo "probe: swapped held wires fail the comparison, as expected"
    else
      echo "probe: swapped held wires did not fail the comparison (rc $rc)"; status=1
    fi
  fi
done
[ $status = 0 ] && echo "probe: PASS" || echo "probe: FAIL"
exit $status
