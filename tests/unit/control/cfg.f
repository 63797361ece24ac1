rtl/dscd_pkg.sv
rtl/dscd_sync.sv
rtl/dscd_reset_sync.sv
rtl/dscd_cfg_dest.sv
rtl/dscd_cfg_event.sv
rtl/dscd_cfg_counters.sv
rtl/dscd_cfg_sync.sv
rtl/dscd_apb.sv
tests/unit/control/cfg_tb.sv
