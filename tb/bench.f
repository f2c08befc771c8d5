// ==============================================================
// bench.f
// Source files of the top-level testbench
// ==============================================================

model/anchovy_wlb_model_pkg.sv
tb/anchovy_wlb_tb_pkg.sv
tb/axi_master.sv
tb/memory_model.sv
tb/partner_model.sv
tb/apb_driver.sv
tb/scoreboard.sv
tb/anchovy_wlb_tb.sv
