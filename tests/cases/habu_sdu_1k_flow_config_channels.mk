# The derivative's flow settings with the sample bus's pins facing the channels, for
# scripts/check_floorplan.tcl (FLOW_CONFIG) with SAMPLE_PINS=below_columns
include flow/habu_sdu_1k/config.mk
export SAMPLE_PINS = channels
