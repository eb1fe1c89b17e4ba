#!/bin/sh
# Writes the SPEF of both levels of the flat timing check's bad input (FF links to SS)
set -e
cd "$(dirname "$0")"

header() {
  cat <<END
// Written by tests/cases/flat_timing/spef.sh
*SPEF "IEEE 1481-1998"
*DESIGN "$1"
*DATE "-"
*VENDOR "-"
*PROGRAM "-"
*VERSION "-"
*DESIGN_FLOW "-"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

END
}

# Direction of a connection: a port drives inward, a pin outward
direction() {
  case $1 in
    P:*) [ "$2" = driver ] && echo I || echo O ;;
    *) [ "$2" = driver ] && echo O || echo I ;;
  esac
}

# net NAME KIND:DRIVER KIND:LOAD...: 0.5 fF on each node, and a wire of
# LOAD_RES ohms (10) to each load, whose node takes LOAD_CAP fF (0.5)
net() {
  name=$1
  driver=$2
  shift 2
  cap=${LOAD_CAP:-0.5}
  res=${LOAD_RES:-10}
  printf '*D_NET %s %s\n*CONN\n' "$name" "$(awk "BEGIN { printf \"%.1f\", 0.5 + $# * $cap }")"
  printf '*%s %s %s\n' "${driver%%:*}" "${driver#*:}" "$(direction "$driver" driver)"
  for load; do
    printf '*%s %s %s\n' "${load%%:*}" "${load#*:}" "$(direction "$load" load)"
  done
  printf '*CAP\n1 %s 0.5\n' "${driver#*:}"
  node=2
  for load; do
    printf '%d %s %s\n' $node "${load#*:}" "$cap"
    node=$((node + 1))
  done
  printf '*RES\n'
  node=1
  for load; do
    printf '%d %s %s %s\n' $node "${driver#*:}" "${load#*:}" "$res"
    node=$((node + 1))
  done
  printf '*END\n\n'
}

{
  header dbf_slice
  net clk P:clk I:r:CLK
  net d P:d I:r:D
  net q_n I:r:QN I:o:A
  net q I:o:Y P:q
} > slice/parasitics/SS.spef

# The wire into u_slice4 is the bad one: 5 kOhm and 99 fF
{
  header dbf_top
  net clk P:clk I:u_slice0:clk I:u_slice1:clk I:u_slice2:clk I:u_slice3:clk \
    I:u_slice4:clk I:u_slice5:clk I:u_slice6:clk I:u_slice7:clk
  slice=0
  for pair in pipe0_blk_valid:pipe0_blk_ready pipe0_blk_start:pipe0_side_ready \
      pipe0_blk_data:pipe0_line_valid pipe0_side_valid:pipe0_line_data pipe0_line_ready:cmd_ready \
      cmd_valid:fbw0_valid cmd_data:fbw0_addr fbw0_ready:fbw0_data; do
    input=${pair%:*}
    output=${pair#*:}
    if [ $slice = 4 ]; then
      LOAD_CAP=99.0 LOAD_RES=5000 net "$input" "P:$input" "I:u_slice$slice:d"
    else
      net "$input" "P:$input" "I:u_slice$slice:d"
    fi
    net "$output" "I:u_slice$slice:q" "P:$output"
    slice=$((slice + 1))
  done
  net scan_in P:scan_in I:u_scan:A
  net scan_out I:u_scan:Y P:scan_out
} > top/parasitics/SS.spef

ln -sf SS.spef slice/parasitics/FF.spef
ln -sf SS.spef top/parasitics/FF.spef
