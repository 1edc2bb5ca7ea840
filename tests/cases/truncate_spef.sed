# Parasitics cut off inside a net

# Stop after the capacitor heading of the hundredth net
/^\*CAP/{
  x
  s/^/./
  /^.\{100\}$/{
    x
    q
  }
  x
}
