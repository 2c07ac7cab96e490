# ldet3 constraints for synthesis: the flow's, with less time for the recursions
source [file join [file dirname [info script]] ldet3_flow.sdc]

# Add-compare-select loops
# As for ldet, synthesis builds the loops for nine tenths of the period, because layout repair
# cannot shorten their adders. The flow and sign-off keep the full period.
set_max_delay 1000 -to [get_pins -hierarchical {*u_*acs.metric*/D}]
