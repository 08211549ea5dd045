`verilator_config
coverage_off -file "*rtl/link/link_unpack.sv"
