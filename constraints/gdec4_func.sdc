# ============================================================
# gdec4_func.sdc : four-lane top, functional mode
# ============================================================

# The four-lane top has the ports of the top with ECO 1, irq included
source constraints/gdec_eco1_func.sdc
