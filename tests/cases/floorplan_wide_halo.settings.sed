# expect: lies in the halo of
# The halo grows past the channels in which the placer put the macros' logic.
s/^set macro_halo .*/set macro_halo        6.0/
