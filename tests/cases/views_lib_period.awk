/^ *pin\("reg_clk"\) *\{/ { pin = 1 }
pin && /timing_type : minimum_period;/ { period = 1 }
pin && period && !done && /^ *values\("/ {
  match($0, /-?[0-9]+\.?[0-9]*/)
  $0 = substr($0, 1, RSTART - 1) sprintf("%.5f", substr($0, RSTART, RLENGTH) + delta) substr($0, RSTART + RLENGTH)
  done = 1
}
{ print }
