# expect: stops
# check: scan-shift
# The scan input of the first scan flop is tied high, which cuts its chain.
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
