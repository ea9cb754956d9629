# ECO stage: feeds along the channels (ECO_POST_REPAIR_TCL)
# Nets that the ECO's repair drew across a partition get chains of buffers that
# follow the channels, as after the clock tree (channel_feeds.tcl).
source flow/doa_top/channel_feeds.tcl
feeds::init
feeds::nets eco
