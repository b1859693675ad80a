# =============================================================================
# views.sdc
# Functional constraints for the block's timing views
# =============================================================================

# The functional constraints, with the input driving cells left out. A timing
# model counts the driver's delay into every arc from its port, and the top
# already times the cells that drive these pins, so the delay would count
# twice. The command is stubbed out while the functional file is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] func.sdc]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
