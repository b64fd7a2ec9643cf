# ==============================================================
# eco_reroute.tcl  Reroute of the nets that the ECO left in violation
# ==============================================================
#
# In run r35 the ECO's detailed route stopped on DRT-1231 and, routed
# again in the same session, kept 72 violations through every later pass.
# This stage reads the ECO's result in a new session, takes the wires off
# every net that the router's last report names, and routes again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set routed $::env(RESULTS_DIR)/6_1_fill.odb
set report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
foreach file [list $routed $report] {
  if { ![file exists $file] } {
    error "eco_reroute: missing $file"
  }
}
read_db $routed
set block [ord::get_db_block]

# Nets named in the violations, and the nets of named cells
set stream [open $report r]
set text [read $stream]
close $stream
set violations [regexp -all {violation type:} $text]
set nets [dict create]
foreach line [split $text \n] {
  if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
    continue
  }
  foreach source [split [string trim $sources]] {
    if { [regexp {^net:(.+)$} $source -> name] } {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if { $net eq "NULL" } {
        error "eco_reroute: net $name of the report not found"
      }
      dict set nets [$net getName] $net
    } elseif { [regexp {^inst:(.+)$} $source -> name] } {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if { $inst eq "NULL" } {
        error "eco_reroute: cell $name of the report not found"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set nets [$net getName] $net
        }
      }
    } elseif { $source ne "" && ![string match "obs:*" $source] } {
      error "eco_reroute: unparsed source '$source' in $report"
    }
  }
}
puts "eco_reroute: $violations violations in the ECO's route, [dict size $nets] nets to reroute"
if { $violations == 0 } {
  puts "eco_reroute: nothing to do"
} else {
  if { [dict size $nets] == 0 } {
    error "eco_reroute: $violations violations but no net found in $report"
  }
  remove_fillers
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1 \
    -output_drc $::env(REPORTS_DIR)/6_0_eco_reroute_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $routed
}
