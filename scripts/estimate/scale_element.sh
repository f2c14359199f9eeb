#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/estimate
released=$work/released
mkdir -p "$released"

# synthesis settings as the Makefile passes them, with the SS libraries made
settings=$(make -s --no-print-directory -f Makefile -f - estimate-settings <<'MAKE'
estimate-settings: $(SYNTH_LIBS)
	@echo '$(call SYNTH_ENV,estimate) MACRO_LIBS="$(MACRO_LIBS)" FLOW_HOME=$(FLOW_HOME)'
MAKE
)
eval "export $settings"

git show b4a15e0:rtl/top/hru_scale.sv > "$released/hru_scale.sv"
git show b4a15e0:rtl/top/hru_scale_element.sv > "$released/hru_scale_element.sv"

# name, top, sources
designs=(
  "element_released|hru_scale_element_reference|tests/scale/hru_scale_element_reference.sv"
  "element_new|hru_scale_element|rtl/lane/lane_carry_save.sv rtl/top/hru_scale_element.sv"
  "scale_released|hru_scale|$released/hru_scale_element.sv $released/hru_scale.sv"
  "scale_new|hru_scale|rtl/lane/lane_carry_save.sv rtl/top/hru_scale_element.sv rtl/top/hru_scale.sv"
)

table=$work/scale_element.txt
{
  echo "scaling element and hru_scale, each synthesized alone by flow/common/synth.tcl at SS, 1,040 ps"
  echo "estimate without wires: ideal clock and wires, OpenSTA on the synthesized netlist, slack in ps"
  echo "input slack: inputs arriving at the clock edge"
  echo
  printf "%-18s %8s %6s %10s %15s %12s\n" design cells flops "area um2" "register slack" "input slack"
} > "$table.new"

for design in "${designs[@]}"; do
  IFS='|' read -r name top sources <<< "$design"
  out=$work/$name
  mkdir -p "$out/reports"

  DESIGN_TOP=$top BUILD_DIR=$out REPORT_DIR=$out/reports CLK_PERIOD=1040 RTL_FILES="$sources" BLACKBOX_MODULES="" \
    yosys -q -l "$out/synth.log" -c flow/common/synth.tcl
  mv "$out/1_synth.v.new" "$out/1_synth.v"

  NETLIST=$out/1_synth.v DESIGN_TOP=$top sta -no_init -exit scripts/estimate/scale_element_sta.tcl > "$out/sta.log" 2>&1

  stat=$out/reports/synth_stat.txt
  cells=$(awk '$NF == "cells" && $1 ~ /^[0-9]+$/ { print $1; exit }' "$stat")
  flops=$(awk '$3 ~ /^DFF/ { count += $1 } END { print count + 0 }' "$stat")
  area=$(sed -n "s/^ *Chip area for module .*: \([0-9.]*\)$/\1/p" "$stat")
  register_slack=$(awk '$1 == "register_slack" { print $2 }' "$out/sta.log")
  input_slack=$(awk '$1 == "input_slack" { print $2 }' "$out/sta.log")
  for figure in "$cells" "$flops" "$area" "$register_slack" "$input_slack"; do
    [ -n "$figure" ] || { echo "a figure of $name is missing (see $out)" >&2; exit 1; }
  done
  printf "%-18s %8s %6s %10.1f %15s %12s\n" "$name" "$cells" "$flops" "$area" "$register_slack" "$input_slack" >> "$table.new"
done

mv "$table.new" "$table"
cat "$table"
