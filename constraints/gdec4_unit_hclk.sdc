# ============================================================
# gdec4_unit_hclk.sdc : fabric clock of a unit built alone
# ============================================================

# Units are built alone only for the proof against release 2.0, so the
# clock is the only constraint.
create_clock -name hclk -period 2500 [get_ports hclk]
