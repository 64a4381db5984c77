#!/bin/bash
# gather.sh: writes this folder's records of r47, the release run of release 1.2, from its
# clone (/work/rel12) and build folder, and compares them with r46's build and records
set -u
R=/work/rel12
B=/var/cache/polkadot-eq/rel12-build
O=/work/main/runs/r47
mkdir -p $O
hdr="r47, the release run of release 1.2: make signoff SIGNOFF_LANES=2 CPUS=0-6 THREADS=7 ROUTE_CPUS=0-7 on a clean clone of commit 5c1576b beside the locked files, empty build folder, from 19:38 UTC"
{
echo "# $hdr. Base sign-off run (make step signoff-run: signoff run signoff/eq_engine.toml -j 7), summary lines of its console output"
grep -E "^signoff [0-9]|^(PASS|FAIL|N/A|OPEN)[A-Z/]* +[a-z_]+ +[0-9]+ of|^(PASS|FAIL|N/A|OPEN)[A-Z/]* +[a-z_]+ +[a-z]|^ +fail |^figures:|^SIGNOFF" $B/signoff_base.log | grep -v "^PASS  [a-z_]* *[0-9]* pins\|^PASS  \(outline\|pins_present\|pin_shapes\|pins_on_edges\|held_bands\|bands_free_in_layout\) " | head -60
} > $O/signoff_summary.txt
{
echo "# $hdr. ECO revision's sign-off run (make step signoff-eco-run: signoff run signoff/eq_engine_eco.toml -j 8), summary lines of its console output"
grep -E "^signoff [0-9]|^(PASS|FAIL|N/A|OPEN)[A-Z/]* +[a-z_]+ +[0-9]+ of|^(PASS|FAIL|N/A|OPEN)[A-Z/]* +[a-z_]+ +[a-z]|^ +fail |^figures:|^SIGNOFF" $B/signoff_eco.log | grep -v "^PASS  \(outline\|pins_present\|pin_shapes\|pins_on_edges\|held_bands\|bands_free_in_layout\) " | head -60
} > $O/eco_signoff_summary.txt
{
echo "# $hdr: step lines of make signoff's two lanes (build/signoff_base.steps, build/signoff_eco.steps)"
echo "## base lane"; cat $B/signoff_base.steps
echo "## ECO lane"; cat $B/signoff_eco.steps
} > $O/lanes.txt
cp $B/eq_engine/own_checks.tsv $O/own_checks.tsv
cp $B/eq_engine_eco/own_checks.tsv $O/own_checks_eco.tsv
{
echo "# ECO stage of r47 on r47's routed base (flow/eco.tcl at commit 5c1576b): build/eq_engine_eco/eco.rpt and eco_classes.rpt"
cat $B/eq_engine_eco/eco.rpt
echo
cat $B/eq_engine_eco/eco_classes.rpt 2>/dev/null
} > $O/eco_stage.txt
{
echo "# make power-frozen and power-frozen-fault on r47's ECO revision, verdict lines"
grep -hE "^(PASS|FAIL)" $B/eq_engine_eco/power_frozen.log $B/eq_engine_eco/power_frozen_fault.log
} > $O/power_frozen.txt
{
echo "# make own-checks-fault in r47's base lane (commit 5c1576b), verdict lines"
grep -hE "^(PASS|FAIL)" $B/signoff_base.log | grep "tests/faults/own_" 
} > $O/own_checks_fault.txt
{
echo "# scan_en on the 4 ns test clock, run r47 (make scan-enable in r47's base lane, commit 5c1576b): scripts/scan_enable_timing.tcl reports at SS and FF"
cat $B/eq_engine/scan_enable/scan_enable_SS.rpt $B/eq_engine/scan_enable/scan_enable_FF.rpt
} > $O/scan_enable.rpt
{
echo "# make clock-groups in r47's base lane (commit 5c1576b)"
cat $B/eq_engine/clock_groups.rpt
} > $O/clock_groups.rpt
A=/var/cache/polkadot-eq/r46-build
{
echo "# r47 (release run, commit 5c1576b) against r46 (commit 797cee2; the flow's scripts and settings are the same in both commits), files compared by cmp; SPEF files by cmp after their *DATE line is dropped"
for d in eq_engine eq_engine_eco; do
  echo "## $d"
  for f in grt.guide final.def final.v final_pg.v; do
    [ -e $B/$d/$f ] || continue
    cmp -s $A/$d/$f $B/$d/$f && echo "equal      $f" || echo "different  $f"
  done
  for f in closure.spef final.spef; do
    [ -e $B/$d/$f ] || continue
    cmp -s <(grep -v '^\*DATE' $A/$d/$f) <(grep -v '^\*DATE' $B/$d/$f) && echo "equal      $f (date line aside)" || echo "different  $f"
  done
done
echo "## ECO stage reports (eco_classes.rpt, eco.drc.rpt, final.timing.rpt)"
for f in eco_classes.rpt eco.drc.rpt final.timing.rpt; do cmp -s $A/eq_engine_eco/$f $B/eq_engine_eco/$f && echo "equal      $f" || echo "different  $f"; done
echo "## sign-off figures of report.json, r46's first sign-off runs against r47's, keys whose values differ"
python3 - $A $B <<'PY'
import json, sys
a, b = sys.argv[1], sys.argv[2]
for rev in ('eq_engine', 'eq_engine_eco'):
    fa = json.load(open(f'{a}/signoff/{rev}/report.json'))['figures']
    fb = json.load(open(f'{b}/signoff/{rev}/report.json'))['figures']
    diff = [k for k in sorted(set(fa) | set(fb)) if fa.get(k) != fb.get(k)]
    print(f'{rev}: {len(fb)} figures, {len(diff)} differ' + (': ' + ', '.join(f'{k} {fa.get(k)} -> {fb.get(k)}' for k in diff) if diff else ''))
PY
} > $O/reproducibility.txt
{
echo "## records in runs/r46 against those in runs/r47, whole for the own-check tables, the first (header) line aside for the others"
for f in own_checks.tsv own_checks_eco.tsv own_checks_fault.txt scan_enable.rpt clock_groups.rpt power_frozen.txt eco_stage.txt; do
  case $f in *.tsv) n=1;; *) n=2;; esac
  if cmp -s <(tail -n +$n /work/main/runs/r46/$f) <(tail -n +$n $O/$f); then echo "equal      $f"
  else echo "different  $f:"; diff <(tail -n +$n /work/main/runs/r46/$f) <(tail -n +$n $O/$f) | sed 's/^/    /'; fi
done
} >> $O/reproducibility.txt
pat='^signoff [0-9]|^(PASS|FAIL|N/A|OPEN)[A-Z/]* +[a-z_]+ +[0-9]+ of|^(PASS|FAIL|N/A|OPEN)[A-Z/]* +[a-z_]+ +[a-z]|^ +fail |^figures:|^SIGNOFF'
rs=$(sed -n 's/^release runs start \([^ ]*\) .*/\1/p' /var/cache/polkadot-eq/rel12_release.log)
{
echo "# signoff run signoff/eq_engine.toml --release -j 7 --out build/signoff/eq_engine_release, on r47's build in its clone of commit 5c1576b beside the locked files, from $rs (beside the ECO revision's), summary lines of its console output"
grep -E "$pat" /var/cache/polkadot-eq/rel12_release_base.log
} > $O/signoff_release.txt
{
echo "# signoff run signoff/eq_engine_eco.toml --release -j 8 --out build/signoff/eq_engine_eco_release, on r47's build in its clone of commit 5c1576b beside the locked files, from $rs (beside the base's), summary lines of its console output"
grep -E "$pat" /var/cache/polkadot-eq/rel12_release_eco.log
} > $O/eco_signoff_release.txt
