# ------------------------------------------------------------------
# sakai_pbm_eco.toml    Sign-off configuration of the write-queue ECO
# ------------------------------------------------------------------

# The last include lists the cells that the netlist patch removes. Their
# names come from the frozen database, so make eco-except writes it in the
# build from the patch report.
include = ["signoff/sakai_pbm.limits.toml", "signoff/sakai_pbm_power.toml", "build/flow_eco/sakai_pbm/sakai_pbm_eco_removed.toml"]
design  = "build/eco/design.json"
patience = 4

# The design description, RTL, bench, reference model and macro models
# are those of the patched copy (make eco-source), and the netlist is its
# synthesis.
[files]
synth = "build/flow_eco/sakai_pbm/1_synth.v"
odb   = "build/flow_eco/sakai_pbm/8_write_queue.odb"
gds   = "build/flow_eco/sakai_pbm/8_write_queue.gds"

# ------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------

[frozen]
start = "build/flow/sakai_pbm/7_eco.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_added"
max    = 1000

# ------------------------------------------------------------------
# Modes, macros, scan, allowances and crossings of the frozen block
# ------------------------------------------------------------------

# The tables below repeat signoff/sakai_pbm.toml, whose design and files
# keep it from being included here, with the macro models taken from the
# patched copy.

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/src/sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/eco/src/sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["build/eco/src/sim/fakeram7_256x256.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to SDFH after the floorplan and stitched into eight chains after global placement; each scan_out is the last flop of its chain ANDed with scan_en"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awid", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_awcache",
          "m_axi_awprot", "m_axi_awqos", "m_axi_wstrb", "m_axi_wlast"]
reason = "every write is one 32-byte INCR beat with ID 0, full strobes, normal non-secure data access and cacheable bufferable attributes, as the interface specification fixes these fields"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "every line address is 32-byte aligned"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bid"]
reason = "every write uses ID 0, so the response ID carries nothing"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]"]
reason = "no writable register has a field in bits 15 to 24"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage pbm_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.commit_req", "u_config_sync.commit_ack", "u_config_sync.snapshot_req",
          "u_config_sync.snapshot_ack", "u_config_sync.snapshot_ack_seen", "u_config_sync.snapshot_reset",
          "u_config_sync.snapshot_reset_echo"]
reason = "request and acknowledge of the commit and snapshot four-phase handshakes, the APB side's snapshot acknowledge returned to the core, the core's snapshot reset flag and the APB side's return of that flag, each through a two-stage pbm_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset_sync.released"]
reason = "the core samples the released APB reset through a two-stage pbm_sync, so that a request is ignored while the APB side is in reset"

[[crossing]]
scheme = "qualified"
from   = ["cfg_enable", "cfg_clear", "cfg_pool_base", "cfg_watermark", "cfg_desc_reserve"]
reason = "the commit holding registers are stable from the COMMIT write until the acknowledge returns, and the core loads them only on the rising edge of the synchronized commit request"

[[crossing]]
scheme = "qualified"
from   = ["snap_status", "snap_errors", "snap_free_units", "snap_free_descs"]
reason = "the core changes the snapshot registers only while it sees the APB side's acknowledge low, and the APB side loads them only while its acknowledge is high and the core's snapshot reset flag is low; the APB side returns that flag only once every acknowledge sent before the core reset has left its stages, and the core captures again only after the returned flag has fallen, so an acknowledge sent before a core reset loads nothing once the reset flag has reached the APB side"

# ------------------------------------------------------------------
# Directed bench
# ------------------------------------------------------------------

[[extra_bench]]
top      = "sakai_pbm_directed_tb"
files    = ["tb/sakai_pbm_directed_tb.sv"]
plusargs = ["+test=descriptors_out_table_empty", "+test=third_sweep_ahead", "+test=end_of_pass_in_link",
            "+test=snapshot_cut_by_reset", "+test=descriptors_out_parked_on_empty",
            "+test=descriptors_out_next_pass_slots", "+test=snapshot_reset_rewrite",
            "+test=descriptors_out_slots_held", "+test=errors_at_core_reset",
            "+test=descriptors_out_parked_refill"]
