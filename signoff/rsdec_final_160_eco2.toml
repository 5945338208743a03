# ---------------------------------------------------------------------------
# rsdec_final_160_eco2.toml  Sign-off of ECO 2 on the final revision at 160 MHz
# ---------------------------------------------------------------------------
include = "signoff/rsdec_final_160_eco2.limits.toml"
design  = "designs/rsdec_final_160_eco2.json"

# The flow's build folder, which a run may name with -D build=FOLDER
[vars]
build = "build"

# The reference keeps the spares level's synthesized gates and takes only
# the cones of the registers that ECO 2 changes from a synthesis of the
# patched copy.
[files]
synth = "$build/rsdec_final_160_eco2/eco2/reference.v"
def   = "$build/rsdec_final_160_eco2/6_final.def"
gds   = "$build/rsdec_final_160_eco2/6_final.gds"

# ECO 2 is made in metal and via layers on the routed spares level. Its
# routes keep to Metal2 to Metal4, and the old routes of the changed nets
# reach Metal4, or Metal5 for the ID select, whose Metal5 wires stay, so
# Via4, Metal5 and the top grid layers stay as they are.
[frozen]
start  = "$build/rsdec_final_160_spares/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "ECO 2 reconnects spare gates of the base layers and routes the touched nets in Metal2 to Metal4, so every cell, fill included, Via4, Metal5 and the top grid stay as they are"

# No cell is added, removed, moved or resized. On the layout of run r30 the
# ECO reroutes the ten nets whose pins change and one neighbour that the
# router moves, a net of the scan enable tree: the two old nets that lose
# their loads, the three new ones, the framing bit and ID select that gain
# a load, and three tie nets of the two modules.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11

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
sdc  = ["constraints/rsdec_160_func.sdc", "constraints/rsdec_160_crossings.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsdec_shift.sdc", "constraints/rsdec_160_crossings.sdc"]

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
