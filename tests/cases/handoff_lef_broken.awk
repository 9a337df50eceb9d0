# LEF abstract with pix_eof moved 0.144 um north and the M5 obstruction left out

/^  PIN pix_eof$/ { in_pin = 1 }
/^  END pix_eof$/ { in_pin = 0 }
in_pin && $1 == "RECT" {
  printf "        RECT  %s %s %s %s ;\n", $2, $3 + 0.144, $4, $5 + 0.144
  next
}
/^  OBS$/ { in_obstruction = 1 }
in_obstruction && $1 == "LAYER" && $2 == "M5" { skip = 1; next }
skip && $1 == "RECT" { next }
{ skip = 0; print }
