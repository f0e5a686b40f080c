# Slice SPEF with one net left out

# The first net that a cell inside the slice drives to another cell loses its
# *D_NET section, so that each slice instance keeps that net unannotated. The
# rest of the file is copied as it stands, and the net's name goes to stderr.
/^\*NAME_MAP/ { in_map = 1 }
in_map && /^\*[0-9]+ / { names[$1] = $2 }
/^\*D_NET/ {
  in_map = 0
  in_net = 1
  block = ""
  driven = 0
  loads = 0
}
in_net {
  block = block $0 "\n"
  if ($1 == "*I" && $3 == "O") driven = 1
  if ($1 == "*I" && $3 == "I") loads = 1
  if ($1 == "*END") {
    in_net = 0
    if (!dropped && driven && loads) {
      dropped = 1
      split(block, first, " ")
      name = (first[2] in names) ? names[first[2]] : first[2]
      print "case: net " name " (" first[2] ") left out" > "/dev/stderr"
      next
    }
    printf "%s", block
  }
  next
}
{ print }
END {
  if (!dropped) {
    print "case: no net with a driving cell and a load" > "/dev/stderr"
    exit 1
  }
}
