# expect: shift wrong bits
# check: scan-shift
# The shift enable of the first scan flop is tied low, so that flop takes
# its functional input while the chain shifts.
/^ SDF[^ ]* /{
  :pin
  /\.SE(/!{
    N
    b pin
  }
  s/\.SE([^)]*)/.SE(1'b0)/
  :rest
  n
  b rest
}
