#!/usr/bin/env bash
# ============================================================================
# equivalence.sh    Netlist against the RTL with eqcheck
# ============================================================================
#
# tools/equivalence.sh NAME NETLIST [REMOVED_OUTPUT_PORT ..]

set -uo pipefail

name=$1
netlist=$2
shift 2
removed_ports=("$@")

threads=${EQUIV_THREADS:-4}
wall_s=${EQUIV_WALL_S:-900}
hints=${EQUIV_HINTS:-build/synth/stages}
top=celestine_tre

# eqcheck refuses a path through a link, and inputs in its working folder
work=$(realpath -m build)/eqcheck/$name
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
  libraries+=("$(ls "$lib_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib | head -1)")
  for group in INVBUF SIMPLE AO OA; do
    libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1)")
  done
done
for macro in fakeram_256x64 fakeram_256x128 fakeregfile_64x64; do
  libraries+=("$lib_dir/$macro.lib")
done

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${EQUIV_DESIGN:-design.json}") || exit 5

remove_options=()
if [ ${#removed_ports[@]} -gt 0 ]; then
  port_options=()
  for port in "${removed_ports[@]}"; do
    remove_options+=(--remove-port "$port")
    port_options+=(--port "$port")
  done
  python3 scripts/remove_ports.py --top $top "${port_options[@]}" "$netlist" "$work/in/netlist.v" || exit 5
else
  cp "$netlist" "$work/in/netlist.v" || exit 5
fi

hint_line=""
if [ -d "$hints" ]; then
  cp -r "$hints" "$work/in/stages"
  hint_line="hints: ['in/stages']"
fi

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

gatesyn ref --top $top --threads "$threads" $(printf -- '--lib %s ' "${libraries[@]}") \
  "${remove_options[@]}" --findings "$work/in/findings.txt" -o "$work/in/reference.v" $rtl \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 5; }

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Registers are free because synthesis and the layout may merge or copy them.
# With three functional clocks the glitch rule is off, so crossings and
# glitches are left to the crossing check and the bench. scan_en is held at
# 0, since the chains exist only in the layout netlist.
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'tx_clk', 'cfg_clk', 'scan_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "$hint_line"
  echo "threads: $threads"
  echo "budget_wall_s: $wall_s"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Only exit 0 is a proof. Exit 2 is no answer within the budget and fails.
cd "$work"
start=$(date +%s)
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -h "Verdict" eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
echo "equivalence $name: exit $status after $seconds s, in $work"
if [ $status -ne 0 ]; then
  tail -20 eqcheck.out
fi
exit $status
