# =============================================================================
# spare_synth.tcl
# gatesyn script for the gates of a metal-only change
# =============================================================================

# From the environment that synthesis.mk exports:
#   SPARE_TOP, SPARE_RTL, SPARE_LIBS, SPARE_SETTINGS, SPARE_OUT

# Only the masters of the spare groups may be chosen, ties aside. The mapper
# also wants a buffer it may use; the layout stage fails on any cell that
# is not a spare master, so the buffer must stay unused.
source $::env(SPARE_SETTINGS)
set masters {}
foreach name $spare_group_cells {
    if {![string match TIE* $name] && $name ni $masters} {
        lappend masters $name
    }
}

foreach lib $::env(SPARE_LIBS) {
    read_liberty $lib
}
set_dont_use *
unset_dont_use [concat $masters BUFx2_ASAP7_75t_R]

read_rtl -top $::env(SPARE_TOP) $::env(SPARE_RTL)
synthesize -goal area

report_cell_usage > $::env(SPARE_OUT).cells.txt
write_verilog -noattr $::env(SPARE_OUT)
