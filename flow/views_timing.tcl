source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

# One corner is loaded in this session. With several, every model got the
# slow corner's clock-to-output.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "timing model: one corner expected, got '$corner'"
}
read_spef $::env(VIEWS_SPEF)

# The SDC is the functional one without port drivers, since the model would
# otherwise count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]

set lib $::env(VIEWS_LIB)
write_timing_model -library_name alf_est_$::env(VIEWS_CORNER) -cell_name alf_est $lib

# SUPPLY PINS
# The model lists the supplies as signal inputs, which a top netlist without
# supplies leaves unconnected. They become supply pins at the library's
# voltage.
set file [open $lib]
set text [read $file]
close $file
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text line voltage]} {
  error "timing model: no nominal voltage in $lib"
}
set text [string map [list $line "$line  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"] $text]
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pin "\n(\\s*)pin\\(\"$net\"\\) \\{\[^{}\]*\\}"
  set supply "\n\\1pg_pin(\"$net\") {\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1}"
  if {[regsub -all $pin $text $supply text] != 1} {
    error "timing model: no single pin $net in $lib"
  }
}
set file [open $lib w]
puts -nonewline $file $text
close $file

report_worst_slack -max
report_worst_slack -min
