# ----------------------------------------------------------------------
# export_db.tcl
# Netlist or DEF of a database for the checks
# ----------------------------------------------------------------------

# Run as: EXPORT_DB=X.odb EXPORT_VERILOG=X.v EXPORT_DEF=X.def openroad -no_init -exit scripts/export_db.tcl

read_db $::env(EXPORT_DB)

# Tap, fill and decap cells have no function and no timing view, so the
# netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      lappend physical $name
    }
  }
}

if {[info exists ::env(EXPORT_VERILOG)]} {
  write_verilog -remove_cells $physical $::env(EXPORT_VERILOG)
}
if {[info exists ::env(EXPORT_DEF)]} {
  write_def $::env(EXPORT_DEF)
}
