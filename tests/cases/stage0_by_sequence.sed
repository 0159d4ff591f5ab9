# Deliberate test bug: stage 0 orders the two heads by the post's sequence against the header's snapshot
s/^  assign post_first = post_valid & (~header_valid | (post_order != header_order));/  assign post_first = post_valid \& (~header_valid | (post_data[159:128] != header_data[191:160]));/
