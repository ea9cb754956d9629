# Release 1.1's ECO stage (FLOW_VARIANT iso): the released top's settings,
# with the partition's ECO stage, whose views and GDS release 1.0's top ECO
# stage and sign-off read as well. The released config.mk is left as it is,
# so that make still rebuilds release 1.0's stages unchanged.
include flow/doa_top/config.mk
export ANGLE_RESULTS = build/flow/doa_angle/results/asap7/doa_angle/eco
