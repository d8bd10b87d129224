# expect: lies in the notch
# The first scan flop moves to the middle of the notch.
0,/ SDFH[^ ]* + PLACED /s/\( SDFH[^ ]* + PLACED \)( [0-9]* [0-9]* )/\1( 194400 194400 )/
