#!/usr/bin/env bash
# ============================================================================
# simulate.sh : one Poppy run with a plain exit status
# ============================================================================
set -uo pipefail

sim_exe=${SIM_EXE:-poppy}
threads=${SIM_THREADS:-4}
wall_s=${SIM_WALL_S:-300}

log=""
options=()
plusargs=()
stop_ps=""

while [[ $# -gt 0 ]]; do
  case $1 in
    --log)      log=$2; shift 2 ;;
    --files)    options+=(-f "$2"); shift 2 ;;
    --top)      options+=(--top "$2"); shift 2 ;;
    --include)  options+=(-I "$2"); shift 2 ;;
    --library)  options+=(-y "$2" +libext+.sv+.v); shift 2 ;;
    --define)   options+=("+define+$2"); shift 2 ;;
    --seed)     options+=(--seed "$2"); shift 2 ;;
    --zero-delay) options+=(-nospecify); shift ;;
    --activity) options+=(--activity "$2" --activity-scope "$3" --activity-from "$4"); shift 4 ;;
    --stop)     stop_ps=$2; options+=(-timeout "$2"); shift 2 ;;
    --random-start)
      options+=("--two-state=random:$2")
      IFS=, read -ra modules <<< "$3"
      for module in "${modules[@]}"; do options+=(--two-state-module "$module"); done
      shift 3 ;;
    +*)         plusargs+=("$1"); shift ;;
    *)          echo "simulate.sh: unknown option $1" >&2; exit 1 ;;
  esac
done

if [[ -z $log ]]; then
  echo "simulate.sh: --log is required" >&2
  exit 1
fi
if ! command -v "$sim_exe" > /dev/null; then
  echo "simulation: simulator $sim_exe not found"
  exit 1
fi

status=$log.status
rm -f "$status"

# Ticks are picoseconds, since every bench and cell model sets 1 ps precision
timeout --signal=KILL "$wall_s" "$sim_exe" sim --threads "$threads" "${options[@]}" \
  --status "$status" --status-ended "${plusargs[@]}" > "$log" 2>&1
code=$?

if [[ $code -eq 137 ]]; then
  echo "simulation: failed, wall-clock limit of $wall_s s reached"
  exit 1
fi
if [[ ! -s $status ]]; then
  echo "simulation: failed, exit $code and no status (see $log)"
  exit 1
fi

# Every error of the run on a line of its own: time in ps, scope, message
awk '/^ERROR: / { sub(/^ERROR: [^ ]*: /, ""); message = $0; next }
     message != "" && $1 == "Time:" && $3 == "Scope:" { print $2, $4, message }
     { message = "" }' "$log" > "$log.errors"

# Exit 0 when the run reached $finish without an error and 2 when it was
# stopped at the --stop time without one, 3 and 4 for the same after errors
# or failed assertions, and 1 for anything else: $fatal, a source that does
# not compile, or the wall-clock limit
read -r run_word run_errors < <(sed -n 1p "$status")
read -r end_word end_ps < <(sed -n 2p "$status")

if [[ $run_word == ran && $run_errors == 0 && $end_word == finish && $code -eq 0 ]]; then
  echo "simulation: finished at $end_ps ps"
  exit 0
fi
if [[ -n $stop_ps && $run_word == stopped && $run_errors == 0 && $end_word == timeout ]]; then
  echo "simulation: stopped at $end_ps ps"
  exit 2
fi
if [[ $run_word == ran && $end_word == finish ]]; then
  echo "simulation: finished with $run_errors errors at $end_ps ps"
  exit 3
fi
if [[ -n $stop_ps && $run_word == stopped && $end_word == timeout ]]; then
  echo "simulation: stopped with $run_errors errors at $end_ps ps"
  exit 4
fi
if [[ $run_word == refused ]]; then
  echo "simulation: failed, the sources were refused (see $log)"
  exit 1
fi
echo "simulation: failed, $run_word $run_errors, $end_word at ${end_ps:-?} ps (see $log)"
exit 1
