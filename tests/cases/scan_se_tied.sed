# Ties the SE pin of the first scan flop in a layout netlist low, so the chains
# still trace but that flop takes its D pin in shift mode.
/^ SDF/{
  :statement
  /;/!{N;b statement}
  s/\.SE([^)]*)/.SE(1'b0)/
  :rest
  n
  b rest
}
