`verilator_config
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/fakeram*"
lint_off -file "*/platforms/asap7/verilog/fakeram*"
