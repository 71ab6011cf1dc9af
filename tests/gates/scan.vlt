`verilator_config
hier_block -module "rmc_slice"
