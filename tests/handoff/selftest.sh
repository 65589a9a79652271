#!/usr/bin/env bash
# ============================================================
# selftest.sh   Bad inputs that each view check must refuse
# ============================================================
# selftest.sh OUT HANDOFF TOP_DEF TOLERANCE "BUDGET_FIGURES" "UNTIMED" "SLICES"

set -u
out=$1 handoff=$2 top_def=$3 tolerance=$4 figures=$5 untimed=$6 slices=$7
failed=0

# expect NAME STATUS PATTERN COMMAND...: the command must exit with STATUS and print PATTERN
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    "$@" > "$out/$name.out" 2>&1
    local got=$?
    if [ "$got" -ne "$status" ] || ! grep -q -- "$pattern" "$out/$name.out"; then
        echo "selftest: $name: exit $got, expected $status with '$pattern'"
        tail -5 "$out/$name.out"
        failed=1
        return
    fi
    echo "selftest: $name: $(grep -m1 -- "$pattern" "$out/$name.out")"
}

lef=$handoff/ec_top/ec_top.lef
abstract() { python3 scripts/check_abstract.py --lef "$1" --def "$top_def" --supply-layer M9 --supply VDD VSS VDD_PLL VSS_PLL; }

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------
# One write-port pin moved by one port pitch (84 nm), the VDD straps put on M8, and a file cut short
python3 - "$lef" "$out/moved_pin.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("PIN wr_data[7]")
rect = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;")
found = rect.search(text, start)
x1, y1, x2, y2 = (float(v) for v in found.groups())
moved = f"RECT  {x1 + 0.084:.3f} {y1} {x2 + 0.084:.3f} {y2} ;"
open(sys.argv[2], "w").write(text[:found.start()] + moved + text[found.end():])
PY
expect abstract_moved_pin 1 "miss: pin wr_data\[7\]" abstract "$out/moved_pin.lef"

python3 - "$lef" "$out/supply_m8.lef" <<'PY'
import sys
text = open(sys.argv[1]).read()
start = text.index("PIN VDD\n")
end = text.index("END VDD\n", start)
open(sys.argv[2], "w").write(text[:start] + text[start:end].replace("LAYER M9", "LAYER M8") + text[end:])
PY
expect abstract_supply_m8 1 "miss: supply pin VDD has shapes on M8" abstract "$out/supply_m8.lef"

head -c 20000 "$lef" > "$out/cut.lef"
expect abstract_cut 2 "cannot run" abstract "$out/cut.lef"

# ------------------------------------------------------------
# Timing models
# ------------------------------------------------------------
# A setup 3 ps tighter than flat timing, the clock latency left without its derates, and a line
# of flat figures that cannot be read
models() { python3 scripts/check_model.py --tolerance "$tolerance" "$@"; }
flat_ss=$handoff/checks/model_flat_ss.tsv
flat_ff=$handoff/checks/model_flat_ff.tsv

python3 - "$handoff/ec_top/ec_top_ss.lib" "$out/setup.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("pll_trim[0]")')
start = text.index("setup_rising", start)
found = re.compile(r'values\("([-0-9.]+)').search(text, start)
value = float(found.group(1)) + 3.0
open(sys.argv[2], "w").write(text[:found.start(1)] + f"{value:.2f}" + text[found.end(1):])
PY
expect models_setup 1 "miss: ss: pll_trim\[0\] setup rise" \
    models --latency-derate 0.95 1.05 --corner ss "$out/setup.lib" "$flat_ss"

expect models_underated 1 "miss: ff: ref_clk max_clock_tree_path" \
    models --latency-derate 1.0 1.0 --corner ff "$handoff/ec_top/ec_top_ff.lib" "$flat_ff"

sed '3s/\t[-0-9.]*\t/\tn\/a\t/' "$flat_ss" > "$out/unread.tsv"
expect models_unread 2 "cannot run" \
    models --latency-derate 0.95 1.05 --corner ss "$handoff/ec_top/ec_top_ss.lib" "$out/unread.tsv"

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------
# The slice's constraints with a budget loosened to the whole cycle must pass, so that the check
# is seen to tell the two apart; a write input that the top leaves untimed and an unread port
# delay must stop it.
budgets() { python3 scripts/port_budgets.py check --figures $1 --corners ss ff --period 640 --slice-sdc "$2" \
                --slices $slices --untimed $untimed; }

sed -e 's/^set input_budget  380/set input_budget  640/' -e 's/^set output_budget 380/set output_budget 640/' \
    -e 's/-min 0              \$data_inputs/-min -100 $data_inputs/' \
    -e 's/-min 0              \$data_outputs/-min -100 $data_outputs/' \
    constraints/ec_slice.func.sdc > "$out/loose.sdc"
expect budgets_loose 0 "budgets: pass" budgets "$figures" "$out/loose.sdc"

tight=""
for file in $figures; do
    sed 's/^\(u_slice_se\tss\twr_data\[3\]\tinput\t[^\t]*\)\t[^\t]*\t[^\t]*/\1\t\t/' "$file" > "$out/$(basename "$file")"
    tight="$tight $out/$(basename "$file")"
done
sed -i 's/^\(u_slice_se\tff\twr_data\[3\]\tinput\t[^\t]*\)\t[^\t]*\t[^\t]*/\1\t\t/' $tight
expect budgets_untimed 2 "cannot run: u_slice_se/wr_data\[3\]: not timed in the top" budgets "$tight" constraints/ec_slice.func.sdc

sed 's/^set_output_delay {\*}\$outside -max \$output_budget \$data_outputs/set_output_delay -clock clk_core -max 380 $data_outputs/' \
    constraints/ec_slice.func.sdc > "$out/unread.sdc"
expect budgets_unread 2 "cannot run: .*unread port delay" budgets "$figures" "$out/unread.sdc"

if [ $failed -ne 0 ]; then
    echo "selftest: a bad input was not refused as expected"
    exit 1
fi
echo "selftest: every bad input refused, and the loosened budgets passed"
