# Liberty model whose out_valid clock-to-output arcs are all 5 ps late

/pin\("out_valid"\)/ { in_pin = 1 }
in_pin && /^    }$/ { in_pin = 0 }
in_pin && /cell_(rise|fall)\(/ { in_table = 1 }
in_table && /^ *}$/ { in_table = 0 }
in_table && /values\(/ || in_table && /^ *"/ {
  if (match($0, /"[-0-9.,]+"/)) {
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    text = ""
    for (i = 1; i <= count; i++) {
      text = text (i > 1 ? "," : "") sprintf("%.2f", values[i] + 5)
    }
    $0 = substr($0, 1, RSTART) text substr($0, RSTART + RLENGTH - 1)
  }
}
{ print }
