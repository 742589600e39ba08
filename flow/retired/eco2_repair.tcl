# Second top timing repair

# Repair the first repair's route with its own extraction. The first round
# times the nets that it changes without wires, and on T33 one of them, an
# HB2xp67 left driving a gate 116 um away, carried the worst final path.
set repair_round 2
source flow/bhangra_vnm/eco_repair.tcl
