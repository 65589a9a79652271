#!/usr/bin/env bash
# ============================================================
# run.sh   eqcheck of a level's last netlist against the RTL
# ============================================================

set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd -P)
level="" top="" build="" platform="" threads=8 rtl="" boxes="" libs="" open="" ports="" netlist="" via="" fault=""

while [[ $# -gt 0 ]]; do
    case $1 in
        --level)    level=$2;    shift 2 ;;
        --top)      top=$2;      shift 2 ;;
        --build)    build=$2;    shift 2 ;;
        --platform) platform=$2; shift 2 ;;
        --threads)  threads=$2;  shift 2 ;;
        --rtl)      rtl=$2;      shift 2 ;;
        --boxes)    boxes=$2;    shift 2 ;;
        --libs)     libs=$2;     shift 2 ;;
        --open)     open=$2;     shift 2 ;;
        --ports)    ports=$2;    shift 2 ;;
        --netlist)  netlist=$2;  shift 2 ;;
        --via)      via=$2;      shift 2 ;;
        --fault)    fault=$2;    shift 2 ;;
        *) echo "eqcheck: unknown option $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "eqcheck-$level: FAIL: $*" >&2
    exit 1
}

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------
for tool in gatesyn eqcheck python3 timeout realpath; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[[ -z $fault || $fault == gate || $fault == enable ]] || fail "--fault takes gate or enable, not $fault"
for step in rtl layout ${via:+route}; do
    [[ -f $here/$level.$step.yaml ]] || fail "no job template $here/$level.$step.yaml"
done
[[ -n $rtl ]] || fail "no RTL files given"
for file in $rtl; do
    [[ -f $file ]] || fail "RTL file $file is missing"
done

level_dir=$build/$level
synth=$level_dir/synth/synth.v
stages=$level_dir/synth/stages
[[ -f $synth ]] || fail "synthesized netlist $synth is missing"
[[ -f $stages/hints.lec ]] || fail "synthesis wrote no stages folder $stages"

# The last netlist of the flow. A stage that writes a netlist must have written it from its
# current database, so that an older netlist is never taken for the layout.
if [[ -z $netlist ]]; then
    for stage in place finish; do
        if [[ -f $level_dir/$stage.odb ]]; then
            [[ -f $level_dir/$stage.v ]] \
                || fail "$level_dir/$stage.odb has no netlist: the $stage stage must write $level_dir/$stage.v (write_verilog)"
            [[ ! $level_dir/$stage.v -ot $level_dir/$stage.odb ]] \
                || fail "$level_dir/$stage.v is older than $level_dir/$stage.odb"
        fi
    done
    netlist=$synth
    for candidate in $level_dir/place.v $level_dir/finish.v; do
        if [[ -f $candidate && ! $candidate -ot $netlist ]]; then
            netlist=$candidate
        elif [[ -f $candidate ]]; then
            echo "eqcheck-$level: note: $candidate is older than $netlist and is not checked"
        fi
    done
fi
[[ -f $netlist ]] || fail "netlist $netlist is missing"

# The netlist of an earlier stage through which the proof is chained. Past the clock tree only a
# netlist-to-netlist proof with registers paired by name gets an answer.
placed=""
if [[ -n $via && $netlist != "$synth" && $(realpath "$netlist") != $(realpath -m "$level_dir/$via.v") ]]; then
    placed=$level_dir/$via.v
    [[ -f $placed ]] || fail "the chained proof needs $placed"
    [[ ! $placed -ot $synth ]] || fail "$placed is older than $synth"
    [[ ! $netlist -ot $placed ]] || fail "$netlist is older than $placed"
fi
for file in $rtl; do
    if [[ $file -nt $synth ]]; then
        echo "eqcheck-$level: note: $file is newer than $synth"
    fi
done

liberty=()
for vt in RVT LVT SLVT; do
    liberty+=("$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
              "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
              "$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
              "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
              "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
liberty+=($libs)
for index in "${!liberty[@]}"; do
    [[ -f ${liberty[$index]} ]] || fail "library ${liberty[$index]} is missing"
    liberty[$index]=$(realpath "${liberty[$index]}")
done

# ------------------------------------------------------------
# Work folder
# ------------------------------------------------------------
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the
# resolved folder with every input one folder below.
name=$level
[[ -z $fault ]] || name=${level}_fault
mkdir -p "$build/eqcheck/$name"
work=$(cd "$build/eqcheck/$name" && pwd -P)
netlist=$(realpath "$netlist")
[[ -z $placed ]] || placed=$(realpath "$placed")
synth=$(realpath "$synth")
stages=$(realpath "$stages")
rtl_paths=$(realpath $rtl)
rm -rf "$work/inputs" "$work"/*.yaml "$work"/*.json "$work"/*.log "$work/result"
mkdir -p "$work/inputs/stages"
cd "$work"

# The RTL against the synthesized netlist, then that netlist against the layout's. eqcheck proves
# a netlist after the clock tree against the synthesized one in seconds, but not against the RTL.
# With a chained stage the layout step takes that stage's netlist, and the route step proves it
# against the last one.
if [[ $netlist == "$synth" ]]; then
    steps=(rtl)
elif [[ -n $placed ]]; then
    steps=(rtl layout route)
else
    steps=(rtl layout)
fi
[[ -z $fault ]] || steps=(${steps[-1]})

{
    echo "level     $level"
    echo "rtl       $(echo $rtl | wc -w) files"
    echo "synthesis $synth"
    [[ -z $placed ]] || echo "chained   $placed"
    echo "netlist   $netlist"
    echo "sha256    $(sha256sum "$netlist" | cut -d' ' -f1)"
    echo "folder    $work"
} | tee run.log

# ------------------------------------------------------------
# Reference and synthesized netlist
# ------------------------------------------------------------
ref_options=(--top "$top" --threads "$threads" -o inputs/ref.v --findings inputs/ref.findings)
for lib in "${liberty[@]}"; do
    ref_options+=(--lib "$lib")
done
for box in $boxes; do
    ref_options+=(--blackbox "$box")
done
gatesyn ref "${ref_options[@]}" $rtl_paths > ref.log 2>&1 \
    || { tail -20 ref.log >&2; fail "the reference was not written (ref.log)"; }
! grep -q "^stop" inputs/ref.findings || fail "the reference stopped (inputs/ref.findings)"

cp "$synth" inputs/synth.v

# The stages name the boxes without declaring them, so each copy gets the declarations.
for file in "$stages"/*; do
    cp "$file" inputs/stages/
    if [[ $file == *.v && -s inputs/ref.v.boxes ]]; then
        cat inputs/ref.v.boxes >> "inputs/stages/$(basename "$file")"
    fi
done

# ------------------------------------------------------------
# Layout netlist without the scan paths
# ------------------------------------------------------------
# Scan outputs leave both netlists. Box pins that the chains rewire (the slices' scan inputs at
# the top) are left open in both.
trim=(--top "$top")
for port in $ports; do
    trim+=(--port "$port")
done
for pin in $open; do
    trim+=(--open "$pin")
done

candidate=$netlist
if [[ -n $fault ]]; then
    fault_options=(--name inputs/fault.name)
    [[ $fault == gate ]] || fault_options+=(--enable)
    if ! python3 "$here/fault.py" "$netlist" inputs/fault.v "${fault_options[@]}" | tee -a run.log; then
        fail "no fault was planted"
    fi
    candidate=inputs/fault.v
fi
if [[ ${steps[-1]} == rtl && $candidate != "$netlist" ]]; then
    mv inputs/fault.v inputs/synth.v
fi
if [[ " ${steps[*]} " == *" layout "* ]]; then
    python3 "$here/trim.py" inputs/synth.v inputs/golden.v "${trim[@]}"
    python3 "$here/trim.py" "${placed:-$candidate}" inputs/net.v "${trim[@]}"
fi
if [[ " ${steps[*]} " == *" route "* ]]; then
    python3 "$here/trim.py" "$placed" inputs/placed.v "${trim[@]}"
    python3 "$here/trim.py" "$candidate" inputs/routed.v "${trim[@]}"
fi
rm -f inputs/fault.v

# ------------------------------------------------------------
# Proofs
# ------------------------------------------------------------
libraries=$(printf "'%s', " "${liberty[@]}")
total=0
for step in "${steps[@]}"; do
    sed -e "s|@TOP@|$top|g" -e "s|@THREADS@|$threads|g" -e "s|@LIBERTY@|[${libraries%, }]|" \
        "$here/$level.$step.yaml" > $step.yaml
    budget=$(sed -n 's/^budget_wall_s: *\([0-9][0-9]*\).*/\1/p' $step.yaml)
    [[ -n $budget ]] || fail "the $step job sets no budget_wall_s"

    start=$(date +%s)
    status=0
    timeout --kill-after=30 $((budget + 120)) eqcheck --config $step.yaml > $step.out 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    total=$((total + seconds))
    verdict=$(python3 -c "import json; print(json.load(open('$step.json'))['verdict'])" 2>/dev/null || echo none)
    printf "%-7s exit %s, %s, %s s\n" $step $status "$verdict" $seconds | tee -a run.log result
    grep -h "Verdict:" $step.out | sed 's/^.*\] //' | cut -c1-600 | tee -a run.log || true

    if [[ -n $fault ]]; then
        if [[ $step == route ]]; then
            if ! python3 "$here/judge.py" $step.json --status $status --fault "$(cat inputs/fault.name)" | tee -a run.log; then
                fail "the planted fault was not found (exit $status, $verdict)"
            fi
        else
            [[ $status -eq 1 && $verdict == NOT-EQUIVALENT ]] || fail "the planted fault was not found (exit $status, $verdict)"
        fi
        echo "eqcheck-$level: the planted fault was found in $seconds s"
        exit 0
    fi
    [[ $status -ne 124 && $status -ne 137 ]] || fail "$step job timed out after $seconds s"
    [[ $status -eq 0 && $verdict == EQUIVALENT ]] || fail "$step job: exit $status, $verdict (see $work/$step.out)"
    if [[ $step == route ]]; then
        if ! python3 "$here/judge.py" $step.json --status $status --netlists inputs/placed.v inputs/routed.v | tee -a run.log; then
            fail "$step job: the proof is not complete (see $work/$step.json)"
        fi
    fi
done
echo "eqcheck-$level: PASS in $total s"
