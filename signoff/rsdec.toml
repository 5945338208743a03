# ---------------------------------------------------------------------------
# rsdec.toml  Sign-off configuration of the base revision
# ---------------------------------------------------------------------------
include = "signoff/rsdec.limits.toml"
design  = "design.json"

[files]
synth = "build/rsdec/1_synth.v"
def   = "build/rsdec/6_final.def"
gds   = "build/rsdec/6_final.gds"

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
# The patterns name write data bits 1 to 3 and 8 to 31.
[[allow]]
what   = "unread_input"
names  = ["apb_wdata[1*]", "apb_wdata[2*]", "apb_wdata[3*]", "apb_wdata[8]", "apb_wdata[9]"]
reason = "CONTROL stores write data bits 0 and 7:4 only, and the other registers are read-only"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every flop by a scan flop and stitches eight chains after global placement"
