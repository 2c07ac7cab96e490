# ldet constraints for synthesis: the flow's, with less time for the recursions
source [file join [file dirname [info script]] ldet_flow.sdc]

# Add-compare-select loops
# Synthesis builds the loops for 900 ps, because at 1.0 ns they kept under 30 ps once placed and
# clocked, and layout repair cannot shorten their adders. The flow and sign-off keep the full
# period.
set_max_delay 900 -to [get_pins -hierarchical {*u_*acs.metric*/D}]
