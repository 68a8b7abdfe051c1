# deliberate bad input of the net-by-net layout comparison: the first routed
# wire of the layout, on a net that the change leaves alone, is moved
0,/\(+ ROUTED met[1-4] ( \)\([0-9]*\) /s//\11\2 /
