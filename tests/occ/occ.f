tests/cells/ICGx2_ASAP7_75t_SL.v
tests/cells/INVx1_ASAP7_75t_SL.v
tests/cells/AO22x2_ASAP7_75t_SL.v
tests/cells/OR2x2_ASAP7_75t_SL.v
rtl/dscd_clock_gate.sv
rtl/dscd_clock_mux.sv
rtl/dscd_sync.sv
rtl/dscd_occ.sv
tests/occ/occ_tb.sv
