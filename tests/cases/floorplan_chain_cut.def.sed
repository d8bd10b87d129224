# expect: scan flops are on no chain
# The first scan input pin in the nets is left open.
0,/( [^ ]* SI )/s/( [^ ]* SI )//
