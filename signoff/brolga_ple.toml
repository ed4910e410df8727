# ============================================================================
# brolga_ple.toml -- sign-off configuration of the Brolga-PLE block
# ============================================================================

include = "signoff/brolga_ple.limits.toml"
design  = "design.json"

# Flat block of about 31,000 cells and 11 macros
patience = 2

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/9_final.odb"
gds   = "build/flow/9_final.gds"

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func_on"
sdc  = ["constraints/func_on.sdc"]

[[mode]]
name = "func_off"
sdc  = ["constraints/func_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The scan ports have no budget in the specification. They get the result
# budget in every mode, against the clock of their chain.
[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 4.0]

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes    = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name      = ["prdata*", "pready", "pslverr", "pwr_pbb_en"]
modes     = ["shift"]
output_ns = [0.0, 8.0]

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# Power and IR drop are judged in the workload run's capacity phase, a
# descriptor offered in every slot with every address learned, which drew
# 120.1 mW on run 6's database against 104.3 mW in the peak phase (47.6 Mpps
# of 64-byte frames, every source new, aging on). The chip's TopMetal2
# lands on five TopMetal1 taps per rail on the south edge and five on the
# north edge, at the centres of the pins that flow/pdn.tcl draws (listed by
# make power-sources-print, and held to the database by make power-sources).
[power]
from_ns = "capacity_start_ns"
to_ns   = "capacity_end_ns"
sources.VDD = [
    ["TopMetal1", 29.50, 2.50],
    ["TopMetal1", 748.77, 2.50],
    ["TopMetal1", 1087.25, 2.50],
    ["TopMetal1", 1920.93, 2.50],
    ["TopMetal1", 2259.41, 2.50],
    ["TopMetal1", 29.50, 1547.30],
    ["TopMetal1", 748.77, 1547.30],
    ["TopMetal1", 1087.25, 1547.30],
    ["TopMetal1", 1920.93, 1547.30],
    ["TopMetal1", 2259.41, 1547.30],
]
sources.VDD_PBB = [
    ["TopMetal1", 487.28, 2.50],
    ["TopMetal1", 1008.32, 2.50],
    ["TopMetal1", 1232.08, 2.50],
    ["TopMetal1", 1659.44, 2.50],
    ["TopMetal1", 2180.48, 2.50],
    ["TopMetal1", 487.28, 1547.30],
    ["TopMetal1", 1008.32, 1547.30],
    ["TopMetal1", 1232.08, 1547.30],
    ["TopMetal1", 1659.44, 1547.30],
    ["TopMetal1", 2180.48, 1547.30],
]
sources.VSS = [
    ["TopMetal1", 68.34, 2.50],
    ["TopMetal1", 225.79, 2.50],
    ["TopMetal1", 929.39, 2.50],
    ["TopMetal1", 1397.95, 2.50],
    ["TopMetal1", 2101.55, 2.50],
    ["TopMetal1", 68.34, 1547.30],
    ["TopMetal1", 225.79, 1547.30],
    ["TopMetal1", 929.39, 1547.30],
    ["TopMetal1", 1397.95, 1547.30],
    ["TopMetal1", 2101.55, 1547.30],
]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test mode the internal resets follow rst_n and presetn directly, so that the tester controls them"

[[crossing]]
scheme = "other"
from   = ["presetn", "u_power_seq.quiet_q_reg"]
to     = ["u_power_seq.rail_enable_q_reg"]
reason = "the asynchronous clear of the rail enable is released only while the pclk domain is in reset and the sequencer is OFF, so the register's D input is 0 at the release"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "asserted asynchronously and released through ple_reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_pbb_good"]
reason = "an outside pin, rail-good from the VDD_PBB regulator"

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_counters.released_q_reg",
    "u_apb.bist_req_q_reg",
    "u_apb.config_ack_q_reg",
    "u_apb.config_req_q_reg",
    "u_apb.flood_req_q_reg",
    "u_apb.snapshot_req_q_reg",
    "u_apb.table_ack_q_reg",
    "u_apb.table_req_q_reg",
    "u_bist_ctrl.busy_q_reg",
    "u_bist_ctrl.done_q_reg",
    "u_bist_ctrl.start_ack_q_reg",
    "u_counters.snapshot_ack_q_reg",
    "u_desc_in.desc_open_q_reg",
    "u_flood.apb_ack_q_reg",
    "u_flood.clear_q_reg",
    "u_power_seq.quiet_q_reg",
    "u_power_seq.ready_q_reg",
    "u_power_seq.run_q_reg",
]
reason = "request and acknowledge levels of the four-phase handshakes, and status levels, each into its own ple_sync; u_counters.released_q_reg is the clk side's alive level into u_sync_alive, since synthesis merges u_apb.alive_q and the released_q registers of u_counters and u_bist_ctrl, which are equal after rst_n"

[[crossing]]
scheme = "qualified"
from   = [
    "u_apb.tbl_index_q[*]_reg",
    "u_apb.tbl_way_q[*]_reg",
    "u_apb.tbl_table_q_reg",
    "u_apb.tbl_write_q_reg",
    "u_apb.tbl_data0_q[*]_reg",
    "u_apb.tbl_data1_q[*]_reg",
    "u_apb.tbl_data2_q[*]_reg",
    "u_apb.flood_index_q[*]_reg",
    "u_apb.flood_write_q_reg",
    "u_apb.flood_wdata_q[*]_reg",
]
reason = "table and flood-list commands, held on pclk while the request is up and taken on clk after its synchronizer; presetn clears them through D only after the clk side has seen it"

[[crossing]]
scheme = "qualified"
from   = [
    "u_apb.ctrl_shadow_q[*]_reg",
    "u_apb.age_shadow_q[*]_reg",
    "u_apb.wait_shadow_q[*]_reg",
]
reason = "configuration shadow, held on pclk while the copy request is up, presetn included, and copied on clk after u_sync_config_request"

[[crossing]]
scheme = "qualified"
from   = [
    "u_apb.table_rdata_held[*]_reg",
    "u_apb.table_error_held_reg",
    "u_flood.apb_rdata_q[*]_reg",
    "u_flood.apb_error_q_reg",
]
reason = "table and flood-list responses, held while the acknowledge level is up and taken on pclk after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = [
    "u_counters.snapshot_q[*]_reg",
    "u_bist_ctrl.fail_q[*]_reg",
    "u_bist_ctrl.tested_q[*]_reg",
]
reason = "counter snapshot and BIST results, read on pclk only while u_sync_alive shows the clk side out of reset; they have no asynchronous reset and change only at the snapshot acknowledge, at the first clk edge after rst_n is released, or between the rise of done and the fall of busy, when u_sync_bist_done and u_sync_bist_busy refuse BIST result reads"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, so bits 1:0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["penable"]
reason = "the access phase is always the cycle after the setup phase, as the APB protocol defines, so the slave takes it from psel and its own state"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and the 16 chains are stitched at placement"
