// ==============================================================
// models.f
// Simulation models of kit cells and macros
// ==============================================================

sim/cells/ICGx2_ASAP7_75t_L.sv
sim/cells/INVx2_ASAP7_75t_L.sv
sim/cells/AO22x2_ASAP7_75t_L.sv
sim/macros/fakeram7_256x256.sv
sim/macros/fakeram7_64x256.sv
