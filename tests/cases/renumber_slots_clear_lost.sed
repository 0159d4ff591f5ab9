# Deliberate test bug: a clear of RENUMBER_SLOTS drops the increment that lands at its own edge
s/^        renumber_slots_q <= 32'(renumber_increment_q);/        renumber_slots_q <= 32'd0;/
