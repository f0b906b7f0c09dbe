rtl/krg_pkg.sv
rtl/krg_reset_sync.sv
rtl/krg_revision_bit.sv
rtl/krg_axi_slave.sv
rtl/krg_ram_64x256.sv
rtl/krg_seed_table.sv
tb/macros/fakeram7_64x256.sv
tests/unit/TIEHIx1_ASAP7_75t_R.sv
tests/unit/TIELOx1_ASAP7_75t_R.sv
tests/unit/krg_axi_seed_tb.sv
