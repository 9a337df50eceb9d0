# Pin order table with the names of the second and third rows of the west edge swapped

$1 == "west" && $2 == 2 { second = $3 }
$1 == "west" && $2 == 3 { third = $3 }
{ line[NR] = $0 }
END {
  for (i = 1; i <= NR; i++) {
    split(line[i], words, " ")
    if (words[1] == "west" && words[2] == 2) {
      sub(second, third, line[i])
    } else if (words[1] == "west" && words[2] == 3) {
      sub(third, second, line[i])
    }
    print line[i]
  }
}
