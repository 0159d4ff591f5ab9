# Deliberate test bug: RENUMBER_SLOTS also counts the renumbering operations that take a free slot
s/^  assign renumber_slot0 = advance & engine_request & engine_urgent & (header_ready0 | post_ready0);/  assign renumber_slot0 = issue_engine;/
