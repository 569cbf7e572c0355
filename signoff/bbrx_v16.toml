# ------------------------------------------------------------------
# bbrx_v16.toml  -  sign-off configuration of the release 1.6 layout
# ------------------------------------------------------------------

include = ["signoff/bbrx-lp.limits.toml", "signoff/bbrx.sources.toml"]
name    = "bbrx-v16"
design  = "$sources/design.json"

# The patched copy; make v16-bench-base points it at the copy without the
# 1.6 RTL patch, where the 1.6 bench must fail
[vars]
sources = "build/v16"

# The 1.6 sources and their synthesis, as make v16-src and v16-synth write
# them, and the release's own final layout
[files]
synth = "build/v16/flow/1_synth.v"
odb   = "build/v16/flow/7_final.odb"
gds   = "build/v16/flow/7_final.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

# A new layout of the 1.6 function keeps the outline, signal pins and grid
# of release 1.3, which releases 1.4 and 1.5 keep, so that the chip's
# floorplan and abstract stay as they are. TopMetal1 carries only the grid.
# The SRAM places are compared by scripts/compare_release.tcl.
[frozen]
start  = "build/lp/flow/7_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

# The change adds the DLL's acquisition flag, its off-chip flag and
# comparison, and the carrier loop's gating of them, a few hundred cells at
# most. Release 1.5 synthesised to 26,719 cells and placed 612,364 um2.
[[goal]]
figure = "synth_cells"
max    = 27200

[[goal]]
figure = "cell_area_um2"
max    = 625000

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

# Abstract and timing models of the chip's view, from the release's final database (make v16-views)
[[rebuilt]]
committed = "views/release_1v6/bbrx.lef"
built     = "build/v16/views/bbrx.lef"

[[rebuilt]]
committed = "views/release_1v6/bbrx_*.lib"
built     = "build/v16/views/bbrx_*.lib"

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

# Release 1.5's DLL planted back into the patched copy: after a start the
# DLL decides once a block of eight symbols, so a prompt started a sample
# early stays off the chip for eight to sixteen symbols. The slow-clock runs
# must fail.
[[fault]]
name   = "eco4_no_acquisition"
build  = "sed -i \"s/assign block_last = acquiring ? 3'd0 : /assign block_last = /\" build/v16/src/rtl/bbrx_tracking_dll.sv && ! grep -q 'acquiring ? ' build/v16/src/rtl/bbrx_tracking_dll.sv"
fails  = "bench"

# Release 1.5's lock rule planted back into the patched copy: the carrier
# loop takes every symbol, on the chip or not. The late slow-clock starts
# must fail.
[[fault]]
name   = "eco4_off_chip_ignored"
build  = "sed -i \"s/      off_chip <= acquiring \\&\\& far;/      off_chip <= 1'b0;/\" build/v16/src/rtl/bbrx_tracking_dll.sv && ! grep -q 'acquiring && far' build/v16/src/rtl/bbrx_tracking_dll.sv"
fails  = "bench"

# Release 1.4's tracking start planted back into the patched copy: a start
# leaves the current word and previous phases as the clock left them. The
# tracking-start runs must fail.
[[fault]]
name   = "eco3_start_word_stale"
build  = "sed -i 's/    end else if (chip_valid || start) begin/    end else if (chip_valid) begin/' build/v16/src/rtl/bbrx_tracking.sv && ! grep -q 'chip_valid || start' build/v16/src/rtl/bbrx_tracking.sv"
fails  = "bench"

# Release 1.3's commit rule planted back into the patched copy: a frame is
# committed and numbered whatever its CRC. The bad-frame runs must fail.
[[fault]]
name   = "eco2_bad_frame_committed"
build  = "sed -i -e 's/assign commit_good  = commit_valid & frame_crc_good;/assign commit_good  = commit_valid;/' -e 's/assign sequence_step = commit_valid ? frame_crc_good : frame_done;/assign sequence_step = frame_done;/' build/v16/src/rtl/bbrx_buffer_owner.sv && grep -q 'assign commit_good  = commit_valid;' build/v16/src/rtl/bbrx_buffer_owner.sv && grep -q 'assign sequence_step = frame_done;' build/v16/src/rtl/bbrx_buffer_owner.sv"
fails  = "bench"

# The 1.0 behaviour planted back into the patched copy: alive rises at the
# first edge after the core reset, so the first launch comes at the fourth
# core_clk edge after core_rst_n rises. The core reset sweep must fail.
[[fault]]
name   = "eco1_launch_hold_removed"
build  = "sed -i \"s/core_alive <= core_alive | (core_hold_count == 4'd15);/core_alive <= 1'b1;/\" build/v16/src/rtl/bbrx_status_sync.sv && grep -q \"core_alive <= 1'b1;\" build/v16/src/rtl/bbrx_status_sync.sv"
fails  = "bench"
