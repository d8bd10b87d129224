# expect: the notch is open on M5
# The M5 blockage over the notch is taken out.
/^BLOCKAGES/,/^END BLOCKAGES/{/LAYER M5/d}
