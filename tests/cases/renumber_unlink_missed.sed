# The renumbering engine no longer starts again when its kept entry unlinks
s/^  assign watch_hit = (best_valid_q & (best_hit | (place_valid_q/  assign watch_hit = (best_valid_q \& ((place_valid_q/
