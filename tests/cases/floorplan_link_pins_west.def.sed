# expect: is not on the notch south edge
# Every D2H pin moves to the west edge of the die.
/^    - d2h_[^ ]* + NET /,/;$/s/FIXED ( [0-9]* [0-9]* )/FIXED ( 96 60000 )/
