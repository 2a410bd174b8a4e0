# ============================================================
# gdec_eco1_shift.sdc : top with ECO 1, scan shift mode
# ============================================================

source constraints/gdec_shift.sdc

# ------------------------------------------------------------
# Interrupt, west edge
# ------------------------------------------------------------

set_output_delay {*}$fabric_clock -max 2000 [get_ports irq]
set_output_delay {*}$fabric_clock -min 0    [get_ports irq]
