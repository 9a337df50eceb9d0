# Routed DEF with one signal wire added on M7 at x = column_x (database units), in a supply column

/^NETS [0-9]+ ;/ { in_nets = 1 }
{ print }
in_nets && !added && $1 == "+" && $2 == "ROUTED" {
  printf "      NEW M7 ( %d 50000 ) ( * 51000 )\n", column_x
  added = 1
}
