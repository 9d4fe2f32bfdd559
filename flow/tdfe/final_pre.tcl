# Top final report, before it starts

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so the drop analysis can run.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Give cells that share a name with a net one of their own, before the netlist is written.
source $::env(TDFE_ROOT)/flow/common/unique_names.tcl

# Drop escapes that the SPEF reader rejects from the macro clock buffers' names.
source $::env(TDFE_ROOT)/flow/common/final_names.tcl
