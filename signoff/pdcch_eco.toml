include = "signoff/pdcch.limits.toml"
name = "pdcch-eco"
design = "build/eco/status_saturate/design.json"

# Release 1.2: the status counters of the ECO on release 1.1's routed layout
[files]
synth = "build/eco/status_saturate/tree/build/synth/pdcch.v"
def = "build/eco/status_saturate/route/10_final.def"
gds = "build/eco/status_saturate/route/pdcch.gds"

# METAL-ONLY ECO
[frozen]
start = "build/route/10_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change made with spare cells, which reroutes only the nets that it touches on M2 to M4"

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

[[mode]]
name = "func"
sdc = ["constraints/pdcch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdcch_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ring_clk to core_clk flops"

[[allow]]
what = "unread_input"
names = ["re_tuser[14]", "re_tuser[15]"]
reason = "reserved bits of the stream's user field, which the interface ignores"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.snap_req_q*"]
to = ["u_config_sync.u_snap_req_sync.*"]
stages = 3
reason = "snapshot request, ring_clk into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.snap_ack_q*"]
to = ["u_config_sync.u_snap_ack_sync.*"]
stages = 2
reason = "snapshot acknowledge, core_clk into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.want_q*"]
to = ["u_config_sync.u_want_sync.*"]
stages = 2
reason = "snapshot wanted after the core reset, core_clk into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.stat_req_q*"]
to = ["u_config_sync.u_stat_req_sync.*"]
stages = 2
reason = "status request, core_clk into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.stat_ack_q*"]
to = ["u_config_sync.u_stat_ack_sync.*"]
stages = 3
reason = "status acknowledge, ring_clk into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snap_q*"]
to = ["u_config_sync.cfg_q*"]
reason = "configuration snapshot, held while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snap_reply_q*"]
to = ["u_config_sync.want_q*"]
reason = "marks the held snapshot as the answer to the core's request, read only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.stat_q*"]
to = ["u_config_sync.ring_status_q*"]
reason = "status snapshot, held while the synchronized request is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizers"


# FAULTS
[[fault]]
name = "wrapping_error_counts"
build = "sed -i 's/ && frames_dropped_q != 8.hFF//; s/ && al_skipped_q != 8.hFF//' build/eco/status_saturate/tree/rtl/pdcch_config_sync.sv"
fails = "bench:run/test=frame_errors,empty_coreset,saturate"
