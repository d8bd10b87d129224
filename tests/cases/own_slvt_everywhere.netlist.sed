# expect: over 28%
# check: slvt-share
# Every RVT and LVT cell becomes its SLVT twin.
s/^ \([A-Za-z0-9]*\)_ASAP7_75t_[RL] / \1_ASAP7_75t_SL /
