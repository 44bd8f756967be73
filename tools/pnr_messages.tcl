# Router messages read by the flow's checks

# A constraint whose object list matched nothing
set message_unmatched {not found|does nothing}

# Endpoints that no constraint reaches
set message_unconstrained {unconstrained endpoint}
