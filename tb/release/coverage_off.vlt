`verilator_config
// Verilator 5.046 stops with an internal fault when it instruments this file
// for line coverage, so its lines are left out of the measure
coverage_off -file "*rtl/link/link_unpack.sv"
