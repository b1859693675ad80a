# =============================================================================
# settings.tcl
# Layout settings of the VMOU block, by stage
# =============================================================================

# Lengths in um. scripts/check_floorplan.py reads the same values, so each
# stays a plain 'set name value' line.

# -----------------------------------------------------------------------------
# Floorplan: outline
# -----------------------------------------------------------------------------

# From the synthesis of the RTL frozen with the forward-progress and staging
# rules (runs record, run 20): 8,971 um2 of cells and macros after the scan
# swap. At 47% that needs a core of 19,087 um2, which at 1.7 to 1 in whole
# sites and rows is 3,339 sites by 392 rows, 180.31 um by 105.84 um: 47.0%,
# ratio 1.704, and a die of 19,706 um2.
set target_utilization 47.0
set aspect_ratio       1.7
set core_sites         3339
set core_rows          392
set site_width         0.054
set row_height         0.27

# Die margin round the core, a whole number of sites, rows and M1 tracks
set core_margin        1.08

# -----------------------------------------------------------------------------
# Floorplan: routing layers
# -----------------------------------------------------------------------------

set signal_bottom_layer M2
set signal_top_layer    M7
set supply_top_layer    M9

# -----------------------------------------------------------------------------
# Floorplan: macros
# -----------------------------------------------------------------------------

# Orientations that keep the M4 pins horizontal; R0 has its pins on the west.
set macro_orientations  {R0 MY}

# Keep-out round every macro, where the rows are cut: wider across the pin
# side for the pin routes (and alike on the back, which in this floorplan
# faces the core edge, the other bank of a pair or the corner channel)
set macro_halo_x        2.16
set macro_halo_y        1.08

# Channel of cells beside each pin side, held to a lower density for the pin
# routes and the hold buffers of the macro inputs
set macro_channel       8.64
set macro_channel_density 40

# Queue and metadata macros: two columns of two in the south-west corner, pins
# east. The gap between the columns is the first column's pin channel.
set corner_column_gap   12.96

# Address-record macros: two back-to-back pairs on the south edge, each pair's
# west macro at this share of the core width from the west edge
set record_pair_share   {0.52 0.76}

# -----------------------------------------------------------------------------
# Floorplan: CAM band
# -----------------------------------------------------------------------------

# The band between these shares of the core height holds the range CAM, and
# is held to a lower density than the rest for the snoop broadcast wires.
set cam_band_share      {0.40 0.88}
set cam_band_x_share    {0.18 0.90}
set cam_band_density    55

# -----------------------------------------------------------------------------
# Floorplan: pins
# -----------------------------------------------------------------------------

set pins_north          {sn_}
set pins_west           {vi_ cm_}
set pins_south          {ls_}
set pins_east           {rg_ core_clk cfg_clk core_rst_n cfg_rst_n scan_}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}

# West pins stay above the corner macro columns and their halo
set west_pin_floor      62.0

# North and west pins stand in the interface's pin order, bus bits in
# ascending order, from west to east on the north edge and from north to south
# on the west edge, one layer an edge and four tracks apart (0.192 um on M4 and
# M5). The west pins spread over their span of the edge; four tracks is the
# widest whole-track pitch at which 195 pins fit it. The north pins are centred
# over the range CAM's broadcast point: the mean x of its cells, which lies
# midway between the outer columns' broadcast registers (0.58 of the core
# width in run 20).
set pin_pitch_tracks    4
set pins_north_order    {sn_inv0_valid sn_inv1_valid sn_inv0_line sn_inv1_line sn_ack sn_hit}
set pins_north_layer    M5
set pins_north_centre   0.58
set pins_west_order     {vi_valid vi_op vi_ready cm_valid cm_entry cm_tag cm_kind}
set pins_west_layer     M4

# -----------------------------------------------------------------------------
# Floorplan: taps
# -----------------------------------------------------------------------------

set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# Each pitch is that of one rail; the other rail's strap lies half a pitch on.
set rail_width          0.018
set m5_width            0.12
set m5_pitch            8.64
set m6_width            0.288
set m6_pitch            8.64
set m7_width            0.544
set m7_pitch            10.0

# M8 and M9 carry power alone, so the mesh takes the widest strap that the
# kit allows (2 um) at the least spacing that such a strap needs (1 um).
set mesh_width          2.0
set mesh_pitch          6.0

# Straps over every register file, on M5 to its M4 bars and on M6 and M7 up
# to the mesh. Each macro draws about 6 mW at the workload, 1.2 mW of it
# assumed, so the eight draw three quarters of the block's power. The M6
# straps there are half the core's width: they only join the M5 and M7
# straps above the macro, and the wires from address generation cross the
# record banks on M6, the only horizontal layer that the macros leave free.
set macro_m5_width      0.12
set macro_m6_width      0.16
set macro_strap_pitch   2.16

# Bump sites: each rail on a 50 um grid, both rails on the same rows, the
# columns alternating between the rails every 25 um. The rows are centred on
# the core, which leaves both edges within 28 um of a row. The first column,
# VDD, has its 16 um pad flush with the west edge of the core, over the four
# corner macros, which draw more than a third of the power.
set bump_pitch          50.0
set bump_pad            16.0
set bump_first_rail     VDD

# Cut pitches above M6, which the default via arrays break
set cut_pitch_m6_m7     0.078
set cut_pitch_m8_m9     0.114

# -----------------------------------------------------------------------------
# Floorplan: spare cells
# -----------------------------------------------------------------------------

# Groups for metal-only changes, one in each cell of an even grid over the
# core where its row has room outside the macros, halos, pin channels and hard
# blockages. The cells are RVT, the flavour of most of the synthesized logic
# (72%), which leaks at SS about a seventh of what LVT does; the exclusive-or
# stays LVT, as the flow keeps every exclusive-or from the clock tree on. Inputs
# are tied to the level of least leakage at SS in the kit's Liberty: low for
# all but NOR2 (0.72 nW tied high against 0.91 nW low).
set spare_prefix        spare_
set spare_group_cells   {TIEHIx1_ASAP7_75t_R NOR2x1_ASAP7_75t_R TIELOx1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x2_ASAP7_75t_L}
set spare_tied_high     {NOR2x1_ASAP7_75t_R}

# A group is 53 sites, 0.773 um2. The floorplan's 47.3% leaves 27 um2 over
# the 9,000 um2 of cells and macros that the gated RTL gives at the
# floorplan (47.16%), so at most 34 groups. The macros take some places of
# this grid, which leaves about 30 groups.
set spare_columns       7
set spare_rows          5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density       0.62
set place_seed          1

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set core_chains         8
set cfg_chain           8

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Times in ps. Clock buffers are LVT, as the flops are; the register files
# are sinks of the register tree.
set clock_buffer        BUFx12f_ASAP7_75t_L
set clock_max_skew      40

# Levels by which the clock gates of the register files move up the tree, for
# the macros' 50 ps of hold
set macro_clock_lift    3

# Buffer of every switching port; the smallest buffer of the libraries would be
# SLVT, which the ECO needs for its own swaps
set port_buffer         BUFx2_ASAP7_75t_L

# Trunk rule, as multiples of each layer's own width and spacing. The kit's
# width tables allow no double width (M4 goes from 0.024 um to 0.12 um), and
# the router writes such wires back at the least width, so trunks keep that
# width and get double spacing alone.
set trunk_ndr_width     1
set trunk_ndr_spacing   2

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, each with a
# margin in ps for the routing and extraction still to come.
set setup_margin        20
set hold_margin         10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Clock nets from M4 up, so that their wires stay clear of the pin layers
set clock_bottom_layer  M4

# Share of each layer's tracks kept back from global routing. M2 carries most
# pin access and keeps the largest share; 0.15 above it left one or two gcell
# edges over their adjusted capacity in the commit logic (run record 09). M6
# keeps none: it has no cell pins, and over the register files its macro
# straps leave gcells of one or two tracks, which a share of 0.1 rounded down
# by one for the wires from address generation across the record banks (run
# record 18).
set route_layer_adjustments {M2 0.2 M3-M5 0.1 M6 0.0 M7 0.1}

# M5 keep-out along the pin edge of each register file, from and to these
# distances inside the edge. A via from M5 onto a pin has an M4 enclosure of
# 0.023 um on each side, which must stay 0.072 um (wide-metal spacing) from
# the M4 obstruction 0.1 um inside the edge, so no via may land between 0.005
# and 0.1 um inside. With the M5 half width and spacing (0.036 um to a track
# centre), a strip from 0.041 to 0.064 um bars exactly those tracks.
set macro_pin_keepout   {0.041 0.064}

# -----------------------------------------------------------------------------
# Leakage recovery
# -----------------------------------------------------------------------------

# The setup margin of recovery is the make variable RECOVER_MARGIN_PS, which
# the recovery stage's stamp holds, so that another margin rebuilds recovery
# and the stages after it alone.

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------

# Plain fillers, no decap, so that nothing new lands beside the routed wires.
# Each gap takes fillers of its neighbours' threshold flavour (implant).
set filler_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
