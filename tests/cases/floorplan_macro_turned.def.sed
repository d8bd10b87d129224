# expect: turned by 90 degrees
# The first 256x128 macro is turned to W.
0,/ fakeram_256x128 + FIXED /s/\( fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 W ;/
