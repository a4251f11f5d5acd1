// ============================================================================
// stc_bist_tb.vlt     Verilator settings of the BIST simulation
// ============================================================================

`verilator_config

// The bank netlist is built once and used for all four banks.
hier_block -module "stc_bank"
