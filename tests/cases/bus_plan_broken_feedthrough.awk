# Bad input of the bus plan check, made from a routed DEF. Four feedthrough nets are broken: the one with
# the longest M6 run has that run moved to M2 (layers), the next has its run drawn 200 um long (span), the
# next has it redrawn as an 80 um north-south run on M5 (drops), and the next loses its wire (routed).
# It reads the DEF twice, first to choose the nets, then to write the copy, and lists the nets in net_file.

FNR == 1 {
  pass++
  if (pass == 2) {
    for (line in run_length) {
      if (run_length[line] > longest) {
        longest = run_length[line]
        target["layers"] = line
      }
    }
    count = 0
    for (line = 1; line <= last_line && count < 3; line++) {
      if ((line in run_length) && line != target["layers"] && run_length[line] > 20000) {
        count++
        target[count == 1 ? "span" : count == 2 ? "drops" : "routed"] = line
      }
    }
    for (item in target) {
      chosen[target[item]] = item
    }
    if ("routed" in target) {
      unrouted_header = net_header[target["routed"]]
    }
  }
}

/^NETS / {
  inside = 1
}

/^END NETS/ {
  inside = 0
}

inside && /^    - / {
  name = $2
  header = FNR
  feedthrough = index($0, "u_feedthrough.") > 0 && index($0, "+ USE SIGNAL") > 0
  if (pass == 2 && header == unrouted_header) {
    print $0 " ;"
    print "routed", name > net_file
    skipping = 1
    next
  }
}

skipping {
  if ($0 ~ /;[ ]*$/) {
    skipping = 0
  }
  next
}

inside && feedthrough && match($0, /(ROUTED|NEW) M6 \( -?[0-9]+ -?[0-9]+ \) \( -?[0-9]+ \* \)/) {
  split(substr($0, RSTART, RLENGTH), field, " ")
  run = field[8] - field[4]
  if (run < 0) {
    run = -run
  }
  if (pass == 1 && (!(header in net_line) || run > run_length[net_line[header]])) {
    if (header in net_line) {
      delete run_length[net_line[header]]
    }
    net_line[header] = FNR
    run_length[FNR] = run
    net_header[FNR] = header
    last_line = FNR
  }
  if (pass == 2 && (FNR in chosen)) {
    item = chosen[FNR]
    if (item == "layers") {
      sub(/ M6 /, " M2 ")
    } else if (item == "span") {
      end = field[4] > 229000 ? field[4] - 200000 : field[4] + 200000
      sub(/\( -?[0-9]+ \* \)/, "( " end " * )")
    } else if (item == "drops") {
      sub(/M6 \( -?[0-9]+ -?[0-9]+ \) \( -?[0-9]+ \* \)/, "M5 ( " field[4] " 2000 ) ( * 82000 )")
    }
    if (item != "routed") {
      print item, name > net_file
    }
  }
}

pass == 2 {
  print
}

END {
  if (!("routed" in target)) {
    print "fewer than four feedthrough nets with an M6 run" > "/dev/stderr"
    exit 1
  }
}
