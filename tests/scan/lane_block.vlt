`verilator_config

// the eight lanes share one netlist, so it is verilated once
hier_block -module "wba_lane"
