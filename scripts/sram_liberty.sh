#!/bin/sh
# SRAM Liberty for the flow

# Usage: sram_liberty.sh KIT_LIBERTY CLOCK_TREE_NS > COPY
source_lib=$1
clock_tree=$2

# Restate A_DOUT's load limit in pF, and give A_CLK a clock tree path for the tree builder
sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' "$source_lib" | awk -v delay="$clock_tree" '
{ print }
/pin *\( *A_CLK *\)/ {
  print "\t   timing () {"
  print "\t\t timing_type : max_clock_tree_path;"
  print "\t\t timing_sense : positive_unate;"
  print "\t\t cell_rise(scalar) { values(\"" delay "\"); }"
  print "\t\t cell_fall(scalar) { values(\"" delay "\"); }"
  print "\t   }"
}'
