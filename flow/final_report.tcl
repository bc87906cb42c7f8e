# ============================================================================
# final_report.tcl : strap resistance for the final drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops on them (PSM-0021). They take the platform's extraction
# rules (kohm per um at 40 nm width), as in the early drop run.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
