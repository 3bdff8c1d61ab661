#!/bin/bash
# Four-state reset simulation of the RTL and the synthesized levels
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${SIM_THREADS:-2}
time_limit=${SIM_TIME_LIMIT:-600}
simulator=${SIM:-}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "reset-x: FAIL $*"
  exit 1
}

# read the options
# The bad input is a copy of the engine netlist whose credit flop has lost its data input, to see the check fail.
bad_input=0
grade=
while [ $# -gt 0 ]; do
  case $1 in
    --bad-input)
      bad_input=1
      shift
      ;;
    --grade)
      [ $# -ge 2 ] || fail "--grade needs a grade name, such as 1ghz"
      grade=$2
      shift 2
      ;;
    *) break ;;
  esac
done

# sources and netlists of the released levels, or of a speed grade
# Revision C's layout is an ECO on the spare-cell base, so its only synthesized level is the patched engine.
sources=rtl
netlists=$build
suffix=
sources_target=revb-sources
levels=(cep_engine cep_predicate cep_top)
case $grade in
  "") ;;
  1ghz)
    sources=$build/revb/rtl
    netlists=$build/1ghz
    suffix=_1ghz
    ;;
  1ghz_spare)
    sources=$build/revb/rtl
    netlists=$build/1ghz_spare
    suffix=_1ghz_spare
    ;;
  1ghz_revc)
    sources=$build/revc/rtl
    netlists=$build/1ghz_revc
    suffix=_1ghz_revc
    sources_target=revc-sources
    levels=(cep_engine)
    ;;
  *) fail "unknown grade $grade (1ghz, 1ghz_spare or 1ghz_revc)" ;;
esac
if [ -n "$grade" ]; then
  [ -f "$sources/cep_engine.sv" ] || fail "$sources holds no RTL of the $grade grade (make $sources_target writes it)"
  echo "reset-x: $grade grade, RTL from $sources and netlists from $netlists"
fi
out=${RESET_X_OUT:-$build/checks/reset_x$suffix}
if [ $bad_input -eq 1 ]; then
  out=${RESET_X_OUT:-$build/checks/bad/reset_x$suffix}
fi
configurations=("$@")
if [ ${#configurations[@]} -eq 0 ]; then
  configurations=(rtl "${levels[@]}")
fi
if [ $bad_input -eq 1 ]; then
  configurations=(cep_engine)
fi
[ -n "$simulator" ] || fail "SIM names no simulator (make sets it from the tool layer)"
command -v "$simulator" > /dev/null || fail "the simulator $simulator is not installed"

# copy the netlists first, because the flow may rewrite them during the check
needed=()
for configuration in "${configurations[@]}"; do
  case $configuration in
    rtl) ;;
    cep_engine|cep_predicate) needed+=("$configuration") ;;
    cep_top) needed+=(cep_top cep_engine cep_predicate) ;;
    *) fail "unknown configuration $configuration (rtl, cep_engine, cep_predicate or cep_top)" ;;
  esac
done
for level in $(printf '%s\n' "${needed[@]}" | sort -u); do
  [ -f "$netlists/$level/1_synth.v" ] || fail "$netlists/$level/1_synth.v is missing"
  mkdir -p "$out/$level"
  cp "$netlists/$level/1_synth.v" "$out/$level/1_synth.v"
  echo "reset-x: copied $netlists/$level/1_synth.v ($(date -r "$netlists/$level/1_synth.v" +%H:%M:%S)) into $out/$level"
done

# break the credit flop of the engine copy
if [ $bad_input -eq 1 ]; then
  perl -0777 -i -pe 's/(\\u_input_fifo\.req_credit\S*\s*\([^;]*?)\.D\([^)]*\)/$1.D()/ or die "no credit flop\n"' \
    "$out/cep_engine/1_synth.v" || fail "the bad input could not be made"
  echo "reset-x: bad input, the data input of the engine's req_credit flop is left open in $out/cep_engine/1_synth.v"
fi

# the kit's cell models, with copies renamed for the low and super-low threshold cells
models=()
mkdir -p "$out/cells"
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 empty; do
  source_file=$kit_models/asap7sc7p5t_$group.v
  [ $group = empty ] && source_file=$kit_models/empty.v
  [ -f "$source_file" ] || fail "the kit has no cell model $source_file"
  for threshold in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" "$source_file" > "$out/cells/${threshold}_$group.v"
    models+=("$out/cells/${threshold}_$group.v")
  done
done

# RTL without the modules that a netlist replaces
rtl_except() {
  for file in "$sources"/*.sv; do
    case " $* " in
      *" $file "*) ;;
      *) echo "$file" ;;
    esac
  done
}

failed=()
for configuration in "${configurations[@]}"; do
  work=$out/run_$configuration
  mkdir -p "$work"

  # sources of the configuration
  case $configuration in
    rtl)
      rtl_except > "$work/files.f"
      echo tb/ICGx1_ASAP7_75t_R.v >> "$work/files.f"
      ;;
    cep_engine|cep_predicate)
      rtl_except "$sources/$configuration.sv" > "$work/files.f"
      echo "$out/$configuration/1_synth.v" >> "$work/files.f"
      printf '%s\n' "${models[@]}" >> "$work/files.f"
      ;;
    cep_top)
      printf "$out/%s/1_synth.v\n" cep_top cep_engine cep_predicate > "$work/files.f"
      printf '%s\n' "${models[@]}" >> "$work/files.f"
      ;;
  esac
  printf '%s\n' tb/fakeram_256x128.v tests/reset_x_tb.sv >> "$work/files.f"

  # simulate from an unknown start
  echo "reset-x: simulating $configuration ($(wc -l < "$work/files.f") files, log $work/simulation.log)"
  start=$(date +%s)
  code=0
  timeout "$time_limit" "$simulator" reset_x_tb "$work/files.f" "$threads" > "$work/simulation.log" 2>&1 || code=$?
  grep '^reset-x: \|^RESET-X' "$work/simulation.log" | sed 's/^/  /' || true
  last=$(grep -v '^\s*$' "$work/simulation.log" | tail -n 1 || true)
  if [ $code -eq 124 ]; then
    echo "reset-x: FAIL $configuration ran past $time_limit s"
    failed+=("$configuration")
  elif [ $code -ne 0 ] || [ "$last" != "RESET-X PASS" ]; then
    echo "reset-x: FAIL $configuration (exit code $code, last line '$last')"
    failed+=("$configuration")
  else
    echo "reset-x: ok $configuration in $(( $(date +%s) - start )) s"
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "reset-x: FAIL ${#failed[@]} of ${#configurations[@]} configurations: ${failed[*]}"
  exit 1
fi
echo "reset-x: no control output is unknown after reset in ${configurations[*]}"
