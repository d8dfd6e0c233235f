# INPUTS
set design_top soldotna
set build_dir $::env(PNR_DIR)
set netlist_file $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(CELL_LEFS)
set macro_lefs $::env(MACRO_LEFS)
set liberty_files $::env(LIB_FILES)
set tracks_file $::env(TRACKS_TCL)
set layer_rc_file $::env(LAYER_RC_TCL)
source $::env(LAYOUT_HOOKS)
set thread_count 4

# FLOORPLAN
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set die_grid_x 1.728                  ;# three M7 tracks, 32 sites
set die_columns 78
set die_rows 799
set die_width [expr {$die_columns * $die_grid_x}]
set die_height [expr {$die_rows * $row_height}]
set core_margin 1.08
set utilization_target 48.0
set utilization_tolerance 2.0

# REGIONS
# x and y ranges in um from the die's lower-left corner. The strips and the
# north band keep their depth when the die changes, so the conflict table,
# the least filled region, takes up the difference.
set west_strip_right 10.0
set south_strip_top 55.0
set north_band_depth 60.73             ;# waiter store pair and its control
set link_region_width 42.784           ;# two link memories, their channel and the output strip
set link_region_left [expr {$die_width - $link_region_width}]
set table_region [list $west_strip_right $south_strip_top $link_region_left \
  [expr {$die_height - $north_band_depth}]]
set link_count 4

# MACROS
set link_macro_master fakeregfile_128x64
set waiter_macro_master fakeram_256x64
set macro_halo 1.08
set link_macro_left [expr {$link_region_left + 0.5}]
set link_channel 14.04
set waiter_channel 14.04
set macro_y_grid 0.048                ;# puts the macros' M4 pins on M4 tracks

# RESERVED M7 TRACKS
# The chip owns M7 tracks 3j+1. Each is blocked over its own wire only, so the
# minimum spacing of 0.032 um leaves the free tracks on both sides usable.
set reserved_layer M7
set reserved_first 0.080
set reserved_pitch 0.192
set reserved_half_width 0.016

# PINS
set pin_order_file [file join [file dirname [info script]] pin_order.csv]
set pin_layer(west) M4
set pin_layer(east) M4
set pin_layer(south) M5
set pin_width(M4) 0.024
set pin_width(M5) 0.024
set pin_depth 0.240
set request_span 120.0
set link_pin_margin 1.0
set output_region_width 5.0           ;# strip beside the east edge for link output registers
set output_register_reach 20.0

# POWER GRID
# Strap centres sit on their layer's tracks, VSS half a pitch from VDD. The M7
# straps are single minimum-width wires on free tracks (3j, counted from the west).
set rail_width 0.018
set strap_width(M5) 0.024
set strap_pitch(M5) 1.344
set strap_width(M6) 0.288
set strap_pitch(M6) 5.376
set strap_width(M7) 0.032
set strap_pitch(M7) 5.376
set m6_m7_cut_pitch {0.08 0.08}       ;# V6 cuts 0.045 um apart at least
# Enclosure of a strap's via cuts by the strap, on two opposite sides, from
# the kit's design rules V5.M5.EN.1 and V6.M6.EN.1
set strap_cut_enclosure(M5) 0.011
set strap_cut_enclosure(M6) 0.011
set feed_pitch_x 10.752
set feed_pitch_y 10.752
set feed_size 0.288
set supply_voltage 0.63
set macro_power(fakeregfile_128x64) 0.002
set macro_power(fakeram_256x64) 0.003

# Share of each layer's tracks taken by the grid, spacing included. The
# chip's reserved third of M7 comes on top.
set grid_share(M5) 0.071
set grid_share(M6) 0.167
set grid_share(M7) 0.024
set grid_share_tolerance 0.005

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# PLACEMENT
# The kit's thin cells crowd the pins, and the flops without a scan twin stay out.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
# From detailed placement on, so do the clock gates with a DC suffix. They take
# about 50 ps more enable setup than the plain gates at the slow corner, at 2.5
# times their area, and the tree builder sized 267 gates up to them in release
# 1.1. Global placement uses none of them, but barring them there changes its
# timing-driven passes and left 1,400 more design repair buffers.
set slow_clock_gates {ICG*DC_ASAP7*}
set place_density 0.62
set cell_padding 0                    ;# sites
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Repair gives every tied pin a tie cell of its own. A tie cell may hold up to
# 16 pins within 5 um of the first, so that its net stays a short wire among
# its pins, and each memory's write mask takes four.
set tie_max_fanout 16
set tie_max_distance 5.0

# A scan enable leaf buffer drives up to 96 pins, about 100 fF with its wire,
# which a BUFx16f switches in under half the library's 320 ps slew limit at
# the slow corner. A branch buffer drives up to 12 leaves.
set scan_enable_buffer_cell BUFx16f_ASAP7_75t_R
set scan_enable_leaf_fanout 96
set scan_enable_branch_fanout 12

# CLOCK GATES
# Every gate sits at the centre of its registers. The tree meets each gate one
# gate delay ahead of its registers: at placement, under ideal clocks, the
# gate's clock pin gets that lead as a latency, and the clock the slew that the
# tree gives its sinks, so that placement and its repair time the enables as the
# tree will make them. Gates are not copied, because the equivalence check finds
# no partner for the registers behind a copy.
set gate_delay 40                     ;# ps from a gate's clock pin to its registers, slow corner
set gate_clock_lead [expr {$gate_delay + 20}]  ;# ps, with the derates on the parts of paths not shared
set planned_clock_slew 50             ;# ps, the tree's sink slew limit at the slow corner
set clock_tree_passes 3               ;# trees built, each told the gate delays of the one before

# SCAN
set scan_chains 16
set scan_pairs {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set lockup_master DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# First stages of the synchronizers stay plain flops, out of every chain
set sync_first_stage {*first_stage*}

# SHARED GEOMETRY
# Link bands split the core's height in four, link 0 at the north.
proc link_band {link} {
  global die_height core_margin link_count
  set core_top [expr {$die_height - $core_margin}]
  set height [expr {($core_top - $core_margin) / $link_count}]
  set top [expr {$core_top - $link * $height}]
  return [list [expr {$top - $height}] $top]
}

# A pin group spans from its first pin to its last, along its edge: from the
# north on the west and east edges, from the west on the south edge.
proc pin_span {edge group} {
  global die_width die_height request_span link_pin_margin west_strip_right
  set middle [expr {$die_height / 2}]
  set centre [expr {$die_width / 2}]
  switch -glob "$edge $group" {
    "west request" {
      return [list [expr {$middle + $request_span / 2}] [expr {$middle - $request_span / 2}]]
    }
    "east link*" {
      lassign [link_band [string range $group 4 end]] bottom top
      return [list [expr {$top - $link_pin_margin}] [expr {$bottom + $link_pin_margin}]]
    }
    "south register" {
      return [list $west_strip_right [expr {$centre - 1.0}]]
    }
    "south clock" {
      return [list $centre $centre]
    }
    "south reset" {
      return [list [expr {$centre + 1.0}] [expr {$centre + 1.0}]]
    }
    "south scan" {
      return [list [expr {$centre + 2.0}] [expr {$die_width - $west_strip_right}]]
    }
  }
  error "pin group $edge $group has no span"
}

# Ideal clocks at placement as the tree will make them at the clock gates
proc plan_gate_clocks {} {
  global gate_clock_lead planned_clock_slew
  set_clock_transition $planned_clock_slew [all_clocks]
  set gates [get_cells -filter "ref_name =~ ICG*" *]
  set_clock_latency -$gate_clock_lead [get_pins -of_objects $gates -filter "name == CLK"]
  # The registers behind a gate would take its latency too.
  set_clock_latency 0 [all_registers -clock_pins]
  puts "clock gates timed [format %g $gate_clock_lead] ps ahead of their registers: [llength $gates]"
}

# STAGES
# The layout times shift paths too, so scan_en is left free here.
proc open_stage {name} {
  global liberty_files build_dir sdc_file layer_rc_file thread_count
  set_thread_count $thread_count
  foreach liberty $liberty_files {
    read_liberty $liberty
  }
  read_db $build_dir/$name.odb
  set ::scan_enable_free 1
  read_sdc $sdc_file
  source $layer_rc_file
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog $build_dir/$name.v
}
