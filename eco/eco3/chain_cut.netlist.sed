# expect: stops
# check: scan-shift
# The scan input of the first scan flop is tied high, which cuts its chain.
# Spare flops are on no chain, so the cut passes over them.
/^ SDF[^ ]* spare_/b
/^ SDF[^ ]* /{
  :pin
  /\.SI(/!{
    N
    b pin
  }
  s/\.SI([^)]*)/.SI(1'b1)/
  :rest
  n
  b rest
}
