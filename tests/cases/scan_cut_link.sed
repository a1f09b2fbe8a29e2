# ties the scan input of the first scan flop in the netlist low, which cuts
# the chain that runs through it
0,/\.SI(/ s/\.SI([^)]*)/.SI(1'b0)/
