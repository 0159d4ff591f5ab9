# Moves the SI pin of the first scan flop in a layout netlist onto scan_in[7],
# so one chain breaks where that flop left it and chain 7 forks.
/^ SDF/{
  :statement
  /;/!{N;b statement}
  s/\.SI([^)]*)/.SI(scan_in[7])/
  :rest
  n
  b rest
}
