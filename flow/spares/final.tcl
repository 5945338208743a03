# ---------------------------------------------------------------------------
# final.tcl  Settings of the final revision's spares level
# ---------------------------------------------------------------------------

# The grade's reset trees and final-stage repair
source flow/grade/level.tcl

# Spare modules
# On the final revision's rows, later repairs moved a module's cells up to
# 17.4 um from its site, beyond the floorplan check's 15 um, so the modules
# are fixed once they are legal, as in the compact levels.
set spare_fixed 1
