# ---------------------------------------------------------------------------
# supplies.tcl  Supply pins of every instance onto VDD and VSS
# ---------------------------------------------------------------------------
# The connection rules are not kept in the database, so a stage that adds
# cells states them again before it connects.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
