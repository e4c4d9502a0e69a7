#!/bin/bash
# ---------------------------------------------------------------------------
# derate_case.sh    derate case in laypnr and openroad, side by side
# ---------------------------------------------------------------------------
# tools/derate_case.sh CASE_DIR THREADS [ROUTER_LATE]

set -uo pipefail
if [ $# -lt 2 ]; then
    echo "usage: tools/derate_case.sh CASE_DIR THREADS [ROUTER_LATE]" >&2
    exit 2
fi
case_dir=$1 threads=$2 router_late=${3:-1.05}
tolerance=0.5
mkdir -p "$case_dir"

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------

# setup:wires:kind:order:source
rows=()
for wires in estimate spef; do
    rows+=("single:$wires:none:after:command")
    for kind in all cell_delay net_delay cell_check data clock cell_delay+net_delay; do
        for order in before after; do
            rows+=("single:$wires:$kind:$order:command")
        done
    done
done
rows+=("single:ideal:none:after:command" "single:ideal:all:after:command")
for wires in estimate spef; do
    for order in before after; do
        rows+=("scenes:$wires:constraints:$order:sdc")
    done
done

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

run_row() {
    local timer=$1 late=$2 row=$3 setup wires kind order source
    IFS=: read -r setup wires kind order source <<< "$row"
    DERATE_CASE_DIR=$case_dir DERATE_TIMER=$timer DERATE_SETUP=$setup DERATE_WIRES=$wires \
    DERATE_KIND=$kind DERATE_ORDER=$order DERATE_SOURCE=$source DERATE_LATE=$late \
        $timer -threads "$threads" -no_init -exit tools/derate_case.tcl \
        > "$case_dir/$timer.log" 2>&1
    grep '^derate_case:' "$case_dir/$timer.log" | awk '{print $4, $5, $6, $7}'
}

printf '%-52s  %-35s  %-35s  %s\n' "" "laypnr" "openroad" ""
printf '%-52s  %8s %8s %8s %8s  %8s %8s %8s %8s  %6s\n' \
    "setup:wires:kind:order:source" "setup at" "slack" "hold at" "slack" \
    "setup at" "slack" "hold at" "slack" "diff"
failed=0
for row in "${rows[@]}"; do
    router=$(run_row laypnr "$router_late" "$row")
    open=$(run_row openroad 1.05 "$row")
    if [ -z "$router" ] || [ -z "$open" ]; then
        echo "derate_case: $row gave no figures, see $case_dir/*.log"
        failed=1
        continue
    fi
    diff=$(awk -v a="$router" -v b="$open" 'BEGIN {
        split(a, x, " "); split(b, y, " "); worst = 0
        for (i = 1; i <= 4; i++) { d = x[i] - y[i]; if (d < 0) d = -d; if (d > worst) worst = d }
        printf "%.2f", worst }')
    printf '%-52s  %8.2f %8.2f %8.2f %8.2f  %8.2f %8.2f %8.2f %8.2f  %6s\n' "$row" $router $open "$diff"
    if awk -v d="$diff" -v t="$tolerance" 'BEGIN { exit !(d > t) }'; then
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "derate_case: FAIL, the timers differ by more than $tolerance ps on a row"
    exit 1
fi
echo "derate_case: PASS, the timers agree within $tolerance ps on ${#rows[@]} rows"
