include = "signoff/dscd.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/synth.v"
def = "$flow/final.def"
gds = "$flow/dscd.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
# The scan outputs come first, so a chain that ends on a crossing source is taken here and not by its synchronizer entry.
[[crossing]]
scheme = "other"
modes = ["func", "capture"]
from = ["*"]
to = ["scan_out"]
reason = "scan_out carries the chain ends only in shift; in func and capture it carries nothing and the tester ignores it"
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.counter_request", "u_cfg_sync.dsc_request", "u_cfg_sync.pix_request", "u_cfg_sync.u_chunk0_event.toggle", "u_cfg_sync.u_chunk0_event.toggle_seen", "u_cfg_sync.u_chunk1_event.toggle", "u_cfg_sync.u_chunk1_event.toggle_seen", "u_cfg_sync.u_counters.acknowledge", "u_cfg_sync.u_dsc_dest.acknowledge", "u_cfg_sync.u_dsc_dest.valid", "u_cfg_sync.u_dsc_reload_event.toggle", "u_cfg_sync.u_dsc_reload_event.toggle_seen", "u_cfg_sync.u_frame_done_event.toggle", "u_cfg_sync.u_frame_done_event.toggle_seen", "u_cfg_sync.u_pix_dest.acknowledge", "u_cfg_sync.u_pix_dest.valid", "u_cfg_sync.u_pix_reload_event.toggle", "u_cfg_sync.u_pix_reload_event.toggle_seen", "u_cfg_sync.u_slices_event.toggle", "u_cfg_sync.u_slices_event.toggle_seen", "u_cfg_sync.u_sop_event.toggle", "u_cfg_sync.u_sop_event.toggle_seen", "u_cfg_sync.u_underflow_event.toggle", "u_cfg_sync.u_underflow_event.toggle_seen", "u_pix_cdc.rd_gray", "u_pix_cdc.wr_gray"]
reason = "request, acknowledge and event toggles, valid flags and Gray pointers, each into a two-stage dscd_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_p_rst_dsc.stage", "u_p_rst_p.stage", "u_p_rst_pix.stage"]
reason = "presetn reaches only its three reset synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["dsc_rst_n"]
to = ["u_dsc_rst_dsc.stage", "u_dsc_rst_pix.stage"]
reason = "dsc_rst_n is synchronized into every clock that uses it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["pix_rst_n"]
to = ["u_pix_rst_pix.stage", "u_pix_rst_dsc.stage"]
reason = "pix_rst_n is synchronized into every clock that uses it"

[[crossing]]
scheme = "other"
from = ["dsc_rst_n", "pix_rst_n"]
to = ["u_occ_dsc.*", "u_occ_pix.*"]
reason = "the clock controller flops take the raw port reset of their domain asynchronously, so no clock is unknown after reset; the controller leaves reset in functional mode with both gate enables settled and its mode synchronizer restarts from the reset value"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["presetn", "dsc_rst_n", "pix_rst_n"]
reason = "test mode holds every synchronized reset inactive, and the tester keeps the reset ports high while test_mode is 1"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.committed_fields", "u_cfg_sync.committed_format", "u_cfg_sync.committed_timing"]
to = ["u_cfg_sync.u_dsc_dest.settings", "u_cfg_sync.u_pix_dest.settings"]
reason = "the committed settings are held while a request is open and are copied when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.counter_snapshot", "u_cfg_sync.counter_clear"]
to = ["u_cfg_sync.u_counters.snapshot", "u_cfg_sync.u_counters.live"]
reason = "the snapshot and clear flags are held with the counter request toggle and read when it arrives"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.u_counters.snapshot"]
to = ["u_cfg_sync.counters"]
reason = "the counter snapshot is held until the acknowledge toggle reaches pclk, which loads the held registers"

[[crossing]]
scheme = "qualified"
from = ["u_pix_cdc.storage"]
reason = "FIFO words are read only after the Gray write pointer has passed them through its synchronizer"
