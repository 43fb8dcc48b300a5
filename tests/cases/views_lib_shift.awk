/^ *pin\("reg_wdata\[3\]"\) *\{/ { pin = 1 }
pin && /timing_type : setup_rising;/ { setup = 1 }
pin && setup && !done && /^ *values\("/ {
  match($0, /-?[0-9]+\.?[0-9]*/)
  $0 = substr($0, 1, RSTART - 1) sprintf("%.5f", substr($0, RSTART, RLENGTH) + delta) substr($0, RSTART + RLENGTH)
  done = 1
}
{ print }
