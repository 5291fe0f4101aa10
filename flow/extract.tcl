# ============================================================================
# extract.tcl    Parasitics of a routed DEF by OpenRCX
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance. These are the platform's
# figures in ohms, V9 taking V8's, as the drop analysis uses them.
set cut_ohms {
    V1 17.2
    V2 17.2
    V3 17.2
    V4 11.8
    V5 11.8
    V6 8.2
    V7 8.2
    V8 6.3
    V9 6.3
}
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
