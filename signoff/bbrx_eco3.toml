# ------------------------------------------------------------------
# bbrx_eco3.toml  -  sign-off configuration of the release 1.5 change
# ------------------------------------------------------------------

include = ["signoff/bbrx-lp.limits.toml", "signoff/bbrx.sources.toml"]
name    = "bbrx-eco3"
design  = "$sources/design.json"

# The patched copy; make eco3-bench-base points it at the copy without the
# 1.5 RTL patch, where the 1.5 bench must fail
[vars]
sources = "build/eco3"

# The 1.5 sources and their synthesis, as make eco3-src and eco3-synth
# write them, and the change's final layout
[files]
synth = "build/eco3/flow/1_synth.v"
odb   = "build/eco3/flow/7_final.odb"
gds   = "build/eco3/flow/7_final.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

# The change is made in metal on release 1.4's final database, which the
# ECO stage holds to the released digest. Every cell keeps its master, place
# and orientation, fill, taps, antenna diodes and spares included, and
# TopMetal1 carries only the grid.
[frozen]
start  = "build/eco2/flow/7_final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The change routes at most seven nets again: the outputs of the two spares
# that it uses, the chip strobe net that gains the NOR input and loses the
# gate enable, the tracking start net, the spare outputs' old nets and the
# spare tie nets that lose three inputs. The router may move some neighbours
# beside them; eight more are allowed.
[[goal]]
figure = "nets_rerouted"
max    = 15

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

# Abstract and timing models of the chip's view, from the release's final database (make eco3-views)
[[rebuilt]]
committed = "views/release_1v5/bbrx.lef"
built     = "build/eco3/views/bbrx.lef"

[[rebuilt]]
committed = "views/release_1v5/bbrx_*.lib"
built     = "build/eco3/views/bbrx_*.lib"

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

# Release 1.4's tracking start planted back into the patched copy: a start
# leaves the current word and previous phases as the clock left them. The
# tracking-start runs must fail.
[[fault]]
name   = "eco3_start_word_stale"
build  = "sed -i 's/    end else if (chip_valid || start) begin/    end else if (chip_valid) begin/' build/eco3/src/rtl/bbrx_tracking.sv && ! grep -q 'chip_valid || start' build/eco3/src/rtl/bbrx_tracking.sv"
fails  = "bench"

# Release 1.3's commit rule planted back into the patched copy: a frame is
# committed and numbered whatever its CRC. The bad-frame runs must fail.
[[fault]]
name   = "eco2_bad_frame_committed"
build  = "sed -i -e 's/assign commit_good  = commit_valid & frame_crc_good;/assign commit_good  = commit_valid;/' -e 's/assign sequence_step = commit_valid ? frame_crc_good : frame_done;/assign sequence_step = frame_done;/' build/eco3/src/rtl/bbrx_buffer_owner.sv && grep -q 'assign commit_good  = commit_valid;' build/eco3/src/rtl/bbrx_buffer_owner.sv && grep -q 'assign sequence_step = frame_done;' build/eco3/src/rtl/bbrx_buffer_owner.sv"
fails  = "bench"

# The 1.0 behaviour planted back into the patched copy: alive rises at the
# first edge after the core reset, so the first launch comes at the fourth
# core_clk edge after core_rst_n rises. The core reset sweep must fail.
[[fault]]
name   = "eco1_launch_hold_removed"
build  = "sed -i \"s/core_alive <= core_alive | (core_hold_count == 4'd15);/core_alive <= 1'b1;/\" build/eco3/src/rtl/bbrx_status_sync.sv && grep -q \"core_alive <= 1'b1;\" build/eco3/src/rtl/bbrx_status_sync.sv"
fails  = "bench"
