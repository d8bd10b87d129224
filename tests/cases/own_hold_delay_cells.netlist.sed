# expect: over 10%
# check: hold-area
# Every buffer and inverter becomes a delay cell, as if hold repair had
# added them all.
s/^ \(BUF\|INV\)[0-9a-z]*_ASAP7_75t_\([A-Z]*\) / HB4xp67_ASAP7_75t_\2 /
