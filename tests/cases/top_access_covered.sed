# The abstract with tone_data[5] under an M4 obstruction that fills its clearance on the notch wall, on which
# the top access check must fail.
/^    LAYER M4 ;$/a\      RECT 97.962 101.976 98.118 102.144 ;
