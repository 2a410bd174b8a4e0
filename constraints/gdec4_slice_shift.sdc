# ============================================================
# gdec4_slice_shift.sdc : four-lane slice, scan shift mode
# ============================================================

source constraints/gdec_slice_shift.sdc
