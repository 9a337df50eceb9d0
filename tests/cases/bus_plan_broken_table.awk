# Bad input of the bus plan check's table: a copy of the bus plan with the layers cell of one row of
# the long-bus table replaced. The row is the one whose bus cell is the variable bus, and its new cell
# is the variable layers. It fails unless exactly one cell was replaced.

/^\.\. list-table::/ {
  in_table = ($0 ~ /^\.\. list-table:: +Long buses *$/)
  row = 0
}

in_table && /^[^ ]/ && !/^\.\. list-table::/ {
  in_table = 0
}

in_table && /^   \* - / {
  row++
  cell = 1
  first = substr($0, 8)
  if (row == 1) {
    heading[cell] = first
  }
}

in_table && /^     - / {
  cell++
  text = substr($0, 8)
  if (row == 1) {
    heading[cell] = text
  } else if (first == bus && heading[cell] == "layers") {
    $0 = "     - " layers
    replaced++
  }
}

{
  print
}

END {
  if (replaced != 1) {
    print "bus_plan_broken_table: " replaced + 0 " layers cells of '" bus "' replaced, not one" > "/dev/stderr"
    exit 1
  }
}
