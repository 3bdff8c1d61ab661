#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail
top=$1
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real work folder with its
# inputs one folder below.
work=$(realpath -m "$2")
netlist=$(realpath "$3")
shift 3
sources=$(realpath "$@")
# hints from the synthesis run that the netlist's cells come from, beside the netlist unless EQUIV_STAGES names it
synthesis=$(dirname "$netlist")
stages=$(realpath "${EQUIV_STAGES:-$synthesis/stages}")
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${THREADS:-8}
rm -rf "$work"
mkdir -p "$work/in"

# liberty of every cell that either design may hold
liberty=()
for vt in RVT LVT SLVT; do
  liberty+=("$libs"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib)
  for group in INVBUF SIMPLE AO OA; do
    liberty+=("$(ls "$libs"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1)")
  done
done
liberty+=("$libs/fakeram_256x128.lib")

# reference from the RTL
echo "equivalence: writing the reference of $top"
lib_options=()
for file in "${liberty[@]}"; do
  lib_options+=(--lib "$file")
done
gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $sources

# netlist without the scan outputs
# The RTL ties scan_out low, so scan is compared in the functional mode with scan_en held at 0. In a routed
# netlist the port buffers of scan_out stay and drive an inner wire.
echo "equivalence: copying $netlist without scan_out"
sed -E -e '/^ *assign scan_out\[/d' -e 's/^( *)output (\[[0-9]+:0\]) scan_out;/\1wire \2 scan_out;/' -e 's/^( *scan_in),$/\1);/' \
  -e '/^ *scan_out\);$/d' "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/st"

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${liberty[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  # A register with only a synchronous clear, such as one built on a spare flop, matches its RTL only from a reset.
  if [ -n "${EQUIV_RESET:-}" ]; then
    echo "reset: {$EQUIV_RESET}"
    echo "reset_cycles: 2"
  fi
  echo "hints: ['in/st']"
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# check
echo "equivalence: proving $netlist against the RTL of $top"
cd "$work"
eqcheck --config job.yaml
echo "equivalence: $top PASS"
