# ============================================================================
# false_path_trk_io.sdc : bad input, clk_trk to clk_io false-pathed
# ============================================================================

# expect: false-path func: set_false_path
# expect: no-path func clk_trk to clk_io

# Deliberately wrong: lifts every path of one synchronous crossing
set_false_path -from [get_clocks clk_trk] -to [get_clocks clk_io]
