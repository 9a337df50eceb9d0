# Liberty model with pix_eof renamed and out_last turned into an input

/pin\("pix_eof"\)/ { sub(/pix_eof/, "pix_eof_late") }
/pin\("out_last"\)/ { in_pin = 1 }
in_pin && /direction : output;/ { sub(/output/, "input"); in_pin = 0 }
{ print }
