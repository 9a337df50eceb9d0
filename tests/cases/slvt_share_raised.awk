# Turns logic cells of a DEF to SLVT until SLVT is the given share of the logic cells (taps, fill and
# decap apart). Give the DEF twice: the first pass counts, the second writes.
#   awk -v share=0.355 -f slvt_share_raised.awk FINAL.def FINAL.def >raised.def

function logic_master(master) {
  return master ~ /_ASAP7_75t_(R|L|SL)$/ && master !~ /^(TAPCELL|FILLER|DECAP)/
}

FNR == NR {
  if ($0 ~ /^COMPONENTS/) { inside = 1 }
  else if ($0 ~ /^END COMPONENTS/) { inside = 0 }
  else if (inside && $1 == "-" && logic_master($3)) {
    logic++
    if ($3 ~ /_SL$/) { slvt++ }
  }
  next
}

FNR == 1 {
  if (logic == 0) { print "slvt_share_raised.awk: no logic cells" > "/dev/stderr"; exit 1 }
  needed = int(share * logic + 0.999) - slvt
  inside = 0
}

{
  if ($0 ~ /^COMPONENTS/) { inside = 1 }
  else if ($0 ~ /^END COMPONENTS/) { inside = 0 }
  else if (inside && needed > 0 && $1 == "-" && logic_master($3) && $3 !~ /_SL$/) {
    master = $3
    sub(/_(R|L)$/, "_SL", master)
    sub(/ [^ ]+_ASAP7_75t_(R|L) /, " " master " ")
    needed--
  }
  print
}

END {
  if (needed > 0) { print "slvt_share_raised.awk: " needed " cells short" > "/dev/stderr"; exit 1 }
}
