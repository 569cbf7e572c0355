# ------------------------------------------------------------------
# bbrx_lp.toml  -  sign-off configuration of the low-power layout
# ------------------------------------------------------------------

include = ["signoff/bbrx-lp.limits.toml", "signoff/bbrx.sources.toml"]
name    = "bbrx-lp"
design  = "build/eco1/design.json"

# The 1.1 sources and their synthesis, as make eco1-src and eco1-synth
# write them, and the release's own final layout
[files]
synth = "build/eco1/flow/1_synth.v"
odb   = "build/lp/flow/7_final.odb"
gds   = "build/lp/flow/7_final.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

# A new layout of the 1.1 function keeps 1.1's outline, signal pins and
# grid, so that the chip's floorplan and abstract stay as they are.
# TopMetal1 carries only the grid. The SRAM places are compared by
# scripts/compare_release.tcl, since a fresh placement has no start cells.
[frozen]
start  = "build/eco1/flow/7_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bbrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bbrx_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement; the RTL drives scan_out low and leaves scan_in unread"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
          "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a whole word, so haddr[1:0] is ignored; BUSY is taken as IDLE, so htrans[1] alone marks a transfer; no register has a writable bit above 23 (interface sections 4 and 5)"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "adc_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through each domain's two-stage reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_buffer_owner.full_level[*]_reg", "u_register_file.buffer_release[*]_reg",
          "u_config_sync.fab_request_level_reg", "u_status_sync.core_request_reg",
          "u_status_sync.fab_seen_request_reg", "u_slot_control.fe_run_reg",
          "u_stream_fifo.read_pointer_gray[*]_reg", "u_stream_fifo.write_pointer_gray[*]_reg",
          "u_adc_reset_sync.reset_stage2_reg", "u_status_sync.core_alive_reg"]
reason = "levels and Gray pointers through two-stage synchronisers, specification section 4.13"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.snapshot_*"]
reason = "command snapshot held stable while the request level is up; the core takes it after the request synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_status_sync.core_snapshot[*]_reg"]
reason = "status snapshot held stable while the request level is up; the fabric takes it after the request synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_buffer_owner.buffer*_reg"]
reason = "buffer descriptors held while full is set; the fabric copies them on the synchronised full flag"

[[crossing]]
scheme = "qualified"
from   = ["u_stream_fifo.storage[*][*]_reg"]
reason = "stream FIFO words, read only behind the synchronised Gray write pointer"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# DRC with the kit's extra rules took 102 minutes against 17 for every other
# check (run 008, no marker). The extra rules are left out, as at a release of
# over 10,000 cells; the main rules run in full.
[decks]
extra_rules = false

# ------------------------------------------------------------------
# Generated files
# ------------------------------------------------------------------

# The feed points follow the 1.0 grid stage, which the ECO keeps
[[rebuilt]]
committed = "signoff/bbrx.sources.toml"
built     = "build/flow/reports/bbrx.sources.toml"

# Abstract and timing models of the chip's view, from the release's final database (make lp-views)
[[rebuilt]]
committed = "views/release_1v3/bbrx.lef"
built     = "build/lp/views/bbrx.lef"

[[rebuilt]]
committed = "views/release_1v3/bbrx_*.lib"
built     = "build/lp/views/bbrx_*.lib"

# ------------------------------------------------------------------
# Scan port budgets in the functional mode
# ------------------------------------------------------------------

# The specification gives scan ports budgets only in shift; in func they carry no data,
# and keep the budgets of constraints/bbrx_func.sdc: 40% of the chain clock's period
[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]",
             "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["scan_in[6]", "scan_out[6]"]
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# The 1.0 behaviour planted back into the patched copy: alive rises at the
# first edge after the core reset, so the first launch comes at the fourth
# core_clk edge after core_rst_n rises. The core reset sweep must fail.
[[fault]]
name   = "eco1_launch_hold_removed"
build  = "sed -i \"s/core_alive <= core_alive | (core_hold_count == 4'd15);/core_alive <= 1'b1;/\" build/eco1/src/rtl/bbrx_status_sync.sv && grep -q \"core_alive <= 1'b1;\" build/eco1/src/rtl/bbrx_status_sync.sv"
fails  = "bench"
