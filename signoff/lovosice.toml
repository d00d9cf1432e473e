# ==========================================================================
#  lovosice.toml   Sign-off configuration of the top level
# ==========================================================================
include = "signoff/lovosice.limits.toml"
design  = "designs/lovosice.json"
# The top reads four trackers flat, so its DRC and LVS take about four
# times the tracker's.
patience = 4

[files]
synth = "build/top/1_synth.v"
odb   = "build/top/final.odb"
gds   = "build/top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "rls_tracker"
lef  = "build/trk/views/rls_tracker.lef"
gds  = "build/trk/final.gds"
lib  = { slow = "build/trk/views/rls_tracker_slow.lib", typical = "build/trk/views/rls_tracker_typ.lib", fast = "build/trk/views/rls_tracker_fast.lib" }

# --------------------------------------------------------------------------
#  Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lovosice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/lovosice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# --------------------------------------------------------------------------
#  Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the spine's share of each chain are inserted by the flow after synthesis"

# --------------------------------------------------------------------------
#  Port budgets beyond the specification's
# --------------------------------------------------------------------------
# Scan, test and reset ports face the tester, and every port of the shift
# mode is held to the same floor. The drive and load apply to every port.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# --------------------------------------------------------------------------
#  Crossings
# --------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["config_loaded_reg", "g_carrier[*].u_init.initialized_reg", "g_carrier[*].u_init.initializing_reg",
          "u_cfg_cdc.core_ack_reg", "u_cfg_cdc.request_reg", "u_status_sync.event_toggle[*]_reg",
          "u_status_sync.snap_ack_reg", "u_status_sync.snap_request_reg"]
reason = "level flags, request and acknowledge toggles and divergence event toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage[*]_reg"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fabric_released_reg"]
reason = "fabric reset, registered on hclk, seen by the core domain through a two-flop synchronizer and used as a synchronous clear"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage[1]_reg"]
modes  = ["func"]
reason = "synchronized core reset seen by the fabric domain through a two-flop synchronizer and used as a synchronous clear"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.held_*_reg"]
reason = "held configuration word, loaded into the core registers only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_status_sync.snap_dropped[*]_reg", "u_status_sync.snap_block[*]_reg"]
reason = "held status snapshot, loaded into the fabric registers only when the synchronized request is seen"

# --------------------------------------------------------------------------
#  Structure
# --------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "the register file answers with no wait state and no error, and no register has a bit 25, 28, 29 or 31 other than zero"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[1] alone tells a transfer from IDLE and BUSY, and no writable register has a bit above 24"
