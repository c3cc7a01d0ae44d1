#!/bin/bash
# The sign-off timing of release 1.2's layout taken to the layout's own final report and to the flat
# read-back session one input at a time: OpenROAD runs the sign-off command's timer, laypnr the layout's.
# Usage: tools/timing_terms.sh BUILD SIGNOFF_RUN, where SIGNOFF_RUN is a sign-off run's folder with its
# timing group on the kit's cell Liberty (signoff/zsr_chip_r13.toml with -D layout=eco).
set -euo pipefail
build=$1
signoff_run=$2
terms=$build/terms
spef=$terms/spef
db=$build/eco/layout/final.odb
signoff_db=$signoff_run/layout/final.odb
mkdir -p $spef
rm -f $spef/variants.log

# the layout's extraction at nominal, maximum and minimum RC, as the hand-off writes it
for rc in nom max min; do
  ZSR_BUILD=$build/eco ZSR_VIEW=spef_$rc laypnr -exit flow/handoff.tcl > $spef/layout_$rc.log 2>&1
  cp $build/eco/handoff/zsr_chip_$rc.spef $spef/layout_$rc.spef
done
# the same extraction with the technology LEF's cut resistances
CUTS_DB=$db CUTS_SPEF=$spef/cuts_nom.spef laypnr -exit scripts/extract_cuts.tcl > $spef/cuts_nom.log 2>&1

# variants: RC corner by the unit line, pad nets taken out or added
variant() { python3 scripts/spef_variant.py "$@" 2>> $spef/variants.log; }
for corner in slow fast; do
  case $corner in
    slow) signoff_spef=$signoff_run/parasitics/slow_1p08V_125C.spef; rc=max; scale=1.12 ;;
    fast) signoff_spef=$signoff_run/parasitics/fast_1p32V_m40C.spef; rc=min; scale=0.88 ;;
  esac
  cp $signoff_spef $spef/signoff_$rc.spef
  variant $signoff_spef --out $spef/signoff_nom_$corner.spef --c-unit 1
  variant $signoff_spef --out $spef/signoff_${rc}_padnets.spef --port-nets-from $spef/layout_nom.spef
  variant $spef/cuts_nom.spef --out $spef/cuts_${rc}_nopads.spef --drop-port-nets --c-unit $scale
  variant $spef/layout_nom.spef --out $spef/layout_${rc}_nopads.spef --drop-port-nets --c-unit $scale
done
variant $spef/cuts_nom.spef --out $spef/cuts_nom_nopads.spef --drop-port-nets
variant $spef/layout_nom.spef --out $spef/layout_nom_nopads.spef --drop-port-nets

# sessions: label, tool, cell Liberty, database, parasitics, further settings
sessions() {
  local corner=$1 rc=$2
  cat <<LIST
signoff openroad kit $signoff_db $spef/signoff_$rc.spef
signoff_cells013 openroad platform $signoff_db $spef/signoff_$rc.spef
signoff_padnets openroad kit $signoff_db $spef/signoff_${rc}_padnets.spef
signoff_noderate openroad kit $signoff_db $spef/signoff_$rc.spef TERM_DERATE=off
timer laypnr kit $db $spef/signoff_$rc.spef
timer_noderate laypnr kit $db $spef/signoff_$rc.spef TERM_DERATE=off
nominal laypnr kit $db $spef/signoff_nom_$corner.spef
extractor laypnr kit $db $spef/cuts_nom_nopads.spef
cuts laypnr kit $db $spef/layout_nom_nopads.spef
padnets laypnr kit $db $spef/layout_nom.spef
cuts_padnets laypnr kit $db $spef/cuts_nom.spef
flow laypnr kit $db extract
flow_ocv laypnr kit $db extract TERM_ANALYSIS=on_chip_variation
flow_noderate laypnr kit $db extract TERM_DERATE=off
flat_extractor laypnr kit $db $spef/cuts_${rc}_nopads.spef
flat_cuts laypnr kit $db $spef/layout_${rc}_nopads.spef
flat_padnets laypnr kit $db $spef/layout_$rc.spef
flat laypnr platform $db $spef/layout_$rc.spef
LIST
}
run_session() {
  local mode=$1 corner=$2 label=$3 tool=$4 cells=$5 database=$6 parasitics=$7
  shift 7
  local out=$terms/sessions/$mode.$corner
  mkdir -p $out
  local command="laypnr -exit"
  [ $tool = openroad ] && command="openroad -no_init -no_splash -exit"
  if ! env "$@" TERM_MODE=$mode TERM_CORNER=$corner TERM_CELLS=$cells TERM_DB=$database TERM_SPEF=$parasitics \
    TERM_LABEL=$label TERM_OUT=$out TERM_PATHS=scripts/timing_paths.tsv $command scripts/path_terms.tcl > $out/$label.log 2>&1; then
    echo "FAIL $mode $corner $label: $(tail -n 1 $out/$label.log)"
    return 1
  fi
}
export -f run_session
export terms
for mode_corner in capture:slow shift:slow func:slow capture:fast shift:fast func:fast; do
  mode=${mode_corner%:*}
  corner=${mode_corner#*:}
  rc=$([ $corner = slow ] && echo max || echo min)
  sessions $corner $rc | sed "s/^/$mode $corner /"
done | xargs -P 3 -L 1 bash -c 'run_session "$@"' _

# the flat read-back session itself, on the same SPEF
for corner in slow fast; do
  rc=$([ $corner = slow ] && echo max || echo min)
  PORT_CORNER=$corner PORT_CELLS=signoff PORT_DB=$db PORT_SPEF=$spef/layout_$rc.spef PORT_OUT=$terms/flat_$corner.tsv \
    laypnr -exit scripts/port_timing.tcl > $terms/flat_$corner.log 2>&1
done

python3 scripts/timing_terms.py $terms $signoff_run > $terms/terms.txt
cat $terms/terms.txt
