source $::env(HFC_SCRIPTS)/derate.tcl

# Slew and capacitance margin for the repair at global route
# After detailed routing of run slice-r10, 93 pins broke the 0.32 ns slew limit (up to
# 0.447 ns, the 99 inputs of one placement buffer's net in the reversible-sketch banks),
# though the repair at global route had read them within it: routed wires load a net
# more than the global route's estimate. The top needed a 35% slew margin for the same
# reason (runs/top_grt_repair.rst). The margins hold only for this repair; placement
# and the tree keep the platform's.
set ::env(SLEW_MARGIN) 35
set ::env(CAP_MARGIN) 20
