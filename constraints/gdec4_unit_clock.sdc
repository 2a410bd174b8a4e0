# ============================================================
# gdec4_unit_clock.sdc : core clock of a unit built alone
# ============================================================

# Units are built alone only for the proof against release 2.0, so the
# clock is the only constraint.
create_clock -name clk -period 833 [get_ports clk]
