# ============================================================================
# latency_io.sdc : bad input, clk_io delayed by 300 ps
# ============================================================================

# expect: negative func clk_dfe to clk_io: hold
# expect: negative func clk_trk to clk_io: hold

# Deliberately wrong: a source latency on clk_io in place of its own takes
# the hold margin of every crossing into clk_io below zero
set_clock_latency -source 300.0 [get_clocks clk_io]
