# ============================================================================
# timing.tcl    laypnr settings of a timing session linked from netlists
# ============================================================================

# Sourced by a timing session that reads Verilog and Liberty without a
# database (the flat timing of the top with every tile).
#
# In such a session laypnr times the inputs of a gate that carry one signal
# as switching together, and adds to the gate's delay for it (report_dcalc:
# "Inputs that switch together", 9.09 ps on a full adder's CI to CON arc of
# the tile). A session that reads the flow's database does not, and the
# sign-off timer never does, so the flat timing read the tile's own paths up
# to 36 ps worse than the tile's sign-off on the same netlist and parasitics.
# With the setting at 0 each input is timed on its own, as sign-off times it.
set_joint_inputs 0
