# ============================================================
# gdec4_slice_func.sdc : four-lane slice, functional mode
# ============================================================

# The four-lane slice has the ports, clock and budgets of the three-lane one
source constraints/gdec_slice_func.sdc
