# Parasitics naming pins that do not exist

# Rename the pin of the first five cell connections
/^\*CONN/ { connections = 1 }
/^\*CAP/ { connections = 0 }
connections && $1 == "*I" && renamed < 5 {
  sub(/:[^: ]+ /, ":MISSING ", $0)
  renamed++
}
{ print }
