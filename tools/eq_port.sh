#!/usr/bin/env bash
# Usage: tools/eq_port.sh WORK LAYOUT_NETLIST SYNTH_NETLIST STAGES DESKEW_DEPTH RTL...
# EQ_JOBS=layout runs only the second proof.
set -euo pipefail
work=$1 netlist=$2 synthesized=$3 stages=$4 depth=$5
shift 5
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.json "$work"/*.log
mkdir -p "$work/in"

libs=()
for flavour in R L SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libs+=("$(ls $platform/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib* | head -1)")
    done
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
parameter=()
[ "$depth" = default ] || parameter=(-G "DESKEW_DEPTH=$depth")

# REFERENCE
# The RTL ties the scan outputs low; the layout drives them from the chains, so both sides drop them.
gatesyn ref --top tmx_port "${lib_args[@]}" --remove-port scan_out --threads 8 "${parameter[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
python3 tools/drop_port.py scan_out < "$netlist" > "$work/in/layout.v"
python3 tools/drop_port.py scan_out < "$synthesized" > "$work/in/synth.v"
cp -r "$stages" "$work/in/stages"
lib_list=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')

# Two proofs: the RTL against the synthesized netlist, guided by the synthesis stages, then the synthesized
# netlist against the layout's, register by register.
write_job() {
    local job=$1 golden=$2 candidate=$3
    shift 3
    {
        echo "input_paths:"
        echo "  - [$golden]"
        echo "  - [$candidate]"
        echo "verilog_design1_top: 'tmx_port'"
        echo "verilog_design2_top: 'tmx_port'"
        echo "liberty_files: [$lib_list]"
        echo "clock: [core_clk, rx_clk, scan_clk]"
        echo "constants: {scan_en: 0}"
        echo "control_rule: off"
        echo "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]"
        echo "threads: 8"
        echo "budget_wall_s: 1200"
        echo "report_json: $job.json"
        echo "log_file: $job.log"
        printf '%s\n' "$@"
    } > "$work/$job.yaml"
}
# An x of the RTL (a read past the end of an array, a default that no case reaches) lets the netlist take
# any value there, as the reference's findings advise; the findings are printed so that the weaker claim shows.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" > "$work/x_findings.txt"; then
    golden_x=dont_care
    echo "the reference holds x, so golden_x is dont_care:"
    sed 's/^/  /' "$work/x_findings.txt"
    grep -h 'SV-276' "$work/ref.log" | sed 's/^/  /' || true
fi
write_job rtl "'in/ref.v', 'in/ref.v.boxes'" "'in/synth.v', 'in/ref.v.boxes'" \
    "mode: replace" "golden_x: $golden_x" "coarse_cells: true" "hints: ['in/stages']"
write_job layout "'in/synth.v'" "'in/layout.v'" "registers: paired" "polarity: same"

cd "$work"
for job in ${EQ_JOBS:-rtl layout}; do
    status=0
    eqcheck --config $job.yaml > $job.run.log 2>&1 || status=$?
    grep -i "verdict" $job.run.log | tail -1
    if [ "$status" -ne 0 ]; then
        tail -12 $job.run.log
        echo "equivalence check $job failed with exit $status (only 0 passes)"
        exit 1
    fi
done
