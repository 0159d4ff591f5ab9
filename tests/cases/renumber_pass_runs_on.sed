# Deliberate test bug: a renumbering pass runs on after its source quarter has emptied
/^      if (!active) begin$/,/^      end$/d
