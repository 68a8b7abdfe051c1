# The layout tool's own settings for power (release 2.0, attempt 3 at the
# power goal): placement and repairs price power against area, and give the
# slack beyond their target to area and power. flow/settings.tcl sources this
# file in each timed stage when FLOW_STAGE_SETTINGS names it (tools/flow.mk).
set_opt_config -area_per_power 1 -spend_slack 1
