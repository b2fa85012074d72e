tb/models/macro_fault_pkg.v
model/chroma_lane_model_pkg.sv
model/chroma_stage_model_pkg.sv
tb/chroma_stage_stim_pkg.sv
tb/chroma_stage_tb.sv
