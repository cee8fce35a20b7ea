# Hand-off views of the final database: LEF abstract, netlist and SPEF

read_db $::env(DATABASE)

# Every layer in use is blocked over the whole macro; the pins stay open to
# the top's router on their own layers.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/goshawk_mfb.lef

# Timing netlist, without supplies and physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEWS)/goshawk_mfb.v

# The technology LEF gives the cuts no resistance, so the extraction takes
# the platform's via figures (ohms).
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEWS)/goshawk_mfb.spef
