# ---------------------------------------------------------------------------
# views_single.tcl  Time a gate's inputs one by one in a views session
# ---------------------------------------------------------------------------

# laypnr times inputs of a gate that carry one signal as switching together,
# which shortens early delays. OpenSTA, which reads the netlist and SPEF
# views back, times them one by one. The read-back compares the netlist with
# the block timed as OpenSTA times it, and the difference between the two
# block reports is the joint-input effect that doc/integration.rst states.
set_joint_inputs 0
