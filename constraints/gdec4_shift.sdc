# ============================================================
# gdec4_shift.sdc : four-lane top, scan shift mode
# ============================================================

source constraints/gdec_eco1_shift.sdc
