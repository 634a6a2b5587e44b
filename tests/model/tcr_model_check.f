+incdir+../cases
../../tb/tcr_model_pkg.sv
tcr_model_check.sv
