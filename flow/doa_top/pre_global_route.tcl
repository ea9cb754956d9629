# Layer settings for global routing (PRE_GLOBAL_ROUTE_TCL)
# The floorplan's layer adjustment and clock layer range are not kept in the
# database, so they are read again here: clock nets on M4 to M7, signals on M2
# to M7.
source $::env(FASTROUTE_TCL)
