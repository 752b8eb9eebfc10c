# Repair settings of laypnr

# Cell area counts for little at this utilization, so one percent of period is priced at 20% of area, and the
# repair goes on past the first near misses.
set_effort high
set_opt_config -area_per_period 20
