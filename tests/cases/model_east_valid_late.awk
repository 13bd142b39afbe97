# Timing model with east_valid 0.05 ns late
#
# Bad input for scripts/model_check.sh: adds 0.05 ns to every entry of
# east_valid's cell_rise table and counts the edit.
/^ *pin\("/ { pin = $0; sub(/^ *pin\("/, "", pin); sub(/".*/, "", pin) }
/^ *cell_rise\(/ { table = (pin == "east_valid") }
/^ *[a-z_]+\(/ && !/^ *(cell_rise|values)\(/ { table = 0 }
table && /^ *values\("/ {
  match($0, /"[^"]*"/)
  count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
  line = ""
  for (i = 1; i <= count; i++) {
    line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] + 0.05)
  }
  print substr($0, 1, RSTART) line substr($0, RSTART + RLENGTH - 1)
  edited++
  table = 0
  next
}
{ print }
END {
  if (edited != 1) {
    print "edited " edited + 0 " east_valid cell_rise tables, 1 expected" > "/dev/stderr"
    exit 1
  }
}
