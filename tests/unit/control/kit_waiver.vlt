`verilator_config
lint_off -file "*/ihp-sg13g2/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/ihp-sg13g2/libs.ref/*"
lint_off -rule UNUSEDPARAM -file "*scr_pkg.sv"
