#!/usr/bin/env bash
# Idle against full-load standard-cell power of rmc_top, from a gate-level run of the workload
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL idle-power: $*"
  exit 1
}

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=$(realpath -ms "${OUT:-build/power}")
SOURCE=$(realpath -s "${SOURCE:-.}")
TOP_RESULTS=build/rmc_top/results/asap7/rmc_top/base
BANK_RESULTS=build/rmc_bank/results/asap7/rmc_bank/base
export TOP_NETLIST=${TOP_NETLIST:-$TOP_RESULTS/6_final.v}
export TOP_SPEF=${TOP_SPEF:-$TOP_RESULTS/6_final.spef}
export BANK_NETLIST=${BANK_NETLIST:-$BANK_RESULTS/6_final.v}
export BANK_SPEF=${BANK_SPEF:-$BANK_RESULTS/6_final.spef}
export SDC=${SDC:-constraints/rmc_top.sdc}
export VCD_SCOPE=${VCD_SCOPE:-rmc_power_tb/bench/dut}
export GATE_BANK=${GATE_BANK:-u_bank_0}
BUSY_WINDOW_NS=${BUSY_WINDOW_NS:-2000}
SIM_TIMEOUT=${SIM_TIMEOUT:-1800}
mkdir -p "$OUT"

# Liberty of the flow's three threshold flavours. Idle power is judged at
# SS, where leakage is highest, and TT is given beside it.
LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
declare -A CONDITIONS=([SS]=PVT_0P63V_100C [TT]=PVT_0P7V_25C)
declare -A CORNER_NAME=([SS]="SS 0.63 V 100 C" [TT]="TT 0.7 V 25 C")
declare -A CELL_LIBS
for corner in SS TT; do
  libs=()
  for vt in L R SL; do
    libs+=("$LIB_DIR"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_${corner}_nldm_2*.lib.gz)
    libs+=("$LIB_DIR/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib")
  done
  for lib in "${libs[@]}"; do
    [ -r "$lib" ] || fail "no Liberty file $lib"
    conditions=$(zcat -f "$lib" | awk '$1 == "default_operating_conditions" { sub(/;/, "", $3); print $3; exit }')
    [ "$conditions" = "${CONDITIONS[$corner]}" ] ||
      fail "$lib is at '$conditions', not ${CONDITIONS[$corner]}"
  done
  CELL_LIBS[$corner]="${libs[*]}"
done

# The SRAM macros have typical views only, at either corner.
SRAM_LIBS="$LIB_DIR/fakeram_256x64.lib $LIB_DIR/fakeram7_64x28.lib"

# Both windows can be given as VCDs, which skips the simulation.
if [ -n "${BUSY_VCD:-}" ] || [ -n "${IDLE_VCD:-}" ]; then
  [ -n "${BUSY_VCD:-}" ] && [ -n "${IDLE_VCD:-}" ] || fail "BUSY_VCD and IDLE_VCD go together"
else
  for file in "$TOP_NETLIST" "$BANK_NETLIST" "$SOURCE/design.json"; do
    [ -r "$file" ] || fail "cannot read $file"
  done
  mapfile -t RTL < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
                       "$SOURCE/design.json")
  [ "${#RTL[@]}" -gt 0 ] || fail "no RTL files in $SOURCE/design.json"
  RTL=("${RTL[@]/#/$SOURCE/}")

  # Zero-delay cell models from the same Liberty
  read -ra model_libs <<< "${CELL_LIBS[SS]}"
  python3 scripts/liberty_models.py "$OUT/cells.v" "${model_libs[@]}" || fail "cell models not written"

  # The top and one partition come from their final netlists, and the other
  # seven partitions from RTL. Eight partitions at gate level make some
  # 600 MB of C++, which does not compile in useful time.
  rm -rf "$OUT/gate"
  mkdir -p "$OUT/gate"
  sed -E 's/^module rmc_bank([ (])/module rmc_bank_gate\1/' "$BANK_NETLIST" > "$OUT/gate/rmc_bank_gate.v"
  sed -E "s/^(\s*)rmc_bank(\s+)$GATE_BANK([ (])/\1rmc_bank_gate\2$GATE_BANK\3/" "$TOP_NETLIST" > "$OUT/gate/rmc_top.v"
  [ "$(grep -c '^module rmc_bank_gate' "$OUT/gate/rmc_bank_gate.v")" -eq 1 ] &&
    [ "$(grep -cE "^\s*rmc_bank_gate\s+$GATE_BANK[ (]" "$OUT/gate/rmc_top.v")" -eq 1 ] ||
    fail "$GATE_BANK could not be taken to gate level in the netlists"
  mapfile -t BANK_RTL < <(grep -L '^module rmc_top\b' "${RTL[@]}")

  # Partitions in RTL carry no power figure, so they are not traced.
  printf '%s\n' '`verilator_config' 'tracing_off -file "*/rtl/*"' > "$OUT/gate/trace.vlt"
  verilator --binary --timing -j 2 --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
    --timescale 1ns/1ps --trace --trace-underscore --top-module rmc_power_tb -Mdir "$OUT/gate" -o gate_sim \
    "$OUT/gate/trace.vlt" "${BANK_RTL[@]}" "$SOURCE/tb/rmc_expect_pkg.sv" "$SOURCE/tb/rmc_top_tb.sv" \
    tests/power/rmc_power_tb.sv "$OUT/gate/rmc_top.v" "$OUT/gate/rmc_bank_gate.v" "$SOURCE"/sim/*.v \
    "$OUT/cells.v" > "$OUT/gate_build.log" 2>&1 ||
    fail "gate-level build failed, see $OUT/gate_build.log"

  # The whole workload first, which must pass and gives the windows. The
  # bench reads its tables relative to the checkout it comes from.
  run() {
    (cd "$SOURCE" && timeout "$SIM_TIMEOUT" "$OUT/gate/gate_sim" +verilator+seed+1 +test=workload +period_ns=1.0 "$@")
  }
  run > "$OUT/workload.log" 2>&1
  grep -q '^BENCH PASS' "$OUT/workload.log" || fail "workload failed at gate level, see $OUT/workload.log"
  figure() {
    awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$OUT/workload.log"
  }
  busy_start=$(figure busy_start_ns)
  busy_end=$(figure busy_end_ns)
  idle_start=$(figure idle_start_ns)
  idle_end=$(figure idle_end_ns)
  [ -n "$busy_start" ] && [ -n "$busy_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] ||
    fail "the workload printed no power windows"
  echo "workload windows: busy $busy_start to $busy_end ns, idle $idle_start to $idle_end ns"

  # A slice from the middle of the busy window, and the whole idle window
  read -r busy_from busy_to < <(awk -v start="$busy_start" -v end="$busy_end" -v width="$BUSY_WINDOW_NS" \
    'BEGIN { middle = int((start + end) / 2); if (end - start < width) exit 1;
             print middle - width / 2, middle + width / 2 }') || fail "busy window shorter than $BUSY_WINDOW_NS ns"

  export BUSY_VCD=$OUT/busy.vcd
  export IDLE_VCD=$OUT/idle.vcd
  run +vcd="$BUSY_VCD" +vcd_from_ns="$busy_from" +vcd_to_ns="$busy_to" > "$OUT/busy_run.log" 2>&1 &
  busy_pid=$!
  run +vcd="$IDLE_VCD" +vcd_from_ns="$idle_start" +vcd_to_ns="$idle_end" > "$OUT/idle_run.log" 2>&1 &
  idle_pid=$!
  wait $busy_pid || fail "busy run failed or timed out, see $OUT/busy_run.log"
  wait $idle_pid || fail "idle run failed or timed out, see $OUT/idle_run.log"

  # Each run must have caught its state, which is eight lanes at one sample
  # per cycle or no output at all.
  for window in busy idle; do
    log=$OUT/${window}_run.log
    ! grep -q 'BENCH FAIL\|%Error' "$log" || fail "$window run: $(grep -m1 'BENCH FAIL\|%Error' "$log")"
    line=$(grep '^POWER window' "$log") || fail "$window run closed no window, see $log"
    echo "$window $line"
    read -r cycles beats < <(echo "$line" | awk '{ print $7, $9 }')
    if [ "$window" = busy ]; then
      awk -v c="$cycles" -v b="$beats" 'BEGIN { exit !(c > 0 && b >= 7.9 * c) }' ||
        fail "busy window has $beats output beats in $cycles cycles, not full load"
    else
      [ "$cycles" -gt 0 ] && [ "$beats" -eq 0 ] || fail "idle window has $beats output beats"
    fi
  done
  ls -l "$BUSY_VCD" "$IDLE_VCD"
fi

# sta's read_vcd takes any word that starts with '#' for a time stamp, and
# stops on a value change whose identifier starts with one (runs/024), so
# such identifiers are renamed first.
for window in busy idle; do
  vcd_in=$BUSY_VCD
  [ "$window" = idle ] && vcd_in=$IDLE_VCD
  python3 scripts/vcd_ids.py "$vcd_in" "$OUT/${window}_sta.vcd" || fail "$window VCD could not be read, see above"
done
export BUSY_VCD=$OUT/busy_sta.vcd
export IDLE_VCD=$OUT/idle_sta.vcd

# Power of both windows at both corners, one sta each
declare -A STA_PID STATUS VERDICT
for corner in SS TT; do
  CORNER=$corner LIBERTY="${CELL_LIBS[$corner]} $SRAM_LIBS" \
    timeout 3600 sta -no_splash -threads 1 -exit scripts/idle_power.tcl > "$OUT/power_$corner.log" 2>&1 &
  STA_PID[$corner]=$!
done
for corner in SS TT; do
  wait "${STA_PID[$corner]}"
  STATUS[$corner]=$?
  VERDICT[$corner]=$(tail -n 1 "$OUT/power_$corner.log")
  echo
  echo "== $corner"
  cat "$OUT/power_$corner.log"
done
echo

# TT is reported only, so a ratio over the limit there is no failure, but
# anything else that stops its figure is.
ratio_miss='^FAIL idle-power: idle power [0-9.]+% of full load, over 15%$'
case "${VERDICT[TT]}" in
  "PASS idle-power"*)
    [ "${STATUS[TT]}" -eq 0 ] || fail "sta at TT exited with ${STATUS[TT]}"
    ;;
  *)
    [[ "${VERDICT[TT]}" =~ $ratio_miss ]] ||
      fail "at TT: ${VERDICT[TT]#FAIL idle-power: } (exit ${STATUS[TT]}), see $OUT/power_TT.log"
    ;;
esac
case "${VERDICT[SS]}" in
  "PASS idle-power"*)
    [ "${STATUS[SS]}" -eq 0 ] || fail "sta at SS exited with ${STATUS[SS]}"
    ;;
  "FAIL idle-power"*)
    ;;
  *)
    fail "power analysis at SS ended without a verdict (exit ${STATUS[SS]}), see $OUT/power_SS.log"
    ;;
esac

# Both corners side by side
printf '%-16s %10s %10s %14s %10s\n' corner "busy mW" "idle mW" "idle leak mW" idle/busy
for corner in TT SS; do
  row=$(awk '$1 == "busy" && NF == 6 { busy = $2 }
             $1 == "idle" && NF == 6 { idle = $2; leakage = $5 }
             $1 == "idle/busy" { ratio = $4 }
             END { if (busy != "" && idle != "" && ratio != "")
                     printf "%10.3f %10.3f %14.3f %10s", busy, idle, leakage, ratio }' \
          "$OUT/power_$corner.log")
  if [ -z "$row" ]; then
    [[ "${VERDICT[SS]}" == "FAIL idle-power"* ]] || fail "no power table at $corner, see $OUT/power_$corner.log"
    row="no figures"
  fi
  if [ "$corner" = SS ]; then
    printf '%-16s %s  judged, limit 15%%\n' "${CORNER_NAME[$corner]}" "$row"
  else
    printf '%-16s %s  reported only\n' "${CORNER_NAME[$corner]}" "$row"
  fi
done
sram=$(awk '$1 == "busy" && NF == 6 { busy = $6 } $1 == "idle" && NF == 6 { idle = $6 }
            END { if (busy != "") printf "busy %.3f mW, idle %.3f mW", busy, idle }' "$OUT/power_SS.log")
echo "SRAM macros, not in the ratio: ${sram:-no figures} (typical views at either corner, so estimates)"

echo "${VERDICT[SS]/idle-power:/idle-power at SS:}"
[ "${STATUS[SS]}" -eq 0 ] || exit 1
