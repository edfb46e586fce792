# ----------------------------------------------------------------------
# scan_open_si.sed
# Netlist edit that ties one scan input low
# ----------------------------------------------------------------------

# The first scan flop in the netlist loses its chain link, so the chain
# that holds it must fail the scan shift check.
0,/\.SI([^)]*)/s//.SI(1'b0)/
