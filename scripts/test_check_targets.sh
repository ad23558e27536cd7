#!/usr/bin/env bash
# Target checks against small good and bad layouts
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/targets
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
port_lefs="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
           $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/fakeregfile_128x64.lef"
top_lefs="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
          $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/fakeram_256x64.lef $lef/fakeram7_64x28.lef $cases/lfu_port.lef"
passed=0
failed=0
reason=
shows=
pending=tests/cases/targets/pending_none.txt

# Run one layout; expect "pass" or the names of the checks that fail, where
# reason is set a failure that says it, and where shows is set a line that
# matches it. The misses listed in the pending file are open.
expect() {
    local outcome=$1 layout=$2
    shift 2
    local level=${layout%%_*}
    local lefs=$port_lefs
    [ "$level" = top ] && lefs=$top_lefs
    local log status
    # shellcheck disable=SC2086
    log=$(python3 scripts/check_targets.py "$cases/$layout" --lef $lefs \
        --config "$cases/${level}_config.mk" --pending "$pending" "$@" 2>&1)
    status=$?
    local failures
    failures=$(grep '^FAIL' <<<"$log" | sed 's/^FAIL  \([^:]*\):.*/\1/' | paste -sd, -)
    if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } ||
       { [ "$outcome" != pass ] && [ $status -ne 0 ] && [ "$failures" = "$outcome" ] &&
         { [ -z "$reason" ] || grep -q "^FAIL  .*$reason" <<<"$log"; }; } &&
       { [ -z "$shows" ] || grep -q "$shows" <<<"$log"; }; then
        passed=$((passed + 1))
        echo "pass  $layout $*: ${failures:-no failure}"
    else
        failed=$((failed + 1))
        echo "FAIL  $layout $*: exit $status, failed '${failures}', expected '$outcome'${reason:+ saying '$reason'}${shows:+ showing '$shows'}"
        sed 's/^/      /' <<<"$log"
    fi
}

echo "partition layouts"
expect pass port_good.def
expect utilization port_util.def
expect macros port_orient.def
expect "pin sides" port_pin.def
expect keepouts port_keepout.def
expect layers port_layer.def
expect slvt port_slvt.def
expect chains port_chain.def
expect input port_nopins.def
expect input port_missing.def
expect utilization port_good.def --min-util 60

echo "top layouts"
expect pass top_good.def
expect channels top_channel.def
expect outline top_outline.def
expect chains top_chain.def
expect "pin order" top_order.def
expect pass top_eco.def --eco "$cases/top_good.def"
expect "pin sides,pin order" top_eco.def
expect "pin sides" top_good.def --eco "$cases/top_good.def"
expect "pin order" top_eco.def --eco "$cases/top_order.def"

echo "ECO layouts against the base"
eco=(--eco "$cases/top_good.def" --budgets "$cases/top_eco_func.sdc" --bus "$cases/eco_bus.txt" "$cases/port_func.sdc")
expect pass top_eco.def "${eco[@]}"
expect pass top_eco_repeater.def "${eco[@]}"
expect "clock tree" top_eco_clock.def "${eco[@]}"
expect "clock tree" top_eco_flop.def "${eco[@]}"
expect "clock tree" top_eco_clockwire.def "${eco[@]}"
expect "other pins" top_eco_pin.def "${eco[@]}"
expect "disturbed cells" top_eco_removed.def "${eco[@]}"
expect budgets top_eco.def --eco "$cases/top_good.def" --budgets "$cases/top_eco_budget.sdc"
expect budgets top_eco.def --eco "$cases/top_good.def" --budgets "$cases/top_eco_func.sdc" --eco-budgets 700 590
expect pass top_eco.def --eco "$cases/top_good.def" --budgets "$cases/top_eco_func.sdc" --eco-budgets 549 502
expect route top_eco.def --eco "$cases/top_good.def" --bus "$cases/eco_bus_slow.txt" "$cases/port_func.sdc"
expect input top_eco.def --eco "$cases/top_good.def" --bus "$cases/top_eco_func.sdc" "$cases/port_func.sdc"

# Add 1,501 buffers in the free rows, one more than the ECO may disturb
crowd=$(mktemp -d)
python3 - "$cases/top_eco.def" "$crowd/top_eco_crowd.def" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
cells = "".join(f"    - crowd{n} BUFx2_ASAP7_75t_R + PLACED ( {2000 + 270 * (n % 1100)} {159300 - 270 * (n // 1100)} ) N ;\n"
                for n in range(1501))
open(sys.argv[2], "w").write(text.replace("END COMPONENTS", cells + "END COMPONENTS"))
PYTHON
cases_saved=$cases
cp "$cases"/top_config.mk "$crowd"/
cases=$crowd
expect "disturbed cells" top_eco_crowd.def --eco "$cases_saved/top_good.def"
cases=$cases_saved
rm -rf "$crowd"

echo "global route verdict of the final top"
expect pass top_good.def --grt-verdict "$cases/judge_clean.txt"
reason="30 gcell edges over the adjusted capacity by 30 tracks"
expect "global route" top_good.def --grt-verdict "$cases/judge_overflow.txt"
reason="0 last-route lines"
expect "global route" top_good.def --grt-verdict "$cases/judge_none.txt"
reason="2 last-route lines"
expect "global route" top_good.def --grt-verdict "$cases/judge_twice.txt"
reason="can't be read"
expect "global route" top_good.def --grt-verdict "$cases/judge_garbled.txt"
reason="No such file"
expect "global route" top_good.def --grt-verdict "$cases/judge_missing.txt"
reason=

# The route judge's reader of the router's log, on excerpts kept with the tools
echo "last route of a global route log"
read_route() {
    local outcome=$1 excerpt=$2 text=$3 log status
    log=$(python3 tools/grt_last_route.py "tools/grt_cases/$excerpt" 2>&1)
    status=$?
    if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; } &&
       grep -q "$text" <<<"$log"; then
        passed=$((passed + 1))
        echo "pass  $excerpt: $log"
    else
        failed=$((failed + 1))
        echo "FAIL  $excerpt: exit $status, expected $outcome saying '$text': $log"
    fi
}
read_route pass grt_clean.txt "0 gcell edges over the adjusted capacity by 0 tracks"
read_route pass grt_overflow.txt "30 gcell edges over the adjusted capacity by 30 tracks"
read_route fail grt_reroute.txt "no figure after its reroute"
read_route fail grt_garbled.txt "line 17 can't be read"
read_route fail grt_cut.txt "before the stage saves its database"
read_route fail grt_first.txt "no incremental global route"
read_route fail grt_missing.txt "No such file"

# The route judge takes a silent log for no overflow only where the last
# congestion report lists no edge either
judge() {
    local outcome=$1 congestion=$2 text=$3 log status
    log=$(tools/top_judge_grt.sh tools/grt_cases/grt_clean.txt tools/grt_cases/global_route_report.txt -10 \
        "tools/grt_cases/$congestion" 2>&1)
    status=$?
    if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; } &&
       grep -q "$text" <<<"$log"; then
        passed=$((passed + 1))
        echo "pass  judge with $congestion: $(tail -1 <<<"$log")"
    else
        failed=$((failed + 1))
        echo "FAIL  judge with $congestion: exit $status, expected $outcome saying '$text': $log"
    fi
}
judge pass congestion_none.rpt "last route: 0 gcell edges"
judge fail congestion_one_edge.rpt "congestion report lists 1 edges"

echo "repair buffers of the final top"
expect pass top_good.def --buffer-classes "$cases/classes_good.txt"
reason="no kind line for repair"
expect "repair buffers" top_good.def --buffer-classes "$cases/classes_nokind.txt"
reason="line 14 can't be read"
expect "repair buffers" top_good.def --buffer-classes "$cases/classes_garbled.txt"
reason="No such file"
expect "repair buffers" top_good.def --buffer-classes "$cases/classes_missing.txt"
reason=
expect "global route,repair buffers" top_good.def --grt-verdict "$cases/judge_overflow.txt" \
    --buffer-classes "$cases/classes_garbled.txt"

# Put exactly the bar of load, slew and timing repair buffers, then one more
bar=$(mktemp -d)
limit=$(python3 - "$cases/classes_good.txt" "$bar" <<'PYTHON'
import math
import sys
sys.dont_write_bytecode = True
sys.path.insert(0, "scripts")
import check_targets
limit = math.floor(round(check_targets.TOP_REPAIR_FLOOR * check_targets.TOP_REPAIR_MARGIN, 6))
text = open(sys.argv[1]).read()
assert "kind load_slew         3" in text
for name, count in (("classes_at_bar.txt", limit), ("classes_over_bar.txt", limit + 1)):
    open(f"{sys.argv[2]}/{name}", "w").write(text.replace("kind load_slew         3", f"kind load_slew {count - 2:9d}"))
print(limit)
PYTHON
)
expect pass top_good.def --buffer-classes "$bar/classes_at_bar.txt"
reason="= $((limit + 1)), floor"
expect "repair buffers" top_good.def --buffer-classes "$bar/classes_over_bar.txt"
reason=

echo "listed misses of the final top"
pending=$cases/pending_listed.txt
shows="^OPEN  global route: 30 gcell edges.*listed as targets.lfu_top.global_route"
expect pass top_good.def --grt-verdict "$cases/judge_overflow.txt"
shows="^OPEN  repair buffers: .* = 451, floor"
expect pass top_good.def --buffer-classes "$bar/classes_over_bar.txt"
shows="^note: targets.lfu_top.global_route is listed"
expect pass top_good.def --grt-verdict "$cases/judge_clean.txt"
shows=
reason="can't be read"
expect "global route" top_good.def --grt-verdict "$cases/judge_garbled.txt"
reason="No such file"
expect "repair buffers" top_good.def --buffer-classes "$cases/classes_missing.txt"
reason=
pending=$cases/pending_buffers.txt
expect "global route" top_good.def --grt-verdict "$cases/judge_overflow.txt" --buffer-classes "$bar/classes_over_bar.txt"
pending=$cases/pending_noreason.txt
expect input top_good.def --grt-verdict "$cases/judge_clean.txt"
pending=$cases/pending_missing.txt
expect input top_good.def
pending=$cases/pending_none.txt

# Put release 1.1's overflow and buffers, the bars of release 1.2, then one
# more of each
sed 's/30 gcell edges over the adjusted capacity by 30 tracks/46 gcell edges over the adjusted capacity by 46 tracks/' \
    "$cases/judge_overflow.txt" > "$bar/judge_at_bar.txt"
sed 's/30 gcell edges over the adjusted capacity by 30 tracks/47 gcell edges over the adjusted capacity by 47 tracks/' \
    "$cases/judge_overflow.txt" > "$bar/judge_over_bar.txt"
sed 's/kind load_slew         3/kind load_slew      1037/' "$cases/classes_good.txt" > "$bar/classes_at_1_2.txt"
sed 's/kind load_slew         3/kind load_slew      1038/' "$cases/classes_good.txt" > "$bar/classes_over_1_2.txt"

echo "bars of release 1.2"
pending=$cases/pending_listed.txt
expect pass top_good.def --grt-verdict "$bar/judge_at_bar.txt" --buffer-classes "$bar/classes_at_1_2.txt"
reason="47 gcell edges on the last route, bar 46"
expect "global route 1.2" top_good.def --grt-verdict "$bar/judge_over_bar.txt"
reason="1040 load, slew and repair buffers, bar 1039"
expect "repair buffers 1.2" top_good.def --buffer-classes "$bar/classes_over_1_2.txt"
pending=$cases/pending_none.txt
reason=
expect "global route,global route 1.2,repair buffers,repair buffers 1.2" top_good.def \
    --grt-verdict "$bar/judge_over_bar.txt" --buffer-classes "$bar/classes_over_1_2.txt"
# Hold a layout of another grade to its own bars: the aim of release 1.2's
# edges, a floor from the classes' own routes, no release 1.2 buffer bar,
# and listed misses under the grade's level name
echo "bars of another grade"
sed 's/floor     0 hold    3/floor     5 hold    3/' "$cases/classes_good.txt" > "$bar/classes_floor5.txt"
pending=$cases/pending_listed.txt
reason="30 gcell edges on the last route, bar 29"
expect "global route,global route 1.2" top_good.def --grt-verdict "$cases/judge_overflow.txt" --level lfu_top_1ghz \
    --overflow-aim 29
pending=$cases/pending_none.txt
reason="floor 0 on these routes, bar 0"
expect "repair buffers" top_good.def --buffer-classes "$cases/classes_good.txt" --repair-floor classes --repair-aim none
reason=
shows="floor 5 on these routes, bar 6"
expect pass top_good.def --buffer-classes "$bar/classes_floor5.txt" --repair-floor classes --repair-aim none
pending=$cases/pending_listed.txt
shows="^OPEN  global route: 30 gcell edges.*listed as targets.lfu_top.global_route"
expect pass top_good.def --grt-verdict "$cases/judge_overflow.txt" --overflow-aim 30
shows=
pending=$cases/pending_none.txt

# Hold a grade's pins to another grade's, then move one pin by one site
echo "pins of another grade"
expect pass top_good.def --same-pins "$cases/top_good.def"
sed '0,/PLACED ( 26000 160000/s//PLACED ( 26192 160000/' "$cases/top_good.def" > "$bar/top_moved_pin.def"
reason="1 differ from the other grade's.*sch0_req_valid"
expect "same pins" top_good.def --same-pins "$bar/top_moved_pin.def"
reason="No such file"
expect input top_good.def --same-pins "$bar/missing.def"
reason=
rm -rf "$bar"

# Add six SLVT spare gates and their two tie cells to the top: counted
# apart, they leave the top's own cells alone, and counted with them, they
# would put its SLVT share over 25%
spares=$(mktemp -d)
python3 - "$cases/top_good.def" "$spares" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
def cells(prefix):
    gates = "".join(f"    - {prefix}c01_NAND2xp5_{n} NAND2xp5_ASAP7_75t_SL + PLACED ( {2000 + 540 * n} 159300 ) N ;\n"
                    for n in range(6))
    ties = (f"    - {prefix}c01_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 6000 159300 ) N ;\n"
            f"    - {prefix}c01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 6540 159300 ) N ;\n")
    return gates + ties
for name, prefix in (("top_spares.def", "spare_"), ("top_unspared.def", "extra_")):
    open(f"{sys.argv[2]}/{name}", "w").write(text.replace("END COMPONENTS", cells(prefix) + "END COMPONENTS"))
PYTHON
cp "$cases"/top_config.mk "$spares"/

echo "spare cells of the new base"
cases_saved=$cases
cases=$spares
shows="^spare cells: 8 (6 gates, 2 tie cells), counted apart"
expect pass top_spares.def
shows="^PASS  slvt: 0 of 10 cells"
expect pass top_spares.def
shows="repair buffers: .* = 5, floor 375, bar 450; classes hold 5; 8 spare cells apart"
expect pass top_spares.def --buffer-classes "$cases_saved/classes_good.txt"
shows=
reason="6 of 18 cells"
expect slvt top_unspared.def
reason=
cases=$cases_saved
rm -rf "$spares"

# The open items after sign-off: listed misses and each level's verdict
echo "open items"
open_items() {
    local outcome=$1 text=$2 log status
    shift 2
    log=$(python3 scripts/open_items.py "$@" 2>&1)
    status=$?
    if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; } &&
       grep -q "$text" <<<"$log"; then
        passed=$((passed + 1))
        echo "pass  open items $*: $(tail -1 <<<"$log")"
    else
        failed=$((failed + 1))
        echo "FAIL  open items $*: exit $status, expected $outcome saying '$text': $log"
    fi
}
open_items pass "open:   targets.lfu_top.global_route: the top's last global route overflows" \
    --pending "$cases/pending_listed.txt" "$cases/report_pass.json"
open_items pass "sign-off of lfu_top: SIGNOFF PASS" --pending "$cases/pending_listed.txt" "$cases/report_pass.json"
open_items fail "no verdict in $cases/report_missing.json" --pending "$cases/pending_none.txt" "$cases/report_missing.json"
open_items fail "has no reason" --pending "$cases/pending_noreason.txt" "$cases/report_pass.json"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
