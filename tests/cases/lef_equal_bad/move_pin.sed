# Moves the first pin shape of an abstract 100 um east
0,/RECT  [0-9]/s/RECT  \([0-9]\)/RECT  1\1/
