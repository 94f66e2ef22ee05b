# Reroute of the nets that the last detailed route left in violation
#
# The detailed router can end with a few violations that its own later
# iterations do not clear: R36's route of the top ended with a short of a
# net against u_slice7's M6 obstruction and an M2 spacing beside the notch,
# and a trial of the top's ECO on R34 with three M4 spacings beside the
# notch, all on the central channel's east side. This stage reads the routed database and the router's report,
# removes the wires of every net that the report names and of every net on a
# cell within CLEAN_MARGIN um of a violation, lays a keep-off strip along the
# notch's west edge, routes them again from a global route of their own, and
# writes the database back. It does nothing when the
# report holds no violation, and it fails when the reroute leaves any.
#
# CLEAN_ODB   routed database, rewritten in place
# CLEAN_SDC   its constraints
# CLEAN_DRC   the detailed router's violation report for that database
# CLEAN_MARGIN  um around each violation (default 2)
# CLEAN_NOTCH_KEEPOFF  um of the strip (default 0.028)
# CLEAN_NOTCH_SETBACK  width and set-back of a second strip, um (none by default)

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] clear_wires.tcl]

proc clean_violations { path } {
  set violations {}
  set file [open $path]
  set type ""
  set nets {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set nets {}
    } elseif { [regexp {^\s*srcs:} $line] } {
      set nets [regexp -all -inline {net:(\S+)} $line]
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                  $line -> x1 y1 x2 y2 layer] } {
      set names {}
      foreach {match name} $nets {
        lappend names $name
      }
      lappend violations [list $type $layer $x1 $y1 $x2 $y2 $names]
    } elseif { [string trim $line] ne "" } {
      close $file
      utl::error FLW 7180 "Clean: unparsed line of $path: $line"
    }
  }
  close $file
  return $violations
}

if { ![file exists $::env(CLEAN_DRC)] } {
  utl::error FLW 7181 "Clean: no violation report $::env(CLEAN_DRC)."
}
set violations [clean_violations $::env(CLEAN_DRC)]
if { [llength $violations] == 0 } {
  utl::info FLW 7182 "Clean: the route has no violation; nothing to do."
  exit
}

# Timing, for the global route's choice of critical nets
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(CLEAN_ODB)
log_cmd read_sdc $::env(CLEAN_SDC)
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin [ord::microns_to_dbu \
  [expr { [env_var_exists_and_non_empty CLEAN_MARGIN] ? $::env(CLEAN_MARGIN) : 2.0 }]]

proc clean_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 7183 "Clean: no net $name."
  }
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# Keep-off strip along the notch's west edge, if the route had none
source [file join [file dirname [info script]] top notch_keepoff.tcl]
notch_keepoff [expr { [env_var_exists_and_non_empty CLEAN_NOTCH_KEEPOFF] ? $::env(CLEAN_NOTCH_KEEPOFF) : 0.028 }]
# A second, narrow strip set back from the edge (CLEAN_NOTCH_SETBACK: width
# and set-back in um). The router ends a line 69 nm from a wide obstruction
# where the rule for wide metal wants 72 nm: an M6 line end beside the notch
# in each round of the top's first ECO run on R44, and an M4 one beside a
# 40 nm strip, which is wide metal too, when that was tried. From a strip
# narrower than the wide-metal width it keeps the narrow spacing, which the
# checker agrees with, so a strip of 20 nm set 80 nm back keeps every line
# end over 100 nm from the notch, and the 52 nm between the two strips is
# too narrow for a track.
if { [env_var_exists_and_non_empty CLEAN_NOTCH_SETBACK] } {
  notch_keepoff {*}$::env(CLEAN_NOTCH_SETBACK)
}

set cleared 0
foreach violation $violations {
  lassign $violation type layer x1 y1 x2 y2 names
  utl::info FLW 7184 "Clean: $type on $layer at ($x1, $y1) - ($x2, $y2), nets: $names"
  foreach name $names {
    incr cleared [clean_net $block $name]
  }
  # The slices are passed over: their pins' nets are cleared only when named
  incr cleared [clear_wires_in_box $block \
    [expr { [ord::microns_to_dbu $x1] - $margin }] [expr { [ord::microns_to_dbu $y1] - $margin }] \
    [expr { [ord::microns_to_dbu $x2] + $margin }] [expr { [ord::microns_to_dbu $y2] + $margin }] 1]
}
utl::info FLW 7185 "Clean: [llength $violations] violations; wires removed from $cleared nets."

# The same layer settings and global route as the repair's reroute
if { [env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL] } {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/clean_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
log_cmd set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set clean_drc $::env(REPORTS_DIR)/clean_route_drc.rpt
log_cmd detailed_route -output_drc $clean_drc -verbose 1 {*}$additional_args
if { ![design_is_routed] } {
  utl::error FLW 7177 "Clean: nets are left unrouted."
}
set left [llength [clean_violations $clean_drc]]
if { $left > 0 } {
  utl::error FLW 7186 "Clean: the reroute left $left violations ($clean_drc)."
}
check_antennas -report_file $::env(REPORTS_DIR)/clean_antennas.log
global_connect
check_placement
orfs_write_db $::env(CLEAN_ODB)
utl::info FLW 7187 "Clean: the reroute left no violation."
