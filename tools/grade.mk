# ---------------------------------------------------------------------------
# grade.mk  laypnr settings of the 160 MHz grade
# ---------------------------------------------------------------------------

# The grade's placement and tree stages judge what those of release 1.0
# judge. Its routing and final stages are release 1.0's.
checks_grade/place := $(checks_place)
checks_grade/cts   := $(checks_cts)

# Placement repairs with a slew margin, since the scan enable tree is not
# repaired again once routed.
GRADE_REPAIR_TCL := tools/grade_port_repair.tcl
GRADE_PLACE_ENV  := $(if $(GRADE),GRADE_REPAIR_TCL=$(GRADE_REPAIR_TCL))
