# ============================================================
# gdec_eco1_func.sdc : top with ECO 1, functional mode
# ============================================================

source constraints/gdec_func.sdc

# ------------------------------------------------------------
# Interrupt, west edge
# ------------------------------------------------------------

# The interrupt leaves beside the AHB outputs and takes their budget,
# against the same mean hclk arrival.
set_output_delay {*}$fabric_clock -max 1100 [get_ports irq]
set_output_delay {*}$fabric_clock -min 0    [get_ports irq]
