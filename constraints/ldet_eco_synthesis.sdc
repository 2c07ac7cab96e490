# ldet release 1.1 synthesis: the flow's constraints, with less time for the output stage's
# new logic
source [file join [file dirname [info script]] ldet_flow.sdc]
source [file join [file dirname [info script]] ldet_scale.sdc]

# Output stage
# The ECO places these cells into the free sites around the output stage, not the placer, and
# with those wires the magnitude behind the read select and the scaled index in front of the
# table missed by up to 200 ps at global route when synthesis built them for the whole cycle.
# Synthesis therefore builds them for 600 ps.
set_max_delay 600 -to [get_pins -hierarchical {*read_magnitude*/D *out_soft*/D}]
