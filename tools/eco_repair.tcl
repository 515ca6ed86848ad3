# Settings of the layout tool for the bin's timing ECO round, sourced by
# eco/eco_round.tcl before its repairs (ECO_REPAIR_TCL in tools.mk).
#
# The round is bounded by a count of touched cells and by its room (the
# start's utilization plus ECO_UTILIZATION_GROWTH), not by cell area. The
# repair's price of speed (-area_per_period: percent of area that 1 % of the
# period is worth) is therefore set to 10, the low end of what the tool's
# help gives for a core with room where cell area does not count; with the
# default, the setup repair ends at a near miss where further steps cost
# more area than the price allows (RSZ-9933).
set_opt_config -area_per_period 10
