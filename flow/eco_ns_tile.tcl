# The tile's ECO on its routed database.
# Sign-off read an output path 8 ps worse than the flow's report after the
# ECO (run R12), so setup is repaired with 10 ps to spare.
set eco_setup_margin 10

# Sign-off holds clock slew to 60 ps at TT. A buffer's output slew at TT is
# about 0.7 of that at SS, and the wire's share is the same at both, so a
# leaf over 60 ps at SS on the extracted routes is split.
set eco_clock_slew 60
source flow/eco.tcl
