# ==========================================================================
#  lovosice_eco.toml   Sign-off configuration of the top level's ECO
# ==========================================================================
include = "signoff/lovosice.limits.toml"
design  = "designs/lovosice_eco.json"
# The top reads four trackers flat, so its DRC and LVS take about four
# times the tracker's.
patience = 4

# The SRAM's kit model serves the bench, and the tracker runs from its RTL
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
from   = ["hresetn"]
to     = ["u_fabric_up_sync.stage_reg"]
modes  = ["func"]
reason = "fabric reset seen by the core domain through a two-flop synchronizer and used as a synchronous clear"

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

# --------------------------------------------------------------------------
#  Faults on the held M
# --------------------------------------------------------------------------
# The patches edit build/eco/rtl/ahb_regfile.sv, so make eco-function must
# have run. The first restores the release's next state of M.
[[fault]]
name  = "m_as_released"
patch = "eco/faults/m_as_released.patch"
fails = "bench"

[[fault]]
name  = "m_threshold_6"
patch = "eco/faults/m_threshold_6.patch"
fails = "bench"

[[fault]]
name  = "m_held_to_4"
patch = "eco/faults/m_held_to_4.patch"
fails = "bench"

[[fault]]
name  = "m_bit3_stuck"
patch = "eco/faults/m_bit3_stuck.patch"
fails = "bench"

# ==========================================================================
#  Layout
# ==========================================================================
[files]
synth = "build/eco/top/1_synth.v"
odb   = "build/eco/top/final.odb"
gds   = "build/eco/top/final.gds"

[[macro]]
name   = "rls_tracker"
lef    = "build/trk/views/rls_tracker.lef"
gds    = "build/trk/final.gds"
lib    = { slow = "build/trk/views/rls_tracker_slow.lib", typical = "build/trk/views/rls_tracker_typ.lib", fast = "build/trk/views/rls_tracker_fast.lib" }
report = "build/signoff/rls_tracker/report.json"

# Release 1.2's routed top is the start. One touched net had Metal5 wire,
# so the layers held are those above Metal5.
[frozen]
start  = "build/top/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "logic"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["m[*]_reg"]
reason = "the ECO changes the next state of the 16 CARRIER_CONFIG.M registers and only theirs, as equiv proves against the patched RTL's netlist"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
