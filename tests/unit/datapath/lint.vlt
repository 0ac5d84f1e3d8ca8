`verilator_config
lint_off -rule UNUSEDPARAM -file "*scr_pkg.sv"
