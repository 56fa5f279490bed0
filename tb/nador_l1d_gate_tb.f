+incdir+tb
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeram7_64x256.sv
rtl/macros/fakeregfile_64x64.sv
rtl/nador_clock_gate.sv
rtl/nador_bank_ram.sv
rtl/nador_tag_ram.sv
rtl/nador_evict_ram.sv
rtl/nador_bank_row.sv
rtl/nador_tag_lookup.sv
rtl/nador_request_port.sv
rtl/nador_response.sv
rtl/nador_plru.sv
rtl/nador_fill.sv
rtl/nador_evict.sv
rtl/nador_miss_table.sv
rtl/nador_tag_writer.sv
rtl/nador_config.sv
rtl/nador_issue.sv
rtl/nador_l1d.sv
scripts/models/ICGx1_ASAP7_75t_R.v
tb/nador_l1d_tb_pkg.sv
tb/nador_l1d_l2_model.sv
tb/nador_l1d_tb.sv
tb/nador_l1d_gate_tb.sv
