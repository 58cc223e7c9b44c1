# ============================================================================
# rename_clashes.awk
# Netlist copy with instances renamed away from net names
# ============================================================================

# OpenDB lets an instance and a net share a name, which Verilog forbids.
# Such an instance gets the suffix _cell. Run with the netlist given twice.

FNR == NR {
  if ($1 == "wire") {
    name = ($NF == ";") ? $(NF - 1) : $NF
    sub(/;$/, "", name)
    wires[name] = 1
  }
  next
}

$0 ~ /^ [A-Za-z0-9_]+ [^ (]+ \($/ || $0 ~ /^ [A-Za-z0-9_]+ [^ (]+ \(\./ {
  if ($2 in wires) {
    clashes++
    sub(" " $2 " \\(", " " $2 "_cell (")
  }
}

{ print }

END {
  if (clashes > 0) printf("%d instances renamed away from net names\n", clashes) > "/dev/stderr"
}
