# expect: no NETS section
# The DEF ends before its nets.
/^NETS /,$d
