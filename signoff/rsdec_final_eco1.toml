# ---------------------------------------------------------------------------
# rsdec_final_eco1.toml  Sign-off configuration of the final revision with the check reserve
# ---------------------------------------------------------------------------
include = "signoff/rsdec_final_eco1.limits.toml"
design  = "designs/rsdec_final_eco1.json"

# The flow's build folder, which a run may name with -D build=FOLDER
[vars]
build = "build"

# The reference keeps release 1.0's synthesized gates and takes only the new
# registers and the cones of the new and changed registers from a synthesis
# of the patched copy (doc/plan.rst section 13).
[files]
synth = "$build/rsdec_final_eco1/eco/reference.v"
def   = "$build/rsdec_final_eco1/6_final.def"
gds   = "$build/rsdec_final_eco1/6_final.gds"

# The ECO keeps the pins, the outline and every placed cell of release 1.0.
# The cells under except are those that flow/eco_reserve.tcl removes, as
# listed in its build/LEVEL/eco/removed.txt.
[frozen]
start  = "$build/rsdec_final/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement"]
except = [
  "_37142_", "_37143_", "_37144_", "_37145_", "_37152_", "_37155_", "_37156_", "_37157_",
  "_37158_", "_37159_", "_37161_", "_37162_", "_37163_", "_37164_", "_37165_", "_37166_",
  "_63210_",
]
reason = "release 1.1 is a functional ECO on the routed layout of release 1.0, whose place in the chip and whose cells stay. The cells under except are the gates that the changed registers no longer read, which the ECO removes"

# Size of the ECO, with the bounds that doc/plan.rst section 13 derives
[[goal]]
figure = "cells_added"
max    = 450

[[goal]]
figure = "cells_removed"
max    = 25

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1100

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------
# The flow reads the kit's own technology and cell views, whose via rules the
# layout names.
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

[[corner]]
name = "slow_1p08V_125C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rsdec_func.sdc", "constraints/rsdec_crossings.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsdec_shift.sdc", "constraints/rsdec_crossings.sdc"]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "pt_rst_n", "presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer of its domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "pt_rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode takes each reset port straight to the reset pins of its domain, so that the tester controls them during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.config_req*", "u_apb.snapshot_req*"]
to     = ["u_core_regs.u_config_req_sync.first_stage*", "u_core_regs.u_snapshot_req_sync.first_stage*"]
reason = "configuration and snapshot requests, levels held until the core acknowledges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.config_ack*", "u_core_regs.want_config*", "u_core_regs.core_ready*", "u_core_regs.config_pending*", "u_core_regs.snapshot_ack*"]
to     = ["u_apb.u_config_ack_sync.first_stage*", "u_apb.u_want_config_sync.first_stage*", "u_apb.u_core_ready_sync.first_stage*", "u_apb.u_config_pending_sync.first_stage*", "u_apb.u_snapshot_ack_sync.first_stage*"]
reason = "acknowledges and core state, levels that change at most once per handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.config_hold*"]
reason = "the holding register is loaded before the request rises and is taken only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.snapshot_decoded*", "u_core_regs.snapshot_failed*", "u_core_regs.snapshot_symbols*", "u_core_regs.snapshot_framing*"]
reason = "the counter snapshot is copied before the acknowledge rises and is read only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from   = ["scan_en", "test_mode"]
reason = "held constant in each mode by the tester"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
# The patterns name write data bits 1 to 3 and 12 to 31.
[[allow]]
what   = "unread_input"
names  = ["apb_wdata[1]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]",
          "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[2*]", "apb_wdata[3*]"]
reason = "CONTROL stores write data bits 0, 7:4 and 11:8 only, and the other registers are read-only"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every flop by a scan flop and stitches eight chains after global placement"

# ---------------------------------------------------------------------------
# Power and drop
# ---------------------------------------------------------------------------
# Activity comes from the workload run of the bench. Each rail is fed at one
# point in the middle of each of its TopMetal1 supply pins, so that the drop
# along the straps counts too.
[power]
workload = "test=workload"

# Generated by scripts/power_sources.py from the floorplan DEF.
[power.sources]
VDD = [
  ["TopMetal1", 61.48, 569.10], ["TopMetal1", 137.08, 568.89], ["TopMetal1", 212.68, 568.89], ["TopMetal1", 288.28, 568.89],
  ["TopMetal1", 363.88, 568.89], ["TopMetal1", 439.48, 568.89], ["TopMetal1", 515.08, 568.89], ["TopMetal1", 590.68, 568.89],
  ["TopMetal1", 666.28, 568.89], ["TopMetal1", 741.88, 568.89], ["TopMetal1", 817.48, 568.89], ["TopMetal1", 893.08, 569.10],
  ["TopMetal1", 968.68, 569.10], ["TopMetal1", 1044.28, 569.10], ["TopMetal1", 1119.88, 569.10], ["TopMetal1", 1195.48, 569.10],
  ["TopMetal1", 1271.08, 569.10], ["TopMetal1", 1346.68, 569.10], ["TopMetal1", 1422.28, 568.89], ["TopMetal1", 1497.88, 568.89],
  ["TopMetal1", 1573.48, 568.89], ["TopMetal1", 1649.08, 568.89], ["TopMetal1", 1724.68, 568.89], ["TopMetal1", 1800.28, 568.89],
  ["TopMetal1", 1875.88, 568.89], ["TopMetal1", 1951.48, 568.89], ["TopMetal1", 2027.08, 568.89], ["TopMetal1", 2102.68, 568.89],
  ["TopMetal1", 2178.28, 568.89], ["TopMetal1", 2253.88, 569.10],
]
VSS = [
  ["TopMetal1", 23.68, 568.68], ["TopMetal1", 99.28, 568.89], ["TopMetal1", 174.88, 568.89], ["TopMetal1", 250.48, 568.89],
  ["TopMetal1", 326.08, 568.89], ["TopMetal1", 401.68, 568.89], ["TopMetal1", 477.28, 568.89], ["TopMetal1", 552.88, 568.89],
  ["TopMetal1", 628.48, 568.89], ["TopMetal1", 704.08, 568.89], ["TopMetal1", 779.68, 568.89], ["TopMetal1", 855.28, 568.89],
  ["TopMetal1", 930.88, 568.68], ["TopMetal1", 1006.48, 568.68], ["TopMetal1", 1082.08, 568.68], ["TopMetal1", 1157.68, 568.89],
  ["TopMetal1", 1233.28, 568.89], ["TopMetal1", 1308.88, 568.89], ["TopMetal1", 1384.48, 568.89], ["TopMetal1", 1460.08, 568.89],
  ["TopMetal1", 1535.68, 568.89], ["TopMetal1", 1611.28, 568.89], ["TopMetal1", 1686.88, 568.89], ["TopMetal1", 1762.48, 568.89],
  ["TopMetal1", 1838.08, 568.89], ["TopMetal1", 1913.68, 568.89], ["TopMetal1", 1989.28, 568.89], ["TopMetal1", 2064.88, 568.89],
  ["TopMetal1", 2140.48, 568.89], ["TopMetal1", 2216.08, 568.68],
]
