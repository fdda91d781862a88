# Arete-DM B0 ECO settings

# Repair
# The repair keeps 5% of the 75 ps limit in hand, because the routes of the touched nets are
# only estimated until the router has run.
set eco_slew_margin 5
set eco_hold_margin 0

# Change limit, as a share of A0's instances
set eco_changed_share_max 0.03
