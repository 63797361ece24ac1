rtl/dscd_pkg.sv
rtl/dscd_sync.sv
rtl/dscd_apb.sv
tests/unit/control/apb_tb.sv
